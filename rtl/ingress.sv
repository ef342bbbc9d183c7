module ingress #(
  parameter int SATD_PIXELS = quailfinch_pkg::SATD_PIXELS
) (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         pred_valid,
  input  logic [767:0] pred_data,
  output logic         pred_ready,

  input  logic         src_valid,
  input  logic [63:0]  src_data,
  input  logic [31:0]  src_header,
  output logic         src_ready,

  output logic         ring_wr_valid,
  output logic [2:0]   ring_wr_slot,
  output logic         ring_wr_bank,
  output logic [5:0]   ring_wr_addr,
  output logic [767:0] ring_wr_data,

  output logic         ring_rd_valid,
  output logic [2:0]   ring_rd_slot,
  output logic         ring_rd_bank,
  output logic [5:0]   ring_rd_addr,
  output logic [15:0]  ring_rd_tag,

  output logic         src_rd_valid,
  output logic         src_rd_buffer,
  output logic         src_rd_bank,
  output logic [5:0]   src_rd_addr,

  output logic         src_wr_valid,
  output logic         src_wr_buffer,
  output logic         src_wr_bank,
  output logic [5:0]   src_wr_addr,
  output logic [255:0] src_wr_data,

  output logic         sb_hdr_valid,
  output logic [20:0]  sb_hdr,
  output logic [1:0]   sb_hdr_tag,
  input  logic         sb_go,
  input  logic [1:0]   sb_go_tag,
  input  logic [1:0]   sb_go_fixed,
  input  logic         sb_go_compound,

  input  logic         record_sent,
  input  logic [9:0]   lead_limit,
  output logic         framing_error
);

  localparam logic [6:0] LAST_BEAT = 7'd127;
  localparam logic [1:0] LAST_DEPTH = 2'd3;
  localparam logic [2:0] SLOTS = 3'(quailfinch_pkg::RING_SLOTS);
  localparam logic [2:0] LAST_SLOT = 3'(quailfinch_pkg::RING_SLOTS - 1);
  localparam logic [7:0] CREDITS = 8'(quailfinch_pkg::RECORD_CREDITS);
  localparam logic [9:0] MIN_LEAD = 10'd2;
  localparam int HEADER_FRAME_START = 18;
  localparam int HEADER_START = 19;
  localparam int HEADER_BITS = 21;
  localparam bit SHARED_CYCLES = SATD_PIXELS != 16;

  // source_buffer delays each read by five edges, and the read history copies its first four stages
  localparam int HISTORY = 4;

  // pacing
  logic read_turn;

  if (SATD_PIXELS == 16) begin : gen_half_rate
    logic phase;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= !phase;
      end
    end

    // reads issue at the end of phase-1 cycles, and pred_ready is raised there for the write of the next cycle
    assign read_turn = phase;
  end else begin : gen_full_rate
    assign read_turn = 1'b1;
  end

  // lead limit
  logic [9:0] limit;

  always_ff @(posedge clk) begin
    if (lead_limit < MIN_LEAD) begin
      limit <= MIN_LEAD;
    end else begin
      limit <= lead_limit;
    end
  end

  // prediction pin register and write command
  // the command fields advance by the registered valid, which keeps the pin inputs off the counters
  logic       pred_take;
  logic       wr_valid;
  logic [2:0] wr_slot;
  logic       wr_bank;
  logic [5:0] wr_addr;
  logic [6:0] written_beat;
  logic [2:0] write_slot;
  logic [6:0] write_beat;

  assign pred_take = pred_valid & pred_ready;
  assign written_beat = {wr_addr, wr_bank};

  always_comb begin
    write_slot = wr_slot;
    write_beat = written_beat;
    if (wr_valid) begin
      write_beat = written_beat + 7'd1;
      if (written_beat == LAST_BEAT) begin
        if (wr_slot == LAST_SLOT) begin
          write_slot = '0;
        end else begin
          write_slot = wr_slot + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_wr_data <= pred_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_valid <= 1'b0;
      wr_slot <= '0;
      wr_bank <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_valid <= pred_take;
      wr_slot <= write_slot;
      wr_bank <= write_beat[0];
      wr_addr <= write_beat[6:1];
    end
  end

  // read position
  logic       rd_valid;
  logic       rd_bank;
  logic [5:0] rd_addr;
  logic [2:0] read_slot;
  logic [6:0] read_beat;
  logic [1:0] read_depth;
  logic [1:0] read_superblock;
  logic [1:0] tag_depth;
  logic [1:0] tag_superblock;
  logic [6:0] read_beat_last;

  assign read_beat_last = {rd_addr, rd_bank};

  // events of the last edge
  logic depth_opened;
  logic depth_closed;
  logic depth_started;
  logic superblock_done;

  assign depth_opened = wr_valid & (written_beat == '0);
  assign depth_closed = rd_valid & (read_beat_last == LAST_BEAT);
  assign depth_started = rd_valid & (read_beat_last == '0);
  assign superblock_done = depth_closed & (tag_depth == LAST_DEPTH);

  // ring occupancy, counted up to the last edge
  logic [9:0] held_count;
  logic [2:0] open_count;
  logic [9:0] held_beats;
  logic [2:0] open_depths;
  logic [1:0] held_step;

  assign held_step = {wr_valid, rd_valid};

  always_comb begin
    case (held_step)
      2'b10: held_beats = held_count + 10'd1;
      2'b01: held_beats = held_count - 10'd1;
      default: held_beats = held_count;
    endcase
    case ({depth_opened, depth_closed})
      2'b10: open_depths = open_count + 3'd1;
      2'b01: open_depths = open_count - 3'd1;
      default: open_depths = open_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_count <= '0;
      open_count <= '0;
    end else begin
      held_count <= held_beats;
      open_count <= open_depths;
    end
  end

  // lead room, bit k is held_count + k - 2 < limit, precomputed to keep the adder off the ready path
  logic [4:0] room_count;
  logic [2:0] room_now;
  logic       held_zero;
  logic       held_one;

  always_ff @(posedge clk) begin
    held_zero <= held_beats == 10'd0;
    held_one <= held_beats == 10'd1;
    for (int k = 0; k < 5; k++) begin
      room_count[k] <= ({1'b0, held_beats} + 11'(k)) < ({1'b0, limit} + 11'd2);
    end
  end

  // bit j is held_beats + j - 1 < limit
  always_comb begin
    case (held_step)
      2'b10: room_now = room_count[4:2];
      2'b01: room_now = room_count[2:0];
      default: room_now = room_count[3:1];
    endcase
  end

  // record credits
  logic [7:0] credits;
  logic [6:0] depth_nodes;
  logic [6:0] spent_nodes;

  always_comb begin
    case (read_depth)
      2'd0: depth_nodes = 7'd1;
      2'd1: depth_nodes = 7'd4;
      2'd2: depth_nodes = 7'd16;
      default: depth_nodes = 7'd64;
    endcase
  end

  // a depth pays for its nodes two edges after its first read, long before the next depth can start
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spent_nodes <= '0;
    end else if (depth_started) begin
      spent_nodes <= 7'd1 << (2 * tag_depth);
    end else begin
      spent_nodes <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + {7'd0, record_sent} - {1'b0, spent_nodes};
    end
  end

  // superblock start table
  logic [3:0] go_valid;
  logic [1:0] go_fixed [4];
  logic [3:0] go_compound;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      go_valid <= '0;
    end else begin
      if (superblock_done) begin
        go_valid[tag_superblock] <= 1'b0;
      end
      if (sb_go) begin
        go_valid[sb_go_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sb_go) begin
      go_fixed[sb_go_tag] <= sb_go_fixed;
      go_compound[sb_go_tag] <= sb_go_compound;
    end
  end

  // source pins and framing check
  logic       src_take;
  logic       src_keep;
  logic       src_kept;
  logic       framing_now;
  logic       halt;
  logic       first_beat;
  logic       first_superblock;
  logic [8:0] src_count;
  logic [8:0] beat_count;
  logic       count_zero;
  logic       count_last;
  logic [1:0] header_superblock;

  assign src_take = src_valid & src_ready;
  assign beat_count = src_count + {8'd0, src_kept};
  assign first_beat = src_kept ? count_last : count_zero;

  always_comb begin
    if (first_beat) begin
      framing_now = src_take & (!src_header[HEADER_START] | (first_superblock & !src_header[HEADER_FRAME_START]));
    end else begin
      framing_now = src_take & src_header[HEADER_START];
    end
  end

  assign src_keep = src_take & !framing_now;
  assign halt = framing_error | framing_now;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      src_kept <= 1'b0;
      src_count <= '0;
      count_zero <= 1'b1;
      count_last <= 1'b0;
      first_superblock <= 1'b1;
      header_superblock <= '0;
      sb_hdr_valid <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      src_kept <= src_keep;
      src_count <= beat_count;
      count_zero <= beat_count == 9'd0;
      count_last <= beat_count == 9'd511;
      sb_hdr_valid <= src_keep & first_beat;
      if (sb_hdr_valid) begin
        first_superblock <= 1'b0;
        header_superblock <= header_superblock + 2'd1;
      end
      if (framing_now) begin
        framing_error <= 1'b1;
      end
    end
  end

  // the header follows the pins until a first beat is taken
  always_ff @(posedge clk) begin
    if (first_beat) begin
      sb_hdr <= src_header[HEADER_BITS-1:0];
      sb_hdr_tag <= header_superblock;
    end
  end

  // source pin register
  logic [63:0] src_beat;
  logic        src_beat_valid;
  logic        word_waiting;
  logic        beat_moves;

  assign beat_moves = src_beat_valid & !word_waiting;

  // the register follows the pins whenever it holds no waiting beat, which src_ready keeps apart from takes
  always_ff @(posedge clk) begin
    if (!src_beat_valid | beat_moves) begin
      src_beat <= src_data;
    end
  end

  // packing into source words
  logic [6:0] write_word;
  logic [1:0] write_superblock;
  logic [1:0] pack_lane;
  logic       word_complete;
  logic       word_pending;
  logic       word_permitted;
  logic       write_issue;

  assign word_complete = beat_moves & (pack_lane == 2'd3);
  assign word_pending = word_complete | word_waiting;
  assign write_issue = word_pending & word_permitted;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (beat_moves & (pack_lane == 2'(lane))) begin
        src_wr_data[64*lane +: 64] <= src_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    src_wr_buffer <= write_superblock[0];
    src_wr_bank <= write_word[0];
    src_wr_addr <= write_word[6:1];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      src_beat_valid <= 1'b0;
      pack_lane <= '0;
      word_waiting <= 1'b0;
      src_wr_valid <= 1'b0;
      write_word <= '0;
      write_superblock <= '0;
    end else begin
      src_beat_valid <= src_keep | (src_beat_valid & !beat_moves);
      if (beat_moves) begin
        pack_lane <= pack_lane + 2'd1;
      end
      word_waiting <= word_pending & !word_permitted;
      src_wr_valid <= write_issue;
      if (write_issue) begin
        write_word <= write_word + 7'd1;
        if (write_word == LAST_BEAT) begin
          write_superblock <= write_superblock + 2'd1;
        end
      end
    end
  end

  // source reads on their way to the macros
  logic [HISTORY-1:0] history_valid;
  logic [HISTORY-1:0] history_buffer;
  logic [HISTORY-1:0] history_bank;
  logic [1:0]         reached_superblock;
  logic [1:0]         reached_depth;
  logic [6:0]         reached_beat;
  logic               reached_read;

  assign reached_read = history_valid[HISTORY-1];

  always_ff @(posedge clk) begin
    history_buffer <= {history_buffer[HISTORY-2:0], src_rd_buffer};
    history_bank <= {history_bank[HISTORY-2:0], rd_bank};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      history_valid <= '0;
      reached_superblock <= '0;
      reached_depth <= '0;
      reached_beat <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], rd_valid};
      if (reached_read) begin
        reached_beat <= reached_beat + 7'd1;
        if (reached_beat == LAST_BEAT) begin
          reached_depth <= reached_depth + 2'd1;
          if (reached_depth == LAST_DEPTH) begin
            reached_superblock <= reached_superblock + 2'd1;
          end
        end
      end
    end
  end

  // write permission
  logic [1:0] superblock_lead;
  logic       old_word_read;
  logic       word_free;
  logic       bank_busy;

  // word w of superblock n overwrites word w of superblock n - 2, so it waits for that depth-3 read
  assign superblock_lead = write_superblock - reached_superblock;
  assign old_word_read = (reached_depth == LAST_DEPTH) & (reached_beat > write_word);
  assign word_free = (superblock_lead < 2'd2) | ((superblock_lead == 2'd2) & old_word_read);

  // the read that meets this write at the macros has priority
  assign bank_busy = history_valid[HISTORY-1] & (history_buffer[HISTORY-1] == write_superblock[0]) & (history_bank[HISTORY-1] == write_word[0]);
  assign word_permitted = word_free & !bank_busy;

  // read conditions
  logic depth_start;
  logic depth_end;
  logic beat_present;
  logic source_present;
  logic credit_present;
  logic go_present;
  logic read_ready;
  logic bank_clash;
  logic read_issue;

  assign depth_start = read_beat == '0;
  assign depth_end = read_beat == LAST_BEAT;

  always_comb begin
    case (held_step)
      2'b10: beat_present = 1'b1;
      2'b01: beat_present = !held_one;
      default: beat_present = !held_zero;
    endcase
  end

  assign source_present = (write_superblock != read_superblock) | (write_word > read_beat);
  assign credit_present = !depth_start | (credits >= {1'b0, depth_nodes});
  assign go_present = !depth_start | (read_depth != '0) | go_valid[read_superblock];
  assign read_ready = read_turn & beat_present & source_present & credit_present & go_present;

  // the write of this edge keeps its macro, so a read of the same slot and bank waits a cycle;
  // at 16 pixels writes and reads have cycles of their own and never meet
  assign bank_clash = SHARED_CYCLES & (write_slot == read_slot) & (write_beat[0] == read_beat[0]);
  assign read_issue = read_ready & !(pred_take & bank_clash);

  // read command
  always_ff @(posedge clk) begin
    rd_bank <= read_beat[0];
    rd_addr <= read_beat[6:1];
    tag_depth <= read_depth;
    tag_superblock <= read_superblock;
    src_rd_buffer <= read_superblock[0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
      read_slot <= '0;
      read_beat <= '0;
      read_depth <= '0;
      read_superblock <= '0;
    end else begin
      rd_valid <= read_issue;
      if (read_issue) begin
        read_beat <= read_beat + 7'd1;
        if (depth_end) begin
          read_depth <= read_depth + 2'd1;
          if (read_slot == LAST_SLOT) begin
            read_slot <= '0;
          end else begin
            read_slot <= read_slot + 3'd1;
          end
          if (read_depth == LAST_DEPTH) begin
            read_superblock <= read_superblock + 2'd1;
          end
        end
      end
    end
  end

  assign src_rd_valid = rd_valid;
  assign src_rd_bank = rd_bank;
  assign src_rd_addr = rd_addr;

  // ring commands
  // The west end of the ring gets a copy of the command registers, loaded at the same edge from the same next state.
  // Only the copy is held beside columns 0 and 1, so the scheduler can be placed freely in the south band.
  logic [6:0] read_sideband;

  assign read_sideband = {go_compound[read_superblock], go_fixed[read_superblock], read_superblock, read_depth};

  ring_west_station u_ring_west (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .wr_valid_in    (pred_take),
    .wr_slot_in     (write_slot),
    .wr_bank_in     (write_beat[0]),
    .wr_addr_in     (write_beat[6:1]),
    .rd_valid_in    (read_issue),
    .rd_slot_in     (read_slot),
    .rd_bank_in     (read_beat[0]),
    .rd_addr_in     (read_beat[6:1]),
    .rd_sideband_in (read_sideband),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_slot   (ring_wr_slot),
    .ring_wr_bank   (ring_wr_bank),
    .ring_wr_addr   (ring_wr_addr),
    .ring_rd_valid  (ring_rd_valid),
    .ring_rd_slot   (ring_rd_slot),
    .ring_rd_bank   (ring_rd_bank),
    .ring_rd_addr   (ring_rd_addr),
    .ring_rd_tag    (ring_rd_tag)
  );

  // ready flags for the next edge
  logic       beat_held_next;
  logic       waiting_next;
  logic       slot_free;
  logic [3:0] ready_choice;

  assign beat_held_next = src_keep | (src_beat_valid & !beat_moves);
  assign waiting_next = word_pending & !word_permitted;
  assign slot_free = open_depths < SLOTS;

  // precomputed for each outcome of this edge, indexed by {beat taken, read issued}
  assign ready_choice[0] = ((write_beat != '0) | slot_free) & room_now[1];
  assign ready_choice[1] = ((write_beat != '0) | slot_free | depth_end) & room_now[0];
  assign ready_choice[2] = ((write_beat != LAST_BEAT) | slot_free) & room_now[2];
  assign ready_choice[3] = ((write_beat != LAST_BEAT) | slot_free | depth_end) & room_now[1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pred_ready <= 1'b0;
      src_ready <= 1'b0;
    end else begin
      pred_ready <= read_turn & !halt & ready_choice[{pred_take, read_issue}];
      src_ready <= !halt & (!beat_held_next | !waiting_next);
    end
  end

endmodule
