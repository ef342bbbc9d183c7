module fixed_width_product (
  input  logic        clk,
  input  logic [15:0] lambda,
  input  logic [15:0] bit_cost,
  output logic [15:0] product
);

  // partial products of weight 2^16 and above, in four groups of rows
  logic [15:0] row_group [4];
  logic [4:0]  half_column;
  logic [3:0]  compensation;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      row_group[group] = 16'd0;
    end
    for (int row = 1; row < 16; row++) begin
      row_group[row % 4] = row_group[row % 4] + (bit_cost[row] ? (lambda >> (16 - row)) : 16'd0);
    end
  end

  // compensation bias from the column of weight 2^15
  always_comb begin
    half_column = 5'd0;
    for (int row = 0; row < 16; row++) begin
      half_column = half_column + {4'd0, bit_cost[row] & lambda[15 - row]};
    end
  end

  assign compensation = 4'((half_column + 5'd4) >> 1);

  // group sums
  logic [15:0] group_sum [4];

  always_ff @(posedge clk) begin
    group_sum[0] <= row_group[0] + {12'd0, compensation};
    group_sum[1] <= row_group[1];
    group_sum[2] <= row_group[2];
    group_sum[3] <= row_group[3];
  end

  assign product = (group_sum[0] + group_sum[1]) + (group_sum[2] + group_sum[3]);

endmodule
