package quailfinch_check_pkg;

  localparam int LAST = 0;
  localparam int GOLDEN = 1;
  localparam int ALTREF = 2;

  localparam bit [11:0] CONTROL_ADDR = 12'h000;
  localparam bit [11:0] STATUS_ADDR = 12'h001;
  localparam bit [11:0] SIGN_BIAS_ADDR = 12'h002;
  localparam bit [11:0] LEAD_LIMIT_ADDR = 12'h003;
  localparam bit [11:0] LAMBDA_ADDR = 12'h010;
  localparam bit [11:0] PROB_ADDR = 12'h020;
  localparam bit [11:0] COST_TABLE_ADDR = 12'h100;

  localparam int HEADER_FRAME_START = 18;
  localparam int HEADER_START = 19;
  localparam int HEADER_TILE_LEFT = 20;

  localparam int NODE_COUNT [4] = '{1, 4, 16, 64};
  localparam int NODE_BASE [4] = '{0, 1, 5, 21};

  // xorshift64* keeps the stimulus identical in every simulator
  class random_stream;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic int fixed_product(bit [15:0] lambda, bit [15:0] bit_cost);
    int sum;
    int count;
    sum = 0;
    count = 0;
    for (int j = 1; j <= 15; j++) begin
      if (bit_cost[j])
        sum += int'(lambda >> (16 - j));
    end
    for (int j = 0; j <= 15; j++) begin
      if (bit_cost[j] && lambda[15 - j])
        count++;
    end
    return sum + ((count + 4) >> 1);
  endfunction

  class parameter_set;
    bit [2:0] sign_bias;
    bit [15:0] lambda [8];
    bit [7:0] probability [20];
    bit [31:0] table_entry [20];

    function parameter_set copy();
      parameter_set other;
      other = new();
      other.sign_bias = sign_bias;
      other.lambda = lambda;
      other.probability = probability;
      other.table_entry = table_entry;
      return other;
    endfunction

    function bit compound_enabled();
      return sign_bias != 3'b000 && sign_bias != 3'b111;
    endfunction

    function int fixed_reference();
      if (sign_bias[0] == sign_bias[1])
        return ALTREF;
      if (sign_bias[0] == sign_bias[2])
        return GOLDEN;
      return LAST;
    endfunction

    function int variable_reference(int index);
      int fixed;
      fixed = fixed_reference();
      if (fixed == ALTREF)
        return index == 0 ? LAST : GOLDEN;
      if (fixed == GOLDEN)
        return index == 0 ? LAST : ALTREF;
      return index == 0 ? GOLDEN : ALTREF;
    endfunction

    function int scaled_cost(int segment, int index, int bit_value);
      bit [15:0] bit_cost;
      bit_cost = bit_value != 0 ? table_entry[index][31:16] : table_entry[index][15:0];
      return fixed_product(lambda[segment], bit_cost);
    endfunction
  endclass

  class superblock;
    int sequence_number;
    bit [31:0] beat_header [512];
    bit [7:0] source [64][64];
    bit [7:0] pred [4][3][64][64];
    int source_beats;
    int prediction_beats;
    bit decided;
    longint last_beat_cycle [4];
    longint last_record_cycle [4];
    parameter_set alternative_sets [$];

    function new();
      source_beats = 512;
      prediction_beats = 512;
      decided = 1;
      for (int d = 0; d < 4; d++) begin
        last_beat_cycle[d] = -1;
        last_record_cycle[d] = -1;
      end
    endfunction

    function int column();
      return int'(beat_header[0][6:0]);
    endfunction

    function int row();
      return int'(beat_header[0][13:7]);
    endfunction

    function int segment();
      return int'(beat_header[0][16:14]);
    endfunction

    function bit pass_bit();
      return beat_header[0][17];
    endfunction

    function bit frame_start();
      return beat_header[0][HEADER_FRAME_START];
    endfunction

    function bit tile_left();
      return beat_header[0][HEADER_TILE_LEFT];
    endfunction

    function string name();
      return $sformatf("superblock %0d (column %0d, row %0d, pass %0d)", sequence_number, column(), row(), pass_bit());
    endfunction

    function bit [63:0] source_beat(int beat);
      bit [63:0] data;
      int block;
      int y;
      int x0;
      block = beat / 8;
      y = 8 * (block / 8) + beat % 8;
      x0 = 8 * (block % 8);
      for (int x = 0; x < 8; x++)
        data[8 * x +: 8] = source[y][x0 + x];
      return data;
    endfunction

    function void set_source_beat(int beat, bit [63:0] data);
      int block;
      int y;
      int x0;
      block = beat / 8;
      y = 8 * (block / 8) + beat % 8;
      x0 = 8 * (block % 8);
      for (int x = 0; x < 8; x++)
        source[y][x0 + x] = data[8 * x +: 8];
    endfunction

    function bit [767:0] prediction_beat(int beat);
      bit [767:0] data;
      int depth;
      int block;
      int y0;
      int x0;
      depth = beat / 128;
      block = (beat % 128) / 2;
      y0 = 8 * (block / 8) + 4 * (beat % 2);
      x0 = 8 * (block % 8);
      for (int r = 0; r < 3; r++)
        for (int y = 0; y < 4; y++)
          for (int x = 0; x < 8; x++)
            data[256 * r + 8 * (8 * y + x) +: 8] = pred[depth][r][y0 + y][x0 + x];
      return data;
    endfunction

    function void set_prediction_beat(int beat, bit [767:0] data);
      int depth;
      int block;
      int y0;
      int x0;
      depth = beat / 128;
      block = (beat % 128) / 2;
      y0 = 8 * (block / 8) + 4 * (beat % 2);
      x0 = 8 * (block % 8);
      for (int r = 0; r < 3; r++)
        for (int y = 0; y < 4; y++)
          for (int x = 0; x < 8; x++)
            pred[depth][r][y0 + y][x0 + x] = data[256 * r + 8 * (8 * y + x) +: 8];
    endfunction
  endclass

  // codes kept flat, so that a copy is one array assignment
  class neighbor_state;
    byte above_code [];
    byte left_code [];
    bit left_valid;

    function new();
      above_code = new[2 * 128 * 4 * 8];
      left_code = new[4 * 8];
      left_valid = 0;
    endfunction

    function int above_index(bit pass_bit, int column, int depth, int index);
      return ((int'(pass_bit) * 128 + column) * 4 + depth) * 8 + index;
    endfunction

    function neighbor_state copy();
      neighbor_state other;
      other = new();
      other.above_code = above_code;
      other.left_code = left_code;
      other.left_valid = left_valid;
      return other;
    endfunction
  endclass

  class decision;
    bit [63:0] record [85];
    neighbor_state end_state;
  endclass

  // neighbor codes: 0 to 2 single, 3 and 4 compound with variable reference 0 or 1
  class decision_model;
    int satd [64][5];
    int fixed;
    int variable [2];

    function int reference_used(int code, int reference);
      if (code < 3)
        return code == reference ? 1 : 0;
      return (fixed == reference || variable[code - 3] == reference) ? 1 : 0;
    endfunction

    function int variable_of(int code);
      return code < 3 ? code : variable[code - 3];
    endfunction

    function int context_comp_mode(bit above_ok, int above, bit left_ok, int left);
      int either;
      if (above_ok && left_ok) begin
        if (above < 3 && left < 3)
          return ((above == fixed) ? 1 : 0) ^ ((left == fixed) ? 1 : 0);
        if (above < 3)
          return 2 + ((above == fixed) ? 1 : 0);
        if (left < 3)
          return 2 + ((left == fixed) ? 1 : 0);
        return 4;
      end
      if (above_ok || left_ok) begin
        either = above_ok ? above : left;
        if (either < 3)
          return (either == fixed) ? 1 : 0;
        return 3;
      end
      return 1;
    endfunction

    function int context_comp_ref(bit above_ok, int above, bit left_ok, int left);
      int va;
      int vl;
      int single;
      int compound;
      int either;
      va = variable_of(above);
      vl = variable_of(left);
      if (above_ok && left_ok) begin
        if (va == variable[1] && vl == variable[1])
          return 0;
        if (above < 3 && left < 3) begin
          if ((va == fixed && vl == variable[0]) || (vl == fixed && va == variable[0]))
            return 4;
          return va == vl ? 3 : 1;
        end
        if (above < 3 || left < 3) begin
          single = above < 3 ? va : vl;
          compound = above < 3 ? vl : va;
          if (compound == variable[1] && single != variable[1])
            return 1;
          if (single == variable[1] && compound != variable[1])
            return 2;
          return 4;
        end
        return va == vl ? 4 : 2;
      end
      if (above_ok || left_ok) begin
        either = above_ok ? above : left;
        if (either >= 3)
          return variable_of(either) != variable[1] ? 4 : 0;
        return either != variable[1] ? 3 : 0;
      end
      return 2;
    endfunction

    function int context_single_p1(bit above_ok, int above, bit left_ok, int left);
      int single;
      int compound;
      int either;
      if (above_ok && left_ok) begin
        if (above >= 3 && left >= 3)
          return 1 + ((reference_used(above, LAST) != 0 || reference_used(left, LAST) != 0) ? 1 : 0);
        if (above >= 3 || left >= 3) begin
          single = above < 3 ? above : left;
          compound = above < 3 ? left : above;
          if (single == LAST)
            return 3 + reference_used(compound, LAST);
          return reference_used(compound, LAST);
        end
        return 2 * ((above == LAST) ? 1 : 0) + 2 * ((left == LAST) ? 1 : 0);
      end
      if (above_ok || left_ok) begin
        either = above_ok ? above : left;
        if (either < 3)
          return either == LAST ? 4 : 0;
        return 1 + reference_used(either, LAST);
      end
      return 2;
    endfunction

    function int context_single_p2(bit above_ok, int above, bit left_ok, int left);
      int single;
      int compound;
      int other;
      int either;
      if (above_ok && left_ok) begin
        if (above >= 3 && left >= 3) begin
          if (above == left)
            return 3 * ((reference_used(above, GOLDEN) != 0 || reference_used(left, GOLDEN) != 0) ? 1 : 0);
          return 2;
        end
        if (above >= 3 || left >= 3) begin
          single = above < 3 ? above : left;
          compound = above < 3 ? left : above;
          if (single == GOLDEN)
            return 3 + reference_used(compound, GOLDEN);
          if (single == ALTREF)
            return reference_used(compound, GOLDEN);
          return 1 + 2 * reference_used(compound, GOLDEN);
        end
        if (above == LAST && left == LAST)
          return 3;
        if (above == LAST || left == LAST) begin
          other = above == LAST ? left : above;
          return other == GOLDEN ? 4 : 0;
        end
        return 2 * ((above == GOLDEN) ? 1 : 0) + 2 * ((left == GOLDEN) ? 1 : 0);
      end
      if (above_ok || left_ok) begin
        either = above_ok ? above : left;
        if (either == LAST)
          return 2;
        if (either < 3)
          return either == GOLDEN ? 4 : 0;
        return 3 * reference_used(either, GOLDEN);
      end
      return 2;
    endfunction

    function int block_satd(superblock sb, int depth, int candidate, int by, int bx);
      int difference [4][4];
      int column_pass [4][4];
      int predicted;
      int total;
      int a;
      int b;
      int c;
      int d;
      int t [4];
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          if (candidate < 3)
            predicted = int'(sb.pred[depth][candidate][4 * by + y][4 * bx + x]);
          else
            predicted = (int'(sb.pred[depth][fixed][4 * by + y][4 * bx + x]) + int'(sb.pred[depth][variable[candidate - 3]][4 * by + y][4 * bx + x]) + 1) >> 1;
          difference[y][x] = int'(sb.source[4 * by + y][4 * bx + x]) - predicted;
        end
      end

      // H D, one column at a time
      for (int x = 0; x < 4; x++) begin
        a = difference[0][x];
        b = difference[1][x];
        c = difference[2][x];
        d = difference[3][x];
        column_pass[0][x] = a + b + c + d;
        column_pass[1][x] = a + b - c - d;
        column_pass[2][x] = a - b - c + d;
        column_pass[3][x] = a - b + c - d;
      end

      // (H D) H, one row at a time, since H is symmetric
      total = 0;
      for (int y = 0; y < 4; y++) begin
        a = column_pass[y][0];
        b = column_pass[y][1];
        c = column_pass[y][2];
        d = column_pass[y][3];
        t[0] = a + b + c + d;
        t[1] = a + b - c - d;
        t[2] = a - b - c + d;
        t[3] = a - b + c - d;
        for (int i = 0; i < 4; i++)
          total += t[i] < 0 ? -t[i] : t[i];
      end
      return total;
    endfunction

    function void node_distortion(superblock sb, int depth, bit compound);
      int side;
      int span;
      int node;
      side = 1 << depth;
      span = 16 >> depth;
      for (int n = 0; n < 64; n++)
        for (int c = 0; c < 5; c++)
          satd[n][c] = 0;
      for (int by = 0; by < 16; by++) begin
        for (int bx = 0; bx < 16; bx++) begin
          node = (by / span) * side + bx / span;
          for (int c = 0; c < 5; c++) begin
            if (c < 3 || compound)
              satd[node][c] += block_satd(sb, depth, c, by, bx);
          end
        end
      end
    endfunction

    // decides every node of a superblock and advances the given neighbor state
    function decision decide(superblock sb, parameter_set set, neighbor_state state);
      decision result;
      bit compound;
      int segment;
      int scaled [20][2];
      int winner [64];
      int side;
      int index;
      int node_row;
      int node_column;
      bit above_ok;
      bit left_ok;
      int above;
      int left;
      int cm;
      int cr;
      int p1;
      int p2;
      int rate [5];
      int cost;
      int best;
      int best_cost;
      bit [63:0] record;

      result = new();
      compound = set.compound_enabled();
      fixed = set.fixed_reference();
      variable[0] = set.variable_reference(0);
      variable[1] = set.variable_reference(1);
      segment = sb.segment();
      for (int i = 0; i < 20; i++) begin
        scaled[i][0] = set.scaled_cost(segment, i, 0);
        scaled[i][1] = set.scaled_cost(segment, i, 1);
      end

      for (int depth = 0; depth < 4; depth++) begin
        side = 1 << depth;
        node_distortion(sb, depth, compound);
        for (int node = 0; node < side * side; node++) begin
          node_row = node / side;
          node_column = node % side;

          // above neighbor
          above = 0;
          if (node_row > 0) begin
            above_ok = 1;
            above = winner[node - side];
          end else if (sb.row() == 0) begin
            above_ok = 0;
          end else begin
            above_ok = 1;
            above = int'(state.above_code[state.above_index(sb.pass_bit(), sb.column(), depth, node_column)]);
          end

          // left neighbor
          left = 0;
          if (node_column > 0) begin
            left_ok = 1;
            left = winner[node - 1];
          end else if (sb.column() == 0 || sb.tile_left() || !state.left_valid) begin
            left_ok = 0;
          end else begin
            left_ok = 1;
            left = int'(state.left_code[8 * depth + node_row]);
          end

          // contexts and rates
          cm = context_comp_mode(above_ok, above, left_ok, left);
          cr = context_comp_ref(above_ok, above, left_ok, left);
          p1 = context_single_p1(above_ok, above, left_ok, left);
          p2 = context_single_p2(above_ok, above, left_ok, left);
          if (compound) begin
            rate[0] = scaled[cm][0] + scaled[10 + p1][0];
            rate[1] = scaled[cm][0] + scaled[10 + p1][1] + scaled[15 + p2][0];
            rate[2] = scaled[cm][0] + scaled[10 + p1][1] + scaled[15 + p2][1];
            rate[3] = scaled[cm][1] + scaled[5 + cr][0];
            rate[4] = scaled[cm][1] + scaled[5 + cr][1];
          end else begin
            rate[0] = scaled[10 + p1][0];
            rate[1] = scaled[10 + p1][1] + scaled[15 + p2][0];
            rate[2] = scaled[10 + p1][1] + scaled[15 + p2][1];
            rate[3] = 0;
            rate[4] = 0;
          end

          // least cost, lowest code on a tie
          best = 0;
          best_cost = satd[node][0] + rate[0];
          for (int c = 1; c < (compound ? 5 : 3); c++) begin
            cost = satd[node][c] + rate[c];
            if (cost < best_cost) begin
              best = c;
              best_cost = cost;
            end
          end
          winner[node] = best;

          record = '0;
          record[2:0] = 3'(best);
          record[4:3] = 2'(depth);
          record[10:5] = 6'(node);
          record[35:11] = 25'(best_cost);
          record[42:36] = sb.beat_header[0][6:0];
          record[49:43] = sb.beat_header[0][13:7];
          record[50] = sb.beat_header[0][17];
          record[53:51] = sb.beat_header[0][16:14];
          record[54] = sb.beat_header[0][18];
          result.record[NODE_BASE[depth] + node] = record;
        end

        // neighbors for the next superblocks
        for (int i = 0; i < side; i++) begin
          state.above_code[state.above_index(sb.pass_bit(), sb.column(), depth, i)] = byte'(winner[(side - 1) * side + i]);
          state.left_code[8 * depth + i] = byte'(winner[i * side + side - 1]);
        end
      end
      state.left_valid = 1;
      result.end_state = state;
      return result;
    endfunction
  endclass

  class register_access;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit [31:0] previous_value;
    bit raised;
    bit done;
    bit aborted;
    int phase_at_abort;
    bit ack_seen;
    int done_reset_count;
    realtime raise_time;
    realtime ack_time;
    bit crossed_core_reset;
    realtime core_reset_time;

    function new(bit write_access, bit [11:0] word_address, bit [31:0] data);
      write = write_access;
      address = word_address;
      wdata = data;
      rdata = 0;
      previous_value = 0;
      raised = 0;
      done = 0;
      aborted = 0;
      phase_at_abort = 0;
      ack_seen = 0;
      done_reset_count = 0;
      raise_time = 0;
      ack_time = 0;
      crossed_core_reset = 0;
      core_reset_time = 0;
    endfunction
  endclass

endpackage
