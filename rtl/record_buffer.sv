module record_buffer (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  localparam logic [6:0] LAST_NODE = 7'd84;

  // node number of the arriving record
  logic [1:0] rec_depth;
  logic [5:0] rec_node;
  logic [6:0] write_addr;
  logic       rec_last;

  assign rec_depth = rec_data[4:3];
  assign rec_node = rec_data[10:5];
  assign rec_last = rec_depth == 2'd3 && rec_node == 6'd63;

  always_comb begin
    case (rec_depth)
      2'd0: write_addr = 7'd0;
      2'd1: write_addr = 7'd1 + 7'(rec_node[1:0]);
      2'd2: write_addr = 7'd5 + 7'(rec_node[3:0]);
      default: write_addr = 7'd21 + 7'(rec_node);
    endcase
  end

  // output queue, the head is the bypass register
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        dequeue;
  logic [1:0]  queue_after_dequeue;

  assign dequeue = out_valid && out_ready;
  assign queue_after_dequeue = 2'(out_valid) + 2'(spare_valid) - 2'(dequeue);

  // memory state
  logic       write_parity;
  logic       read_parity;
  logic [6:0] read_addr;
  logic [7:0] stored_count;
  logic       read_pending;
  logic       read_pending_parity;
  logic       memory_empty;
  logic       bypass;
  logic       mem_write;
  logic       read_issue;
  logic       advance;

  assign memory_empty = stored_count == 8'd0 && !read_pending;
  assign bypass = rec_valid && memory_empty && queue_after_dequeue != 2'd2;
  assign mem_write = rec_valid && !bypass;

  // A read is issued only if its data will find room in the queue with no
  // further dequeue, because the macro output is valid for one cycle only.
  // The write has the macro first and the read waits for the next cycle.
  assign read_issue = stored_count != 8'd0
                   && 3'(queue_after_dequeue) + 3'(read_pending) <= 3'd1
                   && !(mem_write && write_parity == read_parity);
  assign advance = bypass || read_issue;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_parity <= 1'b0;
      read_parity <= 1'b0;
      read_addr <= 7'd0;
      stored_count <= 8'd0;
      read_pending <= 1'b0;
      read_pending_parity <= 1'b0;
    end else begin
      if (rec_valid && rec_last) begin
        write_parity <= !write_parity;
      end
      if (advance) begin
        if (read_addr == LAST_NODE) begin
          read_addr <= 7'd0;
          read_parity <= !read_parity;
        end else begin
          read_addr <= read_addr + 7'd1;
        end
      end
      stored_count <= stored_count + 8'(mem_write) - 8'(read_issue);
      read_pending <= read_issue;
      read_pending_parity <= read_parity;
    end
  end

  // record memories, one per superblock parity
  logic        mem0_ce;
  logic        mem0_we;
  logic [6:0]  mem0_addr;
  logic [63:0] mem0_rdata;
  logic        mem1_ce;
  logic        mem1_we;
  logic [6:0]  mem1_addr;
  logic [63:0] mem1_rdata;

  assign mem0_we = mem_write && !write_parity;
  assign mem1_we = mem_write && write_parity;
  assign mem0_ce = mem0_we || (read_issue && !read_parity);
  assign mem1_ce = mem1_we || (read_issue && read_parity);
  assign mem0_addr = mem0_we ? write_addr : read_addr;
  assign mem1_addr = mem1_we ? write_addr : read_addr;

  sram_128x64 u_record_mem0 (
    .clk   (clk),
    .ce    (mem0_ce),
    .we    (mem0_we),
    .addr  (mem0_addr),
    .wdata (rec_data),
    .rdata (mem0_rdata)
  );

  sram_128x64 u_record_mem1 (
    .clk   (clk),
    .ce    (mem1_ce),
    .we    (mem1_we),
    .addr  (mem1_addr),
    .wdata (rec_data),
    .rdata (mem1_rdata)
  );

  // queue update
  logic        enqueue;
  logic [63:0] enqueue_data;

  assign enqueue = bypass || read_pending;
  assign enqueue_data = read_pending ? (read_pending_parity ? mem1_rdata : mem0_rdata) : rec_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || dequeue) begin
        out_valid <= spare_valid || enqueue;
        spare_valid <= spare_valid && enqueue;
      end else if (enqueue) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || dequeue) begin
      out_data <= spare_valid ? spare_data : enqueue_data;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue && out_valid && (spare_valid || !dequeue)) begin
      spare_data <= enqueue_data;
    end
  end

endmodule
