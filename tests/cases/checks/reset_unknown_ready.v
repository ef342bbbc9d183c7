module quailfinch_md (clk, rst_n, reg_clk, reg_rst_n, pred_valid, pred_data, pred_ready, src_valid, src_data,
  src_header, src_ready, dec_valid, dec_data, dec_ready, reg_req, reg_we, reg_addr, reg_wdata, reg_ack,
  reg_rdata, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input pred_valid;
  input [767:0] pred_data;
  output pred_ready;
  input src_valid;
  input [63:0] src_data;
  input [31:0] src_header;
  output src_ready;
  output dec_valid;
  output [63:0] dec_data;
  input dec_ready;
  input reg_req;
  input reg_we;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire ready_n;
  wire low;
  DFFHQNx1_ASAP7_75t_R \u_ingress.pred_ready_reg  (.CLK(clk), .D(ready_n), .QN(ready_n));
  INVx1_ASAP7_75t_R u_ready_inv (.A(ready_n), .Y(pred_ready));
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  assign src_ready = low;
  assign dec_valid = low;
  assign reg_ack = low;
  assign scan_out = {16{low}};
endmodule
