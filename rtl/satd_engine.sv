module satd_engine #(
  parameter int SATD_PIXELS = 32
) (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          cand_valid,
  input  logic [1279:0] cand_pred,
  input  logic [255:0]  cand_src,
  input  logic [15:0]   cand_tag,
  output logic          satd_valid,
  output logic [15:0]   satd_tag,
  output logic          satd_part,
  output logic [84:0]   satd_value
);

  localparam int BLOCKS = SATD_PIXELS / 16;
  localparam int LANES = 5 * BLOCKS;
  localparam int VALUE_WIDTH = (BLOCKS == 2) ? 15 : 14;

  logic                   block_valid;
  logic                   difference_valid;
  logic                   row_valid;
  logic                   column_valid;
  logic                   sum_valid;
  logic                   difference_clk;
  logic                   row_clk;
  logic                   column_clk;
  logic                   sum_clk;
  logic                   value_clk;
  logic [15:2]            difference_tag;
  logic [15:2]            row_tag;
  logic [15:2]            column_tag;
  logic [15:2]            sum_tag;
  logic [15:2]            value_tag;
  logic [127:0]           lane_pred [LANES];
  logic [127:0]           lane_src [LANES];
  logic [13:1]            upper_sum [LANES];
  logic [13:1]            lower_sum [LANES];
  logic [VALUE_WIDTH-1:1] value_next [5];
  logic [VALUE_WIDTH-1:1] value [5];

  // block selection
  if (BLOCKS == 2) begin : g_full
    assign block_valid = cand_valid;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar y = 0; y < 4; y++) begin : g_row
        assign lane_pred[lane][32*y +: 32] = cand_pred[256*(lane/2) + 64*y + 32*(lane%2) +: 32];
        assign lane_src[lane][32*y +: 32] = cand_src[64*y + 32*(lane%2) +: 32];
      end
    end

    assign satd_part = 1'b0;
  end else begin : g_half
    logic second_half;
    logic difference_part;
    logic row_part;
    logic column_part;
    logic sum_part;
    logic value_part;

    // The candidate register holds its beat for two cycles at this width,
    // so the right block is read from it in the cycle after the left.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        second_half <= 1'b0;
      end else begin
        second_half <= cand_valid;
      end
    end

    assign block_valid = cand_valid | second_half;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar y = 0; y < 4; y++) begin : g_row
        assign lane_pred[lane][32*y +: 32] = second_half ? cand_pred[256*lane + 64*y + 32 +: 32] : cand_pred[256*lane + 64*y +: 32];
        assign lane_src[lane][32*y +: 32] = second_half ? cand_src[64*y + 32 +: 32] : cand_src[64*y +: 32];
      end
    end

    always_ff @(posedge difference_clk) begin
      difference_part <= second_half;
    end

    always_ff @(posedge row_clk) begin
      row_part <= difference_part;
    end

    always_ff @(posedge column_clk) begin
      column_part <= row_part;
    end

    always_ff @(posedge sum_clk) begin
      sum_part <= column_part;
    end

    always_ff @(posedge value_clk) begin
      value_part <= sum_part;
    end

    assign satd_part = value_part;

    spacing: assert property (@(posedge clk) disable iff (!core_rst_n) !(cand_valid && second_half));
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      difference_valid <= 1'b0;
      row_valid <= 1'b0;
      column_valid <= 1'b0;
      sum_valid <= 1'b0;
      satd_valid <= 1'b0;
    end else begin
      difference_valid <= block_valid;
      row_valid <= difference_valid;
      column_valid <= row_valid;
      sum_valid <= column_valid;
      satd_valid <= sum_valid;
    end
  end

  // stage clock gates
  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  // tag pipeline
  always_ff @(posedge difference_clk) begin
    difference_tag <= cand_tag[15:2];
  end

  always_ff @(posedge row_clk) begin
    row_tag <= difference_tag;
  end

  always_ff @(posedge column_clk) begin
    column_tag <= row_tag;
  end

  always_ff @(posedge sum_clk) begin
    sum_tag <= column_tag;
  end

  always_ff @(posedge value_clk) begin
    value_tag <= sum_tag;
  end

  assign satd_tag = {value_tag, 2'b00};

  // transforms
  for (genvar lane = 0; lane < LANES; lane++) begin : g_block
    satd_block u_block (
      .difference_clk (difference_clk),
      .row_clk        (row_clk),
      .column_clk     (column_clk),
      .sum_clk        (sum_clk),
      .pred           (lane_pred[lane]),
      .src            (lane_src[lane]),
      .upper_sum      (upper_sum[lane]),
      .lower_sum      (lower_sum[lane])
    );
  end

  // candidate sums
  for (genvar candidate = 0; candidate < 5; candidate++) begin : g_candidate
    if (BLOCKS == 2) begin : g_pair
      assign value_next[candidate] = upper_sum[2*candidate] + lower_sum[2*candidate] + upper_sum[2*candidate+1] + lower_sum[2*candidate+1];
    end else begin : g_single
      assign value_next[candidate] = upper_sum[candidate] + lower_sum[candidate];
    end

    assign satd_value[17*candidate +: 17] = {{(17-VALUE_WIDTH){1'b0}}, value[candidate], 1'b0};
  end

  always_ff @(posedge value_clk) begin
    value <= value_next;
  end

endmodule
