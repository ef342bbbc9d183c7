module source_buffer (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         src_wr_valid,
  input  logic         src_wr_buffer,
  input  logic         src_wr_bank,
  input  logic [5:0]   src_wr_addr,
  input  logic [255:0] src_wr_data,

  input  logic         src_rd_valid,
  input  logic         src_rd_buffer,
  input  logic         src_rd_bank,
  input  logic [5:0]   src_rd_addr,

  output logic [255:0] beat_src
);

  // the read command waits five edges, so the macros read at edge 8 and two stations bring the word to edge 10;
  // ingress places its writes against the same delay
  localparam int DELAY = 5;

  // read command delay
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_buffer;
  logic [DELAY-1:0] delay_bank;
  logic [5:0]       delay_addr [DELAY];

  always_ff @(posedge clk) begin
    delay_buffer <= {delay_buffer[DELAY-2:0], src_rd_buffer};
    delay_bank <= {delay_bank[DELAY-2:0], src_rd_bank};
    delay_addr[0] <= src_rd_addr;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_addr[stage] <= delay_addr[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], src_rd_valid};
    end
  end

  // macro pins, index 2 * buffer + bank
  logic         read_valid;
  logic         read_buffer;
  logic         read_bank;
  logic [5:0]   read_addr;
  logic [3:0]   macro_ce;
  logic [3:0]   macro_we;
  logic [5:0]   macro_addr [4];
  logic [255:0] macro_rdata [4];

  assign read_valid = delay_valid[DELAY-1];
  assign read_buffer = delay_buffer[DELAY-1];
  assign read_bank = delay_bank[DELAY-1];
  assign read_addr = delay_addr[DELAY-1];

  for (genvar macro = 0; macro < 4; macro++) begin : gen_macro
    localparam logic BUFFER = 1'(macro / 2);
    localparam logic BANK = 1'(macro % 2);

    logic write_hit;
    logic read_hit;

    assign write_hit = src_wr_valid & (src_wr_buffer == BUFFER) & (src_wr_bank == BANK);
    assign read_hit = read_valid & (read_buffer == BUFFER) & (read_bank == BANK);
    assign macro_ce[macro] = write_hit | read_hit;
    assign macro_we[macro] = write_hit;
    assign macro_addr[macro] = write_hit ? src_wr_addr : read_addr;
  end

  sram_64x256 u_buffer0_bank0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (src_wr_data),
    .rdata (macro_rdata[0])
  );

  sram_64x256 u_buffer0_bank1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (src_wr_data),
    .rdata (macro_rdata[1])
  );

  sram_64x256 u_buffer1_bank0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (src_wr_data),
    .rdata (macro_rdata[2])
  );

  sram_64x256 u_buffer1_bank1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (src_wr_data),
    .rdata (macro_rdata[3])
  );

  // select the macro read one edge ago
  logic         select_valid;
  logic [1:0]   select_macro;
  logic [255:0] read_word;

  always_ff @(posedge clk) begin
    select_macro <= {read_buffer, read_bank};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_comb begin
    read_word = '0;
    for (int macro = 0; macro < 4; macro++) begin
      read_word = read_word | (macro_rdata[macro] & {256{select_macro == 2'(macro)}});
    end
  end

  // read stations
  logic         station_valid;
  logic [255:0] station_data;

  bus_station #(
    .WIDTH (256)
  ) u_src_station0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .valid_in   (select_valid),
    .data_in    (read_word),
    .valid_out  (station_valid),
    .data_out   (station_data)
  );

  bus_station #(
    .WIDTH (256)
  ) u_src_station1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .valid_in   (station_valid),
    .data_in    (station_data),
    .valid_out  (),
    .data_out   (beat_src)
  );

endmodule
