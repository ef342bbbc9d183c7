`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_NS = 0.645;
  localparam real REG_CLK_NS = 4.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;
  localparam int ACK_CYCLES = 64;
  localparam int OUTPUTS = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         pred_valid = 1'b0;
  logic [767:0] pred_data = '0;
  wire          pred_ready;
  logic         src_valid = 1'b0;
  logic [63:0]  src_data = '0;
  logic [31:0]  src_header = '0;
  wire          src_ready;
  wire          dec_valid;
  wire  [63:0]  dec_data;
  logic         dec_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  string names [OUTPUTS] = '{"pred_ready", "src_ready", "dec_valid", "scan_out", "reg_ack"};
  int unknown [OUTPUTS];
  int checked [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit acknowledged;

  quailfinch_md dut (.*);

  always #(CLK_NS / 2) clk = ~clk;
  always #(REG_CLK_NS / 2) reg_clk = ~reg_clk;

  // both resets at their minimum length, with the clocks running
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  end

  function automatic void sample(int index, logic [15:0] value);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      sample(0, 16'(pred_ready));
      sample(1, 16'(src_ready));
      sample(2, 16'(dec_valid));
      sample(3, scan_out);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n) begin
      sample(4, 16'(reg_ack));
    end
  end

  // one status read in the first cycle after both resets end
  initial begin
    acknowledged = 1'b0;
    wait (rst_n && reg_rst_n);
    reg_addr <= 12'h001;
    reg_req <= 1'b1;
    repeat (ACK_CYCLES) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        break;
      end
    end
    reg_req <= 1'b0;
  end

  initial begin
    wait (rst_n && reg_rst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK %s checked %0d unknown %0d first_ns %0.3f",
               names[index], checked[index], unknown[index], first_unknown[index]);
    end
    $display("XCHECK access acknowledged %0d", acknowledged);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
