module ring_row_end #(
  parameter bit CARRY_TAG = 1'b0
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         rd_valid_in,
  input  logic [15:0]  rd_tag_in,
  input  logic [255:0] data_in,

  output logic         data_valid_out,
  output logic [15:0]  data_tag_out,
  output logic [255:0] data_out
);

  // read command of the last two columns
  logic rd_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_valid_in;
    end
  end

  // row data, with columns 8 and 9 already joined by their taps
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

  // beat valid and tag, aligned with the data
  if (CARRY_TAG) begin : gen_tag
    logic        read_clk;
    logic [15:0] rd_tag;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (rd_valid_in),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      rd_tag <= rd_tag_in;
    end

    always_ff @(posedge data_clk) begin
      data_tag_out <= rd_tag;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        data_valid_out <= 1'b0;
      end else begin
        data_valid_out <= rd_valid;
      end
    end
  end else begin : gen_no_tag
    assign data_tag_out = '0;
    assign data_valid_out = 1'b0;
  end

endmodule
