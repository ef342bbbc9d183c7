module ring_tap (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         read_hit,
  input  logic [255:0] column_rdata,
  input  logic [255:0] data_in,
  output logic [255:0] data_out
);

  // read at the last edge
  logic selected;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= read_hit;
    end
  end

  // a command reads one column, so at most one word on the chain is nonzero
  assign data_out = data_in | (column_rdata & {256{selected}});

endmodule
