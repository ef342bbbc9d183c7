module node_sums #(
  parameter int SATD_PIXELS = 32
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         satd_valid,
  input  logic [15:0]  satd_tag,
  input  logic         satd_part,
  input  logic [84:0]  satd_value,
  output logic         node_valid,
  output logic [15:0]  node_tag,
  output logic [5:0]   node_index,
  output logic [119:0] node_satd
);

  import quailfinch_pkg::*;

  localparam int INPUT_WIDTH = (SATD_PIXELS == 32) ? 15 : 14;

  logic [1:0]  depth;
  logic [6:0]  beat;
  logic        bottom;
  logic [2:0]  block_row;
  logic [2:0]  block_column;
  logic        first_part;
  logic        last_part;
  logic [2:0]  span_mask;
  logic        node_first;
  logic        node_done;
  logic [1:0]  slot;
  logic [5:0]  index;
  logic [21:1] stored [4][5];
  logic [21:1] sum [5];
  logic [21:1] total [5];
  logic        output_clk;

  // position in the depth
  assign depth = satd_tag[TAG_DEPTH_LSB +: 2];
  assign beat = satd_tag[TAG_BEAT_LSB +: 7];
  assign bottom = beat[0];
  assign block_column = beat[3:1];
  assign block_row = beat[6:4];

  if (SATD_PIXELS == 32) begin : g_full
    assign first_part = 1'b1;
    assign last_part = 1'b1;
  end else begin : g_half
    assign first_part = !satd_part;
    assign last_part = satd_part;
  end

  always_comb begin
    case (depth)
      2'd0: span_mask = 3'b111;
      2'd1: span_mask = 3'b011;
      2'd2: span_mask = 3'b001;
      default: span_mask = 3'b000;
    endcase
  end

  assign node_first = !bottom && first_part && ((block_row & span_mask) == 3'b000) && ((block_column & span_mask) == 3'b000);
  assign node_done = bottom && last_part && ((block_row & span_mask) == span_mask) && ((block_column & span_mask) == span_mask);

  always_comb begin
    case (depth)
      2'd1: begin
        slot = {1'b0, block_column[2]};
        index = {4'd0, block_row[2], block_column[2]};
      end
      2'd2: begin
        slot = block_column[2:1];
        index = {2'd0, block_row[2:1], block_column[2:1]};
      end
      2'd3: begin
        slot = 2'd0;
        index = {block_row, block_column};
      end
      default: begin
        slot = 2'd0;
        index = 6'd0;
      end
    endcase
  end

  // accumulators
  // Slot 0 serves every depth and slot 1 depths 1 and 2, slots 2 and 3 only
  // depth 2. A 4x4 SATD is at most 16320, so a node of n blocks needs no more
  // than 16320 n, which gives 22, 20 and 18 bits. Every SATD is even, so bit
  // 0 is not stored.
  for (genvar accumulator = 0; accumulator < 4; accumulator++) begin : g_slot
    localparam int WIDTH = (accumulator == 0) ? 22 : ((accumulator == 1) ? 20 : 18);

    logic             slot_clk;
    logic [WIDTH-1:1] partial [5];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (satd_valid && !node_done && (slot == accumulator)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    for (genvar candidate = 0; candidate < 5; candidate++) begin : g_candidate
      always_ff @(posedge slot_clk) begin
        partial[candidate] <= sum[candidate][WIDTH-1:1];
      end

      assign stored[accumulator][candidate] = {{(22-WIDTH){1'b0}}, partial[candidate]};
    end
  end

  for (genvar candidate = 0; candidate < 5; candidate++) begin : g_sum
    logic [21:1] previous;

    assign previous = node_first ? 21'd0 : stored[slot][candidate];
    assign sum[candidate] = previous + satd_value[17*candidate+1 +: INPUT_WIDTH-1];
    assign node_satd[24*candidate +: 24] = {2'b00, total[candidate], 1'b0};
  end

  // node output
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (satd_valid && node_done),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= satd_valid && node_done;
    end
  end

  always_ff @(posedge output_clk) begin
    node_tag[15:2] <= satd_tag[15:2];
    node_index <= index;
    total <= sum;
  end

  assign node_tag[1:0] = 2'b00;

endmodule
