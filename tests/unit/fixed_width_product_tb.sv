module fixed_width_product_tb;

  logic        clk;
  logic [15:0] lambda;
  logic [15:0] bit_cost;
  logic [15:0] product;

  fixed_width_product dut (
    .clk      (clk),
    .lambda   (lambda),
    .bit_cost (bit_cost),
    .product  (product)
  );

  // the product as the interface writes it
  function automatic int expect_product(int l, int b);
    int sum;
    int count;
    sum = 0;
    count = 0;
    for (int j = 1; j <= 15; j++) begin
      if (((b >> j) & 1) != 0) sum += l >> (16 - j);
    end
    for (int j = 0; j <= 15; j++) begin
      count += ((b >> j) & 1) & ((l >> (15 - j)) & 1);
    end
    return sum + ((count + 4) >> 1);
  endfunction

  int checked;
  int errors;
  int lowest;
  int highest;
  int error;

  // the result follows one edge after the operands
  task automatic apply(input int l, input int b);
    lambda = 16'(l);
    bit_cost = 16'(b);
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    checked = checked + 1;
    if (int'(product) != expect_product(l, b)) begin
      errors = errors + 1;
      if (errors < 10) $display("ERROR Q(%0d, %0d) = %0d, expected %0d", l, b, product, expect_product(l, b));
    end
    error = int'(product) - int'((longint'(l) * longint'(b)) >> 16);
    if (error < lowest) lowest = error;
    if (error > highest) highest = error;
  endtask

  initial begin
    clk = 1'b0;
    checked = 0;
    errors = 0;
    lowest = 0;
    highest = 0;
    apply(65535, 65535);
    if (product != 16'd65529) begin
      errors = errors + 1;
      $display("ERROR Q(65535, 65535) = %0d, expected 65529", product);
    end
    for (int value = 0; value < 65536; value++) begin
      apply(value, 65535);
      apply(65535, value);
    end
    for (int shift = 0; shift < 16; shift++) begin
      for (int other = 0; other < 16; other++) begin
        apply(1 << shift, 1 << other);
        apply((1 << shift) - 1, (1 << other) - 1);
      end
    end
    for (int count = 0; count < 200000; count++) begin
      apply($urandom & 16'hffff, $urandom & 16'hffff);
    end
    $display("fixed_width_product_tb: Q - L*B/65536 from %0d to %0d", lowest, highest);
    if (errors != 0) begin
      $fatal(1, "fixed_width_product_tb: FAIL, %0d errors", errors);
    end
    $display("fixed_width_product_tb: PASS, %0d products checked", checked);
    $finish;
  end

endmodule
