module quailfinch_md_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import quailfinch_check_pkg::*;

  localparam int LATENCY_LIMIT = 24;
  // clk edges from a reset pin to the ports, taken for both domains
  localparam int RESET_REACH = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam real REGISTER_PERIOD_NS = 4.0;
  localparam int RING_BEATS = 640;
  // the fast end of the clock ratios against the 4 ns reg_clk
  localparam real FAST_CLK_PERIOD_NS = 0.625;
  // reg_clk cycles that reg_req stays at 1 after reg_ack is seen in the
  // reset_after_ack sweep; the last is past the requester's bound of three
  localparam int RELEASE_DELAY_COUNT = 5;
  localparam int RELEASE_DELAYS [RELEASE_DELAY_COUNT] = '{0, 1, 2, 3, 12};
  localparam int GOLDEN_LINES = 8192;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic pred_valid = 1'b0;
  logic [767:0] pred_data = '0;
  logic pred_ready;
  logic src_valid = 1'b0;
  logic [63:0] src_data = '0;
  logic [31:0] src_header = '0;
  logic src_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic dec_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  quailfinch_md dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pred_valid (pred_valid),
    .pred_data  (pred_data),
    .pred_ready (pred_ready),
    .src_valid  (src_valid),
    .src_data   (src_data),
    .src_header (src_header),
    .src_ready  (src_ready),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_ready  (dec_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.645;
  random_stream rng;
  random_stream idle_rng;
  random_stream field_rng;
  int error_count = 0;
  logic [63:0] random_probe;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks
  initial begin : core_clock
    int period_ps;
    int high_ps;
    clk = 1'b0;
    // a run may set its own clk period, which then wins over the one the sign-off appends
    if ($value$plusargs("clk_period_ns=%f", period_ns) == 0 && $value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.645;
    // read every cycle, because change_clk_period may move it
    forever begin
      period_ps = int'(period_ns * 1000.0);
      high_ps = period_ps / 2;
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // the register clock phase moves with the seed, so each run meets the crossings differently
  initial begin : register_clock
    int phase_seed;
    reg_clk = 1'b0;
    if ($value$plusargs("seed=%d", phase_seed) == 0)
      phase_seed = 1;
    #(0.137 + 0.001 * ((phase_seed * 7919) % 3700));
    forever begin
      reg_clk = 1'b1;
      #(REGISTER_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REGISTER_PERIOD_NS / 2.0);
    end
  end

  longint cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // reset bookkeeping
  bit core_checks_on = 0;
  bit register_checks_on = 0;
  bit core_reset_low = 0;
  longint core_fall_cycle = -1000;
  longint core_rise_cycle = -1000;
  realtime core_fall_time = -1000.0;
  realtime core_rise_time = -1000.0;
  bit core_flush_pending = 0;
  bit register_reset_low = 0;
  longint register_fall_cycle = -1000;
  longint register_rise_cycle = -1000;
  int stream_flush_requests = 0;
  int core_reset_count = 0;

  function automatic bit in_core_reset_window(longint sample);
    if (sample < core_fall_cycle + RESET_REACH)
      return 0;
    return core_reset_low || sample <= core_rise_cycle + RESET_REACH - 1;
  endfunction

  // stream drivers
  superblock pred_queue [$];
  superblock source_queue [$];
  int pred_beat = 0;
  int source_beat = 0;
  bit pred_enable = 0;
  bit source_enable = 0;
  longint source_limit = 64'h7FFFFFFFFFFFFFFF;
  longint pred_beats_taken = 0;
  longint source_beats_taken = 0;
  longint source_take_cycle = -1;
  int pred_flush_seen = 0;
  int source_flush_seen = 0;

  function automatic bit [767:0] idle_pattern();
    bit [767:0] value;
    for (int i = 0; i < 12; i++)
      value[64 * i +: 64] = idle_rng.next();
    return value;
  endfunction

  always @(posedge clk) begin : prediction_driver
    superblock sb;
    bit holding;
    holding = pred_valid === 1'b1 && pred_ready !== 1'b1;
    if (pred_valid === 1'b1 && pred_ready === 1'b1 && pred_queue.size() > 0) begin
      sb = pred_queue[0];
      if (pred_beat % 128 == 127)
        sb.last_beat_cycle[pred_beat / 128] = cycle;
      pred_beat++;
      pred_beats_taken++;
      if (pred_beat >= sb.prediction_beats) begin
        void'(pred_queue.pop_front());
        pred_beat = 0;
      end
    end

    if (pred_flush_seen != stream_flush_requests) begin
      pred_flush_seen = stream_flush_requests;
      pred_queue.delete();
      pred_beat = 0;
      pred_valid <= 1'b0;
      pred_data <= idle_pattern();
    end else if (holding) begin
      pred_valid <= 1'b1;
    end else if (pred_enable && pred_queue.size() > 0) begin
      pred_valid <= 1'b1;
      pred_data <= pred_queue[0].prediction_beat(pred_beat);
    end else begin
      pred_valid <= 1'b0;
      pred_data <= idle_pattern();
    end
  end

  always @(posedge clk) begin : source_driver
    superblock sb;
    bit holding;
    holding = src_valid === 1'b1 && src_ready !== 1'b1;
    if (src_valid === 1'b1 && src_ready === 1'b1 && source_queue.size() > 0) begin
      sb = source_queue[0];
      source_beat++;
      source_beats_taken++;
      source_take_cycle = cycle;
      if (source_beat >= sb.source_beats) begin
        void'(source_queue.pop_front());
        source_beat = 0;
      end
    end

    if (source_flush_seen != stream_flush_requests) begin
      source_flush_seen = stream_flush_requests;
      source_queue.delete();
      source_beat = 0;
      src_valid <= 1'b0;
      src_data <= idle_rng.next();
      src_header <= 32'(idle_rng.next());
    end else if (holding) begin
      src_valid <= 1'b1;
    end else if (source_enable && source_queue.size() > 0 && source_beats_taken < source_limit) begin
      src_valid <= 1'b1;
      src_data <= source_queue[0].source_beat(source_beat);
      src_header <= source_queue[0].beat_header[source_beat];
    end else begin
      src_valid <= 1'b0;
      src_data <= idle_rng.next();
      src_header <= 32'(idle_rng.next());
    end
  end

  // east backpressure, with dec_mode 0 ready, 1 random runs, 2 held low and 3 ready at random each cycle
  int dec_mode = 0;
  int dec_run = 0;
  int dec_low_max = 1;
  int dec_high_max = 1;
  int dec_percent = 50;

  always @(posedge clk) begin : record_sink
    if (dec_mode == 0) begin
      dec_ready <= 1'b1;
    end else if (dec_mode == 2) begin
      dec_ready <= 1'b0;
    end else if (dec_mode == 3) begin
      dec_ready <= idle_rng.chance(dec_percent);
    end else if (dec_run > 0) begin
      dec_run--;
    end else if (dec_ready === 1'b1) begin
      dec_ready <= 1'b0;
      dec_run = idle_rng.chance(70) ? int'(idle_rng.next() % 64'(dec_low_max / 8 + 1)) : int'(idle_rng.next() % 64'(dec_low_max));
    end else begin
      dec_ready <= 1'b1;
      dec_run = int'(idle_rng.next() % 64'(dec_high_max));
    end
  end

  // scoreboard
  superblock model_queue [$];
  superblock submitted [$];
  parameter_set armed_sets [$];
  int set_index = -1;
  neighbor_state model_state;
  decision_model model;
  superblock group_sb = null;
  decision group_variants [$];
  int group_next = 85;
  bit [63:0] group_observed [$];
  longint group_observed_cycle [$];
  int records_seen = 0;
  int winner_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int next_sequence = 0;
  longint worst_latency = 0;
  bit latency_check_on = 0;
  bit [63:0] golden_records [$];
  int golden_index = 0;
  bit golden_compare_on = 0;
  superblock contrast_sb = null;
  int contrast_records = -1;

  function automatic string describe(bit [63:0] record);
    return $sformatf("%016h (candidate %0d depth %0d node %0d cost %0d column %0d row %0d pass %0d segment %0d frame_start %0d)", record, record[2:0], record[4:3], record[10:5], record[35:11], record[42:36], record[49:43], record[50], record[53:51], record[54]);
  endfunction

  function automatic int depth_of(int index);
    if (index < 1)
      return 0;
    if (index < 5)
      return 1;
    if (index < 21)
      return 2;
    return 3;
  endfunction

  function automatic void note_timing(superblock sb, int index, longint at_cycle);
    int depth;
    longint latency;
    depth = depth_of(index);
    if (index != NODE_BASE[depth] + NODE_COUNT[depth] - 1)
      return;
    sb.last_record_cycle[depth] = at_cycle;
    if (sb.last_beat_cycle[depth] < 0) begin
      fail($sformatf("%s depth %0d: last record left before the last prediction beat was taken", sb.name(), depth));
      return;
    end
    latency = at_cycle - sb.last_beat_cycle[depth];
    if (latency_check_on) begin
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s depth %0d: latency %0d cycles, limit %0d", sb.name(), depth, latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic bit open_next_group();
    superblock sb;
    parameter_set set;
    parameter_set variant;
    decision outcome;
    decision contrast;
    if (model_queue.size() == 0)
      return 0;
    sb = model_queue.pop_front();
    if (sb.frame_start())
      set_index++;
    if (set_index < 0 || set_index >= armed_sets.size()) begin
      fail($sformatf("%s: record seen before a parameter set was armed for its frame", sb.name()));
      return 0;
    end
    set = armed_sets[set_index];
    group_sb = sb;
    group_next = 0;
    group_variants.delete();
    group_observed.delete();
    group_observed_cycle.delete();

    // the same superblock decided as if its left neighbor were available
    contrast = null;
    if (sb == contrast_sb) begin
      sb.beat_header[0][HEADER_TILE_LEFT] = 1'b0;
      contrast = model.decide(sb, set, model_state.copy());
      sb.beat_header[0][HEADER_TILE_LEFT] = 1'b1;
    end

    if (sb.alternative_sets.size() == 0) begin
      outcome = model.decide(sb, set, model_state);
      group_variants.push_back(outcome);
    end else begin
      outcome = model.decide(sb, set, model_state.copy());
      group_variants.push_back(outcome);
      foreach (sb.alternative_sets[i]) begin
        variant = sb.alternative_sets[i];
        outcome = model.decide(sb, variant, model_state.copy());
        group_variants.push_back(outcome);
      end
    end
    if (contrast != null) begin
      contrast_records = 0;
      for (int i = 0; i < 85; i++) begin
        if (contrast.record[i] != group_variants[0].record[i])
          contrast_records++;
      end
    end
    return 1;
  endfunction

  function automatic void resolve_group();
    int chosen;
    bit same;
    chosen = -1;
    foreach (group_variants[v]) begin
      same = 1;
      for (int i = 0; i < 85; i++) begin
        if (group_observed[i] !== group_variants[v].record[i])
          same = 0;
      end
      if (same && chosen < 0)
        chosen = v;
    end
    if (chosen < 0) begin
      for (int i = 0; i < 85; i++) begin
        if (group_observed[i] !== group_variants[0].record[i]) begin
          fail($sformatf("%s record %0d matches no allowed cost-table order: seen %s, expected %s (table before the access) or %s (after it)", group_sb.name(), i, describe(group_observed[i]), describe(group_variants[0].record[i]), describe(group_variants[1].record[i])));
          break;
        end
      end
      chosen = 0;
    end
    $display("%s used the cost table %s the port's write", group_sb.name(), chosen == 0 ? "from before" : "after");
    model_state = group_variants[chosen].end_state;
    for (int i = 0; i < 85; i++)
      note_timing(group_sb, i, group_observed_cycle[i]);
  endfunction

  function automatic void observe_record(bit [63:0] data);
    bit [63:0] expected;
    records_seen++;
    if (golden_compare_on) begin
      if (golden_index >= golden_records.size())
        fail($sformatf("record %0d beyond the golden records: %s", golden_index, describe(data)));
      else if (data !== golden_records[golden_index])
        fail($sformatf("golden record %0d: seen %s, expected %s", golden_index, describe(data), describe(golden_records[golden_index])));
      golden_index++;
    end
    if (group_sb == null || group_next >= 85) begin
      if (!open_next_group()) begin
        fail($sformatf("unexpected record %s", describe(data)));
        return;
      end
    end
    if (group_variants.size() == 1) begin
      expected = group_variants[0].record[group_next];
      if (data !== expected)
        fail($sformatf("%s record %0d: seen %s, expected %s", group_sb.name(), group_next, describe(data), describe(expected)));
      winner_count[expected[2:0]]++;
      if (golden_compare_on && golden_index <= golden_records.size() && expected !== golden_records[golden_index - 1])
        fail($sformatf("bench model and golden record %0d differ: model %s, golden %s", golden_index - 1, describe(expected), describe(golden_records[golden_index - 1])));
      note_timing(group_sb, group_next, cycle);
      group_next++;
    end else begin
      group_observed.push_back(data);
      group_observed_cycle.push_back(cycle);
      group_next++;
      if (group_next == 85)
        resolve_group();
    end
  endfunction

  function automatic void flush_expectations();
    model_queue.delete();
    group_sb = null;
    group_variants.delete();
    group_observed.delete();
    group_observed_cycle.delete();
    group_next = 85;
    armed_sets.delete();
    set_index = -1;
    model_state.left_valid = 0;
  endfunction

  function automatic bit records_outstanding();
    return model_queue.size() > 0 || (group_sb != null && group_next < 85);
  endfunction

  // east monitor
  bit last_dec_valid = 0;
  bit last_dec_taken = 0;
  bit [63:0] last_dec_data = '0;

  always @(posedge clk) begin : record_monitor
    if (core_checks_on) begin
      if (core_flush_pending && cycle >= core_fall_cycle + RESET_REACH) begin
        flush_expectations();
        core_flush_pending = 0;
      end
      if (dec_valid === 1'b1 && dec_ready === 1'b1)
        observe_record(dec_data);
      if (last_dec_valid && !last_dec_taken && !core_reset_low && cycle > core_rise_cycle + RESET_REACH) begin
        if (dec_valid !== 1'b1)
          fail($sformatf("dec_valid fell before record %016h was taken", last_dec_data));
        else if (dec_data !== last_dec_data)
          fail($sformatf("dec_data changed from %016h to %016h before it was taken", last_dec_data, dec_data));
      end
    end
    last_dec_valid = dec_valid === 1'b1;
    last_dec_taken = dec_ready === 1'b1;
    last_dec_data = dec_data;
  end

  // control outputs
  bit framing_hold = 0;
  longint framing_hold_from = 0;

  longint pred_stall_cycles = 0;
  longint dec_stall_cycles = 0;

  always @(posedge clk) begin : control_monitor
    if (core_checks_on) begin
      if (pred_valid === 1'b1 && pred_ready !== 1'b1)
        pred_stall_cycles++;
      if (dec_valid === 1'b1 && dec_ready !== 1'b1)
        dec_stall_cycles++;
      if ($isunknown(pred_ready) || $isunknown(src_ready) || $isunknown(dec_valid) || $isunknown(scan_out))
        fail($sformatf("control output unknown: pred_ready %b src_ready %b dec_valid %b scan_out %h", pred_ready, src_ready, dec_valid, scan_out));
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out is %h with scan_en at 0", scan_out));
      if (in_core_reset_window(cycle) && (pred_ready !== 1'b0 || src_ready !== 1'b0 || dec_valid !== 1'b0))
        fail($sformatf("rst_n: pred_ready %b src_ready %b dec_valid %b at edge %0d after the fall, %0d after the rise", pred_ready, src_ready, dec_valid, cycle - core_fall_cycle + 1, core_reset_low ? -1 : cycle - core_rise_cycle + 1));
      if (framing_hold && cycle >= framing_hold_from && (pred_ready !== 1'b0 || src_ready !== 1'b0))
        fail($sformatf("framing error: pred_ready %b src_ready %b at edge %0d after the offending beat", pred_ready, src_ready, cycle - framing_hold_from + RESET_REACH));
    end
  end

  // register port requester
  register_access register_queue [$];
  register_access register_current = null;
  int register_phase = 0;
  realtime register_previous_edge = 0.0;
  // reg_clk cycles that reg_req stays at 1 after reg_ack is seen
  int release_delay = 0;
  int release_count = 0;
  realtime release_time = 0.0;

  // Between requests the fields mostly name a shadow register with new data and
  // a write, so that an access built from stale or idle fields shows in the
  // read-back.
  function automatic bit [44:0] idle_fields();
    bit [11:0] address;
    int pick;
    pick = field_rng.below(40);
    if (pick < 8)
      address = LAMBDA_ADDR + 12'(pick);
    else if (pick < 28)
      address = PROB_ADDR + 12'(pick - 8);
    else if (pick < 34)
      address = SIGN_BIAS_ADDR;
    else
      address = 12'(field_rng.next());
    return {field_rng.chance(90), address, 32'(field_rng.next())};
  endfunction

  always @(posedge reg_clk) begin : register_driver
    if (reg_rst_n !== 1'b1) begin
      if (register_current != null) begin
        register_current.aborted = 1;
        register_current.phase_at_abort = register_phase;
        register_current.done = 1;
        register_current.done_reset_count = core_reset_count;
        register_current = null;
      end
      register_phase = 0;
      reg_req <= 1'b0;
      {reg_we, reg_addr, reg_wdata} <= idle_fields();
    end else begin
      if (register_phase == 1 && reg_ack === 1'b1) begin
        register_current.rdata = reg_rdata;
        register_current.ack_seen = 1;
        register_current.ack_time = register_previous_edge;
        register_phase = 3;
        release_count = release_delay;
        {reg_we, reg_addr, reg_wdata} <= idle_fields();
      end else if (register_phase == 2 && reg_ack === 1'b0) begin
        register_current.done = 1;
        register_current.done_reset_count = core_reset_count;
        register_current = null;
        register_phase = 0;
      end

      // the fields are free once reg_ack is seen, and reg_req may stay up a while longer
      if (register_phase == 3) begin
        if (release_count == 0) begin
          register_phase = 2;
          reg_req <= 1'b0;
          release_time = $realtime;
        end else begin
          release_count--;
        end
      end

      if (register_phase == 0 && register_queue.size() > 0) begin
        register_current = register_queue.pop_front();
        register_current.raised = 1;
        register_current.raise_time = $realtime;
        if (core_reset_low) begin
          register_current.crossed_core_reset = 1;
          register_current.core_reset_time = core_fall_time;
        end
        register_phase = 1;
        reg_req <= 1'b1;
        reg_we <= register_current.write;
        reg_addr <= register_current.address;
        reg_wdata <= register_current.wdata;
      end
    end
    register_previous_edge = $realtime;
  end

  // four-phase rules
  bit last_ack = 0;
  bit last_req = 0;
  bit last_read = 0;
  bit [31:0] last_rdata = '0;
  int ack_rise_count = 0;

  always @(posedge reg_clk) begin : register_monitor
    if (register_checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (register_reset_low && reg_cycle >= register_fall_cycle + RESET_REACH && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is 1 at edge %0d after reg_rst_n fell", reg_cycle - register_fall_cycle + 1));
      if (!register_reset_low && reg_cycle > register_rise_cycle + 1) begin
        if (reg_ack === 1'b1 && !last_ack && !last_req)
          fail("reg_ack rose without a request");
        if (reg_ack === 1'b0 && last_ack && last_req)
          fail("reg_ack fell while reg_req was 1");
        if (reg_ack === 1'b1 && last_ack && last_read && reg_rdata !== last_rdata)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1", last_rdata, reg_rdata));
      end
      // An acknowledge that the clk side raised before rst_n reached it may still
      // cross its synchronizer, and shows here at most three reg_clk edges later.
      if (reg_ack === 1'b1 && !last_ack && $realtime > core_fall_time + RESET_REACH * period_ns + 3 * REGISTER_PERIOD_NS && (core_reset_low || $realtime < core_rise_time + 32 * period_ns))
        fail($sformatf("reg_ack rose %0.3f ns after rst_n fell and %0.3f ns after it rose, within its reset or the 32 clk cycles after it", $realtime - core_fall_time, core_reset_low ? -1.0 : $realtime - core_rise_time));
    end
    if (reg_ack === 1'b1 && !last_ack)
      ack_rise_count++;
    last_ack = reg_ack === 1'b1;
    last_req = reg_req === 1'b1;
    last_read = 0;
    if (register_current != null)
      last_read = !register_current.write;
    last_rdata = reg_rdata;
  end

  // register mirror
  bit [2:0] mirror_sign_bias;
  bit [9:0] mirror_lead_limit;
  bit [15:0] mirror_lambda [8];
  bit [7:0] mirror_probability [20];
  bit [31:0] mirror_table [256];
  bit mirror_table_known [256];
  int expected_active_set = 0;
  bit commit_outstanding = 0;
  bit expected_framing_error = 0;
  bit [31:0] table_plan [256];
  int probability_pool [$];
  string last_write_note = "";
  string read_note = "";

  // golden case from the reference model
  bit [43:0] golden_regs_a [0:GOLDEN_LINES - 1];
  bit [43:0] golden_regs_b [0:GOLDEN_LINES - 1];
  bit [95:0] golden_src [0:GOLDEN_LINES - 1];
  bit [767:0] golden_pred [0:GOLDEN_LINES - 1];
  bit [63:0] golden_expected [0:GOLDEN_LINES - 1];

  // the sequences are class tasks because the simulator copies a module task into every call site
  class bench_sequence;

    function void mirror_reset();
      mirror_sign_bias = 0;
      mirror_lead_limit = 10'd640;
      for (int s = 0; s < 8; s++)
        mirror_lambda[s] = 0;
      for (int i = 0; i < 20; i++)
        mirror_probability[i] = 0;
      expected_active_set = 0;
      expected_framing_error = 0;
      commit_outstanding = 0;
    endfunction

    function bit [31:0] mirror_value(bit [11:0] address);
      if (address == SIGN_BIAS_ADDR)
        return 32'(mirror_sign_bias);
      if (address == LEAD_LIMIT_ADDR)
        return 32'(mirror_lead_limit);
      if (address >= LAMBDA_ADDR && address < LAMBDA_ADDR + 8)
        return 32'(mirror_lambda[address - LAMBDA_ADDR]);
      if (address >= PROB_ADDR && address < PROB_ADDR + 20)
        return 32'(mirror_probability[address - PROB_ADDR]);
      if (address >= COST_TABLE_ADDR && address < COST_TABLE_ADDR + 256)
        return mirror_table[address - COST_TABLE_ADDR];
      return 0;
    endfunction

    function void mirror_write(bit [11:0] address, bit [31:0] data);
      if (address == SIGN_BIAS_ADDR)
        mirror_sign_bias = data[2:0];
      else if (address == LEAD_LIMIT_ADDR)
        mirror_lead_limit = data[9:0];
      else if (address >= LAMBDA_ADDR && address < LAMBDA_ADDR + 8)
        mirror_lambda[address - LAMBDA_ADDR] = data[15:0];
      else if (address >= PROB_ADDR && address < PROB_ADDR + 20)
        mirror_probability[address - PROB_ADDR] = data[7:0];
      else if (address >= COST_TABLE_ADDR && address < COST_TABLE_ADDR + 256) begin
        mirror_table[address - COST_TABLE_ADDR] = data;
        mirror_table_known[address - COST_TABLE_ADDR] = 1;
      end
    endfunction

    function bit [31:0] field_value(bit [11:0] address, bit [31:0] data);
      if (address == SIGN_BIAS_ADDR)
        return 32'(data[2:0]);
      if (address == LEAD_LIMIT_ADDR)
        return 32'(data[9:0]);
      if (address >= LAMBDA_ADDR && address < LAMBDA_ADDR + 8)
        return 32'(data[15:0]);
      if (address >= PROB_ADDR && address < PROB_ADDR + 20)
        return 32'(data[7:0]);
      if (address >= COST_TABLE_ADDR && address < COST_TABLE_ADDR + 256)
        return data;
      return 0;
    endfunction

    // 0 no core reset met the access, 1 acknowledged before it, 2 carried out after it, 3 either
    // a request in flight at the reset may have been taken by the clk side before the reset
    // reached it, which the bench cannot see, so only one raised during the reset is bound to 2
    function int core_reset_outcome(register_access access);
      if (!access.crossed_core_reset)
        return access.done_reset_count == core_reset_count ? 0 : 1;
      if (access.ack_time < access.core_reset_time)
        return 1;
      if (access.raise_time >= access.core_reset_time + take_window())
        return 2;
      return 3;
    endfunction

    // A request is taken no earlier than two reg_clk and two clk edges after it
    // is raised, and rst_n stops the clk side from the fourth clk edge after its
    // fall. With a slow clk, a request raised just after the fall can still be
    // taken first. The window keeps one clk period of margin.
    function real take_window();
      real window;
      window = 2 * period_ns - 2 * REGISTER_PERIOD_NS;
      return window > 0.0 ? window : 0.0;
    endfunction

    task wait_register_done(register_access access);
      while (!access.done)
        @(negedge reg_clk);
    endtask

    function register_access start_access(bit write, bit [11:0] address, bit [31:0] data);
      register_access access;
      bit [31:0] noise;
      if (!write) begin
        noise = 32'(field_rng.next());
        if (field_value(address, noise) == mirror_value(address))
          noise[0] = !noise[0];
        data = noise;
      end
      access = new(write, address, data);
      access.previous_value = mirror_value(address);
      register_queue.push_back(access);
      return access;
    endfunction

    task wait_ports_up();
      while (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
        @(negedge reg_clk);
    endtask

    // reads the register and accepts one of two values
    task settle_register(bit [11:0] address, bit [31:0] first, bit [31:0] second, string cause);
      register_access access;
      wait_ports_up();
      access = start_access(0, address, 0);
      wait_register_done(access);
      if (access.aborted)
        return;
      if (access.rdata !== first && access.rdata !== second)
        fail($sformatf("%s: register %03h reads %h, expected %h or %h", cause, address, access.rdata, first, second));
      mirror_write(address, access.rdata);
    endtask

    task finish_write(register_access access);
      int outcome;
      bit [31:0] written;
      wait_register_done(access);
      written = field_value(access.address, access.wdata);
      if (access.aborted) begin
        if (access.phase_at_abort >= 2)
          mirror_write(access.address, access.wdata);
        else
          settle_register(access.address, access.previous_value, written, "write cut by reg_rst_n");
        return;
      end
      outcome = core_reset_outcome(access);
      last_write_note = "";
      if (access.crossed_core_reset)
        last_write_note = $sformatf(" (write of %h met by rst_n: raised %0.3f ns, rst_n fell %0.3f ns, reg_ack seen at %0.3f ns, outcome %0d)", access.wdata, access.raise_time, access.core_reset_time, access.ack_time, outcome);
      else
        last_write_note = $sformatf(" (write of %h raised %0.3f ns, done before rst_n %0d)", access.wdata, access.raise_time, access.done_reset_count != core_reset_count);
      // the cost table keeps its contents through rst_n, so a write lands whichever way it met the reset
      if (outcome == 0 || outcome == 2 || access.address[11:8] == COST_TABLE_ADDR[11:8])
        mirror_write(access.address, access.wdata);
      else if (outcome == 3)
        settle_register(access.address, mirror_value(access.address), written, "write met by rst_n");
    endtask

    task register_write(bit [11:0] address, bit [31:0] data);
      register_access access;
      access = start_access(1, address, data);
      finish_write(access);
    endtask

    task register_read(bit [11:0] address, output bit [31:0] data, output bit ok);
      register_access access;
      access = start_access(0, address, 0);
      wait_register_done(access);
      data = access.rdata;
      ok = !access.aborted;
    endtask

    task finish_check(register_access access);
      int outcome;
      bit [31:0] now_value;
      wait_register_done(access);
      if (access.aborted)
        return;
      outcome = core_reset_outcome(access);
      now_value = mirror_value(access.address);
      read_note = "";
      if (access.crossed_core_reset)
        read_note = $sformatf(" (read met by rst_n: raised %0.3f ns, rst_n fell %0.3f ns, reg_ack seen at %0.3f ns, outcome %0d)", access.raise_time, access.core_reset_time, access.ack_time, outcome);
      if (outcome == 1 && access.rdata !== access.previous_value)
        fail($sformatf("read of %03h acknowledged before rst_n: %h, expected %h", access.address, access.rdata, access.previous_value));
      else if ((outcome == 0 || outcome == 2) && access.rdata !== now_value)
        fail($sformatf("read of %03h: %h, expected %h%s", access.address, access.rdata, now_value, read_note != "" ? read_note : last_write_note));
      else if (outcome == 3 && access.rdata !== access.previous_value && access.rdata !== now_value)
        fail($sformatf("read of %03h met by rst_n: %h, expected %h or %h", access.address, access.rdata, access.previous_value, now_value));
    endtask

    task register_check(bit [11:0] address);
      register_access access;
      access = start_access(0, address, 0);
      finish_check(access);
    endtask

    task check_status();
      if (commit_outstanding)
        wait_for_commit();
      else
        read_status();
    endtask

    // every register against the mirror, with CONTROL and STATUS only when no commit is due
    task check_registers();
      if (!commit_outstanding) begin
        register_check(CONTROL_ADDR);
        read_status();
      end
      register_check(SIGN_BIAS_ADDR);
      register_check(LEAD_LIMIT_ADDR);
      for (int s = 0; s < 8; s++)
        register_check(LAMBDA_ADDR + 12'(s));
      for (int i = 0; i < 20; i++)
        register_check(PROB_ADDR + 12'(i));
    endtask

    task read_status();
      bit [31:0] value;
      bit ok;
      register_read(STATUS_ADDR, value, ok);
      if (ok && value !== {30'b0, 1'(expected_active_set), expected_framing_error})
        fail($sformatf("STATUS reads %h, expected ACTIVE_SET %0d FRAMING_ERROR %0d", value, expected_active_set, expected_framing_error));
    endtask

    // parameter sets
    task arm_shadow_set();
      parameter_set snapshot;
      int p;
      snapshot = new();
      snapshot.sign_bias = mirror_sign_bias;
      snapshot.lambda = mirror_lambda;
      snapshot.probability = mirror_probability;
      for (int i = 0; i < 20; i++) begin
        p = int'(mirror_probability[i]);
        if (!mirror_table_known[p])
          fail($sformatf("bench: cost table entry %0d armed before it was written", p));
        snapshot.table_entry[i] = mirror_table[p];
      end
      armed_sets.push_back(snapshot);
      register_write(CONTROL_ADDR, 32'h1);
      commit_outstanding = 1;
    endtask

    task wait_for_commit();
      bit [31:0] value;
      bit ok;
      bit cleared;
      if (!commit_outstanding) begin
        read_status();
        return;
      end
      cleared = 0;
      for (int poll = 0; poll < 400 && !cleared; poll++) begin
        register_read(CONTROL_ADDR, value, ok);
        if (ok && value === 32'h0)
          cleared = 1;
        else if (ok && value !== 32'h1)
          fail($sformatf("CONTROL reads %h", value));
      end
      if (!cleared) begin
        fail("ARM was never cleared by a commit");
        return;
      end
      expected_active_set = 1 - expected_active_set;
      commit_outstanding = 0;
      read_status();
    endtask

    task program_set(parameter_set plan);
      int p;
      for (int i = 0; i < 20; i++) begin
        p = int'(plan.probability[i]);
        if (!mirror_table_known[p] || mirror_table[p] !== table_plan[p])
          register_write(COST_TABLE_ADDR + 12'(p), table_plan[p]);
      end
      if (mirror_sign_bias != plan.sign_bias)
        register_write(SIGN_BIAS_ADDR, 32'(plan.sign_bias));
      for (int s = 0; s < 8; s++) begin
        if (mirror_lambda[s] != plan.lambda[s])
          register_write(LAMBDA_ADDR + 12'(s), 32'(plan.lambda[s]));
      end
      for (int i = 0; i < 20; i++) begin
        if (mirror_probability[i] != plan.probability[i])
          register_write(PROB_ADDR + 12'(i), 32'(plan.probability[i]));
      end
      arm_shadow_set();
    endtask

    task choose_cost_table();
      int p;
      bit [15:0] zero_cost;
      bit [15:0] one_cost;
      probability_pool.delete();
      for (int i = 0; i < 24; i++) begin
        p = rng.between(1, 255);
        probability_pool.push_back(p);
      end
      for (int q = 0; q < 256; q++) begin
        if (rng.chance(75)) begin
          zero_cost = 16'(rng.between(0, 2048));
          one_cost = 16'(rng.between(0, 2048));
        end else begin
          zero_cost = 16'(rng.next());
          one_cost = 16'(rng.next());
        end
        table_plan[q] = {one_cost, zero_cost};
      end
    endtask

    // the four contexts of a superblock's first node read one table entry
    function void share_probability(parameter_set plan, int p);
      plan.probability[1] = 8'(p);
      plan.probability[7] = 8'(p);
      plan.probability[12] = 8'(p);
      plan.probability[17] = 8'(p);
    endfunction

    function bit in_pool(int p);
      foreach (probability_pool[i]) begin
        if (probability_pool[i] == p)
          return 1;
      end
      return 0;
    endfunction

    function bit waiting_for_source(superblock sb);
      foreach (source_queue[i]) begin
        if (source_queue[i] == sb)
          return 1;
      end
      return 0;
    endfunction

    function bit [15:0] random_lambda();
      int style;
      style = rng.below(10);
      if (style == 0)
        return 16'h0000;
      if (style == 1)
        return 16'hFFFF;
      if (style < 5)
        return 16'(rng.between(0, 4096));
      return 16'(rng.next());
    endfunction

    function bit [2:0] random_bias(bit compound);
      if (!compound)
        return rng.chance(50) ? 3'b000 : 3'b111;
      return 3'(rng.between(1, 6));
    endfunction

    function parameter_set random_plan(bit compound);
      parameter_set plan;
      plan = new();
      plan.sign_bias = random_bias(compound);
      for (int s = 0; s < 8; s++)
        plan.lambda[s] = random_lambda();
      for (int i = 0; i < 20; i++)
        plan.probability[i] = 8'(probability_pool[rng.below(probability_pool.size())]);
      return plan;
    endfunction

    function parameter_set vary_plan(parameter_set base, bit compound, int changes);
      parameter_set plan;
      plan = base.copy();
      plan.sign_bias = random_bias(compound);
      for (int k = 0; k < changes; k++) begin
        if (rng.chance(50))
          plan.lambda[rng.below(8)] = random_lambda();
        else
          plan.probability[rng.below(20)] = 8'(probability_pool[rng.below(probability_pool.size())]);
      end
      return plan;
    endfunction

    function int clip(int value);
      if (value < 0)
        return 0;
      if (value > 255)
        return 255;
      return value;
    endfunction

    // predictions are the source plus noise whose amplitude is chosen per depth, node and reference
    function superblock make_superblock(int column, int row, int segment, bit pass, bit frame_start, bit tile_left, parameter_set plan, bit noisy_headers);
      superblock sb;
      bit [31:0] header;
      int base;
      int slope_x;
      int slope_y;
      int texture;
      int side;
      int size;
      int style;
      int amplitude [3];
      int winner;
      int pair;
      int fixed;
      int partner;
      int noise;
      int y;
      int x;
      bit compound;

      sb = new();
      header = '0;
      header[6:0] = 7'(column);
      header[13:7] = 7'(row);
      header[16:14] = 3'(segment);
      header[17] = pass;
      header[HEADER_FRAME_START] = frame_start;
      header[HEADER_START] = 1'b1;
      header[HEADER_TILE_LEFT] = tile_left;
      if (noisy_headers)
        header[31:21] = 11'(rng.next());
      sb.beat_header[0] = header;
      for (int beat = 1; beat < 512; beat++) begin
        if (noisy_headers)
          sb.beat_header[beat] = 32'(rng.next());
        else
          sb.beat_header[beat] = header;
        sb.beat_header[beat][HEADER_START] = 1'b0;
      end

      base = rng.between(40, 215);
      slope_x = rng.between(-3, 3);
      slope_y = rng.between(-3, 3);
      texture = rng.between(0, 30);
      for (int yy = 0; yy < 64; yy++)
        for (int xx = 0; xx < 64; xx++)
          sb.source[yy][xx] = 8'(clip(base + (slope_x * (xx - 32)) / 4 + (slope_y * (yy - 32)) / 4 + rng.between(-texture, texture)));

      compound = plan.compound_enabled();
      fixed = plan.fixed_reference();
      for (int depth = 0; depth < 4; depth++) begin
        side = 1 << depth;
        size = 64 >> depth;
        for (int node = 0; node < side * side; node++) begin
          style = rng.below(100);
          winner = rng.below(3);
          pair = rng.below(2);
          partner = plan.variable_reference(pair);
          for (int r = 0; r < 3; r++)
            amplitude[r] = rng.between(3, 14);
          if (style < 8) begin
            for (int r = 0; r < 3; r++)
              amplitude[r] = 0;
          end else if (style < 22) begin
            for (int r = 0; r < 3; r++)
              amplitude[r] = rng.between(1, 3);
          end else if (style < 60 || !compound) begin
            amplitude[winner] = rng.between(0, 2);
          end else if (style < 88) begin
            amplitude[fixed] = rng.between(4, 12);
            amplitude[partner] = amplitude[fixed];
          end else begin
            for (int r = 0; r < 3; r++)
              amplitude[r] = rng.between(0, 24);
          end
          for (int py = 0; py < size; py++) begin
            for (int px = 0; px < size; px++) begin
              y = (node / side) * size + py;
              x = (node % side) * size + px;
              noise = rng.between(-amplitude[fixed], amplitude[fixed]);
              for (int r = 0; r < 3; r++) begin
                if (compound && style >= 60 && style < 88 && r == fixed)
                  sb.pred[depth][r][y][x] = 8'(clip(int'(sb.source[y][x]) + noise));
                else if (compound && style >= 60 && style < 88 && r == partner)
                  sb.pred[depth][r][y][x] = 8'(clip(int'(sb.source[y][x]) - noise));
                else
                  sb.pred[depth][r][y][x] = 8'(clip(int'(sb.source[y][x]) + rng.between(-amplitude[r], amplitude[r])));
              end
            end
          end
        end
      end
      return sb;
    endfunction

    task submit(superblock sb);
      sb.sequence_number = next_sequence;
      next_sequence++;
      submitted.push_back(sb);
      if (sb.source_beats > 0)
        source_queue.push_back(sb);
      if (sb.prediction_beats > 0)
        pred_queue.push_back(sb);
      if (sb.decided)
        model_queue.push_back(sb);
    endtask

    // coding order is tile by tile, raster order inside each tile
    task queue_frame(int columns, int rows, bit pass, parameter_set plan, int first_split, int second_split, bit noisy_headers);
      int tile_first [3];
      int tile_end [3];
      int tiles;
      bit first;
      bit tile_left;
      superblock sb;
      tiles = 1;
      tile_first[0] = 0;
      if (first_split > 0) begin
        tile_end[0] = first_split;
        tile_first[1] = first_split;
        tiles = 2;
        if (second_split > 0) begin
          tile_end[1] = second_split;
          tile_first[2] = second_split;
          tiles = 3;
        end
      end
      tile_end[tiles - 1] = columns;
      first = 1;
      for (int t = 0; t < tiles; t++) begin
        for (int r = 0; r < rows; r++) begin
          for (int c = tile_first[t]; c < tile_end[t]; c++) begin
            tile_left = c == tile_first[t] && (t > 0 || rng.chance(50));
            sb = make_superblock(c, r, rng.below(8), pass, first, tile_left, plan, noisy_headers);
            first = 0;
            submit(sb);
          end
        end
      end
    endtask

    // resets
    task core_reset_begin();
      rst_n = 1'b0;
      core_reset_low = 1;
      core_fall_cycle = cycle;
      core_fall_time = $realtime;
      core_flush_pending = 1;
      stream_flush_requests++;
      core_reset_count++;
      pred_enable = 0;
      source_enable = 0;
      if (register_current != null && !register_current.crossed_core_reset) begin
        register_current.crossed_core_reset = 1;
        register_current.core_reset_time = $realtime;
      end
      mirror_reset();
    endtask

    task core_reset_end();
      rst_n = 1'b1;
      core_reset_low = 0;
      core_rise_cycle = cycle;
      core_rise_time = $realtime;
      framing_hold = 0;
    endtask

    task pulse_core_reset(int edges);
      core_reset_begin();
      repeat (edges)
        @(posedge clk);
      @(negedge clk);
      core_reset_end();
    endtask

    task register_reset_begin();
      reg_rst_n = 1'b0;
      register_reset_low = 1;
      register_fall_cycle = reg_cycle;
    endtask

    task register_reset_end();
      reg_rst_n = 1'b1;
      register_reset_low = 0;
      register_rise_cycle = reg_cycle;
    endtask

    task pulse_register_reset(int edges);
      register_reset_begin();
      repeat (edges)
        @(posedge reg_clk);
      @(negedge reg_clk);
      register_reset_end();
    endtask

    task wait_clk(int count);
      repeat (count)
        @(negedge clk);
    endtask

    task power_up(bit random_start);
      longint first;
      mirror_reset();
      for (int q = 0; q < 256; q++)
        mirror_table_known[q] = 0;
      if (random_start) begin
        // let the random state run freely for a few cycles, then both resets at their minimum length
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait_clk(6);
        @(posedge reg_clk);
        #0.3;
        register_reset_begin();
        core_reset_begin();
        fork
          begin
            repeat (CORE_RESET_CYCLES)
              @(posedge clk);
            @(negedge clk);
            core_reset_end();
          end
          begin
            repeat (REGISTER_RESET_CYCLES)
              @(posedge reg_clk);
            @(negedge reg_clk);
            register_reset_end();
          end
        join
        core_flush_pending = 0;
        core_checks_on = 1;
        register_checks_on = 1;
        return;
      end else begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        core_reset_low = 1;
        register_reset_low = 1;
        first = cycle;
        repeat (12)
          @(posedge reg_clk);
        @(negedge reg_clk);
        register_reset_end();
        while (cycle < first + 12)
          @(posedge clk);
        @(negedge clk);
        core_reset_end();
      end
      core_flush_pending = 0;
      wait_clk(RESET_REACH + 1);
      core_checks_on = 1;
      @(negedge reg_clk);
      @(negedge reg_clk);
      register_checks_on = 1;
    endtask

    task start_streams(int source_lead);
      longint base;
      base = source_beats_taken;
      source_enable = 1;
      while (source_beats_taken < base + source_lead && source_queue.size() > 0)
        @(negedge clk);
      pred_enable = 1;
    endtask

    task wait_for_records(int idle_limit);
      longint quiet_since;
      int seen;
      quiet_since = cycle;
      seen = records_seen;
      while (records_outstanding()) begin
        @(negedge clk);
        if (records_seen != seen) begin
          seen = records_seen;
          quiet_since = cycle;
        end else if (cycle - quiet_since > idle_limit) begin
          if (group_sb != null && group_next < 85)
            fail($sformatf("%s: records stopped after %0d of 85", group_sb.name(), group_next));
          foreach (model_queue[i])
            fail($sformatf("%s: no records", model_queue[i].name()));
          flush_expectations();
          break;
        end
      end
    endtask

    task finish_run();
      wait_clk(300);
      if (records_outstanding())
        fail("records outstanding at the end of the run");
    if (latency_check_on)
      $display("worst depth latency %0d cycles", worst_latency);
    $display("prediction beats waiting %0d cycles, records waiting %0d cycles", pred_stall_cycles, dec_stall_cycles);
    $display("records checked %0d, winners last %0d golden %0d altref %0d compound0 %0d compound1 %0d", records_seen, winner_count[0], winner_count[1], winner_count[2], winner_count[3], winner_count[4]);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", error_count);
      $finish;
    endtask

    // one lookahead frame of 18 superblocks at full rate
    task test_workload();
      parameter_set plan;
      longint first_end;
      longint last_end;
      int count;
      power_up(0);
      choose_cost_table();
      plan = random_plan(1);
      program_set(plan);
      latency_check_on = 1;
      queue_frame(6, 3, 0, plan, 0, 0, 0);
      start_streams(512);
      wait_for_records(4000);
      count = submitted.size();
      first_end = submitted[1].last_record_cycle[3];
      last_end = submitted[count - 1].last_record_cycle[3];
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE superblock_cycles %0d", (last_end - first_end + (count - 2) / 2) / (count - 2));
      $display("FIGURE satd_pixels %0d", quailfinch_pkg::SATD_PIXELS);
      finish_run();
    endtask

    // random east stalls, then the lead limit against a withheld source
    task test_backpressure();
      parameter_set plan;
      longint base;
      longint quiet_since;
      longint pred_base;
      int expected;
      int held;
      int limit;
      int steps [4];
      power_up(0);
      choose_cost_table();
      plan = random_plan(1);
      program_set(plan);
      dec_low_max = 3000;
      dec_high_max = 300;
      dec_mode = 1;
      queue_frame(4, 2, 1, plan, 0, 0, 1);
      start_streams(512);

      // two long holds fill the record buffer and then the ring
      for (int k = 0; k < 2; k++) begin
        wait_clk(rng.between(300, 900));
        dec_mode = 2;
        wait_clk(rng.between(2000, 3500));
        dec_mode = 1;
      end
      wait_for_records(8000);
      dec_mode = 0;
      $display("east backpressure held the west streams for %0d cycles", pred_stall_cycles);

      wait_for_commit();
      plan = vary_plan(plan, 0, 4);
      program_set(plan);
      limit = rng.between(100, 600);
      register_write(LEAD_LIMIT_ADDR, 32'(limit));
      source_limit = source_beats_taken;
      queue_frame(2, 1, 0, plan, 0, 0, 1);
      base = cycle;
      pred_base = pred_beats_taken;
      pred_enable = 1;
      source_enable = 1;

      // without source the ring takes exactly the lead limit, and a lower limit takes nothing back
      steps = '{limit, 1, 1023, 640};
      expected = 0;
      for (int k = 0; k < 4; k++) begin
        if (k > 0)
          register_write(LEAD_LIMIT_ADDR, 32'(steps[k]));
        quiet_since = cycle;
        while (cycle - quiet_since < 60 && cycle - base < 20000) begin
          @(negedge clk);
          if (pred_ready === 1'b1)
            quiet_since = cycle;
        end
        held = steps[k] < 2 ? 2 : steps[k];
        if (held > RING_BEATS)
          held = RING_BEATS;
        if (held > expected)
          expected = held;
        if (pred_beats_taken - pred_base != longint'(expected))
          fail($sformatf("LEAD_LIMIT %0d with the source withheld: %0d prediction beats taken, expected %0d", steps[k], pred_beats_taken - pred_base, expected));
      end
      source_limit = 64'h7FFFFFFFFFFFFFFF;
      wait_for_records(6000);
      register_write(LEAD_LIMIT_ADDR, 32'd640);
      register_check(LEAD_LIMIT_ADDR);

      // Ready changes almost every cycle, at about the rate of depth-3 records,
      // so that records arrive both while others wait and just as they move on.
      wait_for_commit();
      plan = vary_plan(plan, 1, 3);
      program_set(plan);
      queue_frame(3, 1, 1, plan, 0, 0, 1);
      dec_mode = 3;
      base = cycle;
      while (records_outstanding() && cycle - base < 20000) begin
        dec_percent = rng.between(45, 65);
        wait_clk(rng.between(40, 400));
      end
      dec_mode = 0;
      wait_for_records(6000);
      check_registers();
      finish_run();
    endtask

    // frame starts at full rate, every depth within the latency limit
    task test_frames();
      parameter_set plan;
      int columns [8] = '{2, 2, 1, 2, 1, 2, 2, 1};
      int rows [8] = '{1, 1, 2, 1, 1, 1, 1, 1};
      bit [2:0] biases [8] = '{3'b100, 3'b000, 3'b010, 3'b001, 3'b111, 3'b011, 3'b101, 3'b110};
      power_up(0);
      choose_cost_table();
      plan = random_plan(1);
      plan.sign_bias = biases[0];
      program_set(plan);
      latency_check_on = 1;
      queue_frame(columns[0], rows[0], 0, plan, 0, 0, 1);
      start_streams(512);
      for (int f = 1; f < 8; f++) begin
        plan = vary_plan(plan, 1, 3);
        plan.sign_bias = biases[f];
        queue_frame(columns[f], rows[f], 1'(f), plan, 0, 0, 1);
        wait_for_commit();
        program_set(plan);
      end
      wait_for_commit();
      wait_for_records(4000);
      finish_run();
    endtask

    // register traffic that meets the commit
    task test_commit();
      parameter_set plan;
      parameter_set alternative;
      superblock sb;
      int shared;
      int unused;
      bit write;
      bit [31:0] new_entry;
      register_access access;
      register_access follow;
      bit [11:0] unlisted [8] = '{12'h004, 12'h00F, 12'h018, 12'h01F, 12'h034, 12'h0FF, 12'h200, 12'hFFF};

      power_up(0);
      choose_cost_table();

      // unlisted addresses, read-only and narrow fields
      foreach (unlisted[i]) begin
        register_write(unlisted[i], 32'(rng.next()));
        register_check(unlisted[i]);
      end
      register_write(STATUS_ADDR, 32'hFFFFFFFF);
      check_status();
      register_write(CONTROL_ADDR, 32'h0);
      register_check(CONTROL_ADDR);
      register_write(SIGN_BIAS_ADDR, 32'hFFFFFFFF);
      register_check(SIGN_BIAS_ADDR);
      register_write(LAMBDA_ADDR + 12'd2, 32'hFFFFFFFF);
      register_check(LAMBDA_ADDR + 12'd2);
      register_write(PROB_ADDR + 12'd5, 32'hFFFFFFFF);
      register_check(PROB_ADDR + 12'd5);
      register_write(LEAD_LIMIT_ADDR, 32'hFFFFFFFF);
      register_check(LEAD_LIMIT_ADDR);
      register_write(LEAD_LIMIT_ADDR, 32'd640);
      register_check(LEAD_LIMIT_ADDR);

      // every shadow register with a value of its own, then the whole map
      register_write(SIGN_BIAS_ADDR, 32'(rng.next()));
      for (int s = 0; s < 8; s++)
        register_write(LAMBDA_ADDR + 12'(s), 32'(rng.next()));
      for (int i = 0; i < 20; i++)
        register_write(PROB_ADDR + 12'(i), 32'(rng.next()));
      check_registers();

      // one-superblock frames at full rate, each with its own set
      shared = probability_pool[0];
      unused = rng.between(1, 255);
      while (in_pool(unused))
        unused = rng.between(1, 255);
      plan = random_plan(1);
      share_probability(plan, shared);
      program_set(plan);
      for (int f = 0; f < 6; f++) begin
        sb = make_superblock(0, 0, rng.below(8), 1'(f), 1, 0, plan, 1);
        submit(sb);
      end
      start_streams(512);
      for (int f = 1; f < 6; f++) begin
        wait_for_commit();
        plan = vary_plan(plan, f != 3, 2);
        share_probability(plan, shared);
        program_set(plan);
        register_write(CONTROL_ADDR, 32'h0);
        if (f == 2 || f == 5) begin
          register_check(COST_TABLE_ADDR + 12'(shared));
          register_write(COST_TABLE_ADDR + 12'(shared), table_plan[shared]);
        end else if (f == 3) begin
          register_write(COST_TABLE_ADDR + 12'(unused), 32'(rng.next()));
          register_check(COST_TABLE_ADDR + 12'(unused));
        end
      end
      wait_for_commit();
      wait_for_records(4000);

      // frame starts that arrive before ARM
      for (int k = 0; k < 2; k++) begin
        plan = vary_plan(plan, k == 0, 3);
        queue_frame(2, 1, 1'(k), plan, 0, 0, 1);
        sb = submitted[submitted.size() - 2];
        while (waiting_for_source(sb))
          @(negedge clk);
        wait_clk(300);
        program_set(plan);
        wait_for_commit();
      end
      wait_for_records(4000);

      // the header of a withheld frame start sets off the conversion just as a cost-table access arrives
      for (int k = 0; k < 8; k++) begin
        plan = vary_plan(plan, k % 3 != 2, 2);
        share_probability(plan, shared);
        program_set(plan);
        source_limit = source_beats_taken;
        sb = make_superblock(0, 0, rng.below(8), 1'(k), 1, 0, plan, 1);
        write = k % 2 == 0;
        new_entry = table_plan[shared] ^ {16'(rng.between(1, 65535)), 16'(rng.between(1, 65535))};
        if (write) begin
          alternative = armed_sets[armed_sets.size() - 1].copy();
          for (int i = 0; i < 20; i++) begin
            if (alternative.probability[i] == 8'(shared))
              alternative.table_entry[i] = new_entry;
          end
          sb.alternative_sets.push_back(alternative);
        end
        submit(sb);
        pred_enable = 1;
        source_enable = 1;
        access = start_access(write, COST_TABLE_ADDR + 12'(shared), new_entry);
        while (!access.raised)
          @(negedge clk);
        wait_clk(rng.between(0, 14));
        source_limit = 64'h7FFFFFFFFFFFFFFF;

        // In the last four, reg_rst_n falls while the clk side may hold the
        // access behind the conversion, and another table access follows in the
        // first reg_clk cycle after the reset.
        follow = null;
        if (k >= 4) begin
          #(0.001 * rng.below(4000));
          pulse_register_reset(REGISTER_RESET_CYCLES);
          follow = start_access(1, COST_TABLE_ADDR + 12'(unused), 32'(rng.next()));
        end
        if (write) begin
          finish_write(access);
          table_plan[shared] = mirror_table[shared];
        end else begin
          finish_check(access);
        end
        if (follow != null) begin
          finish_write(follow);
          register_check(COST_TABLE_ADDR + 12'(unused));
          register_check(COST_TABLE_ADDR + 12'(shared));
        end
        wait_for_commit();
        wait_for_records(4000);
      end
      check_registers();
      finish_run();
    endtask

    // rst_n alone, in mid-traffic
    task test_reset_core();
      parameter_set plan;
      register_access access;
      longint target;
      power_up(0);
      choose_cost_table();
      plan = random_plan(1);
      program_set(plan);
      queue_frame(3, 2, 0, plan, 0, 0, 0);
      start_streams(512);

      // a write in flight when the reset comes, during the third superblock
      target = pred_beats_taken + 1024 + rng.between(40, 470);
      while (pred_beats_taken < target)
        @(negedge clk);
      access = start_access(1, LAMBDA_ADDR + 12'd5, 32'(rng.between(1, 65535)));
      wait_clk(rng.between(2, 60));
      pulse_core_reset(CORE_RESET_CYCLES + rng.between(0, 4));
      plan = vary_plan(plan, 1, 2);
      queue_frame(2, 1, 1, plan, 0, 0, 0);
      source_enable = 1;
      pred_enable = 1;
      finish_write(access);
      register_check(CONTROL_ADDR);
      check_status();
      register_check(LEAD_LIMIT_ADDR);
      register_check(SIGN_BIAS_ADDR);
      register_check(LAMBDA_ADDR + 12'd5);
      register_check(PROB_ADDR + 12'd3);
      register_check(COST_TABLE_ADDR + 12'(plan.probability[0]));
      check_registers();
      program_set(plan);
      wait_for_records(4000);

      // second reset with east held, records waiting in the buffer, port idle
      wait_for_commit();
      plan = vary_plan(plan, 1, 2);
      program_set(plan);
      queue_frame(3, 1, 0, plan, 0, 0, 0);
      dec_mode = 2;
      target = pred_beats_taken + rng.between(600, 1100);
      while (pred_beats_taken < target && cycle < core_rise_cycle + 20000)
        @(negedge clk);
      wait_clk(rng.between(0, 200));
      core_reset_begin();
      repeat (CORE_RESET_CYCLES)
        @(posedge clk);
      @(negedge clk);
      core_reset_end();
      dec_mode = 0;
      // first access in the first cycle after the reset ends
      access = start_access(0, CONTROL_ADDR, 0);
      plan = vary_plan(plan, 0, 2);
      queue_frame(2, 1, 1, plan, 0, 0, 0);
      source_enable = 1;
      pred_enable = 1;
      finish_check(access);
      check_status();
      program_set(plan);
      wait_for_records(4000);
      finish_run();
    endtask

    // reg_rst_n alone, in mid-traffic; the streams must not notice
    task test_reset_reg();
      parameter_set plan;
      register_access access;
      bit [11:0] address;
      power_up(0);
      choose_cost_table();
      plan = random_plan(1);
      program_set(plan);
      queue_frame(3, 2, 0, plan, 0, 0, 1);
      start_streams(512);
      for (int k = 0; k < 4; k++) begin
        wait_clk(rng.between(100, 400));
        case (k)
          0: address = LEAD_LIMIT_ADDR;
          1: address = LAMBDA_ADDR + 12'(rng.below(8));
          2: address = COST_TABLE_ADDR + 12'(rng.below(256));
          default: address = PROB_ADDR + 12'(rng.below(20));
        endcase
        if (address == LEAD_LIMIT_ADDR)
          access = start_access(1, address, 32'(rng.between(600, 1023)));
        else
          access = start_access(1, address, 32'(rng.next()));
        while (!access.raised)
          @(negedge reg_clk);
        repeat (rng.between(0, 9))
          @(posedge reg_clk);
        #(rng.between(100, 3800) / 1000.0);
        pulse_register_reset(REGISTER_RESET_CYCLES + rng.between(0, 3));
        // the settling read is the first access after the reset
        finish_write(access);
        if (address >= COST_TABLE_ADDR)
          table_plan[address - COST_TABLE_ADDR] = mirror_table[address - COST_TABLE_ADDR];
      end
      check_registers();
      register_write(LEAD_LIMIT_ADDR, 32'd640);
      register_check(SIGN_BIAS_ADDR);
      check_status();
      plan = vary_plan(plan, 1, 2);
      program_set(plan);
      queue_frame(2, 1, 1, plan, 0, 0, 1);
      wait_for_records(6000);
      finish_run();
    endtask

    // both resets together at their minimum lengths, from a random state and in mid-traffic
    task test_reset_both();
      parameter_set plan;
      register_access access;
      longint target;
      if (random_probe == 64'h0)
        fail("the start state is not random: run with +verilator+rand+reset+2");
      power_up(1);
      register_check(CONTROL_ADDR);
      check_status();
      register_check(LEAD_LIMIT_ADDR);
      register_check(SIGN_BIAS_ADDR);
      for (int s = 0; s < 8; s++)
        register_check(LAMBDA_ADDR + 12'(s));
      register_check(PROB_ADDR + 12'd19);
      choose_cost_table();
      plan = random_plan(1);
      program_set(plan);
      queue_frame(2, 1, 0, plan, 0, 0, 0);
      start_streams(512);
      target = pred_beats_taken + rng.between(100, 900);
      while (pred_beats_taken < target)
        @(negedge clk);
      access = start_access(1, LAMBDA_ADDR + 12'd1, 32'(rng.between(1, 65535)));
      wait_clk(rng.between(0, 40));
      register_reset_begin();
      core_reset_begin();
      fork
        begin
          repeat (CORE_RESET_CYCLES)
            @(posedge clk);
          @(negedge clk);
          core_reset_end();
        end
        begin
          repeat (REGISTER_RESET_CYCLES)
            @(posedge reg_clk);
          @(negedge reg_clk);
          register_reset_end();
        end
      join
      plan = vary_plan(plan, 1, 2);
      queue_frame(2, 1, 1, plan, 0, 0, 0);
      source_enable = 1;
      pred_enable = 1;
      wait_register_done(access);
      mirror_reset();
      settle_register(LAMBDA_ADDR + 12'd1, 32'h0, field_value(access.address, access.wdata), "write met by both resets");
      register_check(CONTROL_ADDR);
      register_check(LEAD_LIMIT_ADDR);
      check_status();
      check_registers();
      program_set(plan);
      wait_for_records(4000);
      finish_run();
    endtask

    // a reset of each domain at every cycle of a register transfer
    task test_reset_transfer();
      parameter_set plan;
      register_access access;
      realtime started;
      int length;
      int clk_length;
      bit [11:0] address;
      power_up(0);
      choose_cost_table();

      // length of an undisturbed transfer in reg_clk cycles
      started = $realtime;
      register_write(LAMBDA_ADDR, 32'h1234);
      length = int'(($realtime - started) / REGISTER_PERIOD_NS) + 2;

      for (int k = 0; k <= length; k++) begin
        address = LAMBDA_ADDR + 12'(k % 8);
        access = start_access(1, address, 32'(rng.between(1, 65535)));
        while (!access.raised)
          @(negedge reg_clk);
        repeat (k)
          @(posedge reg_clk);
        #(0.2 + 0.001 * rng.below(3500));
        pulse_register_reset(REGISTER_RESET_CYCLES);
        finish_write(access);
        register_check(address);
        check_registers();
      end

      clk_length = int'(length * REGISTER_PERIOD_NS / period_ns) + 2;
      for (int k = 0; k <= clk_length; k++) begin
        address = LAMBDA_ADDR + 12'(k % 8);
        access = start_access(1, address, 32'(rng.between(1, 65535)));
        while (!access.raised)
          @(negedge clk);
        wait_clk(k);
        pulse_core_reset(CORE_RESET_CYCLES);
        finish_write(access);
        register_check(address);
      end
      for (int k = 0; k <= clk_length; k += 3) begin
        register_write(SIGN_BIAS_ADDR, 32'(rng.between(1, 7)));
        access = start_access(0, SIGN_BIAS_ADDR, 0);
        while (!access.raised)
          @(negedge clk);
        wait_clk(k);
        pulse_core_reset(CORE_RESET_CYCLES);
        finish_check(access);
      end

      // A request raised during rst_n is taken no earlier than 32 clk cycles
      // after the reset ends. reg_rst_n falls at 1 ns steps from the end of
      // rst_n to past that moment, while the idle fields name other registers.
      for (int k = 0; k < 24; k++) begin
        address = LAMBDA_ADDR + 12'(k % 8);
        core_reset_begin();
        access = start_access(1, address, 32'(rng.between(1, 65535)));
        while (!access.raised)
          @(negedge reg_clk);
        repeat (CORE_RESET_CYCLES)
          @(posedge clk);
        @(negedge clk);
        core_reset_end();
        #(1.0 * k + 0.001 * rng.below(1000));
        pulse_register_reset(REGISTER_RESET_CYCLES);
        finish_write(access);
        check_registers();
      end

      register_check(LEAD_LIMIT_ADDR);
      check_status();
      plan = random_plan(1);
      program_set(plan);
      queue_frame(1, 1, 0, plan, 0, 0, 0);
      start_streams(512);
      wait_for_records(4000);
      table_write_sweep(plan);

      // the reset_after_ack sweep at the run's clk period and at the fast end of the clock ratios
      reset_after_ack_sweep();
      change_clk_period(FAST_CLK_PERIOD_NS);
      reset_after_ack_sweep();
      finish_run();
    endtask

    task wait_done_or_stop(register_access access, string what);
      realtime limit;
      limit = $realtime + 100 * REGISTER_PERIOD_NS + 100 * period_ns;
      while (!access.done && $realtime < limit)
        @(negedge reg_clk);
      if (!access.done) begin
        fail($sformatf("%s of %03h raised at %0.3f ns was not acknowledged", what, access.address, access.raise_time));
        finish_run();
      end
    endtask

    // A write raised at the next reg_clk edge, with rst_n falling offset ns
    // after the raise and held for hold ns, then read back once the clk side
    // could have acknowledged anything left over. outcome is 0 for the reset
    // value, 1 for the written value and -1 for neither. held is 1 where rst_n
    // fell while reg_req was still 1 more than three cycles after reg_ack was seen.
    task write_across_core_reset(bit [11:0] address, bit [31:0] data, real offset, real hold, int delay, output int outcome, output bit early, output bit held);
      register_access access;
      register_access check;
      realtime raise_expected;
      bit [31:0] written;
      bit forced_after;
      int acks;
      string note;

      @(negedge reg_clk);
      if (register_current != null || register_queue.size() > 0 || rst_n !== 1'b1)
        fail("bench: the port is not idle before the write");
      release_delay = delay;
      acks = ack_rise_count;
      raise_expected = $realtime + REGISTER_PERIOD_NS / 2.0;
      access = start_access(1, address, data);
      #(REGISTER_PERIOD_NS / 2.0 + offset);
      core_reset_begin();
      #(hold);
      core_reset_end();
      if (access.raise_time < raise_expected - 0.0005 || access.raise_time > raise_expected + 0.0005)
        fail($sformatf("bench: the write was raised at %0.3f ns, not at %0.3f ns", access.raise_time, raise_expected));

      wait_done_or_stop(access, "write");
      held = core_fall_time > access.ack_time + 4 * REGISTER_PERIOD_NS && core_fall_time < release_time;
      while ($realtime < core_rise_time + 40 * period_ns + 4 * REGISTER_PERIOD_NS)
        @(negedge reg_clk);
      note = $sformatf("write of %h to %03h, release delay %0d, rst_n fell %0.3f ns after the raise and rose %0.3f ns later, reg_ack at %0.3f ns", data, address, delay, core_fall_time - access.raise_time, core_rise_time - core_fall_time, access.ack_time);
      if (ack_rise_count - acks != 1)
        fail($sformatf("%s: reg_ack rose %0d times", note, ack_rise_count - acks));

      acks = ack_rise_count;
      check = start_access(0, address, 0);
      wait_done_or_stop(check, "read");
      if (ack_rise_count - acks != 1)
        fail($sformatf("read of %03h after the %s: reg_ack rose %0d times", address, note, ack_rise_count - acks));

      // Nothing carried out after the reset can be acknowledged before 32 clk
      // cycles past its end. The request needs two reg_clk and two clk edges to
      // be taken, and rst_n holds the clk side from the fourth clk edge after it
      // falls, so an early enough fall leaves only the second outcome.
      written = address == CONTROL_ADDR ? 32'h1 : field_value(address, data);
      early = access.ack_time < core_rise_time + 32 * period_ns;
      forced_after = core_fall_time + 4 * period_ns <= access.raise_time + 2 * REGISTER_PERIOD_NS + period_ns;
      if (check.rdata === 32'h0)
        outcome = 0;
      else if (check.rdata === written)
        outcome = 1;
      else
        outcome = -1;

      if (early && forced_after)
        fail($sformatf("%s: acknowledged although rst_n reached the clk side before the request", note));
      else if (early && outcome != 0)
        fail($sformatf("%s: acknowledged before any access after rst_n could be, at %0.3f ns, yet reads %h, expected the reset value 0", note, core_rise_time + 32 * period_ns, check.rdata));
      else if (forced_after && outcome != 1)
        fail($sformatf("%s: rst_n reached the clk side before the request, yet reads %h, expected %h", note, check.rdata, written));
      else if (outcome < 0)
        fail($sformatf("%s: reads %h, expected 0 or %h", note, check.rdata, written));
      mirror_write(address, check.rdata);
      if (address == CONTROL_ADDR)
        commit_outstanding = check.rdata === 32'h1;
      release_delay = 0;
    endtask

    // rst_n at its minimum length stepped across the acknowledge of LAMBDA and CONTROL writes
    task reset_after_ack_sweep();
      register_access access;
      bit [11:0] address;
      bit [31:0] data;
      real step;
      real ack_offset;
      real last_offset [RELEASE_DELAY_COUNT];
      real offset;
      real hold;
      int steps;
      int outcome;
      bit early;
      bit held_past_bound;
      string prefix;
      int early_reset_count [2];
      int late_reset_count [2];
      int written_count [2];
      int early_by_delay [RELEASE_DELAY_COUNT];
      int late_by_delay [RELEASE_DELAY_COUNT];
      int written_by_delay [RELEASE_DELAY_COUNT];
      int held_reset_count;

      // The undisturbed write that sets the end of the sweep is raised after
      // the restart wait of the last rst_n, which would otherwise lengthen it.
      // The sweep ends three reg_clk cycles after reg_req falls, and the delays
      // of 3 cycles or less share the end of the longest of them.
      while ($realtime < core_rise_time + 40 * period_ns + 4 * REGISTER_PERIOD_NS)
        @(negedge reg_clk);
      access = start_access(1, LAMBDA_ADDR, 32'h1234);
      finish_write(access);
      register_check(LAMBDA_ADDR);
      ack_offset = access.ack_time - access.raise_time;
      step = period_ns / 4.0;
      steps = 0;
      for (int d = 0; d < RELEASE_DELAY_COUNT; d++) begin
        last_offset[d] = ack_offset + ((RELEASE_DELAYS[d] > 3 ? RELEASE_DELAYS[d] : 3) + 4) * REGISTER_PERIOD_NS;
        if (int'(last_offset[d] / step) + 1 > steps)
          steps = int'(last_offset[d] / step) + 1;
      end
      prefix = $sformatf("reset_after_ack at clk %0.3f ns", period_ns);
      $display("%s: reg_ack at %0.3f ns after the raise, rst_n falls from 0.010 ns after it in steps of %0.3f ns, to %0.3f ns for reg_req lowered 0 to 3 cycles after reg_ack and to %0.3f ns for %0d cycles",
               prefix, ack_offset, step, last_offset[RELEASE_DELAY_COUNT - 2], last_offset[RELEASE_DELAY_COUNT - 1], RELEASE_DELAYS[RELEASE_DELAY_COUNT - 1]);

      for (int k = 0; k < 2; k++) begin
        early_reset_count[k] = 0;
        late_reset_count[k] = 0;
        written_count[k] = 0;
      end
      for (int d = 0; d < RELEASE_DELAY_COUNT; d++) begin
        early_by_delay[d] = 0;
        late_by_delay[d] = 0;
        written_by_delay[d] = 0;
      end
      held_reset_count = 0;

      for (int i = 0; i < steps; i++) begin
        offset = 0.010 + i * step;
        for (int d = 0; d < RELEASE_DELAY_COUNT; d++) begin
          if (offset > last_offset[d])
            continue;
          if (i % 2 == 0) begin
            address = LAMBDA_ADDR + 12'((i / 2) % 8);
            data = {16'(rng.next()), 16'(rng.between(1, 65535))};
          end else begin
            address = CONTROL_ADDR;
            data = 32'(rng.next()) | 32'h1;
          end
          hold = (CORE_RESET_CYCLES + 0.05 + 0.0009 * rng.below(1000)) * period_ns;
          write_across_core_reset(address, data, offset, hold, RELEASE_DELAYS[d], outcome, early, held_past_bound);
          if (early && outcome == 0) begin
            early_reset_count[i % 2]++;
            early_by_delay[d]++;
            if (held_past_bound)
              held_reset_count++;
          end else if (!early && outcome == 0) begin
            late_reset_count[i % 2]++;
            late_by_delay[d]++;
          end else if (!early && outcome == 1) begin
            written_count[i % 2]++;
            written_by_delay[d]++;
          end
        end
      end

      $display("%s: LAMBDA writes: %0d acknowledged early and reset, %0d acknowledged late and reset, %0d written", prefix, early_reset_count[0], late_reset_count[0], written_count[0]);
      $display("%s: CONTROL writes: %0d acknowledged early and reset, %0d acknowledged late and reset, %0d written", prefix, early_reset_count[1], late_reset_count[1], written_count[1]);
      for (int d = 0; d < RELEASE_DELAY_COUNT; d++)
        $display("%s: reg_req lowered %0d cycles after reg_ack: %0d acknowledged early and reset, %0d acknowledged late and reset, %0d written", prefix, RELEASE_DELAYS[d], early_by_delay[d], late_by_delay[d], written_by_delay[d]);
      $display("%s: %0d writes acknowledged early and reset with rst_n falling while reg_req was held past three cycles", prefix, held_reset_count);

      for (int k = 0; k < 2; k++) begin
        if (early_reset_count[k] == 0)
          fail($sformatf("the sweep never had a %s write acknowledged before the reset", k == 0 ? "LAMBDA" : "CONTROL"));
        if (written_count[k] == 0)
          fail($sformatf("the sweep never had a %s write carried out after the reset", k == 0 ? "LAMBDA" : "CONTROL"));
      end
      for (int d = 0; d < RELEASE_DELAY_COUNT; d++) begin
        if (early_by_delay[d] == 0)
          fail($sformatf("the sweep never had a write acknowledged before the reset with reg_req lowered %0d cycles after reg_ack", RELEASE_DELAYS[d]));
      end
      if (held_reset_count == 0)
        fail("the sweep never had rst_n fall while reg_req was held past three cycles");
      check_registers();
    endtask

    // The clk period changes only while both resets hold the design, as a clock
    // switch would be made on the chip, so that no access, synchronizer or
    // bench window counted in clk periods spans two periods.
    task change_clk_period(real period);
      realtime changed;
      @(negedge reg_clk);
      if (register_current != null || register_queue.size() > 0 || rst_n !== 1'b1 || reg_rst_n !== 1'b1)
        fail("bench: the port is not idle before the clk period changes");
      register_reset_begin();
      core_reset_begin();
      fork
        repeat (RESET_REACH)
          @(posedge clk);
        repeat (RESET_REACH)
          @(posedge reg_clk);
      join
      @(negedge clk);
      period_ns = period;
      changed = $realtime;
      fork
        begin
          repeat (CORE_RESET_CYCLES)
            @(posedge clk);
          @(negedge clk);
          core_reset_end();
        end
        begin
          repeat (REGISTER_RESET_CYCLES)
            @(posedge reg_clk);
          @(negedge reg_clk);
          register_reset_end();
        end
      join
      $display("clk period %0.3f ns from %0.3f ns, with both resets held from %0.3f ns to %0.3f ns", period_ns, changed, core_fall_time, core_rise_time);
    endtask

    task test_reset_after_ack();
      power_up(0);
      reset_after_ack_sweep();
      finish_run();
    endtask

    // an access that only reg_rst_n may cut must be acknowledged
    task wait_acknowledged(register_access access, string what);
      realtime limit;
      limit = $realtime + 100 * REGISTER_PERIOD_NS + 100 * period_ns;
      while (!access.done && $realtime < limit)
        @(negedge reg_clk);
      if (!access.done) begin
        fail($sformatf("%s to %03h raised at %0.3f ns was not acknowledged", what, access.address, access.raise_time));
        finish_run();
      end
      if (access.aborted)
        fail($sformatf("%s to %03h was cut although no reset met it", what, access.address));
    endtask

    // The follow-up request is raised in the first reg_clk cycle after
    // reg_rst_n, while the clk side may still hold the cut access. It must be
    // carried out with its own fields once the clk side reports itself idle.
    task cut_with_follow(bit cut_write, bit [11:0] cut_address, bit follow_write, bit [11:0] follow_address, int edges);
      register_access access;
      register_access follow;
      bit [31:0] data;
      data = 32'(rng.next());
      if (field_value(cut_address, data) == mirror_value(cut_address))
        data[1] = !data[1];
      access = start_access(cut_write, cut_address, data);
      while (!access.raised)
        @(negedge reg_clk);
      repeat (edges)
        @(posedge reg_clk);
      #(0.001 * rng.below(int'(REGISTER_PERIOD_NS * 1000.0) - 1));
      pulse_register_reset(REGISTER_RESET_CYCLES);
      data = 32'(rng.next());
      if (field_value(follow_address, data) == mirror_value(follow_address))
        data[2] = !data[2];
      follow = start_access(follow_write, follow_address, data);
      wait_acknowledged(follow, "the request after reg_rst_n");
      if (cut_write)
        finish_write(access);
      else
        finish_check(access);
      if (follow_write)
        finish_write(follow);
      else
        finish_check(follow);
      register_check(follow_address);
      register_check(cut_address);
    endtask

    // clk slower than reg_clk: the busy report and both resets in mid-access
    task test_slow_clock();
      register_access access;
      register_access follow;
      realtime started;
      int length;
      int clk_length;
      int entry;
      int other;
      bit write;
      bit [11:0] address;
      if (period_ns <= REGISTER_PERIOD_NS)
        fail($sformatf("bench: clk period %0.3f ns is not longer than the reg_clk period", period_ns));
      power_up(0);
      choose_cost_table();
      entry = rng.between(1, 255);
      other = rng.between(1, 255);
      while (other == entry)
        other = rng.between(1, 255);

      // plain traffic at this ratio; table words with bit 31 set never equal a register
      register_write(COST_TABLE_ADDR + 12'(entry), 32'(rng.next()) | 32'h80000000);
      register_write(COST_TABLE_ADDR + 12'(other), 32'(rng.next()) | 32'h80000000);
      register_write(SIGN_BIAS_ADDR, 32'(rng.between(1, 6)));
      register_write(LEAD_LIMIT_ADDR, 32'(rng.between(100, 1023)));
      for (int s = 0; s < 8; s++)
        register_write(LAMBDA_ADDR + 12'(s), 32'(rng.between(1, 65535)));
      for (int i = 0; i < 20; i++)
        register_write(PROB_ADDR + 12'(i), 32'(rng.between(1, 255)));
      check_registers();

      // length of an undisturbed table access in reg_clk cycles
      started = $realtime;
      register_check(COST_TABLE_ADDR + 12'(entry));
      length = int'(($realtime - started) / REGISTER_PERIOD_NS) + 2;
      $display("a table read takes %0d reg_clk cycles with clk at %0.3f ns", length - 2, period_ns);

      // reg_rst_n at each reg_clk edge of a table access, with another request behind it
      for (int k = 0; k <= length; k++) begin
        case (k % 4)
          0: cut_with_follow(1, COST_TABLE_ADDR + 12'(entry), 1, COST_TABLE_ADDR + 12'(other), k);
          1: cut_with_follow(0, COST_TABLE_ADDR + 12'(entry), 0, LAMBDA_ADDR + 12'(k % 8), k);
          2: cut_with_follow(1, COST_TABLE_ADDR + 12'(entry), 0, LAMBDA_ADDR + 12'(k % 8), k);
          default: cut_with_follow(0, COST_TABLE_ADDR + 12'(entry), 1, COST_TABLE_ADDR + 12'(other), k);
        endcase
        if (k % 8 == 7)
          check_registers();
      end
      check_registers();

      // rst_n at each clk edge of a transfer, and a read in the first reg_clk cycle after it
      clk_length = int'(length * REGISTER_PERIOD_NS / period_ns) + 2;
      for (int k = 0; k <= clk_length; k++) begin
        write = k % 3 != 1;
        if (k % 2 == 0)
          access = start_access(write, LAMBDA_ADDR + 12'(k % 8), 32'(rng.between(1, 65535)));
        else
          access = start_access(write, COST_TABLE_ADDR + 12'(entry), 32'(rng.next()) | 32'h80000000);
        address = access.address;
        while (!access.raised)
          @(negedge clk);
        wait_clk(k);
        #(0.001 * rng.below(int'(period_ns * 1000.0) - 1));
        pulse_core_reset(CORE_RESET_CYCLES);
        follow = start_access(0, LEAD_LIMIT_ADDR, 0);
        if (write)
          finish_write(access);
        else
          finish_check(access);
        finish_check(follow);
        register_check(address);
      end

      // requests raised during rst_n wait for it, and reg_rst_n cuts one during the clk side's restart wait
      for (int k = 0; k < 16; k++) begin
        address = LAMBDA_ADDR + 12'(k % 8);
        core_reset_begin();
        access = start_access(1, address, 32'(rng.between(1, 65535)));
        while (!access.raised)
          @(negedge reg_clk);
        repeat (CORE_RESET_CYCLES)
          @(posedge clk);
        @(negedge clk);
        core_reset_end();
        if (k > 0) begin
          #(2.5 * k * period_ns + 0.001 * rng.below(int'(period_ns * 1000.0)));
          pulse_register_reset(REGISTER_RESET_CYCLES);
        end
        finish_write(access);
        if (k % 4 == 0)
          check_registers();
        else
          register_check(address);
      end

      // both resets together at their minimum lengths, in mid-access; the write leaves no trace
      for (int k = 0; k < 6; k++) begin
        address = LAMBDA_ADDR + 12'(k % 8);
        access = start_access(1, address, 32'(rng.between(1, 65535)));
        while (!access.raised)
          @(negedge reg_clk);
        #(0.001 * rng.below(int'(6.0 * period_ns * 1000.0)));
        register_reset_begin();
        core_reset_begin();
        fork
          begin
            repeat (CORE_RESET_CYCLES)
              @(posedge clk);
            @(negedge clk);
            core_reset_end();
          end
          begin
            repeat (REGISTER_RESET_CYCLES)
              @(posedge reg_clk);
            @(negedge reg_clk);
            register_reset_end();
          end
        join
        follow = start_access(0, LEAD_LIMIT_ADDR, 0);
        wait_register_done(access);
        finish_check(follow);
        register_check(address);
      end
      check_registers();
      register_check(COST_TABLE_ADDR + 12'(entry));
      register_check(COST_TABLE_ADDR + 12'(other));
      check_status();
      finish_run();
    endtask

    function int access_cycles(register_access access);
      return int'((access.ack_time - access.raise_time) / REGISTER_PERIOD_NS);
    endfunction

    // A frame start whose header is let through delay clk cycles after a
    // write to entry is raised. With a reset, reg_rst_n falls 1 ns after the
    // cut-th reg_clk edge from the raise (-1 for before it), and a write to
    // follow_entry is raised in the first reg_clk cycle after the reset.
    task write_against_commit(parameter_set plan, int delay, bit with_reset, int cut, int entry, int follow_entry, output int length);
      superblock sb;
      register_access access;
      register_access follow;
      realtime raise_at;
      bit [31:0] data;

      wait_for_commit();
      program_set(plan);
      source_limit = source_beats_taken;
      sb = make_superblock(0, 0, rng.below(8), 1'(rng.below(2)), 1, 0, plan, 1);
      submit(sb);
      pred_enable = 1;
      source_enable = 1;
      data = 32'(rng.next());
      if (data == mirror_table[entry])
        data[5] = !data[5];
      follow = null;

      @(posedge reg_clk);
      raise_at = $realtime + 3 * REGISTER_PERIOD_NS;
      fork
        begin
          repeat (3)
            @(negedge reg_clk);
          access = start_access(1, COST_TABLE_ADDR + 12'(entry), data);
        end
        begin
          #(raise_at - $realtime + delay * period_ns);
          source_limit = 64'h7FFFFFFFFFFFFFFF;
        end
        begin
          if (with_reset) begin
            #(raise_at - $realtime + cut * REGISTER_PERIOD_NS + 1.0);
            pulse_register_reset(REGISTER_RESET_CYCLES);
            follow = start_access(1, COST_TABLE_ADDR + 12'(follow_entry), 32'(rng.next()));
          end
        end
      join

      finish_write(access);
      length = access.aborted ? -1 : access_cycles(access);
      if (follow != null)
        finish_write(follow);
      register_check(COST_TABLE_ADDR + 12'(entry));
      if (follow != null)
        register_check(COST_TABLE_ADDR + 12'(follow_entry));
      wait_for_commit();
      wait_for_records(4000);
    endtask

    // cost-table writes held by a conversion and cut by reg_rst_n
    task table_write_sweep(parameter_set plan);
      register_access access;
      int entry;
      int follow_entry;
      int idle_length;
      int length;
      int best_length;
      int best_delays [$];
      int delay;

      // every entry nonzero, so that a write with cleared data shows wherever it lands
      for (int q = 0; q < 256; q++) begin
        if (table_plan[q] == 0)
          table_plan[q] = 32'h00010001;
        register_write(COST_TABLE_ADDR + 12'(q), table_plan[q]);
      end

      // neither entry is read by the conversion, so the records do not depend on the order
      entry = rng.between(1, 255);
      while (in_pool(entry))
        entry = rng.between(1, 255);
      follow_entry = rng.between(1, 255);
      while (in_pool(follow_entry) || follow_entry == entry)
        follow_entry = rng.between(1, 255);

      access = start_access(1, COST_TABLE_ADDR + 12'(entry), 32'(rng.next()));
      finish_write(access);
      idle_length = access_cycles(access);

      // The header delay at which the write waits longest for the conversion.
      // The middle of that range is taken, because at its ends a fraction of a
      // clk cycle decides whether the write meets the conversion at all.
      best_length = idle_length;
      for (int step = -12; step <= 24; step += 2) begin
        write_against_commit(plan, step, 0, 0, entry, follow_entry, length);
        $display("header %0d clk cycles after the table write: write took %0d reg_clk cycles, %0d without a conversion", step, length, idle_length);
        if (length > best_length) begin
          best_length = length;
          best_delays.delete();
        end
        if (length == best_length)
          best_delays.push_back(step);
      end
      if (best_length < idle_length + 2) begin
        fail($sformatf("no table write waited for a conversion: %0d reg_clk cycles at most, %0d without one", best_length, idle_length));
        return;
      end
      delay = best_delays[best_delays.size() / 2];
      $display("reg_rst_n sweep with the header %0d clk cycles after the table write", delay);

      // reg_rst_n reaches the port only at reg_clk edges, so the fall moves one edge a step
      for (int cut = -1; cut <= best_length + 2; cut++)
        write_against_commit(plan, delay, 1, cut, entry, follow_entry, length);

      // a write that landed at another address shows here
      for (int q = 0; q < 256; q++) begin
        if (!mirror_table_known[q])
          fail($sformatf("bench: cost table entry %0d was never written", q));
        register_check(COST_TABLE_ADDR + 12'(q));
      end
    endtask

    task expect_framing_error(longint offending_beat);
      superblock filler;
      parameter_set plan;
      source_limit = offending_beat + 1;
      while (source_beats_taken <= offending_beat && cycle < core_rise_cycle + 30000)
        @(negedge clk);
      if (source_beats_taken <= offending_beat)
        fail("the offending source beat was never taken");
      framing_hold_from = source_take_cycle + RESET_REACH;
      framing_hold = 1;
      wait_clk(RESET_REACH + 1);

      // offer both streams; neither may be taken until rst_n
      plan = random_plan(0);
      filler = make_superblock(0, 0, 0, 0, 1, 0, plan, 0);
      filler.decided = 0;
      source_queue.push_back(filler);
      pred_queue.push_back(filler);
      source_limit = 64'h7FFFFFFFFFFFFFFF;
      pred_enable = 1;
      wait_clk(150);
      expected_framing_error = 1;
      check_status();
    endtask

    // framing errors stop both streams until rst_n
    task test_framing();
      parameter_set plan;
      superblock sb;
      longint base;
      longint pred_base;
      int records_before;
      power_up(0);
      choose_cost_table();

      // 511 source beats with all 512 prediction beats, then the next start bit
      plan = random_plan(1);
      program_set(plan);
      base = source_beats_taken;
      pred_base = pred_beats_taken;
      records_before = records_seen;
      source_limit = base + 3 * 512 - 1;
      queue_frame(2, 1, 0, plan, 0, 0, 0);
      sb = make_superblock(2, 0, 3, 0, 0, 0, plan, 0);
      sb.source_beats = 511;
      sb.decided = 0;
      submit(sb);
      sb = make_superblock(3, 0, 3, 0, 0, 0, plan, 0);
      sb.source_beats = 1;
      sb.prediction_beats = 0;
      sb.decided = 0;
      submit(sb);
      start_streams(512);
      while ((pred_queue.size() > 0 || source_beats_taken < base + 3 * 512 - 1) && cycle < core_rise_cycle + 30000)
        @(negedge clk);
      if (pred_beats_taken - pred_base != 3 * 512)
        fail($sformatf("%0d of %0d prediction beats taken before the offending source beat", pred_beats_taken - pred_base, 3 * 512));
      wait_clk(8);
      expect_framing_error(base + 3 * 512 - 1);
      wait_for_records(4000);

      // nothing from the broken superblock
      wait_clk(1000);
      if (records_seen - records_before != 2 * 85)
        fail($sformatf("%0d records before rst_n, expected %0d for the two complete superblocks", records_seen - records_before, 2 * 85));
      pulse_core_reset(CORE_RESET_CYCLES);
      check_status();

      // a short superblock
      plan = random_plan(1);
      program_set(plan);
      base = source_beats_taken;
      source_limit = base + 1024 + 300;
      queue_frame(2, 1, 0, plan, 0, 0, 0);
      sb = make_superblock(2, 0, 1, 0, 0, 0, plan, 0);
      sb.source_beats = 300;
      sb.prediction_beats = 0;
      sb.decided = 0;
      submit(sb);
      sb = make_superblock(3, 0, 1, 0, 0, 0, plan, 0);
      sb.source_beats = 1;
      sb.prediction_beats = 0;
      sb.decided = 0;
      submit(sb);
      start_streams(512);
      while ((pred_queue.size() > 0 || source_beats_taken < base + 1324) && cycle < core_rise_cycle + 30000)
        @(negedge clk);
      wait_clk(8);
      expect_framing_error(base + 1324);
      wait_for_records(4000);
      pulse_core_reset(CORE_RESET_CYCLES + 2);
      check_status();

      // a missing start bit
      plan = vary_plan(plan, 1, 2);
      program_set(plan);
      base = source_beats_taken;
      source_limit = base + 1024;
      queue_frame(2, 1, 1, plan, 0, 0, 0);
      sb = make_superblock(2, 0, 1, 1, 0, 0, plan, 0);
      sb.beat_header[0][HEADER_START] = 1'b0;
      sb.source_beats = 1;
      sb.prediction_beats = 0;
      sb.decided = 0;
      submit(sb);
      start_streams(512);
      while ((pred_queue.size() > 0 || source_beats_taken < base + 1024) && cycle < core_rise_cycle + 30000)
        @(negedge clk);
      wait_clk(8);
      expect_framing_error(base + 1024);
      wait_for_records(4000);
      pulse_core_reset(CORE_RESET_CYCLES);
      check_status();

      // no frame start after rst_n
      base = source_beats_taken;
      source_limit = base;
      sb = make_superblock(0, 0, 2, 0, 0, 0, plan, 0);
      sb.source_beats = 1;
      sb.prediction_beats = 0;
      sb.decided = 0;
      submit(sb);
      source_enable = 1;
      wait_clk(20);
      expect_framing_error(base);
      pulse_core_reset(CORE_RESET_CYCLES);
      check_status();

      // recovery
      plan = vary_plan(plan, 1, 2);
      program_set(plan);
      queue_frame(2, 1, 0, plan, 0, 0, 0);
      start_streams(512);
      wait_for_records(4000);
      finish_run();
    endtask

    // first superblock column of a tile, by get_tile_offset in the VP9 Bitstream and Decoding Process Specification
    function int tile_first_column(int tile, int frame_width, int tile_columns_log2);
      int mi_columns;
      int sb_columns;
      int mi_offset;
      mi_columns = (frame_width + 7) >> 3;
      sb_columns = (mi_columns + 7) >> 3;
      mi_offset = ((tile * sb_columns) >> tile_columns_log2) << 3;
      if (mi_offset > mi_columns)
        mi_offset = mi_columns;
      return mi_offset >> 3;
    endfunction

    // left neighbors unavailable at each tile's first column
    task test_tiles();
      parameter_set plan;
      superblock sb;
      int columns;
      int boundary;
      int first;
      int found;
      power_up(0);
      choose_cost_table();
      plan = random_plan(1);
      program_set(plan);
      latency_check_on = 1;
      queue_frame(4, 2, 0, plan, 2, 0, 1);
      start_streams(512);
      plan = vary_plan(plan, 0, 3);
      queue_frame(3, 1, 1, plan, 1, 2, 1);
      wait_for_commit();
      program_set(plan);

      // Two superblock rows of a 7680-wide frame in two tile columns. The
      // last column of the first tile in row 1 comes just before the second
      // tile's first superblock, so a left neighbor taken there is wrong.
      plan = vary_plan(plan, 1, 3);
      for (int s = 0; s < 8; s++)
        plan.lambda[s] = 16'(rng.between(4096, 65535));
      columns = tile_first_column(2, 7680, 1);
      boundary = tile_first_column(1, 7680, 1);
      first = submitted.size();
      queue_frame(columns, 2, 0, plan, boundary, 0, 1);
      $display("8K frame: %0d superblock columns, second tile from column %0d", columns, boundary);

      // coding order and tile_left as sent
      found = -1;
      for (int i = first; i < submitted.size(); i++) begin
        sb = submitted[i];
        if (sb.column() == boundary && sb.row() == 0)
          found = i;
        if (sb.column() != 0 && sb.tile_left() != (sb.column() == boundary))
          fail($sformatf("bench: %s has tile_left %0d", sb.name(), sb.tile_left()));
      end
      if (found <= first || submitted[found - 1].column() != boundary - 1 || submitted[found - 1].row() != 1)
        fail($sformatf("bench: column %0d row 0 does not follow column %0d row 1 in the stream", boundary, boundary - 1));
      else
        contrast_sb = submitted[found];
      wait_for_commit();
      program_set(plan);
      wait_for_commit();
      wait_for_records(4000);
      if (contrast_records < 0)
        fail("bench: the superblock at the tile boundary was never decided");
      else if (contrast_records == 0)
        fail($sformatf("bench: a left neighbor at column %0d would change no record, so the case shows nothing", boundary));
      else
        $display("a left neighbor at column %0d would change %0d of its 85 records", boundary, contrast_records);
      finish_run();
    endtask

    task golden_registers(bit which);
      bit [43:0] line;
      for (int i = 0; i < GOLDEN_LINES; i++) begin
        line = which ? golden_regs_b[i] : golden_regs_a[i];
        if (line === '1)
          break;
        if (line[43:32] == CONTROL_ADDR && line[0])
          arm_shadow_set();
        else
          register_write(line[43:32], line[31:0]);
      end
    endtask

    task test_golden();
      int handle;
      int lines;
      int count;
      superblock sb;
      string names [5] = '{"golden_regs_a", "golden_regs_b", "golden_src", "golden_pred", "golden_records"};
      power_up(0);
      foreach (names[i]) begin
        handle = $fopen({"tests/cases/", names[i], ".hex"}, "r");
        if (handle == 0) begin
          fail($sformatf("golden case file tests/cases/%s.hex is missing", names[i]));
          finish_run();
          return;
        end
        $fclose(handle);
      end
      for (int i = 0; i < GOLDEN_LINES; i++) begin
        golden_regs_a[i] = '1;
        golden_regs_b[i] = '1;
        golden_src[i] = '1;
        golden_expected[i] = '1;
      end
      $readmemh("tests/cases/golden_regs_a.hex", golden_regs_a);
      $readmemh("tests/cases/golden_regs_b.hex", golden_regs_b);
      $readmemh("tests/cases/golden_src.hex", golden_src);
      $readmemh("tests/cases/golden_pred.hex", golden_pred);
      $readmemh("tests/cases/golden_records.hex", golden_expected);
      lines = 0;
      while (lines < GOLDEN_LINES && golden_src[lines] !== '1)
        lines++;
      if (lines == 0 || lines % 512 != 0)
        fail($sformatf("golden_src.hex holds %0d lines, not whole superblocks", lines));
      count = 0;
      while (count < GOLDEN_LINES && golden_expected[count] !== '1) begin
        golden_records.push_back(golden_expected[count]);
        count++;
      end
      if (count != 85 * (lines / 512))
        fail($sformatf("golden_records.hex holds %0d records for %0d superblocks", count, lines / 512));

      golden_registers(0);
      for (int n = 0; n < lines / 512; n++) begin
        sb = new();
        for (int beat = 0; beat < 512; beat++) begin
          sb.beat_header[beat] = golden_src[512 * n + beat][95:64];
          sb.set_source_beat(beat, golden_src[512 * n + beat][63:0]);
          sb.set_prediction_beat(beat, golden_pred[512 * n + beat]);
        end
        submit(sb);
      end
      golden_compare_on = 1;
      start_streams(512);
      wait_for_commit();
      golden_registers(1);
      wait_for_commit();
      wait_for_records(6000);
      if (golden_index != golden_records.size())
        fail($sformatf("%0d of %0d golden records seen", golden_index, golden_records.size()));
      finish_run();
    endtask

  endclass

  initial begin : watchdog
    realtime limit;
    limit = 300000.0;
    // the reset_after_ack sweep alone takes about 260 us, and reset_transfer runs it twice
    if ($test$plusargs("test=reset_transfer") || $test$plusargs("test=reset_after_ack"))
      limit = 1000000.0;
    #(limit);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  bench_sequence bench;

  initial begin : main
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    rng = new(64'(seed));
    idle_rng = new(64'(seed) + 64'd7777);
    field_rng = new(64'(seed) + 64'd4099);
    model = new();
    model_state = new();
    model_state.left_valid = 0;
    bench = new();
    $display("quailfinch_md_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": bench.test_workload();
      "backpressure": bench.test_backpressure();
      "frames": bench.test_frames();
      "commit": bench.test_commit();
      "reset_core": bench.test_reset_core();
      "reset_reg": bench.test_reset_reg();
      "reset_both": bench.test_reset_both();
      "reset_transfer": bench.test_reset_transfer();
      "reset_after_ack": bench.test_reset_after_ack();
      "framing": bench.test_framing();
      "tiles": bench.test_tiles();
      "golden": bench.test_golden();
      "slow_clock": bench.test_slow_clock();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        bench.finish_run();
      end
    endcase
  end

endmodule
