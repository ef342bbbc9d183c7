module record_path_tb;

  localparam int CREDITS = 170;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rec_valid = 1'b0;
  logic [63:0] rec_data = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_ready;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        dec_ready = 1'b1;
  logic        record_sent;

  record_buffer u_record_buffer (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  egress u_egress (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .record_sent (record_sent)
  );

  always #0.3225 clk = !clk;

  // sent records, in order, with the edge at which each was registered
  logic [63:0] expected [$];
  int          sent_edge [$];
  bit          sent_bypass [$];
  int          min_memory_latency = 1000000;
  int          max_stored = 0;
  int          total_received = 0;
  int          edge_count = 0;
  int          sent_total = 0;
  int          returned_total = 0;
  int          received = 0;
  int          errors = 0;
  int          bypass_checked = 0;
  int          memory_seen = 0;
  int          max_latency = 0;
  int          busy_cycles = 0;
  int          busy_transfers = 0;
  bit          free_flow = 1'b1;
  int          superblock;

  always @(posedge clk) edge_count <= edge_count + 1;

  // credit return, as the read scheduler counts it
  always @(posedge clk) begin
    if (core_rst_n && record_sent) begin
      returned_total <= returned_total + 1;
    end
  end

  // pin checks
  logic        last_valid = 1'b0;
  logic [63:0] last_data;
  logic        last_ready;

  always @(posedge clk) begin
    if (core_rst_n && rec_valid) begin
      expected.push_back(rec_data);
      sent_edge.push_back(edge_count);
      sent_bypass.push_back(u_record_buffer.bypass);
      sent_total++;
    end
    if (core_rst_n) begin
      if (last_valid && !last_ready && (!dec_valid || dec_data !== last_data)) begin
        $display("BENCH FAIL dec_data changed without a transfer at edge %0d", edge_count);
        errors++;
      end
      if ($isunknown(dec_valid) || (dec_valid && $isunknown(dec_data))) begin
        $display("BENCH FAIL unknown record at edge %0d", edge_count);
        errors++;
      end
      if (dec_valid && dec_ready) begin
        if (expected.size() == 0) begin
          $display("BENCH FAIL record with none outstanding: %h", dec_data);
          errors++;
        end else begin
          automatic logic [63:0] want = expected.pop_front();
          automatic int latency = edge_count - sent_edge.pop_front();
          automatic bit through_bypass = sent_bypass.pop_front();
          if (!through_bypass && latency < min_memory_latency) begin
            min_memory_latency = latency;
          end
          total_received++;
          if (dec_data !== want) begin
            $display("BENCH FAIL record %0d: got %h, want %h", received, dec_data, want);
            errors++;
          end
          if (latency > max_latency) begin
            max_latency = latency;
          end
          // bypass path from edge 19 to the pin register at edge 22
          if (free_flow) begin
            if (latency != 3) begin
              $display("BENCH FAIL flow-through latency %0d edges, want 3", latency);
              errors++;
            end
            bypass_checked++;
          end
          received++;
        end
      end
      last_valid = dec_valid;
      last_data = dec_data;
      last_ready = dec_ready;
    end else begin
      last_valid = 1'b0;
    end
  end

  // no read and write of one macro in one cycle
  always @(posedge clk) begin
    if (core_rst_n) begin
      if (u_record_buffer.mem0_ce === 1'bx || u_record_buffer.mem1_ce === 1'bx) begin
        $display("BENCH FAIL unknown chip enable at edge %0d", edge_count);
        errors++;
      end
      if (u_record_buffer.mem_write && u_record_buffer.read_issue
          && u_record_buffer.write_parity == u_record_buffer.read_parity) begin
        $display("BENCH FAIL read and write of one macro at edge %0d", edge_count);
        errors++;
      end
      if (u_record_buffer.mem_write) begin
        memory_seen++;
      end
      if (u_record_buffer.stored_count > max_stored) begin
        max_stored = u_record_buffer.stored_count;
      end
    end
  end

  // a backlog drains at one record a cycle once arrivals pause
  int ready_run = 0;
  int quiet_run = 0;

  always @(posedge clk) begin
    if (core_rst_n && !free_flow) begin
      ready_run = dec_ready ? ready_run + 1 : 0;
      quiet_run = rec_valid ? 0 : quiet_run + 1;
      if (ready_run > 4 && quiet_run > 4 && expected.size() > 6) begin
        busy_cycles++;
        if (dec_valid) begin
          busy_transfers++;
        end
      end
    end
  end

  task automatic send_superblock(input int number, input int gap_max);
    for (int depth = 0; depth < 4; depth++) begin
      for (int node = 0; node < (1 << (2 * depth)); node++) begin
        automatic logic [63:0] record;
        while (sent_total - returned_total >= CREDITS) begin
          @(posedge clk);
        end
        record = '0;
        record[2:0] = 3'($urandom_range(0, 4));
        record[4:3] = 2'(depth);
        record[10:5] = 6'(node);
        record[35:11] = 25'($urandom);
        record[42:36] = 7'(number);
        record[49:43] = 7'($urandom);
        record[54:50] = 5'($urandom);
        @(posedge clk);
        rec_valid <= 1'b1;
        rec_data <= record;
        @(posedge clk);
        rec_valid <= 1'b0;
        rec_data <= {$urandom, $urandom};
        repeat ($urandom_range(0, gap_max)) @(posedge clk);
      end
    end
  endtask

  initial begin
    superblock = 0;
    repeat (10) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // flow-through, every record through the bypass register
    free_flow = 1'b1;
    for (int n = 0; n < 3; n++) begin
      send_superblock(superblock++, 3);
    end
    repeat (10) @(posedge clk);
    if (memory_seen != 0) begin
      $display("BENCH FAIL %0d records went to memory in flow-through", memory_seen);
      errors++;
    end

    // random east backpressure
    free_flow = 1'b0;
    fork
      begin
        for (int n = 0; n < 8; n++) begin
          superblock++;
          send_superblock(superblock, (n % 2) ? 0 : 6);
          repeat ($urandom_range(0, 100)) @(posedge clk);
        end
      end
      begin
        // one stall long enough to use every credit
        dec_ready <= 1'b0;
        repeat (800) @(posedge clk);
        while (superblock < 11 || expected.size() > 0) begin
          @(posedge clk);
          case ($urandom_range(0, 3))
            0: dec_ready <= 1'b0;
            1: dec_ready <= 1'b1;
            default: begin
              dec_ready <= 1'b0;
              repeat ($urandom_range(0, 300)) @(posedge clk);
              dec_ready <= 1'b1;
              repeat ($urandom_range(0, 300)) @(posedge clk);
            end
          endcase
        end
      end
    join
    dec_ready <= 1'b1;
    repeat (20) @(posedge clk);

    // core reset with records in flight, then flow-through again
    dec_ready <= 1'b0;
    superblock++;
    fork
      send_superblock(superblock, 0);
      begin
        repeat (120) @(posedge clk);
        core_rst_n <= 1'b0;
      end
    join_any
    disable fork;
    rec_valid <= 1'b0;
    repeat (8) @(posedge clk);
    if (dec_valid !== 1'b0) begin
      $display("BENCH FAIL dec_valid high in reset");
      errors++;
    end
    expected.delete();
    sent_edge.delete();
    sent_bypass.delete();
    sent_total = 0;
    returned_total = 0;
    received = 0;
    dec_ready <= 1'b1;
    core_rst_n <= 1'b1;
    free_flow = 1'b1;
    memory_seen = 0;
    send_superblock(superblock++, 1);
    repeat (10) @(posedge clk);

    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d records lost", expected.size());
      errors++;
    end
    if (memory_seen != 0) begin
      $display("BENCH FAIL records went to memory after reset");
      errors++;
    end
    if (busy_transfers < busy_cycles) begin
      $display("BENCH FAIL throughput %0d records in %0d cycles", busy_transfers, busy_cycles);
      errors++;
    end
    // through the memory a record takes at least two edges more than through the bypass
    if (min_memory_latency < 5) begin
      $display("BENCH FAIL latency through the memory %0d edges, want 5 or more", min_memory_latency);
      errors++;
    end
    $display("records %0d, flow-through %0d, most stored %0d, backlog cycles %0d with %0d transfers, latency through memory %0d to %0d",
             total_received, bypass_checked, max_stored, busy_cycles, busy_transfers, min_memory_latency, max_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
