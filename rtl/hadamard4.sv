module hadamard4 #(
  parameter int WIDTH = 9
) (
  input  logic signed [WIDTH-1:0] sample [4],
  output logic signed [WIDTH+1:0] coefficient [4]
);

  logic signed [WIDTH:0] sum01;
  logic signed [WIDTH:0] sum23;
  logic signed [WIDTH:0] difference01;
  logic signed [WIDTH:0] difference23;

  assign sum01 = sample[0] + sample[1];
  assign sum23 = sample[2] + sample[3];
  assign difference01 = sample[0] - sample[1];
  assign difference23 = sample[2] - sample[3];

  assign coefficient[0] = sum01 + sum23;
  assign coefficient[1] = sum01 - sum23;
  assign coefficient[2] = difference01 - difference23;
  assign coefficient[3] = difference01 + difference23;

endmodule
