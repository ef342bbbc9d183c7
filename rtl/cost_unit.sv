module cost_unit (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         node_valid,
  input  logic [15:0]  node_tag,
  input  logic [5:0]   node_index,
  input  logic [119:0] node_satd,

  output logic         rec_valid,
  output logic [63:0]  rec_data,

  output logic         node_taken,
  input  logic [539:0] alt_rates,
  input  logic [20:0]  cur_header,
  input  logic         cur_left_valid,
  output logic         decided_valid,
  output logic [1:0]   decided_depth,
  output logic [5:0]   decided_node,
  output logic [2:0]   decided_candidate
);

  import quailfinch_pkg::*;

  // left alternatives 0 to 4 are the left winner's code, 5 an unavailable left neighbor
  localparam int ALTERNATIVES = 6;
  localparam logic [2:0] LEFT_UNAVAILABLE = 3'd5;

  assign node_taken = node_valid;

  // the left select and the rate preparation rely on nodes at least two cycles apart
  assert property (@(posedge clk) disable iff (!core_rst_n) node_valid |=> !node_valid);

  // costs under every left alternative, edge 18
  logic         cost_valid;
  logic [1:0]   cost_depth;
  logic [5:0]   cost_node;
  logic         cost_compound;
  logic [749:0] alt_cost;
  logic         cost_clk;

  clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (node_valid),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= node_valid;
    end
  end

  always_ff @(posedge cost_clk) begin
    cost_depth <= node_tag[TAG_DEPTH_LSB +: 2];
    cost_node <= node_index;
    cost_compound <= node_tag[TAG_COMPOUND];
    for (int alt = 0; alt < ALTERNATIVES; alt++) begin
      for (int code = 0; code < 5; code++) begin
        alt_cost[25 * (5 * alt + code) +: 25] <= {1'b0, node_satd[24 * code +: 24]} + {7'd0, alt_rates[18 * (5 * alt + code) +: 18]};
      end
    end
  end

  // best candidate under every left alternative, edge 19
  logic [17:0]  alt_winner;
  logic [149:0] alt_winner_cost;

  for (genvar alt = 0; alt < ALTERNATIVES; alt++) begin : g_best
    best_candidate u_best (
      .cost        (alt_cost[125 * alt +: 125]),
      .compound    (cost_compound),
      .winner      (alt_winner[3 * alt +: 3]),
      .winner_cost (alt_winner_cost[25 * alt +: 25])
    );
  end

  // the right column is read a stage early, which is safe because a row's entry
  // is rewritten only when the row's last column is decided
  logic [5:0] column_mask;
  logic [2:0] node_column;
  logic [2:0] node_row;
  logic [3:0] right_entry;
  logic [2:0] right_column [15];

  assign column_mask = (6'd1 << cost_depth) - 6'd1;
  assign node_column = 3'(cost_node & column_mask);
  assign node_row = 3'(cost_node >> cost_depth);
  assign right_entry = 4'(column_mask) + {1'b0, node_row};

  logic [2:0] right_code;

  always_comb begin
    right_code = 3'd0;
    for (int entry = 0; entry < 15; entry++) begin
      if (right_entry == 4'(entry)) begin
        right_code = right_column[entry];
      end
    end
  end

  logic         best_valid;
  logic [1:0]   best_depth;
  logic [5:0]   best_node;
  logic         best_first_column;
  logic         best_last_column;
  logic [3:0]   best_right_entry;
  logic [2:0]   best_right_code;
  logic [17:0]  best_winner;
  logic [149:0] best_cost;
  logic         best_clk;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (cost_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= cost_valid;
    end
  end

  always_ff @(posedge best_clk) begin
    best_depth <= cost_depth;
    best_node <= cost_node;
    best_first_column <= node_column == 3'd0;
    best_last_column <= node_column == 3'(column_mask);
    best_right_entry <= right_entry;
    best_right_code <= right_code;
    best_winner <= alt_winner;
    best_cost <= alt_winner_cost;
  end

  // left select, edge 20
  logic [54:0] record;
  logic [2:0]  left_code;
  logic        left_valid;
  logic [2:0]  left_alt;
  logic [2:0]  winner;
  logic [24:0] winner_cost;

  assign left_code = best_first_column ? best_right_code : record[2:0];
  assign left_valid = !best_first_column || cur_left_valid;
  assign left_alt = left_valid ? left_code : LEFT_UNAVAILABLE;

  always_comb begin
    case (left_alt)
      3'd0: begin
        winner = best_winner[2:0];
        winner_cost = best_cost[24:0];
      end
      3'd1: begin
        winner = best_winner[5:3];
        winner_cost = best_cost[49:25];
      end
      3'd2: begin
        winner = best_winner[8:6];
        winner_cost = best_cost[74:50];
      end
      3'd3: begin
        winner = best_winner[11:9];
        winner_cost = best_cost[99:75];
      end
      3'd4: begin
        winner = best_winner[14:12];
        winner_cost = best_cost[124:100];
      end
      default: begin
        winner = best_winner[17:15];
        winner_cost = best_cost[149:125];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (best_valid && best_last_column) begin
      right_column[best_right_entry] <= winner;
    end
  end

  // record
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (best_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= best_valid;
    end
  end

  always_ff @(posedge record_clk) begin
    record[2:0] <= winner;
    record[4:3] <= best_depth;
    record[10:5] <= best_node;
    record[35:11] <= winner_cost;
    record[42:36] <= cur_header[6:0];
    record[49:43] <= cur_header[13:7];
    record[50] <= cur_header[17];
    record[53:51] <= cur_header[16:14];
    record[54] <= cur_header[18];
  end

  assign rec_data = {9'd0, record};
  assign decided_valid = rec_valid;
  assign decided_depth = record[4:3];
  assign decided_node = record[10:5];
  assign decided_candidate = record[2:0];

endmodule
