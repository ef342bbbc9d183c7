module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic sampled;

  // assertion is synchronous too because downstream resets are synchronous
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sampled <= meta;
    rst_out_n <= sampled;
  end

endmodule
