module satd_block (
  input  logic         difference_clk,
  input  logic         row_clk,
  input  logic         column_clk,
  input  logic         sum_clk,
  input  logic [127:0] pred,
  input  logic [127:0] src,
  output logic [13:1]  upper_sum,
  output logic [13:1]  lower_sum
);

  logic signed [8:0]  difference [4][4];
  logic signed [10:0] row_next [4][4];
  logic [10:1]        row_high [4][4];
  logic [3:0]         row_parity;
  logic signed [10:0] row_coefficient [4][4];
  logic signed [12:0] column_next [4][4];
  logic [12:1]        column_high [4][4];
  logic               block_parity;
  logic signed [12:0] coefficient [4][4];
  logic [11:0]        magnitude [4][4];
  logic [3:0]         sign [4];
  logic [13:0]        upper_next;
  logic [13:0]        lower_next;

  // difference
  for (genvar y = 0; y < 4; y++) begin : g_difference_row
    for (genvar x = 0; x < 4; x++) begin : g_difference
      always_ff @(posedge difference_clk) begin
        difference[y][x] <= {1'b0, src[8*(4*y+x) +: 8]} - {1'b0, pred[8*(4*y+x) +: 8]};
      end
    end
  end

  // horizontal pass
  // The outputs of one transform all have the parity of its input sum, so bit
  // 0 is stored once per row here and once per block after the vertical pass.
  for (genvar y = 0; y < 4; y++) begin : g_row
    hadamard4 #(
      .WIDTH (9)
    ) u_row (
      .sample      (difference[y]),
      .coefficient (row_next[y])
    );

    always_ff @(posedge row_clk) begin
      row_parity[y] <= row_next[y][0][0];
    end

    for (genvar x = 0; x < 4; x++) begin : g_coefficient
      always_ff @(posedge row_clk) begin
        row_high[y][x] <= row_next[y][x][10:1];
      end

      assign row_coefficient[y][x] = {row_high[y][x], row_parity[y]};
    end
  end

  // vertical pass
  for (genvar x = 0; x < 4; x++) begin : g_column
    logic signed [10:0] column_sample [4];
    logic signed [12:0] column_result [4];

    for (genvar y = 0; y < 4; y++) begin : g_sample
      assign column_sample[y] = row_coefficient[y][x];
      assign column_next[y][x] = column_result[y];
    end

    hadamard4 #(
      .WIDTH (11)
    ) u_column (
      .sample      (column_sample),
      .coefficient (column_result)
    );
  end

  always_ff @(posedge column_clk) begin
    block_parity <= column_next[0][0][0];
  end

  for (genvar y = 0; y < 4; y++) begin : g_high_row
    for (genvar x = 0; x < 4; x++) begin : g_high
      always_ff @(posedge column_clk) begin
        column_high[y][x] <= column_next[y][x][12:1];
      end

      assign coefficient[y][x] = {column_high[y][x], block_parity};
    end
  end

  // absolute sums
  // The magnitude is the ones' complement and the sign bits join the adder
  // tree as carries, so no incrementer is built per coefficient. A 4x4 SATD
  // never exceeds 16320 (the transform scales the Frobenius norm by exactly 4),
  // so 14 bits hold each half. A sum of eight coefficients of one parity is
  // even, so its bit 0 is not stored.
  for (genvar y = 0; y < 4; y++) begin : g_magnitude_row
    for (genvar x = 0; x < 4; x++) begin : g_magnitude
      assign magnitude[y][x] = coefficient[y][x][11:0] ^ {12{coefficient[y][x][12]}};
      assign sign[y][x] = coefficient[y][x][12];
    end
  end

  assign upper_next = magnitude[0][0] + magnitude[0][1] + magnitude[0][2] + magnitude[0][3]
                    + magnitude[1][0] + magnitude[1][1] + magnitude[1][2] + magnitude[1][3]
                    + sign[0][0] + sign[0][1] + sign[0][2] + sign[0][3]
                    + sign[1][0] + sign[1][1] + sign[1][2] + sign[1][3];
  assign lower_next = magnitude[2][0] + magnitude[2][1] + magnitude[2][2] + magnitude[2][3]
                    + magnitude[3][0] + magnitude[3][1] + magnitude[3][2] + magnitude[3][3]
                    + sign[2][0] + sign[2][1] + sign[2][2] + sign[2][3]
                    + sign[3][0] + sign[3][1] + sign[3][2] + sign[3][3];

  always_ff @(posedge sum_clk) begin
    upper_sum <= upper_next[13:1];
    lower_sum <= lower_next[13:1];
  end

endmodule
