module register_file (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         acc_valid,
  input  logic         acc_we,
  input  logic [11:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,

  output logic [2:0]   shadow_sign_bias,
  output logic [127:0] shadow_lambda,
  output logic [159:0] shadow_prob,
  output logic         arm,
  input  logic         commit,
  input  logic         active_set,

  output logic         tbl_req,
  output logic         tbl_we,
  output logic [7:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_done,
  input  logic [31:0]  tbl_rdata,

  output logic [9:0]   lead_limit,
  input  logic         framing_error
);

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SIGN_BIAS = 12'h002;
  localparam logic [11:0] ADDR_LEAD_LIMIT = 12'h003;
  localparam logic [7:0] LAMBDA_BASE = 8'h10;
  localparam logic [7:0] PROB_BASE = 8'h20;
  localparam int LAMBDA_COUNT = 8;
  localparam int PROB_COUNT = 20;
  localparam logic [9:0] LEAD_LIMIT_RESET = 10'd640;

  // decode
  logic       table_select;
  logic       write;
  logic       write_control;
  logic       write_sign_bias;
  logic       write_lead_limit;
  logic       lambda_select;
  logic [2:0] lambda_index;
  logic       prob_select;
  logic [4:0] prob_index;

  assign table_select = acc_addr[11:8] == 4'h1;
  assign write = acc_valid && acc_we;
  assign write_control = write && acc_addr == ADDR_CONTROL;
  assign write_sign_bias = write && acc_addr == ADDR_SIGN_BIAS;
  assign write_lead_limit = write && acc_addr == ADDR_LEAD_LIMIT;
  assign lambda_select = acc_addr[11:3] == 9'(LAMBDA_BASE >> 3);
  assign lambda_index = acc_addr[2:0];
  assign prob_select = acc_addr[11:8] == 4'h0 && acc_addr[7:0] >= PROB_BASE && acc_addr[7:0] < PROB_BASE + 8'(PROB_COUNT);
  assign prob_index = 5'(acc_addr[7:0] - PROB_BASE);

  // control and plain fields
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arm <= 1'b0;
      shadow_sign_bias <= 3'd0;
      lead_limit <= LEAD_LIMIT_RESET;
    end else begin
      if (write_control && acc_wdata[0]) begin
        arm <= 1'b1;
      end else if (commit) begin
        arm <= 1'b0;
      end
      if (write_sign_bias) begin
        shadow_sign_bias <= acc_wdata[2:0];
      end
      if (write_lead_limit) begin
        lead_limit <= acc_wdata[9:0];
      end
    end
  end

  // lambda per segment
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shadow_lambda <= '0;
    end else begin
      for (int s = 0; s < LAMBDA_COUNT; s++) begin
        if (write && lambda_select && lambda_index == 3'(s)) begin
          shadow_lambda[16*s +: 16] <= acc_wdata[15:0];
        end
      end
    end
  end

  // probabilities
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shadow_prob <= '0;
    end else begin
      for (int i = 0; i < PROB_COUNT; i++) begin
        if (write && prob_select && prob_index == 5'(i)) begin
          shadow_prob[8*i +: 8] <= acc_wdata[7:0];
        end
      end
    end
  end

  // read mux
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (acc_addr == ADDR_CONTROL) begin
      read_word[0] = arm;
    end
    if (acc_addr == ADDR_STATUS) begin
      read_word[0] = framing_error;
      read_word[1] = active_set;
    end
    if (acc_addr == ADDR_SIGN_BIAS) begin
      read_word[2:0] = shadow_sign_bias;
    end
    if (acc_addr == ADDR_LEAD_LIMIT) begin
      read_word[9:0] = lead_limit;
    end
    if (lambda_select) begin
      read_word[15:0] = shadow_lambda[16*lambda_index +: 16];
    end
    for (int i = 0; i < PROB_COUNT; i++) begin
      if (prob_select && prob_index == 5'(i)) begin
        read_word[7:0] = shadow_prob[8*i +: 8];
      end
    end
  end

  // cost table accesses are forwarded and finish on tbl_done
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tbl_req <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      tbl_req <= acc_valid && table_select;
      acc_done <= (acc_valid && !table_select) || tbl_done;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid && table_select) begin
      tbl_we <= acc_we;
      tbl_addr <= acc_addr[7:0];
      tbl_wdata <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_done) begin
      acc_rdata <= tbl_rdata;
    end else if (acc_valid) begin
      acc_rdata <= read_word;
    end
  end

endmodule
