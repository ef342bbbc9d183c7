module context_unit (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         sb_hdr_valid,
  input  logic [20:0]  sb_hdr,
  input  logic [1:0]   sb_hdr_tag,
  output logic         sb_go,
  output logic [1:0]   sb_go_tag,
  output logic [1:0]   sb_go_fixed,
  output logic         sb_go_compound,

  input  logic [2:0]   shadow_sign_bias,
  input  logic [127:0] shadow_lambda,
  input  logic [159:0] shadow_prob,
  input  logic         arm,
  output logic         commit,
  output logic         active_set,

  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [7:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic         tbl_done,
  output logic [31:0]  tbl_rdata,

  input  logic         node_taken,
  input  logic         decided_valid,
  input  logic [1:0]   decided_depth,
  input  logic [5:0]   decided_node,
  input  logic [2:0]   decided_candidate,
  output logic [20:0]  cur_header,
  output logic         cur_left_valid,
  output logic [539:0] alt_rates
);

  // header fields
  localparam int COLUMN_LSB = 0;
  localparam int ROW_LSB = 7;
  localparam int SEGMENT_LSB = 14;
  localparam int PASS_BIT = 17;
  localparam int FRAME_START_BIT = 18;
  localparam int TILE_LEFT_BIT = 20;

  localparam int PROBABILITIES = 20;
  localparam int PRODUCTS = 2 * PROBABILITIES;
  localparam int ALTERNATIVES = 6;

  // fixed reference from the sign biases
  function automatic logic [1:0] fixed_reference(input logic [2:0] sign_bias);
    if (sign_bias[0] == sign_bias[1]) begin
      return 2'd2;
    end else if (sign_bias[0] == sign_bias[2]) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  function automatic logic compound_enabled(input logic [2:0] sign_bias);
    return (sign_bias != 3'b000) && (sign_bias != 3'b111);
  endfunction

  // next node in decision order
  function automatic logic [7:0] next_in_order(input logic [1:0] depth, input logic [5:0] node);
    logic last;
    last = node == 6'((1 << (2 * depth)) - 1);
    if (last) begin
      return {depth + 2'd1, 6'd0};
    end else begin
      return {depth, node + 6'd1};
    end
  endfunction

  // neighbor store entry of a node
  function automatic logic [3:0] store_entry(input logic [1:0] depth, input logic [5:0] node);
    logic [5:0] mask;
    mask = (6'd1 << depth) - 6'd1;
    return 4'(mask) + 4'(node & mask);
  endfunction

  // superblock queue
  logic [3:0]  entry_valid;
  logic [3:0]  entry_started;
  logic [3:0]  entry_set;
  logic [20:0] entry_header [4];
  logic [1:0]  start_tag;
  logic [1:0]  decide_tag;

  for (genvar tag = 0; tag < 4; tag++) begin : g_entry
    logic        header_clk;
    logic [20:0] header;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (sb_hdr_valid && (sb_hdr_tag == 2'(tag))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header <= sb_hdr;
    end

    assign entry_header[tag] = header;
  end

  // commit, lookup and scaling
  typedef enum logic [2:0] {
    START_IDLE,
    START_ARM,
    START_COMMIT,
    START_CONVERT,
    START_LOOKUP,
    START_BANK,
    START_SCALE,
    START_DRAIN
  } start_state_t;

  start_state_t start_state;
  logic [20:0]  head_header;
  logic         head_ready;
  logic         idle_in_use;
  logic         start_assign;
  logic         start_set;
  logic [4:0]   convert_count;
  logic [5:0]   scale_count;
  logic         next_full;
  logic         release_entry;
  logic [2:0]   set_bias [2];
  logic [2:0]   head_bias;
  logic         convert_read;
  logic         operand_valid;

  assign head_header = entry_header[start_tag];
  assign head_ready = entry_valid[start_tag] && !entry_started[start_tag];
  assign idle_in_use = |(entry_valid & entry_started & (entry_set ^ {4{active_set}}));
  assign start_assign = ((start_state == START_IDLE) && head_ready && !head_header[FRAME_START_BIT]) || (start_state == START_COMMIT);
  assign start_set = (start_state == START_COMMIT) ? !active_set : active_set;
  assign head_bias = set_bias[entry_set[start_tag]];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_state <= START_IDLE;
      start_tag <= 2'd0;
      commit <= 1'b0;
      active_set <= 1'b0;
      convert_count <= 5'd0;
      scale_count <= 6'd0;
      sb_go <= 1'b0;
      sb_go_tag <= 2'd0;
      sb_go_fixed <= 2'd0;
      sb_go_compound <= 1'b0;
    end else begin
      commit <= 1'b0;
      sb_go <= 1'b0;
      case (start_state)
        START_IDLE: begin
          if (head_ready) begin
            start_state <= head_header[FRAME_START_BIT] ? START_ARM : START_BANK;
          end
        end
        START_ARM: begin
          if (arm && !idle_in_use) begin
            commit <= 1'b1;
            start_state <= START_COMMIT;
          end
        end
        START_COMMIT: begin
          active_set <= !active_set;
          convert_count <= 5'd0;
          start_state <= START_CONVERT;
        end
        START_CONVERT: begin
          convert_count <= convert_count + 5'd1;
          if (convert_count == 5'(PROBABILITIES - 1)) begin
            start_state <= START_LOOKUP;
          end
        end
        START_LOOKUP: begin
          if (!convert_read) begin
            start_state <= START_BANK;
          end
        end
        START_BANK: begin
          if (!next_full) begin
            scale_count <= 6'd0;
            start_state <= START_SCALE;
          end
        end
        START_SCALE: begin
          scale_count <= scale_count + 6'd1;
          if (scale_count == 6'(PRODUCTS - 1)) begin
            start_state <= START_DRAIN;
          end
        end
        default: begin
          if (!operand_valid) begin
            sb_go <= 1'b1;
            sb_go_tag <= start_tag;
            sb_go_fixed <= fixed_reference(head_bias);
            sb_go_compound <= compound_enabled(head_bias);
            start_tag <= start_tag + 2'd1;
            start_state <= START_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= 4'd0;
      entry_started <= 4'd0;
      entry_set <= 4'd0;
    end else begin
      if (sb_hdr_valid) begin
        entry_valid[sb_hdr_tag] <= 1'b1;
        entry_started[sb_hdr_tag] <= 1'b0;
      end
      if (start_assign) begin
        entry_started[start_tag] <= 1'b1;
        entry_set[start_tag] <= start_set;
      end
      if (release_entry) begin
        entry_valid[decide_tag] <= 1'b0;
      end
    end
  end

  // one copy of the lambdas, probabilities and bit costs is enough, because every
  // superblock of the older set has been scaled before the next commit
  logic         parameter_clk;
  logic [127:0] lambda_set;

  clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    lambda_set <= shadow_lambda;
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      set_bias[!active_set] <= shadow_sign_bias;
    end
  end

  // committed probabilities
  logic         convert_issue;
  logic [159:0] probability_set;
  logic [7:0]   convert_probability;

  assign convert_issue = start_state == START_CONVERT;

  always_comb begin
    convert_probability = 8'd0;
    for (int index = 0; index < PROBABILITIES; index++) begin
      if (convert_count == 5'(index)) begin
        convert_probability = probability_set[8 * index +: 8];
      end
    end
  end

  always_ff @(posedge parameter_clk) begin
    probability_set <= shadow_prob;
  end

  // cost table, conversion first
  logic        access_pending;
  logic        access_issue;
  logic        access_clk;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  assign access_issue = access_pending && !convert_issue;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (tbl_req),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= tbl_we;
    access_addr <= tbl_addr;
    access_wdata <= tbl_wdata;
  end

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;
  logic        convert_data;
  logic        access_read;
  logic        access_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
      table_ce <= 1'b0;
      table_we <= 1'b0;
      convert_read <= 1'b0;
      convert_data <= 1'b0;
      access_read <= 1'b0;
      access_data <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      if (tbl_req) begin
        access_pending <= 1'b1;
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
      table_ce <= convert_issue || access_issue;
      table_we <= access_issue && access_we;
      convert_read <= convert_issue;
      convert_data <= convert_read;
      access_read <= access_issue;
      access_data <= access_read;
      tbl_done <= access_data;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= convert_issue ? convert_probability : access_addr;
    table_wdata <= access_wdata;
  end

  sram_256x32 u_cost_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_data),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tbl_rdata <= table_rdata;
  end

  // the bit costs rotate under the scaler, so that its operand always comes
  // from the lowest entry and needs no wide multiplexer
  logic         scale_issue;
  logic         scale_rotate;
  logic         bit_cost_clk;
  logic [639:0] bit_cost;

  assign scale_issue = start_state == START_SCALE;
  assign scale_rotate = scale_issue && scale_count[0];

  clock_gate u_bit_cost_gate (
    .clk         (clk),
    .enable      (convert_data || scale_rotate),
    .test_enable (scan_en),
    .gated_clk   (bit_cost_clk)
  );

  always_ff @(posedge bit_cost_clk) begin
    bit_cost <= {convert_data ? table_rdata : bit_cost[31:0], bit_cost[639:32]};
  end

  // lambda of the superblock's segment
  logic        lambda_clk;
  logic [15:0] segment_lambda;

  clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      ((start_state == START_BANK) && !next_full),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    segment_lambda <= lambda_set[16 * head_header[SEGMENT_LSB +: 3] +: 16];
  end

  // scaled costs, one product a cycle into the next bank
  logic [15:0]  operand;
  logic [15:0]  product;
  logic         product_valid;
  logic         next_clk;
  logic [639:0] next_cost;

  always_ff @(posedge clk) begin
    operand <= scale_count[0] ? bit_cost[31:16] : bit_cost[15:0];
  end

  fixed_width_product u_product (
    .clk      (clk),
    .lambda   (segment_lambda),
    .bit_cost (operand),
    .product  (product)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= scale_issue;
      product_valid <= operand_valid;
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_cost <= {product, next_cost[639:16]};
  end

  // current superblock
  typedef enum logic [2:0] {
    DECIDE_WAIT,
    DECIDE_READ,
    DECIDE_LOAD,
    DECIDE_RUN,
    DECIDE_WRITE
  } decide_state_t;

  decide_state_t decide_state;
  logic          activate;
  logic          last_decided;
  logic          left_history;
  logic          top_row;

  assign cur_header = entry_header[decide_tag];
  assign top_row = cur_header[ROW_LSB +: 7] == 7'd0;
  assign activate = (decide_state == DECIDE_WAIT) && next_full;
  assign last_decided = decided_valid && (decided_depth == 2'd3) && (decided_node == 6'd63);
  assign release_entry = decide_state == DECIDE_WRITE;
  assign cur_left_valid = left_history && (cur_header[COLUMN_LSB +: 7] != 7'd0) && !cur_header[TILE_LEFT_BIT];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decide_state <= DECIDE_WAIT;
      decide_tag <= 2'd0;
      left_history <= 1'b0;
    end else begin
      case (decide_state)
        DECIDE_WAIT: begin
          if (next_full) begin
            decide_state <= DECIDE_READ;
          end
        end
        DECIDE_READ: begin
          decide_state <= DECIDE_LOAD;
        end
        DECIDE_LOAD: begin
          decide_state <= DECIDE_RUN;
        end
        DECIDE_RUN: begin
          if (last_decided) begin
            decide_state <= DECIDE_WRITE;
          end
        end
        default: begin
          decide_tag <= decide_tag + 2'd1;
          left_history <= 1'b1;
          decide_state <= DECIDE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      next_full <= 1'b0;
    end else if ((start_state == START_DRAIN) && !operand_valid) begin
      next_full <= 1'b1;
    end else if (activate) begin
      next_full <= 1'b0;
    end
  end

  logic         current_clk;
  logic [639:0] current_cost;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_cost <= next_cost;
  end

  // the neighbor store starts from the above line, so at the end of the
  // superblock it holds the bottom row to write back
  logic [2:0] above_store [15];
  logic [3:0] decided_entry;

  assign decided_entry = store_entry(decided_depth, decided_node);

  logic          line_ce;
  logic          line_we;
  logic [7:0]    line_addr;
  logic [44:0]   line_wdata;
  logic [127:0]  line_rdata;

  always_ff @(posedge clk) begin
    if (decide_state == DECIDE_LOAD) begin
      for (int entry = 0; entry < 15; entry++) begin
        above_store[entry] <= top_row ? 3'd0 : line_rdata[3 * entry +: 3];
      end
    end else if (decided_valid) begin
      above_store[decided_entry] <= decided_candidate;
    end
  end

  // the above line is read when a superblock becomes current, which is always
  // after the previous superblock's write
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_ce <= 1'b0;
      line_we <= 1'b0;
    end else begin
      line_ce <= (activate && !top_row) || (decide_state == DECIDE_WRITE);
      line_we <= decide_state == DECIDE_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    line_addr <= {cur_header[PASS_BIT], cur_header[COLUMN_LSB +: 7]};
    for (int entry = 0; entry < 15; entry++) begin
      line_wdata[3 * entry +: 3] <= above_store[entry];
    end
  end

  sram_256x128 u_above_line (
    .clk   (clk),
    .ce    (line_ce),
    .we    (line_we),
    .addr  (line_addr),
    .wdata ({83'd0, line_wdata}),
    .rdata (line_rdata)
  );

  // target node and the one after it
  logic [3:0] next_entry;
  logic       next_top;
  logic [1:0] after_depth;
  logic [5:0] after_node;
  logic [3:0] after_entry;
  logic       after_top;
  logic [1:0] later_depth;
  logic [5:0] later_node;

  assign {later_depth, later_node} = next_in_order(after_depth, after_node);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      next_entry <= 4'd0;
      next_top <= 1'b1;
      after_depth <= 2'd1;
      after_node <= 6'd0;
      after_entry <= 4'd1;
      after_top <= 1'b1;
    end else if (node_taken) begin
      next_entry <= after_entry;
      next_top <= after_top;
      after_depth <= later_depth;
      after_node <= later_node;
      after_entry <= store_entry(later_depth, later_node);
      after_top <= (later_node >> later_depth) == 6'd0;
    end
  end

  // these copies lag decide_tag by a cycle, which is harmless because the first
  // node of a superblock comes long after it becomes current
  logic [2:0] cur_bias;
  logic [1:0] rate_fixed;
  logic       rate_compound;
  logic       rate_top_row;

  assign cur_bias = set_bias[entry_set[decide_tag]];

  always_ff @(posedge clk) begin
    rate_fixed <= fixed_reference(cur_bias);
    rate_compound <= compound_enabled(cur_bias);
    rate_top_row <= top_row;
  end

  // contexts under every left alternative, where an arriving node moves the
  // target to the node after it
  logic       above_valid;
  logic [2:0] next_above;
  logic [2:0] after_above;
  logic [2:0] above_code;

  always_comb begin
    next_above = 3'd0;
    after_above = 3'd0;
    for (int entry = 0; entry < 15; entry++) begin
      if (next_entry == 4'(entry)) begin
        next_above = above_store[entry];
      end
      if (after_entry == 4'(entry)) begin
        after_above = above_store[entry];
      end
    end
  end

  assign above_valid = !(node_taken ? after_top : next_top) || !rate_top_row;
  assign above_code = node_taken ? after_above : next_above;

  logic [11:0] alt_context [ALTERNATIVES];
  logic [11:0] context_next [ALTERNATIVES];
  logic [89:0] rate_next [ALTERNATIVES];

  for (genvar alt = 0; alt < ALTERNATIVES; alt++) begin : g_alternative
    context_rules u_rules (
      .above_valid   (above_valid),
      .above_code    (above_code),
      .left_valid    (alt != ALTERNATIVES - 1),
      .left_code     (3'(alt)),
      .fixed_ref     (rate_fixed),
      .comp_mode_ctx (context_next[alt][2:0]),
      .comp_ref_ctx  (context_next[alt][5:3]),
      .single_p1_ctx (context_next[alt][8:6]),
      .single_p2_ctx (context_next[alt][11:9])
    );

    candidate_rates u_rates (
      .scaled_cost   (current_cost),
      .compound      (rate_compound),
      .comp_mode_ctx (alt_context[alt][2:0]),
      .comp_ref_ctx  (alt_context[alt][5:3]),
      .single_p1_ctx (alt_context[alt][8:6]),
      .single_p2_ctx (alt_context[alt][11:9]),
      .rate          (rate_next[alt])
    );
  end

  // both stages load every cycle, so the rates follow the target and the store
  // without an enable and are ready two cycles after the previous node
  always_ff @(posedge clk) begin
    for (int alt = 0; alt < ALTERNATIVES; alt++) begin
      alt_context[alt] <= context_next[alt];
      alt_rates[90 * alt +: 90] <= rate_next[alt];
    end
  end

endmodule
