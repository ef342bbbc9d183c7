module context_rules_tb;

  logic       above_valid;
  logic [2:0] above_code;
  logic       left_valid;
  logic [2:0] left_code;
  logic [1:0] fixed_ref;
  logic [2:0] comp_mode_ctx;
  logic [2:0] comp_ref_ctx;
  logic [2:0] single_p1_ctx;
  logic [2:0] single_p2_ctx;

  context_rules dut (
    .above_valid   (above_valid),
    .above_code    (above_code),
    .left_valid    (left_valid),
    .left_code     (left_code),
    .fixed_ref     (fixed_ref),
    .comp_mode_ctx (comp_mode_ctx),
    .comp_ref_ctx  (comp_ref_ctx),
    .single_p1_ctx (single_p1_ctx),
    .single_p2_ctx (single_p2_ctx)
  );

  // the rules as the interface states them, with code 5 for an unavailable neighbor
  int fixed;
  int var0;
  int var1;

  function automatic bit single(int code);
    return code < 3;
  endfunction

  function automatic int v(int code);
    if (code < 3) return code;
    return (code == 3) ? var0 : var1;
  endfunction

  function automatic bit has(int code, int reference);
    if (code < 3) return code == reference;
    return (reference == fixed) || (reference == v(code));
  endfunction

  function automatic int expect_comp_mode(int a, int l);
    int e;
    if (a != 5 && l != 5) begin
      if (single(a) && single(l)) return int'((a == fixed) ^ (l == fixed));
      if (single(a)) return 2 + int'(a == fixed);
      if (single(l)) return 2 + int'(l == fixed);
      return 4;
    end
    if (a != 5 || l != 5) begin
      e = (a != 5) ? a : l;
      return single(e) ? int'(e == fixed) : 3;
    end
    return 1;
  endfunction

  function automatic int expect_comp_ref(int a, int l);
    int s;
    int c;
    int e;
    if (a != 5 && l != 5) begin
      if (v(a) == v(l) && v(l) == var1) return 0;
      if (single(a) && single(l)) begin
        if ((v(a) == fixed && v(l) == var0) || (v(l) == fixed && v(a) == var0)) return 4;
        return (v(a) == v(l)) ? 3 : 1;
      end
      if (single(a) != single(l)) begin
        s = single(a) ? a : l;
        c = single(a) ? l : a;
        if (v(c) == var1 && v(s) != var1) return 1;
        if (v(s) == var1 && v(c) != var1) return 2;
        return 4;
      end
      return (v(a) == v(l)) ? 4 : 2;
    end
    if (a != 5 || l != 5) begin
      e = (a != 5) ? a : l;
      if (!single(e)) return 4 * int'(v(e) != var1);
      return 3 * int'(e != var1);
    end
    return 2;
  endfunction

  function automatic int expect_p1(int a, int l);
    int s;
    int c;
    int e;
    if (a != 5 && l != 5) begin
      if (!single(a) && !single(l)) return 1 + int'(has(a, 0) || has(l, 0));
      if (single(a) != single(l)) begin
        s = single(a) ? a : l;
        c = single(a) ? l : a;
        return (s == 0) ? 3 + int'(has(c, 0)) : int'(has(c, 0));
      end
      return 2 * int'(a == 0) + 2 * int'(l == 0);
    end
    if (a != 5 || l != 5) begin
      e = (a != 5) ? a : l;
      return single(e) ? 4 * int'(e == 0) : 1 + int'(has(e, 0));
    end
    return 2;
  endfunction

  function automatic int expect_p2(int a, int l);
    int s;
    int c;
    int e;
    int other;
    if (a != 5 && l != 5) begin
      if (!single(a) && !single(l)) return (a == l) ? 3 * int'(has(a, 1) || has(l, 1)) : 2;
      if (single(a) != single(l)) begin
        s = single(a) ? a : l;
        c = single(a) ? l : a;
        if (s == 1) return 3 + int'(has(c, 1));
        if (s == 2) return int'(has(c, 1));
        return 1 + 2 * int'(has(c, 1));
      end
      if (a == 0 && l == 0) return 3;
      if (a == 0 || l == 0) begin
        other = (a == 0) ? l : a;
        return 4 * int'(other == 1);
      end
      return 2 * int'(a == 1) + 2 * int'(l == 1);
    end
    if (a != 5 || l != 5) begin
      e = (a != 5) ? a : l;
      if (single(e) && e == 0) return 2;
      if (single(e)) return 4 * int'(e == 1);
      return 3 * int'(has(e, 1));
    end
    return 2;
  endfunction

  int checked;
  int errors;
  bit compound;

  task automatic check(input int bias, input int a, input int l, input int driven_fixed);
    above_valid = a != 5;
    above_code = 3'(a);
    left_valid = l != 5;
    left_code = 3'(l);
    fixed_ref = 2'(driven_fixed);
    #1;
    checked = checked + 1;
    if (compound && int'(comp_mode_ctx) != expect_comp_mode(a, l)) begin
      errors = errors + 1;
      $display("ERROR bias %0d above %0d left %0d: comp_mode %0d, expected %0d", bias, a, l, comp_mode_ctx, expect_comp_mode(a, l));
    end
    if (compound && int'(comp_ref_ctx) != expect_comp_ref(a, l)) begin
      errors = errors + 1;
      $display("ERROR bias %0d above %0d left %0d: comp_ref %0d, expected %0d", bias, a, l, comp_ref_ctx, expect_comp_ref(a, l));
    end
    if (int'(single_p1_ctx) != expect_p1(a, l)) begin
      errors = errors + 1;
      $display("ERROR bias %0d above %0d left %0d: single_ref_p1 %0d, expected %0d", bias, a, l, single_p1_ctx, expect_p1(a, l));
    end
    if (int'(single_p2_ctx) != expect_p2(a, l)) begin
      errors = errors + 1;
      $display("ERROR bias %0d above %0d left %0d: single_ref_p2 %0d, expected %0d", bias, a, l, single_p2_ctx, expect_p2(a, l));
    end
  endtask

  initial begin
    checked = 0;
    errors = 0;
    for (int bias = 0; bias < 8; bias++) begin
      // fixed and variable references
      compound = 1;
      if (bias == 3'b100 || bias == 3'b011) begin
        fixed = 2;
        var0 = 0;
        var1 = 1;
      end else if (bias == 3'b010 || bias == 3'b101) begin
        fixed = 1;
        var0 = 0;
        var1 = 2;
      end else if (bias == 3'b001 || bias == 3'b110) begin
        fixed = 0;
        var0 = 1;
        var1 = 2;
      end else begin
        compound = 0;
        fixed = 0;
        var0 = 1;
        var1 = 2;
      end
      for (int a = 0; a < 6; a++) begin
        for (int l = 0; l < 6; l++) begin
          // without compound no neighbor is compound, and the fixed reference must not matter
          if (compound) begin
            check(bias, a, l, fixed);
          end else if (single(a) || a == 5) begin
            if (single(l) || l == 5) begin
              for (int other = 0; other < 3; other++) begin
                check(bias, a, l, other);
              end
            end
          end
        end
      end
      $display("context_rules_tb: sign biases %03b done, %0d checks, %0d errors", bias, checked, errors);
    end
    if (errors != 0) begin
      $fatal(1, "context_rules_tb: FAIL, %0d errors", errors);
    end
    $display("context_rules_tb: PASS, %0d combinations checked", checked);
    $finish;
  end

endmodule
