`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_NS = 10.0;
  localparam int CHECKED_BITS = 64;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int longest;
  bit pattern [CHAINS][$];
  logic [30:0] lfsr [CHAINS];

  // shift mode runs both clocks at the shift period, in phase
  quailfinch_md dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_NS / 2) clk = ~clk;
  always #(SHIFT_NS / 2) reg_clk = ~reg_clk;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SHIFT FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 1'b0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 31'h1234567 + chain * 31'h10501;
      compared[chain] = 0;
      errors[chain] = 0;
    end

    // drive and compare a quarter period after the rising edge, clear of the edges of both flop kinds
    @(posedge clk);
    #(SHIFT_NS / 4);
    repeat (longest + CHECKED_BITS) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pattern[chain].size() == length[chain] && compared[chain] < CHECKED_BITS) begin
          if (scan_out[chain] !== (pattern[chain].pop_front() ^ invert[chain])) begin
            errors[chain]++;
          end
          compared[chain]++;
        end
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
        pattern[chain].push_back(lfsr[chain][0]);
      end
      #(SHIFT_NS);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d length %0d invert %0d compared %0d errors %0d",
               chain, length[chain], invert[chain], compared[chain], errors[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
