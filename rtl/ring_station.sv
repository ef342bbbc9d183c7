module ring_station #(
  parameter bit CARRY_TAG = 1'b0
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         wr_valid_in,
  input  logic [2:0]   wr_slot_in,
  input  logic         wr_bank_in,
  input  logic [5:0]   wr_addr_in,
  input  logic [255:0] wr_data_in,
  input  logic         rd_valid_in,
  input  logic [2:0]   rd_slot_in,
  input  logic         rd_bank_in,
  input  logic [5:0]   rd_addr_in,
  input  logic [15:0]  rd_tag_in,
  input  logic [255:0] data_in,

  output logic         wr_valid_out,
  output logic [2:0]   wr_slot_out,
  output logic         wr_bank_out,
  output logic [5:0]   wr_addr_out,
  output logic [255:0] wr_data_out,
  output logic         rd_valid_out,
  output logic [2:0]   rd_slot_out,
  output logic         rd_bank_out,
  output logic [5:0]   rd_addr_out,
  output logic [15:0]  rd_tag_out,
  output logic [255:0] data_out
);

  // valids
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_valid_out <= 1'b0;
      rd_valid_out <= 1'b0;
    end else begin
      wr_valid_out <= wr_valid_in;
      rd_valid_out <= rd_valid_in;
    end
  end

  // write command and data
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid_in),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_slot_out <= wr_slot_in;
    wr_bank_out <= wr_bank_in;
    wr_addr_out <= wr_addr_in;
    wr_data_out <= wr_data_in;
  end

  // read command
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_valid_in),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_slot_out <= rd_slot_in;
    rd_bank_out <= rd_bank_in;
    rd_addr_out <= rd_addr_in;
  end

  if (CARRY_TAG) begin : gen_tag
    always_ff @(posedge read_clk) begin
      rd_tag_out <= rd_tag_in;
    end
  end else begin : gen_no_tag
    assign rd_tag_out = '0;
  end

  // read data of the segment just west, for the command held here
  // The register loads on every read and takes zero when the column lies further east. The taps beyond OR it into
  // the bus, so it must never keep the word of an older read.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rd_valid_out),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
