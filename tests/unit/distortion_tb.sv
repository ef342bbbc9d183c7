module distortion_tb #(
  parameter int SATD_PIXELS = 32
);

  // edges from the beat register to each output
  localparam int SATD_LATENCY = 6;
  localparam int NODE_LATENCY = (SATD_PIXELS == 32) ? 7 : 8;
  localparam int MIN_GAP = (SATD_PIXELS == 32) ? 0 : 1;

  typedef struct packed {
    int           cycle;
    logic         part;
    logic [15:0]  tag;
    logic [5:0]   index;
    logic [119:0] satd;
    logic         compound;
  } expected_t;

  logic          clk;
  logic          core_rst_n;
  logic          scan_en;
  logic          beat_valid;
  logic [767:0]  beat_pred;
  logic [255:0]  beat_src;
  logic [15:0]   beat_tag;
  logic          cand_valid;
  logic [1279:0] cand_pred;
  logic [255:0]  cand_src;
  logic [15:0]   cand_tag;
  logic          satd_valid;
  logic [15:0]   satd_tag;
  logic          satd_part;
  logic [84:0]   satd_value;
  logic          node_valid;
  logic [15:0]   node_tag;
  logic [5:0]    node_index;
  logic [119:0]  node_satd;

  int        cycle;
  int        errors;
  int        satd_checked;
  int        nodes_checked;
  bit        in_reset;
  int unsigned random_state;
  expected_t satd_queue [$];
  expected_t node_queue [$];
  int        node_total [64][5];
  int        node_beats [64];

  compound u_compound (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_pred  (beat_pred),
    .beat_src   (beat_src),
    .beat_tag   (beat_tag),
    .cand_valid (cand_valid),
    .cand_pred  (cand_pred),
    .cand_src   (cand_src),
    .cand_tag   (cand_tag)
  );

  satd_engine #(
    .SATD_PIXELS (SATD_PIXELS)
  ) u_satd_engine (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .cand_valid (cand_valid),
    .cand_pred  (cand_pred),
    .cand_src   (cand_src),
    .cand_tag   (cand_tag),
    .satd_valid (satd_valid),
    .satd_tag   (satd_tag),
    .satd_part  (satd_part),
    .satd_value (satd_value)
  );

  node_sums #(
    .SATD_PIXELS (SATD_PIXELS)
  ) u_node_sums (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .satd_valid (satd_valid),
    .satd_tag   (satd_tag),
    .satd_part  (satd_part),
    .satd_value (satd_value),
    .node_valid (node_valid),
    .node_tag   (node_tag),
    .node_index (node_index),
    .node_satd  (node_satd)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference model
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int block_satd(input logic [255:0] src, input logic [255:0] pred, input int column);
    int hadamard [4][4];
    int difference [4][4];
    int half [4][4];
    int coefficient;
    int total;

    hadamard = '{'{1, 1, 1, 1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}, '{1, -1, 1, -1}};
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        difference[y][x] = int'(src[8*(8*y+column+x) +: 8]) - int'(pred[8*(8*y+column+x) +: 8]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        half[i][j] = 0;
        for (int k = 0; k < 4; k++) begin
          half[i][j] += hadamard[i][k] * difference[k][j];
        end
      end
    end
    total = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        coefficient = 0;
        for (int k = 0; k < 4; k++) begin
          coefficient += half[i][k] * hadamard[k][j];
        end
        total += (coefficient < 0) ? -coefficient : coefficient;
      end
    end
    return total;
  endfunction

  function automatic logic [255:0] average(input logic [255:0] a, input logic [255:0] b);
    logic [255:0] result;

    for (int pixel = 0; pixel < 32; pixel++) begin
      result[8*pixel +: 8] = 8'((int'(a[8*pixel +: 8]) + int'(b[8*pixel +: 8]) + 1) >> 1);
    end
    return result;
  endfunction

  // Sign patterns of 0 and 255 that give the largest 4x4 SATD (16320) and the
  // largest sums of the upper and lower coefficient rows (10200 each).
  function automatic int extreme_pattern();
    case (next_random() % 3)
      0: return 16'h0356;
      1: return 16'h0011;
      default: return 16'h0f1e;
    endcase
  endfunction

  // region contents: flat, a sign pattern, or random
  function automatic logic [255:0] region(input int kind, input int polarity, input int left_pattern, input int right_pattern);
    logic [255:0] result;
    int           pattern;

    for (int pixel = 0; pixel < 32; pixel++) begin
      case (kind)
        0: result[8*pixel +: 8] = (polarity != 0) ? 8'hff : 8'h00;
        1: begin
          pattern = ((pixel % 8) < 4) ? left_pattern : right_pattern;
          result[8*pixel +: 8] = (pattern[4*(pixel/8) + pixel%4] ^ polarity[0]) ? 8'hff : 8'h00;
        end
        default: result[8*pixel +: 8] = 8'(next_random());
      endcase
    end
    return result;
  endfunction

  task automatic send_beat(input logic [1:0] depth, input int beat, input logic compound, input logic [1:0] fixed, input logic [1:0] superblock, input bit extreme);
    logic [255:0] reference [3];
    logic [255:0] candidate [5];
    logic [255:0] src;
    logic [15:0]  tag;
    int           kind;
    int           polarity;
    int           left_pattern;
    int           right_pattern;
    int           left [5];
    int           right [5];
    int           block;
    int           size;
    int           node;
    expected_t    entry;

    kind = extreme ? 1 : int'(next_random() % 8);
    polarity = int'(next_random() % 2);
    left_pattern = extreme_pattern();
    right_pattern = extreme_pattern();
    src = region(kind, polarity, left_pattern, right_pattern);
    for (int r = 0; r < 3; r++) begin
      if (kind < 2) begin
        reference[r] = region(kind, (extreme || next_random() % 4 != 0) ? 1 - polarity : polarity, left_pattern, right_pattern);
      end else begin
        reference[r] = region(2, 0, 0, 0);
      end
    end
    if (kind == 2 && next_random() % 4 == 0) begin
      reference[next_random() % 3] = src;
    end

    candidate[0] = reference[0];
    candidate[1] = reference[1];
    candidate[2] = reference[2];
    candidate[3] = average(reference[fixed], reference[(fixed == 2'd0) ? 1 : 0]);
    candidate[4] = average(reference[fixed], reference[(fixed == 2'd2) ? 1 : 2]);
    tag = {compound, fixed, superblock, depth, 7'(beat), 2'b00};

    for (int c = 0; c < 5; c++) begin
      left[c] = block_satd(src, candidate[c], 0);
      right[c] = block_satd(src, candidate[c], 4);
    end

    // distortion outputs
    entry = '0;
    entry.tag = tag;
    entry.compound = compound;
    for (int part = 0; part < 32 / SATD_PIXELS; part++) begin
      entry.cycle = cycle + SATD_LATENCY + part;
      entry.part = 1'(part);
      for (int c = 0; c < 5; c++) begin
        entry.satd[24*c +: 24] = 24'((SATD_PIXELS == 32) ? left[c] + right[c] : ((part == 0) ? left[c] : right[c]));
      end
      satd_queue.push_back(entry);
    end

    // node sums
    block = beat / 2;
    size = 8 >> depth;
    node = ((block / 8) / size) * (1 << depth) + (block % 8) / size;
    if (beat == 0) begin
      node_beats = '{default: 0};
    end
    for (int c = 0; c < 5; c++) begin
      node_total[node][c] = ((node_beats[node] == 0) ? 0 : node_total[node][c]) + left[c] + right[c];
    end
    node_beats[node] += 1;
    if (node_beats[node] == 2 * size * size) begin
      entry.cycle = cycle + NODE_LATENCY;
      entry.part = 1'b0;
      entry.index = 6'(node);
      for (int c = 0; c < 5; c++) begin
        entry.satd[24*c +: 24] = 24'(node_total[node][c]);
      end
      node_queue.push_back(entry);
      node_beats[node] = 0;
    end

    beat_valid = 1'b1;
    beat_pred = {reference[2], reference[1], reference[0]};
    beat_src = src;
    beat_tag = tag;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_pred = 'x;
    beat_src = 'x;
    beat_tag = 'x;
  endtask

  task automatic send_superblock(input int gap_limit, input logic [1:0] superblock, input logic compound, input logic [1:0] fixed, input int stop_after, input bit extreme);
    for (int depth = 0; depth < 4; depth++) begin
      for (int beat = 0; beat < 128; beat++) begin
        if (depth * 128 + beat == stop_after) begin
          return;
        end
        send_beat(2'(depth), beat, compound, fixed, superblock, extreme);
        repeat (MIN_GAP + ((gap_limit > 0) ? int'(next_random() % (gap_limit + 1)) : 0)) @(negedge clk);
      end
    end
  endtask

  task automatic apply_reset(input int length);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    while (satd_queue.size() > 0 && satd_queue[$].cycle > cycle) begin
      void'(satd_queue.pop_back());
    end
    while (node_queue.size() > 0 && node_queue[$].cycle > cycle) begin
      void'(node_queue.pop_back());
    end
    repeat (length) @(negedge clk);
    core_rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  // output checks
  always @(negedge clk) begin
    expected_t entry;

    if (!in_reset && $isunknown({cand_valid, satd_valid, node_valid})) begin
      $display("ERROR cycle %0d: unknown valid after reset", cycle);
      errors++;
    end

    if (satd_valid === 1'b1) begin
      if (satd_queue.size() == 0) begin
        $display("ERROR cycle %0d: unexpected satd_valid", cycle);
        errors++;
      end else begin
        entry = satd_queue.pop_front();
        for (int c = 0; c < 5; c++) begin
          if ((c < 3 || entry.compound) && satd_value[17*c +: 17] !== entry.satd[24*c +: 17]) begin
            $display("ERROR cycle %0d: candidate %0d satd %0d, expected %0d", cycle, c, satd_value[17*c +: 17], entry.satd[24*c +: 17]);
            errors++;
          end
        end
        if (entry.cycle != cycle || satd_tag !== entry.tag || satd_part !== entry.part) begin
          $display("ERROR cycle %0d: satd of tag %h part %b, expected tag %h part %b at cycle %0d", cycle, satd_tag, satd_part, entry.tag, entry.part, entry.cycle);
          errors++;
        end
        satd_checked++;
      end
    end else if (satd_queue.size() > 0 && satd_queue[0].cycle <= cycle) begin
      $display("ERROR cycle %0d: missing satd output of tag %h", cycle, satd_queue[0].tag);
      void'(satd_queue.pop_front());
      errors++;
    end

    if (node_valid === 1'b1) begin
      if (node_queue.size() == 0) begin
        $display("ERROR cycle %0d: unexpected node_valid", cycle);
        errors++;
      end else begin
        entry = node_queue.pop_front();
        for (int c = 0; c < 5; c++) begin
          if ((c < 3 || entry.compound) && node_satd[24*c +: 24] !== entry.satd[24*c +: 24]) begin
            $display("ERROR cycle %0d: node %0d candidate %0d satd %0d, expected %0d", cycle, entry.index, c, node_satd[24*c +: 24], entry.satd[24*c +: 24]);
            errors++;
          end
        end
        if (entry.cycle != cycle || node_tag !== entry.tag || node_index !== entry.index) begin
          $display("ERROR cycle %0d: node %0d of tag %h, expected node %0d of tag %h at cycle %0d", cycle, node_index, node_tag, entry.index, entry.tag, entry.cycle);
          errors++;
        end
        nodes_checked++;
      end
    end else if (node_queue.size() > 0 && node_queue[0].cycle <= cycle) begin
      $display("ERROR cycle %0d: missing node %0d of tag %h", cycle, node_queue[0].index, node_queue[0].tag);
      void'(node_queue.pop_front());
      errors++;
    end
  end

  // stimulus
  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ seed;
    cycle = 0;
    errors = 0;
    satd_checked = 0;
    nodes_checked = 0;
    scan_en = 1'b0;
    beat_valid = 1'b0;
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    @(negedge clk);
    apply_reset(8);

    // back-to-back, gapped, largest sums, and a reset in mid-traffic
    send_superblock(0, 2'd0, 1'b1, 2'd0, -1, 1'b0);
    send_superblock(3, 2'd1, 1'b1, 2'd1, -1, 1'b0);
    send_superblock(0, 2'd2, 1'b1, 2'd2, -1, 1'b1);
    send_superblock(0, 2'd3, 1'b0, 2'd0, 200, 1'b0);
    repeat (3) @(negedge clk);
    apply_reset(8);
    send_superblock(0, 2'd0, 1'b0, 2'd1, -1, 1'b0);
    send_superblock(2, 2'd1, 1'b1, 2'd2, -1, 1'b0);

    repeat (20) @(negedge clk);
    if (satd_queue.size() != 0 || node_queue.size() != 0) begin
      $display("ERROR: %0d satd outputs and %0d nodes never came", satd_queue.size(), node_queue.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "distortion_tb SATD_PIXELS=%0d: FAIL, %0d errors", SATD_PIXELS, errors);
    end
    $display("distortion_tb SATD_PIXELS=%0d: PASS, %0d SATD outputs and %0d nodes checked", SATD_PIXELS, satd_checked, nodes_checked);
    $finish;
  end

endmodule
