module register_path_tb;

  localparam real CLK_HALF_NS = 0.3225;
  localparam real REG_CLK_HALF_NS = 2.0;
  localparam int MAX_REQUESTS = 100000;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic         core_rst_n;
  logic         reg_core_rst_n;
  logic         acc_valid;
  logic         acc_we;
  logic [11:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic         acc_done;
  logic [31:0]  acc_rdata;
  logic [2:0]   shadow_sign_bias;
  logic [127:0] shadow_lambda;
  logic [159:0] shadow_prob;
  logic         arm;
  logic         commit = 1'b0;
  logic         active_set = 1'b0;
  logic         tbl_req;
  logic         tbl_we;
  logic [7:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         tbl_done = 1'b0;
  logic [31:0]  tbl_rdata = '0;
  logic [9:0]   lead_limit;
  logic         framing_error = 1'b0;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_core_rst_n)
  );

  register_port u_register_port (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_core_rst_n (reg_core_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata)
  );

  register_file u_register_file (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .acc_valid        (acc_valid),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .shadow_sign_bias (shadow_sign_bias),
    .shadow_lambda    (shadow_lambda),
    .shadow_prob      (shadow_prob),
    .arm              (arm),
    .commit           (commit),
    .active_set       (active_set),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (tbl_done),
    .tbl_rdata        (tbl_rdata),
    .lead_limit       (lead_limit),
    .framing_error    (framing_error)
  );

  // clocks with a random phase between them
  initial begin
    #($urandom_range(0, 999) * 0.001);
    forever #(CLK_HALF_NS) clk = !clk;
  end

  initial begin
    #($urandom_range(0, 3999) * 0.001);
    forever #(REG_CLK_HALF_NS) reg_clk = !reg_clk;
  end

  int errors = 0;

  // nothing is judged before each reset has reached its logic once
  bit core_started = 1'b0;
  bit port_started = 1'b0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s at %0t", text, $realtime);
    errors++;
  endtask

  // requests as the requester raised them
  logic        request_we [MAX_REQUESTS];
  logic [11:0] request_addr [MAX_REQUESTS];
  logic [31:0] request_wdata [MAX_REQUESTS];
  int          request_applied [MAX_REQUESTS];
  logic [31:0] request_result [MAX_REQUESTS][$];
  int          current_id = 0;
  int          completed = 0;
  int          abandoned = 0;
  int          repeated = 0;
  bit          traffic = 1'b1;
  event        request_raised;

  function automatic logic [11:0] random_address();
    case ($urandom_range(0, 9))
      0: return 12'h000;
      1: return 12'(12'h001 + $urandom_range(0, 2));
      2, 3: return 12'(12'h010 + $urandom_range(0, 7));
      4, 5: return 12'(12'h020 + $urandom_range(0, 19));
      6, 7: return 12'(12'h100 + $urandom_range(0, 255));
      8: return 12'($urandom_range(0, 4095));
      default: return 12'(12'h00C + $urandom_range(0, 40));
    endcase
  endfunction

  // four-phase requester in reg_clk, which drops its request on a port reset
  typedef enum {REQUESTER_IDLE, REQUESTER_WAIT_ACK, REQUESTER_WAIT_ACK_LOW} requester_t;
  requester_t requester = REQUESTER_IDLE;
  int         gap = 0;
  int         wait_cycles = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n || !port_started || !core_started) begin
      if (requester == REQUESTER_WAIT_ACK) begin
        abandoned++;
      end
      requester <= REQUESTER_IDLE;
      reg_req <= 1'b0;
      reg_we <= 1'($urandom);
      reg_addr <= 12'($urandom);
      reg_wdata <= $urandom;
      gap = 0;
    end else begin
      case (requester)
        REQUESTER_IDLE: begin
          if (gap > 0) begin
            gap--;
          end else if (traffic) begin
            current_id++;
            request_we[current_id] = 1'($urandom_range(0, 1));
            request_addr[current_id] = random_address();
            request_wdata[current_id] = $urandom;
            reg_req <= 1'b1;
            reg_we <= request_we[current_id];
            reg_addr <= request_addr[current_id];
            reg_wdata <= request_wdata[current_id];
            requester <= REQUESTER_WAIT_ACK;
            wait_cycles = 0;
            -> request_raised;
          end
        end

        REQUESTER_WAIT_ACK: begin
          if (reg_ack === 1'b1) begin
            if (request_applied[current_id] == 0) begin
              fail($sformatf("acknowledge of request %0d that was never applied", current_id));
            end else if (!request_we[current_id] && !(reg_rdata inside {request_result[current_id]})) begin
              fail($sformatf("request %0d read %h from %h, results %p", current_id, reg_rdata,
                             request_addr[current_id], request_result[current_id]));
            end
            completed++;
            reg_req <= 1'b0;
            reg_we <= 1'($urandom);
            reg_addr <= 12'($urandom);
            reg_wdata <= $urandom;
            requester <= REQUESTER_WAIT_ACK_LOW;
          end else if (reg_core_rst_n && core_rst_n) begin
            wait_cycles++;
            if (wait_cycles == 80) begin
              fail($sformatf("request %0d not acknowledged", current_id));
            end
          end
        end

        default: begin
          if (reg_ack === 1'b0) begin
            gap = $urandom_range(0, 1) ? 0 : $urandom_range(1, 4);
            requester <= REQUESTER_IDLE;
          end
        end
      endcase
    end
  end

  // acknowledge stays low through a port reset, rises only for a waiting
  // request and falls only after the request
  logic reg_reset_seen = 1'b0;
  logic last_ack = 1'b0;
  logic last_req = 1'b0;

  always @(posedge reg_clk) begin
    if (port_started && core_started && !reg_reset_seen && $isunknown(reg_ack)) begin
      fail("reg_ack unknown after reset");
    end
    if (port_started && reg_reset_seen && reg_ack !== 1'b0) begin
      fail("reg_ack high in port reset");
    end
    if (port_started && reg_rst_n && reg_core_rst_n && !reg_reset_seen) begin
      if (!last_ack && reg_ack && !last_req) begin
        fail("reg_ack rose with no request");
      end
      if (last_ack && !reg_ack && last_req) begin
        fail("reg_ack fell before the request");
      end
    end
    reg_reset_seen <= !reg_core_rst_n;
    last_ack <= reg_ack;
    last_req <= reg_req;
  end

  // cost table stand-in with its own latency
  logic [31:0] table_memory [256];
  int          table_wait = -1;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;

  initial begin
    for (int p = 0; p < 256; p++) begin
      table_memory[p] = $urandom;
    end
  end

  always @(posedge clk) begin
    tbl_done <= 1'b0;
    tbl_rdata <= $urandom;
    if (!core_rst_n) begin
      table_wait = -1;
    end else begin
      if (tbl_req) begin
        table_we = tbl_we;
        table_addr = tbl_addr;
        table_wdata = tbl_wdata;
        table_wait = $urandom_range(0, 1) ? 0 : $urandom_range(1, 30);
      end else if (table_wait > 0) begin
        table_wait--;
      end else if (table_wait == 0) begin
        tbl_done <= 1'b1;
        tbl_rdata <= table_memory[table_addr];
        if (table_we) begin
          table_memory[table_addr] = table_wdata;
        end
        table_wait = -1;
      end
    end
  end

  // commit, active set and framing error from the core
  always @(posedge clk) begin
    commit <= $urandom_range(0, 63) == 0;
    if ($urandom_range(0, 255) == 0) begin
      active_set <= !active_set;
    end
    if ($urandom_range(0, 511) == 0) begin
      framing_error <= !framing_error;
    end
  end

  // register model in clk
  logic         model_arm;
  logic [2:0]   model_sign_bias;
  logic [9:0]   model_lead_limit;
  logic [127:0] model_lambda;
  logic [159:0] model_prob;
  int           pending_id = 0;
  bit           pending = 1'b0;
  bit           pending_table = 1'b0;
  logic [31:0]  pending_expected;
  int           last_applied = 0;
  int           core_resets = 0;
  int           resets_at_apply [MAX_REQUESTS];
  int           commit_writes = 0;
  int           table_accesses = 0;

  function automatic logic [31:0] model_read(input logic [11:0] address);
    logic [31:0] word = '0;
    if (address == 12'h000) word[0] = model_arm;
    if (address == 12'h001) word[1:0] = {active_set, framing_error};
    if (address == 12'h002) word[2:0] = model_sign_bias;
    if (address == 12'h003) word[9:0] = model_lead_limit;
    if (address >= 12'h010 && address <= 12'h017) word[15:0] = model_lambda[16 * (address - 12'h010) +: 16];
    if (address >= 12'h020 && address <= 12'h033) word[7:0] = model_prob[8 * (address - 12'h020) +: 8];
    return word;
  endfunction

  always @(posedge reg_clk) begin
    if (reg_core_rst_n === 1'b0) begin
      port_started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_started = 1'b1;
      model_arm = 1'b0;
      model_sign_bias = '0;
      model_lead_limit = 10'd640;
      model_lambda = '0;
      model_prob = '0;
      pending = 1'b0;
      if (!u_core_reset.sampled) begin
        core_resets++;
      end
    end else if (core_started) begin
      automatic bit arm_write = 1'b0;
      if ($isunknown({acc_valid, acc_done, tbl_req, arm, shadow_sign_bias, lead_limit, shadow_lambda, shadow_prob})) begin
        fail("unknown control output after reset");
      end
      if (arm !== model_arm || shadow_sign_bias !== model_sign_bias || lead_limit !== model_lead_limit
          || shadow_lambda !== model_lambda || shadow_prob !== model_prob) begin
        fail($sformatf("register outputs differ from the model: arm %b/%b sb %h/%h ll %h/%h lambda %h/%h prob %h/%h", arm, model_arm, shadow_sign_bias, model_sign_bias, lead_limit, model_lead_limit, shadow_lambda, model_lambda, shadow_prob, model_prob));
      end

      if (acc_done) begin
        if (!pending) begin
          fail("acc_done without an access");
        end else begin
          if (!request_we[pending_id] && !pending_table && acc_rdata !== pending_expected) begin
            fail($sformatf("register read of %h gave %h, want %h", request_addr[pending_id], acc_rdata, pending_expected));
          end
          if (!request_we[pending_id] && pending_table && acc_rdata !== pending_expected) begin
            fail($sformatf("table read gave %h, want %h", acc_rdata, pending_expected));
          end
          request_result[pending_id].push_back(acc_rdata);
          pending = 1'b0;
        end
      end

      if (tbl_done && pending && pending_table) begin
        pending_expected = tbl_rdata;
      end

      if (tbl_req && !(pending && pending_table && tbl_addr == request_addr[pending_id][7:0]
                       && tbl_we == request_we[pending_id] && (!tbl_we || tbl_wdata == request_wdata[pending_id]))) begin
        fail("cost table request with wrong fields");
      end

      if (acc_valid) begin
        automatic int id = -1;
        for (int k = current_id; k >= current_id - 1 && k > 0; k--) begin
          if (id < 0 && acc_we == request_we[k] && acc_addr == request_addr[k] && acc_wdata == request_wdata[k]) begin
            id = k;
          end
        end
        if (id < 0) begin
          fail($sformatf("access %h %h %b matches no waiting request", acc_addr, acc_wdata, acc_we));
        end else if (id < last_applied) begin
          fail($sformatf("request %0d applied after request %0d", id, last_applied));
        end else if (id == last_applied && resets_at_apply[id] == core_resets) begin
          fail($sformatf("request %0d applied twice without a core reset", id));
        end else begin
          if (request_applied[id] > 0) begin
            repeated++;
          end
          request_applied[id]++;
          resets_at_apply[id] = core_resets;
          last_applied = id;
          pending = 1'b1;
          pending_id = id;
          pending_table = acc_addr[11:8] == 4'h1;
          pending_expected = model_read(acc_addr);
          if (acc_we) begin
            if (acc_addr == 12'h000 && acc_wdata[0]) begin
              arm_write = 1'b1;
              if (commit) begin
                commit_writes++;
              end
            end
            if (acc_addr == 12'h002) model_sign_bias = acc_wdata[2:0];
            if (acc_addr == 12'h003) model_lead_limit = acc_wdata[9:0];
            if (acc_addr >= 12'h010 && acc_addr <= 12'h017) model_lambda[16 * (acc_addr - 12'h010) +: 16] = acc_wdata[15:0];
            if (acc_addr >= 12'h020 && acc_addr <= 12'h033) model_prob[8 * (acc_addr - 12'h020) +: 8] = acc_wdata[7:0];
          end
          if (pending_table) begin
            table_accesses++;
          end
        end
      end

      // a write of ARM in the commit cycle leaves it set
      if (arm_write) begin
        model_arm = 1'b1;
      end else if (commit) begin
        model_arm = 1'b0;
      end
    end
  end

  // reset scenarios
  task automatic pulse_core_reset(input int cycles);
    #($urandom_range(0, 640) * 0.001);
    rst_n = 1'b0;
    #(cycles * 2 * CLK_HALF_NS + $urandom_range(0, 640) * 0.001);
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset(input int cycles);
    #($urandom_range(0, 3990) * 0.001);
    reg_rst_n = 1'b0;
    #(cycles * 2 * REG_CLK_HALF_NS + $urandom_range(0, 3990) * 0.001);
    reg_rst_n = 1'b1;
  endtask

  task automatic settle(input int accesses);
    automatic int target = completed + accesses;
    automatic int limit = 0;
    while (completed < target && limit < 2000) begin
      @(posedge reg_clk);
      limit++;
    end
    if (completed < target) begin
      fail("the port did not recover");
    end
  endtask

  initial begin
    int length;

    // both resets at their minimum length from the start state
    fork
      pulse_core_reset(8);
      pulse_port_reset(8);
    join
    settle(20);

    // a core reset in every clk cycle of a transfer
    for (int offset = 0; offset < 90; offset++) begin
      @(request_raised);
      repeat (offset) @(posedge clk);
      pulse_core_reset(offset % 3 == 0 ? 8 : $urandom_range(8, 14));
      settle(3);
    end

    // a port reset in every reg_clk cycle of a transfer
    for (int offset = 0; offset < 16; offset++) begin
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        @(request_raised);
        repeat (offset) @(posedge reg_clk);
        pulse_port_reset(repeat_count == 0 ? 8 : $urandom_range(8, 12));
        settle(3);
      end
    end

    // random resets, alone and together
    for (int n = 0; n < 150; n++) begin
      repeat ($urandom_range(0, 300)) @(posedge clk);
      length = 8 + $urandom_range(0, 1) * $urandom_range(0, 8);
      case ($urandom_range(0, 2))
        0: pulse_core_reset(length);
        1: pulse_port_reset(length);
        default: begin
          fork
            pulse_core_reset(length);
            pulse_port_reset(length);
          join
        end
      endcase
      settle(2);
    end

    settle(50);
    traffic = 1'b0;
    repeat (40) @(posedge reg_clk);

    $display("requests %0d, completed %0d, abandoned %0d, repeated after a core reset %0d, table accesses %0d, arm writes in a commit cycle %0d, core resets %0d",
             current_id, completed, abandoned, repeated, table_accesses, commit_writes, core_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
