module ring_west_station (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        wr_valid_in,
  input  logic [2:0]  wr_slot_in,
  input  logic        wr_bank_in,
  input  logic [5:0]  wr_addr_in,
  input  logic        rd_valid_in,
  input  logic [2:0]  rd_slot_in,
  input  logic        rd_bank_in,
  input  logic [5:0]  rd_addr_in,
  input  logic [6:0]  rd_sideband_in,

  output logic        ring_wr_valid,
  output logic [2:0]  ring_wr_slot,
  output logic        ring_wr_bank,
  output logic [5:0]  ring_wr_addr,
  output logic        ring_rd_valid,
  output logic [2:0]  ring_rd_slot,
  output logic        ring_rd_bank,
  output logic [5:0]  ring_rd_addr,
  output logic [15:0] ring_rd_tag
);

  // write command, reset as in the scheduler
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ring_wr_valid <= 1'b0;
      ring_wr_slot <= '0;
      ring_wr_bank <= 1'b0;
      ring_wr_addr <= '0;
    end else begin
      ring_wr_valid <= wr_valid_in;
      ring_wr_slot <= wr_slot_in;
      ring_wr_bank <= wr_bank_in;
      ring_wr_addr <= wr_addr_in;
    end
  end

  // read command
  logic [6:0] rd_sideband;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ring_rd_valid <= 1'b0;
    end else begin
      ring_rd_valid <= rd_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    ring_rd_slot <= rd_slot_in;
    ring_rd_bank <= rd_bank_in;
    ring_rd_addr <= rd_addr_in;
    rd_sideband <= rd_sideband_in;
  end

  assign ring_rd_tag = {rd_sideband, ring_rd_addr, ring_rd_bank, 2'b00};

endmodule
