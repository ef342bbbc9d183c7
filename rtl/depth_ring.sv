module depth_ring (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         ring_wr_valid,
  input  logic [2:0]   ring_wr_slot,
  input  logic         ring_wr_bank,
  input  logic [5:0]   ring_wr_addr,
  input  logic [767:0] ring_wr_data,

  input  logic         ring_rd_valid,
  input  logic [2:0]   ring_rd_slot,
  input  logic         ring_rd_bank,
  input  logic [5:0]   ring_rd_addr,
  input  logic [15:0]  ring_rd_tag,

  output logic         beat_valid,
  output logic [767:0] beat_pred,
  output logic [15:0]  beat_tag
);

  localparam int ROWS = 3;
  localparam int COLUMNS = 10;
  localparam int GROUPS = 5;

  // command buses per row, group 0 from the west end and groups 1 to 4 from the stations in channels 2, 4, 6 and 8
  logic         bus_wr_valid [ROWS][GROUPS];
  logic [2:0]   bus_wr_slot [ROWS][GROUPS];
  logic         bus_wr_bank [ROWS][GROUPS];
  logic [5:0]   bus_wr_addr [ROWS][GROUPS];
  logic [255:0] bus_wr_data [ROWS][GROUPS];
  logic         bus_rd_valid [ROWS][GROUPS];
  logic [2:0]   bus_rd_slot [ROWS][GROUPS];
  logic         bus_rd_bank [ROWS][GROUPS];
  logic [5:0]   bus_rd_addr [ROWS][GROUPS];
  logic [15:0]  bus_rd_tag [ROWS][GROUPS];

  // macro pins
  logic         column_ce [ROWS][COLUMNS];
  logic         column_we [ROWS][COLUMNS];
  logic         column_read [ROWS][COLUMNS];
  logic [5:0]   column_addr [ROWS][COLUMNS];
  logic [255:0] column_rdata [ROWS][COLUMNS];

  // read bus flowing east, through a tap in each column's channel and a register at each station
  logic [255:0] tap_data [ROWS][COLUMNS];
  logic [255:0] station_data [ROWS][1:GROUPS-1];
  logic [255:0] row_data [ROWS];
  logic         row_valid;
  logic [15:0]  row_tag;

  // the west end drives columns 0 and 1 of every row
  for (genvar row = 0; row < ROWS; row++) begin : gen_west_bus
    assign bus_wr_valid[row][0] = ring_wr_valid;
    assign bus_wr_slot[row][0] = ring_wr_slot;
    assign bus_wr_bank[row][0] = ring_wr_bank;
    assign bus_wr_addr[row][0] = ring_wr_addr;
    assign bus_wr_data[row][0] = ring_wr_data[256*row +: 256];
    assign bus_rd_valid[row][0] = ring_rd_valid;
    assign bus_rd_slot[row][0] = ring_rd_slot;
    assign bus_rd_bank[row][0] = ring_rd_bank;
    assign bus_rd_addr[row][0] = ring_rd_addr;
    assign bus_rd_tag[row][0] = ring_rd_tag;
  end

  // column decode, column c holds slot c / 2 and bank c % 2
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
      localparam int GROUP = column / 2;
      localparam logic [2:0] SLOT = 3'(column / 2);
      localparam logic BANK = 1'(column % 2);

      logic write_hit;
      logic read_hit;

      assign write_hit = bus_wr_valid[row][GROUP] & (bus_wr_slot[row][GROUP] == SLOT) & (bus_wr_bank[row][GROUP] == BANK);
      assign read_hit = bus_rd_valid[row][GROUP] & (bus_rd_slot[row][GROUP] == SLOT) & (bus_rd_bank[row][GROUP] == BANK);
      assign column_ce[row][column] = write_hit | read_hit;
      assign column_we[row][column] = write_hit;
      assign column_read[row][column] = read_hit;
      assign column_addr[row][column] = write_hit ? bus_wr_addr[row][GROUP] : bus_rd_addr[row][GROUP];
    end
  end

  // row 0, last
  sram_64x256 u_row0_col0 (
    .clk   (clk),
    .ce    (column_ce[0][0]),
    .we    (column_we[0][0]),
    .addr  (column_addr[0][0]),
    .wdata (bus_wr_data[0][0]),
    .rdata (column_rdata[0][0])
  );

  ring_tap u_row0_tap0 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][0]),
    .column_rdata (column_rdata[0][0]),
    .data_in      ('0),
    .data_out     (tap_data[0][0])
  );

  sram_64x256 u_row0_col1 (
    .clk   (clk),
    .ce    (column_ce[0][1]),
    .we    (column_we[0][1]),
    .addr  (column_addr[0][1]),
    .wdata (bus_wr_data[0][0]),
    .rdata (column_rdata[0][1])
  );

  ring_tap u_row0_tap1 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][1]),
    .column_rdata (column_rdata[0][1]),
    .data_in      (tap_data[0][0]),
    .data_out     (tap_data[0][1])
  );

  ring_station #(
    .CARRY_TAG (1'b1)
  ) u_row0_station2 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[0][0]),
    .wr_slot_in   (bus_wr_slot[0][0]),
    .wr_bank_in   (bus_wr_bank[0][0]),
    .wr_addr_in   (bus_wr_addr[0][0]),
    .wr_data_in   (bus_wr_data[0][0]),
    .rd_valid_in  (bus_rd_valid[0][0]),
    .rd_slot_in   (bus_rd_slot[0][0]),
    .rd_bank_in   (bus_rd_bank[0][0]),
    .rd_addr_in   (bus_rd_addr[0][0]),
    .rd_tag_in    (bus_rd_tag[0][0]),
    .data_in      (tap_data[0][1]),
    .wr_valid_out (bus_wr_valid[0][1]),
    .wr_slot_out  (bus_wr_slot[0][1]),
    .wr_bank_out  (bus_wr_bank[0][1]),
    .wr_addr_out  (bus_wr_addr[0][1]),
    .wr_data_out  (bus_wr_data[0][1]),
    .rd_valid_out (bus_rd_valid[0][1]),
    .rd_slot_out  (bus_rd_slot[0][1]),
    .rd_bank_out  (bus_rd_bank[0][1]),
    .rd_addr_out  (bus_rd_addr[0][1]),
    .rd_tag_out   (bus_rd_tag[0][1]),
    .data_out     (station_data[0][1])
  );

  sram_64x256 u_row0_col2 (
    .clk   (clk),
    .ce    (column_ce[0][2]),
    .we    (column_we[0][2]),
    .addr  (column_addr[0][2]),
    .wdata (bus_wr_data[0][1]),
    .rdata (column_rdata[0][2])
  );

  ring_tap u_row0_tap2 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][2]),
    .column_rdata (column_rdata[0][2]),
    .data_in      (station_data[0][1]),
    .data_out     (tap_data[0][2])
  );

  sram_64x256 u_row0_col3 (
    .clk   (clk),
    .ce    (column_ce[0][3]),
    .we    (column_we[0][3]),
    .addr  (column_addr[0][3]),
    .wdata (bus_wr_data[0][1]),
    .rdata (column_rdata[0][3])
  );

  ring_tap u_row0_tap3 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][3]),
    .column_rdata (column_rdata[0][3]),
    .data_in      (tap_data[0][2]),
    .data_out     (tap_data[0][3])
  );

  ring_station #(
    .CARRY_TAG (1'b1)
  ) u_row0_station4 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[0][1]),
    .wr_slot_in   (bus_wr_slot[0][1]),
    .wr_bank_in   (bus_wr_bank[0][1]),
    .wr_addr_in   (bus_wr_addr[0][1]),
    .wr_data_in   (bus_wr_data[0][1]),
    .rd_valid_in  (bus_rd_valid[0][1]),
    .rd_slot_in   (bus_rd_slot[0][1]),
    .rd_bank_in   (bus_rd_bank[0][1]),
    .rd_addr_in   (bus_rd_addr[0][1]),
    .rd_tag_in    (bus_rd_tag[0][1]),
    .data_in      (tap_data[0][3]),
    .wr_valid_out (bus_wr_valid[0][2]),
    .wr_slot_out  (bus_wr_slot[0][2]),
    .wr_bank_out  (bus_wr_bank[0][2]),
    .wr_addr_out  (bus_wr_addr[0][2]),
    .wr_data_out  (bus_wr_data[0][2]),
    .rd_valid_out (bus_rd_valid[0][2]),
    .rd_slot_out  (bus_rd_slot[0][2]),
    .rd_bank_out  (bus_rd_bank[0][2]),
    .rd_addr_out  (bus_rd_addr[0][2]),
    .rd_tag_out   (bus_rd_tag[0][2]),
    .data_out     (station_data[0][2])
  );

  sram_64x256 u_row0_col4 (
    .clk   (clk),
    .ce    (column_ce[0][4]),
    .we    (column_we[0][4]),
    .addr  (column_addr[0][4]),
    .wdata (bus_wr_data[0][2]),
    .rdata (column_rdata[0][4])
  );

  ring_tap u_row0_tap4 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][4]),
    .column_rdata (column_rdata[0][4]),
    .data_in      (station_data[0][2]),
    .data_out     (tap_data[0][4])
  );

  sram_64x256 u_row0_col5 (
    .clk   (clk),
    .ce    (column_ce[0][5]),
    .we    (column_we[0][5]),
    .addr  (column_addr[0][5]),
    .wdata (bus_wr_data[0][2]),
    .rdata (column_rdata[0][5])
  );

  ring_tap u_row0_tap5 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][5]),
    .column_rdata (column_rdata[0][5]),
    .data_in      (tap_data[0][4]),
    .data_out     (tap_data[0][5])
  );

  ring_station #(
    .CARRY_TAG (1'b1)
  ) u_row0_station6 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[0][2]),
    .wr_slot_in   (bus_wr_slot[0][2]),
    .wr_bank_in   (bus_wr_bank[0][2]),
    .wr_addr_in   (bus_wr_addr[0][2]),
    .wr_data_in   (bus_wr_data[0][2]),
    .rd_valid_in  (bus_rd_valid[0][2]),
    .rd_slot_in   (bus_rd_slot[0][2]),
    .rd_bank_in   (bus_rd_bank[0][2]),
    .rd_addr_in   (bus_rd_addr[0][2]),
    .rd_tag_in    (bus_rd_tag[0][2]),
    .data_in      (tap_data[0][5]),
    .wr_valid_out (bus_wr_valid[0][3]),
    .wr_slot_out  (bus_wr_slot[0][3]),
    .wr_bank_out  (bus_wr_bank[0][3]),
    .wr_addr_out  (bus_wr_addr[0][3]),
    .wr_data_out  (bus_wr_data[0][3]),
    .rd_valid_out (bus_rd_valid[0][3]),
    .rd_slot_out  (bus_rd_slot[0][3]),
    .rd_bank_out  (bus_rd_bank[0][3]),
    .rd_addr_out  (bus_rd_addr[0][3]),
    .rd_tag_out   (bus_rd_tag[0][3]),
    .data_out     (station_data[0][3])
  );

  sram_64x256 u_row0_col6 (
    .clk   (clk),
    .ce    (column_ce[0][6]),
    .we    (column_we[0][6]),
    .addr  (column_addr[0][6]),
    .wdata (bus_wr_data[0][3]),
    .rdata (column_rdata[0][6])
  );

  ring_tap u_row0_tap6 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][6]),
    .column_rdata (column_rdata[0][6]),
    .data_in      (station_data[0][3]),
    .data_out     (tap_data[0][6])
  );

  sram_64x256 u_row0_col7 (
    .clk   (clk),
    .ce    (column_ce[0][7]),
    .we    (column_we[0][7]),
    .addr  (column_addr[0][7]),
    .wdata (bus_wr_data[0][3]),
    .rdata (column_rdata[0][7])
  );

  ring_tap u_row0_tap7 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][7]),
    .column_rdata (column_rdata[0][7]),
    .data_in      (tap_data[0][6]),
    .data_out     (tap_data[0][7])
  );

  ring_station #(
    .CARRY_TAG (1'b1)
  ) u_row0_station8 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[0][3]),
    .wr_slot_in   (bus_wr_slot[0][3]),
    .wr_bank_in   (bus_wr_bank[0][3]),
    .wr_addr_in   (bus_wr_addr[0][3]),
    .wr_data_in   (bus_wr_data[0][3]),
    .rd_valid_in  (bus_rd_valid[0][3]),
    .rd_slot_in   (bus_rd_slot[0][3]),
    .rd_bank_in   (bus_rd_bank[0][3]),
    .rd_addr_in   (bus_rd_addr[0][3]),
    .rd_tag_in    (bus_rd_tag[0][3]),
    .data_in      (tap_data[0][7]),
    .wr_valid_out (bus_wr_valid[0][4]),
    .wr_slot_out  (bus_wr_slot[0][4]),
    .wr_bank_out  (bus_wr_bank[0][4]),
    .wr_addr_out  (bus_wr_addr[0][4]),
    .wr_data_out  (bus_wr_data[0][4]),
    .rd_valid_out (bus_rd_valid[0][4]),
    .rd_slot_out  (bus_rd_slot[0][4]),
    .rd_bank_out  (bus_rd_bank[0][4]),
    .rd_addr_out  (bus_rd_addr[0][4]),
    .rd_tag_out   (bus_rd_tag[0][4]),
    .data_out     (station_data[0][4])
  );

  sram_64x256 u_row0_col8 (
    .clk   (clk),
    .ce    (column_ce[0][8]),
    .we    (column_we[0][8]),
    .addr  (column_addr[0][8]),
    .wdata (bus_wr_data[0][4]),
    .rdata (column_rdata[0][8])
  );

  ring_tap u_row0_tap8 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][8]),
    .column_rdata (column_rdata[0][8]),
    .data_in      (station_data[0][4]),
    .data_out     (tap_data[0][8])
  );

  sram_64x256 u_row0_col9 (
    .clk   (clk),
    .ce    (column_ce[0][9]),
    .we    (column_we[0][9]),
    .addr  (column_addr[0][9]),
    .wdata (bus_wr_data[0][4]),
    .rdata (column_rdata[0][9])
  );

  ring_tap u_row0_tap9 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[0][9]),
    .column_rdata (column_rdata[0][9]),
    .data_in      (tap_data[0][8]),
    .data_out     (tap_data[0][9])
  );

  ring_row_end #(
    .CARRY_TAG (1'b1)
  ) u_row0_rowend (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .rd_valid_in    (bus_rd_valid[0][4]),
    .rd_tag_in      (bus_rd_tag[0][4]),
    .data_in        (tap_data[0][9]),
    .data_valid_out (row_valid),
    .data_tag_out   (row_tag),
    .data_out       (row_data[0])
  );

  // row 1, golden
  sram_64x256 u_row1_col0 (
    .clk   (clk),
    .ce    (column_ce[1][0]),
    .we    (column_we[1][0]),
    .addr  (column_addr[1][0]),
    .wdata (bus_wr_data[1][0]),
    .rdata (column_rdata[1][0])
  );

  ring_tap u_row1_tap0 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][0]),
    .column_rdata (column_rdata[1][0]),
    .data_in      ('0),
    .data_out     (tap_data[1][0])
  );

  sram_64x256 u_row1_col1 (
    .clk   (clk),
    .ce    (column_ce[1][1]),
    .we    (column_we[1][1]),
    .addr  (column_addr[1][1]),
    .wdata (bus_wr_data[1][0]),
    .rdata (column_rdata[1][1])
  );

  ring_tap u_row1_tap1 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][1]),
    .column_rdata (column_rdata[1][1]),
    .data_in      (tap_data[1][0]),
    .data_out     (tap_data[1][1])
  );

  ring_station #(
    .CARRY_TAG (1'b0)
  ) u_row1_station2 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[1][0]),
    .wr_slot_in   (bus_wr_slot[1][0]),
    .wr_bank_in   (bus_wr_bank[1][0]),
    .wr_addr_in   (bus_wr_addr[1][0]),
    .wr_data_in   (bus_wr_data[1][0]),
    .rd_valid_in  (bus_rd_valid[1][0]),
    .rd_slot_in   (bus_rd_slot[1][0]),
    .rd_bank_in   (bus_rd_bank[1][0]),
    .rd_addr_in   (bus_rd_addr[1][0]),
    .rd_tag_in    (bus_rd_tag[1][0]),
    .data_in      (tap_data[1][1]),
    .wr_valid_out (bus_wr_valid[1][1]),
    .wr_slot_out  (bus_wr_slot[1][1]),
    .wr_bank_out  (bus_wr_bank[1][1]),
    .wr_addr_out  (bus_wr_addr[1][1]),
    .wr_data_out  (bus_wr_data[1][1]),
    .rd_valid_out (bus_rd_valid[1][1]),
    .rd_slot_out  (bus_rd_slot[1][1]),
    .rd_bank_out  (bus_rd_bank[1][1]),
    .rd_addr_out  (bus_rd_addr[1][1]),
    .rd_tag_out   (bus_rd_tag[1][1]),
    .data_out     (station_data[1][1])
  );

  sram_64x256 u_row1_col2 (
    .clk   (clk),
    .ce    (column_ce[1][2]),
    .we    (column_we[1][2]),
    .addr  (column_addr[1][2]),
    .wdata (bus_wr_data[1][1]),
    .rdata (column_rdata[1][2])
  );

  ring_tap u_row1_tap2 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][2]),
    .column_rdata (column_rdata[1][2]),
    .data_in      (station_data[1][1]),
    .data_out     (tap_data[1][2])
  );

  sram_64x256 u_row1_col3 (
    .clk   (clk),
    .ce    (column_ce[1][3]),
    .we    (column_we[1][3]),
    .addr  (column_addr[1][3]),
    .wdata (bus_wr_data[1][1]),
    .rdata (column_rdata[1][3])
  );

  ring_tap u_row1_tap3 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][3]),
    .column_rdata (column_rdata[1][3]),
    .data_in      (tap_data[1][2]),
    .data_out     (tap_data[1][3])
  );

  ring_station #(
    .CARRY_TAG (1'b0)
  ) u_row1_station4 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[1][1]),
    .wr_slot_in   (bus_wr_slot[1][1]),
    .wr_bank_in   (bus_wr_bank[1][1]),
    .wr_addr_in   (bus_wr_addr[1][1]),
    .wr_data_in   (bus_wr_data[1][1]),
    .rd_valid_in  (bus_rd_valid[1][1]),
    .rd_slot_in   (bus_rd_slot[1][1]),
    .rd_bank_in   (bus_rd_bank[1][1]),
    .rd_addr_in   (bus_rd_addr[1][1]),
    .rd_tag_in    (bus_rd_tag[1][1]),
    .data_in      (tap_data[1][3]),
    .wr_valid_out (bus_wr_valid[1][2]),
    .wr_slot_out  (bus_wr_slot[1][2]),
    .wr_bank_out  (bus_wr_bank[1][2]),
    .wr_addr_out  (bus_wr_addr[1][2]),
    .wr_data_out  (bus_wr_data[1][2]),
    .rd_valid_out (bus_rd_valid[1][2]),
    .rd_slot_out  (bus_rd_slot[1][2]),
    .rd_bank_out  (bus_rd_bank[1][2]),
    .rd_addr_out  (bus_rd_addr[1][2]),
    .rd_tag_out   (bus_rd_tag[1][2]),
    .data_out     (station_data[1][2])
  );

  sram_64x256 u_row1_col4 (
    .clk   (clk),
    .ce    (column_ce[1][4]),
    .we    (column_we[1][4]),
    .addr  (column_addr[1][4]),
    .wdata (bus_wr_data[1][2]),
    .rdata (column_rdata[1][4])
  );

  ring_tap u_row1_tap4 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][4]),
    .column_rdata (column_rdata[1][4]),
    .data_in      (station_data[1][2]),
    .data_out     (tap_data[1][4])
  );

  sram_64x256 u_row1_col5 (
    .clk   (clk),
    .ce    (column_ce[1][5]),
    .we    (column_we[1][5]),
    .addr  (column_addr[1][5]),
    .wdata (bus_wr_data[1][2]),
    .rdata (column_rdata[1][5])
  );

  ring_tap u_row1_tap5 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][5]),
    .column_rdata (column_rdata[1][5]),
    .data_in      (tap_data[1][4]),
    .data_out     (tap_data[1][5])
  );

  ring_station #(
    .CARRY_TAG (1'b0)
  ) u_row1_station6 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[1][2]),
    .wr_slot_in   (bus_wr_slot[1][2]),
    .wr_bank_in   (bus_wr_bank[1][2]),
    .wr_addr_in   (bus_wr_addr[1][2]),
    .wr_data_in   (bus_wr_data[1][2]),
    .rd_valid_in  (bus_rd_valid[1][2]),
    .rd_slot_in   (bus_rd_slot[1][2]),
    .rd_bank_in   (bus_rd_bank[1][2]),
    .rd_addr_in   (bus_rd_addr[1][2]),
    .rd_tag_in    (bus_rd_tag[1][2]),
    .data_in      (tap_data[1][5]),
    .wr_valid_out (bus_wr_valid[1][3]),
    .wr_slot_out  (bus_wr_slot[1][3]),
    .wr_bank_out  (bus_wr_bank[1][3]),
    .wr_addr_out  (bus_wr_addr[1][3]),
    .wr_data_out  (bus_wr_data[1][3]),
    .rd_valid_out (bus_rd_valid[1][3]),
    .rd_slot_out  (bus_rd_slot[1][3]),
    .rd_bank_out  (bus_rd_bank[1][3]),
    .rd_addr_out  (bus_rd_addr[1][3]),
    .rd_tag_out   (bus_rd_tag[1][3]),
    .data_out     (station_data[1][3])
  );

  sram_64x256 u_row1_col6 (
    .clk   (clk),
    .ce    (column_ce[1][6]),
    .we    (column_we[1][6]),
    .addr  (column_addr[1][6]),
    .wdata (bus_wr_data[1][3]),
    .rdata (column_rdata[1][6])
  );

  ring_tap u_row1_tap6 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][6]),
    .column_rdata (column_rdata[1][6]),
    .data_in      (station_data[1][3]),
    .data_out     (tap_data[1][6])
  );

  sram_64x256 u_row1_col7 (
    .clk   (clk),
    .ce    (column_ce[1][7]),
    .we    (column_we[1][7]),
    .addr  (column_addr[1][7]),
    .wdata (bus_wr_data[1][3]),
    .rdata (column_rdata[1][7])
  );

  ring_tap u_row1_tap7 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][7]),
    .column_rdata (column_rdata[1][7]),
    .data_in      (tap_data[1][6]),
    .data_out     (tap_data[1][7])
  );

  ring_station #(
    .CARRY_TAG (1'b0)
  ) u_row1_station8 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[1][3]),
    .wr_slot_in   (bus_wr_slot[1][3]),
    .wr_bank_in   (bus_wr_bank[1][3]),
    .wr_addr_in   (bus_wr_addr[1][3]),
    .wr_data_in   (bus_wr_data[1][3]),
    .rd_valid_in  (bus_rd_valid[1][3]),
    .rd_slot_in   (bus_rd_slot[1][3]),
    .rd_bank_in   (bus_rd_bank[1][3]),
    .rd_addr_in   (bus_rd_addr[1][3]),
    .rd_tag_in    (bus_rd_tag[1][3]),
    .data_in      (tap_data[1][7]),
    .wr_valid_out (bus_wr_valid[1][4]),
    .wr_slot_out  (bus_wr_slot[1][4]),
    .wr_bank_out  (bus_wr_bank[1][4]),
    .wr_addr_out  (bus_wr_addr[1][4]),
    .wr_data_out  (bus_wr_data[1][4]),
    .rd_valid_out (bus_rd_valid[1][4]),
    .rd_slot_out  (bus_rd_slot[1][4]),
    .rd_bank_out  (bus_rd_bank[1][4]),
    .rd_addr_out  (bus_rd_addr[1][4]),
    .rd_tag_out   (bus_rd_tag[1][4]),
    .data_out     (station_data[1][4])
  );

  sram_64x256 u_row1_col8 (
    .clk   (clk),
    .ce    (column_ce[1][8]),
    .we    (column_we[1][8]),
    .addr  (column_addr[1][8]),
    .wdata (bus_wr_data[1][4]),
    .rdata (column_rdata[1][8])
  );

  ring_tap u_row1_tap8 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][8]),
    .column_rdata (column_rdata[1][8]),
    .data_in      (station_data[1][4]),
    .data_out     (tap_data[1][8])
  );

  sram_64x256 u_row1_col9 (
    .clk   (clk),
    .ce    (column_ce[1][9]),
    .we    (column_we[1][9]),
    .addr  (column_addr[1][9]),
    .wdata (bus_wr_data[1][4]),
    .rdata (column_rdata[1][9])
  );

  ring_tap u_row1_tap9 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[1][9]),
    .column_rdata (column_rdata[1][9]),
    .data_in      (tap_data[1][8]),
    .data_out     (tap_data[1][9])
  );

  ring_row_end #(
    .CARRY_TAG (1'b0)
  ) u_row1_rowend (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .rd_valid_in    (bus_rd_valid[1][4]),
    .rd_tag_in      (bus_rd_tag[1][4]),
    .data_in        (tap_data[1][9]),
    .data_valid_out (),
    .data_tag_out   (),
    .data_out       (row_data[1])
  );

  // row 2, altref
  sram_64x256 u_row2_col0 (
    .clk   (clk),
    .ce    (column_ce[2][0]),
    .we    (column_we[2][0]),
    .addr  (column_addr[2][0]),
    .wdata (bus_wr_data[2][0]),
    .rdata (column_rdata[2][0])
  );

  ring_tap u_row2_tap0 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][0]),
    .column_rdata (column_rdata[2][0]),
    .data_in      ('0),
    .data_out     (tap_data[2][0])
  );

  sram_64x256 u_row2_col1 (
    .clk   (clk),
    .ce    (column_ce[2][1]),
    .we    (column_we[2][1]),
    .addr  (column_addr[2][1]),
    .wdata (bus_wr_data[2][0]),
    .rdata (column_rdata[2][1])
  );

  ring_tap u_row2_tap1 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][1]),
    .column_rdata (column_rdata[2][1]),
    .data_in      (tap_data[2][0]),
    .data_out     (tap_data[2][1])
  );

  ring_station #(
    .CARRY_TAG (1'b0)
  ) u_row2_station2 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[2][0]),
    .wr_slot_in   (bus_wr_slot[2][0]),
    .wr_bank_in   (bus_wr_bank[2][0]),
    .wr_addr_in   (bus_wr_addr[2][0]),
    .wr_data_in   (bus_wr_data[2][0]),
    .rd_valid_in  (bus_rd_valid[2][0]),
    .rd_slot_in   (bus_rd_slot[2][0]),
    .rd_bank_in   (bus_rd_bank[2][0]),
    .rd_addr_in   (bus_rd_addr[2][0]),
    .rd_tag_in    (bus_rd_tag[2][0]),
    .data_in      (tap_data[2][1]),
    .wr_valid_out (bus_wr_valid[2][1]),
    .wr_slot_out  (bus_wr_slot[2][1]),
    .wr_bank_out  (bus_wr_bank[2][1]),
    .wr_addr_out  (bus_wr_addr[2][1]),
    .wr_data_out  (bus_wr_data[2][1]),
    .rd_valid_out (bus_rd_valid[2][1]),
    .rd_slot_out  (bus_rd_slot[2][1]),
    .rd_bank_out  (bus_rd_bank[2][1]),
    .rd_addr_out  (bus_rd_addr[2][1]),
    .rd_tag_out   (bus_rd_tag[2][1]),
    .data_out     (station_data[2][1])
  );

  sram_64x256 u_row2_col2 (
    .clk   (clk),
    .ce    (column_ce[2][2]),
    .we    (column_we[2][2]),
    .addr  (column_addr[2][2]),
    .wdata (bus_wr_data[2][1]),
    .rdata (column_rdata[2][2])
  );

  ring_tap u_row2_tap2 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][2]),
    .column_rdata (column_rdata[2][2]),
    .data_in      (station_data[2][1]),
    .data_out     (tap_data[2][2])
  );

  sram_64x256 u_row2_col3 (
    .clk   (clk),
    .ce    (column_ce[2][3]),
    .we    (column_we[2][3]),
    .addr  (column_addr[2][3]),
    .wdata (bus_wr_data[2][1]),
    .rdata (column_rdata[2][3])
  );

  ring_tap u_row2_tap3 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][3]),
    .column_rdata (column_rdata[2][3]),
    .data_in      (tap_data[2][2]),
    .data_out     (tap_data[2][3])
  );

  ring_station #(
    .CARRY_TAG (1'b0)
  ) u_row2_station4 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[2][1]),
    .wr_slot_in   (bus_wr_slot[2][1]),
    .wr_bank_in   (bus_wr_bank[2][1]),
    .wr_addr_in   (bus_wr_addr[2][1]),
    .wr_data_in   (bus_wr_data[2][1]),
    .rd_valid_in  (bus_rd_valid[2][1]),
    .rd_slot_in   (bus_rd_slot[2][1]),
    .rd_bank_in   (bus_rd_bank[2][1]),
    .rd_addr_in   (bus_rd_addr[2][1]),
    .rd_tag_in    (bus_rd_tag[2][1]),
    .data_in      (tap_data[2][3]),
    .wr_valid_out (bus_wr_valid[2][2]),
    .wr_slot_out  (bus_wr_slot[2][2]),
    .wr_bank_out  (bus_wr_bank[2][2]),
    .wr_addr_out  (bus_wr_addr[2][2]),
    .wr_data_out  (bus_wr_data[2][2]),
    .rd_valid_out (bus_rd_valid[2][2]),
    .rd_slot_out  (bus_rd_slot[2][2]),
    .rd_bank_out  (bus_rd_bank[2][2]),
    .rd_addr_out  (bus_rd_addr[2][2]),
    .rd_tag_out   (bus_rd_tag[2][2]),
    .data_out     (station_data[2][2])
  );

  sram_64x256 u_row2_col4 (
    .clk   (clk),
    .ce    (column_ce[2][4]),
    .we    (column_we[2][4]),
    .addr  (column_addr[2][4]),
    .wdata (bus_wr_data[2][2]),
    .rdata (column_rdata[2][4])
  );

  ring_tap u_row2_tap4 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][4]),
    .column_rdata (column_rdata[2][4]),
    .data_in      (station_data[2][2]),
    .data_out     (tap_data[2][4])
  );

  sram_64x256 u_row2_col5 (
    .clk   (clk),
    .ce    (column_ce[2][5]),
    .we    (column_we[2][5]),
    .addr  (column_addr[2][5]),
    .wdata (bus_wr_data[2][2]),
    .rdata (column_rdata[2][5])
  );

  ring_tap u_row2_tap5 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][5]),
    .column_rdata (column_rdata[2][5]),
    .data_in      (tap_data[2][4]),
    .data_out     (tap_data[2][5])
  );

  ring_station #(
    .CARRY_TAG (1'b0)
  ) u_row2_station6 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[2][2]),
    .wr_slot_in   (bus_wr_slot[2][2]),
    .wr_bank_in   (bus_wr_bank[2][2]),
    .wr_addr_in   (bus_wr_addr[2][2]),
    .wr_data_in   (bus_wr_data[2][2]),
    .rd_valid_in  (bus_rd_valid[2][2]),
    .rd_slot_in   (bus_rd_slot[2][2]),
    .rd_bank_in   (bus_rd_bank[2][2]),
    .rd_addr_in   (bus_rd_addr[2][2]),
    .rd_tag_in    (bus_rd_tag[2][2]),
    .data_in      (tap_data[2][5]),
    .wr_valid_out (bus_wr_valid[2][3]),
    .wr_slot_out  (bus_wr_slot[2][3]),
    .wr_bank_out  (bus_wr_bank[2][3]),
    .wr_addr_out  (bus_wr_addr[2][3]),
    .wr_data_out  (bus_wr_data[2][3]),
    .rd_valid_out (bus_rd_valid[2][3]),
    .rd_slot_out  (bus_rd_slot[2][3]),
    .rd_bank_out  (bus_rd_bank[2][3]),
    .rd_addr_out  (bus_rd_addr[2][3]),
    .rd_tag_out   (bus_rd_tag[2][3]),
    .data_out     (station_data[2][3])
  );

  sram_64x256 u_row2_col6 (
    .clk   (clk),
    .ce    (column_ce[2][6]),
    .we    (column_we[2][6]),
    .addr  (column_addr[2][6]),
    .wdata (bus_wr_data[2][3]),
    .rdata (column_rdata[2][6])
  );

  ring_tap u_row2_tap6 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][6]),
    .column_rdata (column_rdata[2][6]),
    .data_in      (station_data[2][3]),
    .data_out     (tap_data[2][6])
  );

  sram_64x256 u_row2_col7 (
    .clk   (clk),
    .ce    (column_ce[2][7]),
    .we    (column_we[2][7]),
    .addr  (column_addr[2][7]),
    .wdata (bus_wr_data[2][3]),
    .rdata (column_rdata[2][7])
  );

  ring_tap u_row2_tap7 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][7]),
    .column_rdata (column_rdata[2][7]),
    .data_in      (tap_data[2][6]),
    .data_out     (tap_data[2][7])
  );

  ring_station #(
    .CARRY_TAG (1'b0)
  ) u_row2_station8 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid_in  (bus_wr_valid[2][3]),
    .wr_slot_in   (bus_wr_slot[2][3]),
    .wr_bank_in   (bus_wr_bank[2][3]),
    .wr_addr_in   (bus_wr_addr[2][3]),
    .wr_data_in   (bus_wr_data[2][3]),
    .rd_valid_in  (bus_rd_valid[2][3]),
    .rd_slot_in   (bus_rd_slot[2][3]),
    .rd_bank_in   (bus_rd_bank[2][3]),
    .rd_addr_in   (bus_rd_addr[2][3]),
    .rd_tag_in    (bus_rd_tag[2][3]),
    .data_in      (tap_data[2][7]),
    .wr_valid_out (bus_wr_valid[2][4]),
    .wr_slot_out  (bus_wr_slot[2][4]),
    .wr_bank_out  (bus_wr_bank[2][4]),
    .wr_addr_out  (bus_wr_addr[2][4]),
    .wr_data_out  (bus_wr_data[2][4]),
    .rd_valid_out (bus_rd_valid[2][4]),
    .rd_slot_out  (bus_rd_slot[2][4]),
    .rd_bank_out  (bus_rd_bank[2][4]),
    .rd_addr_out  (bus_rd_addr[2][4]),
    .rd_tag_out   (bus_rd_tag[2][4]),
    .data_out     (station_data[2][4])
  );

  sram_64x256 u_row2_col8 (
    .clk   (clk),
    .ce    (column_ce[2][8]),
    .we    (column_we[2][8]),
    .addr  (column_addr[2][8]),
    .wdata (bus_wr_data[2][4]),
    .rdata (column_rdata[2][8])
  );

  ring_tap u_row2_tap8 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][8]),
    .column_rdata (column_rdata[2][8]),
    .data_in      (station_data[2][4]),
    .data_out     (tap_data[2][8])
  );

  sram_64x256 u_row2_col9 (
    .clk   (clk),
    .ce    (column_ce[2][9]),
    .we    (column_we[2][9]),
    .addr  (column_addr[2][9]),
    .wdata (bus_wr_data[2][4]),
    .rdata (column_rdata[2][9])
  );

  ring_tap u_row2_tap9 (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .read_hit     (column_read[2][9]),
    .column_rdata (column_rdata[2][9]),
    .data_in      (tap_data[2][8]),
    .data_out     (tap_data[2][9])
  );

  ring_row_end #(
    .CARRY_TAG (1'b0)
  ) u_row2_rowend (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .rd_valid_in    (bus_rd_valid[2][4]),
    .rd_tag_in      (bus_rd_tag[2][4]),
    .data_in        (tap_data[2][9]),
    .data_valid_out (),
    .data_tag_out   (),
    .data_out       (row_data[2])
  );

  // drop to the distortion engine
  logic         drop_valid;
  logic [783:0] drop_data;
  logic [783:0] beat_data;

  bus_station #(
    .WIDTH (784)
  ) u_drop0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .valid_in   (row_valid),
    .data_in    ({row_tag, row_data[2], row_data[1], row_data[0]}),
    .valid_out  (drop_valid),
    .data_out   (drop_data)
  );

  bus_station #(
    .WIDTH (784)
  ) u_drop1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .valid_in   (drop_valid),
    .data_in    (drop_data),
    .valid_out  (beat_valid),
    .data_out   (beat_data)
  );

  assign beat_pred = beat_data[767:0];
  assign beat_tag = beat_data[783:768];

endmodule
