module compound (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          beat_valid,
  input  logic [767:0]  beat_pred,
  input  logic [255:0]  beat_src,
  input  logic [15:0]   beat_tag,
  output logic          cand_valid,
  output logic [1279:0] cand_pred,
  output logic [255:0]  cand_src,
  output logic [15:0]   cand_tag
);

  import quailfinch_pkg::*;

  logic [1:0]   fixed;
  logic [255:0] last;
  logic [255:0] golden;
  logic [255:0] altref;
  logic [255:0] last_golden;
  logic [255:0] last_altref;
  logic [255:0] golden_altref;
  logic [255:0] average0;
  logic [255:0] average1;
  logic         beat_clk;

  assign fixed = beat_tag[TAG_FIXED_LSB +: 2];
  assign last = beat_pred[255:0];
  assign golden = beat_pred[511:256];
  assign altref = beat_pred[767:512];

  // rounded averages
  for (genvar pixel = 0; pixel < 32; pixel++) begin : g_pixel
    logic [8:0] sum_last_golden;
    logic [8:0] sum_last_altref;
    logic [8:0] sum_golden_altref;

    assign sum_last_golden = {1'b0, last[8*pixel +: 8]} + {1'b0, golden[8*pixel +: 8]} + 9'd1;
    assign sum_last_altref = {1'b0, last[8*pixel +: 8]} + {1'b0, altref[8*pixel +: 8]} + 9'd1;
    assign sum_golden_altref = {1'b0, golden[8*pixel +: 8]} + {1'b0, altref[8*pixel +: 8]} + 9'd1;
    assign last_golden[8*pixel +: 8] = sum_last_golden[8:1];
    assign last_altref[8*pixel +: 8] = sum_last_altref[8:1];
    assign golden_altref[8*pixel +: 8] = sum_golden_altref[8:1];
  end

  // pairing by the fixed reference
  // All three pair averages are formed and the fixed reference selects two of
  // them afterwards, so its select tree of some 500 loads runs in parallel with
  // the adders instead of ahead of them.
  assign average0 = (fixed == 2'd2) ? last_altref : last_golden;
  assign average1 = (fixed == 2'd0) ? last_altref : golden_altref;

  // candidate register
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= beat_valid;
    end
  end

  // tag bits 1:0 are spare and always 0, so they are not stored
  always_ff @(posedge beat_clk) begin
    cand_pred <= {average1, average0, altref, golden, last};
    cand_src <= beat_src;
    cand_tag[15:2] <= beat_tag[15:2];
  end

  assign cand_tag[1:0] = 2'b00;

endmodule
