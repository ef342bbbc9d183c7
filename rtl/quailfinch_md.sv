module quailfinch_md #(
  parameter int SATD_PIXELS = quailfinch_pkg::SATD_PIXELS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         pred_valid,
  input  logic [767:0] pred_data,
  output logic         pred_ready,

  input  logic         src_valid,
  input  logic [63:0]  src_data,
  input  logic [31:0]  src_header,
  output logic         src_ready,

  output logic         dec_valid,
  output logic [63:0]  dec_data,
  input  logic         dec_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic reg_core_rst_n;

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

  // ring and source commands
  logic         ring_wr_valid;
  logic [2:0]   ring_wr_slot;
  logic         ring_wr_bank;
  logic [5:0]   ring_wr_addr;
  logic [767:0] ring_wr_data;
  logic         ring_rd_valid;
  logic [2:0]   ring_rd_slot;
  logic         ring_rd_bank;
  logic [5:0]   ring_rd_addr;
  logic [15:0]  ring_rd_tag;
  logic         src_rd_valid;
  logic         src_rd_buffer;
  logic         src_rd_bank;
  logic [5:0]   src_rd_addr;
  logic         src_wr_valid;
  logic         src_wr_buffer;
  logic         src_wr_bank;
  logic [5:0]   src_wr_addr;
  logic [255:0] src_wr_data;

  // superblock queue
  logic         sb_hdr_valid;
  logic [20:0]  sb_hdr;
  logic [1:0]   sb_hdr_tag;
  logic         sb_go;
  logic [1:0]   sb_go_tag;
  logic [1:0]   sb_go_fixed;
  logic         sb_go_compound;

  // registers
  logic         record_sent;
  logic [9:0]   lead_limit;
  logic         framing_error;
  logic [2:0]   shadow_sign_bias;
  logic [127:0] shadow_lambda;
  logic [159:0] shadow_prob;
  logic         arm;
  logic         commit;
  logic         active_set;
  logic         tbl_req;
  logic         tbl_we;
  logic [7:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         tbl_done;
  logic [31:0]  tbl_rdata;
  logic         acc_valid;
  logic         acc_we;
  logic [11:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic         acc_done;
  logic [31:0]  acc_rdata;

  // distortion path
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

  // records
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_ready;

  ingress #(
    .SATD_PIXELS (SATD_PIXELS)
  ) u_ingress (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .pred_valid     (pred_valid),
    .pred_data      (pred_data),
    .pred_ready     (pred_ready),
    .src_valid      (src_valid),
    .src_data       (src_data),
    .src_header     (src_header),
    .src_ready      (src_ready),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_slot   (ring_wr_slot),
    .ring_wr_bank   (ring_wr_bank),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .ring_rd_valid  (ring_rd_valid),
    .ring_rd_slot   (ring_rd_slot),
    .ring_rd_bank   (ring_rd_bank),
    .ring_rd_addr   (ring_rd_addr),
    .ring_rd_tag    (ring_rd_tag),
    .src_rd_valid   (src_rd_valid),
    .src_rd_buffer  (src_rd_buffer),
    .src_rd_bank    (src_rd_bank),
    .src_rd_addr    (src_rd_addr),
    .src_wr_valid   (src_wr_valid),
    .src_wr_buffer  (src_wr_buffer),
    .src_wr_bank    (src_wr_bank),
    .src_wr_addr    (src_wr_addr),
    .src_wr_data    (src_wr_data),
    .sb_hdr_valid   (sb_hdr_valid),
    .sb_hdr         (sb_hdr),
    .sb_hdr_tag     (sb_hdr_tag),
    .sb_go          (sb_go),
    .sb_go_tag      (sb_go_tag),
    .sb_go_fixed    (sb_go_fixed),
    .sb_go_compound (sb_go_compound),
    .record_sent    (record_sent),
    .lead_limit     (lead_limit),
    .framing_error  (framing_error)
  );

  depth_ring u_depth_ring (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .ring_wr_valid (ring_wr_valid),
    .ring_wr_slot  (ring_wr_slot),
    .ring_wr_bank  (ring_wr_bank),
    .ring_wr_addr  (ring_wr_addr),
    .ring_wr_data  (ring_wr_data),
    .ring_rd_valid (ring_rd_valid),
    .ring_rd_slot  (ring_rd_slot),
    .ring_rd_bank  (ring_rd_bank),
    .ring_rd_addr  (ring_rd_addr),
    .ring_rd_tag   (ring_rd_tag),
    .beat_valid    (beat_valid),
    .beat_pred     (beat_pred),
    .beat_tag      (beat_tag)
  );

  source_buffer u_source_buffer (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .src_wr_valid  (src_wr_valid),
    .src_wr_buffer (src_wr_buffer),
    .src_wr_bank   (src_wr_bank),
    .src_wr_addr   (src_wr_addr),
    .src_wr_data   (src_wr_data),
    .src_rd_valid  (src_rd_valid),
    .src_rd_buffer (src_rd_buffer),
    .src_rd_bank   (src_rd_bank),
    .src_rd_addr   (src_rd_addr),
    .beat_src      (beat_src)
  );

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

  // decision
  logic         node_taken;
  logic [539:0] alt_rates;
  logic [20:0]  cur_header;
  logic         cur_left_valid;
  logic         decided_valid;
  logic [1:0]   decided_depth;
  logic [5:0]   decided_node;
  logic [2:0]   decided_candidate;

  context_unit u_context_unit (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .sb_hdr_valid      (sb_hdr_valid),
    .sb_hdr            (sb_hdr),
    .sb_hdr_tag        (sb_hdr_tag),
    .sb_go             (sb_go),
    .sb_go_tag         (sb_go_tag),
    .sb_go_fixed       (sb_go_fixed),
    .sb_go_compound    (sb_go_compound),
    .shadow_sign_bias  (shadow_sign_bias),
    .shadow_lambda     (shadow_lambda),
    .shadow_prob       (shadow_prob),
    .arm               (arm),
    .commit            (commit),
    .active_set        (active_set),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_done          (tbl_done),
    .tbl_rdata         (tbl_rdata),
    .node_taken        (node_taken),
    .decided_valid     (decided_valid),
    .decided_depth     (decided_depth),
    .decided_node      (decided_node),
    .decided_candidate (decided_candidate),
    .cur_header        (cur_header),
    .cur_left_valid    (cur_left_valid),
    .alt_rates         (alt_rates)
  );

  cost_unit u_cost_unit (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .node_valid        (node_valid),
    .node_tag          (node_tag),
    .node_index        (node_index),
    .node_satd         (node_satd),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .node_taken        (node_taken),
    .alt_rates         (alt_rates),
    .cur_header        (cur_header),
    .cur_left_valid    (cur_left_valid),
    .decided_valid     (decided_valid),
    .decided_depth     (decided_depth),
    .decided_node      (decided_node),
    .decided_candidate (decided_candidate)
  );

  // records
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

  // register port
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

  // scan outputs; the chains are stitched between scan_in and these gates in layout
  assign scan_out = scan_in & {16{scan_en}};

endmodule
