module candidate_rates (
  input  logic [639:0] scaled_cost,
  input  logic         compound,
  input  logic [2:0]   comp_mode_ctx,
  input  logic [2:0]   comp_ref_ctx,
  input  logic [2:0]   single_p1_ctx,
  input  logic [2:0]   single_p2_ctx,
  output logic [89:0]  rate
);

  // scaled cost of bit value v for probability i sits at 16 * (2i + v)
  logic [15:0] zero_cost [20];
  logic [15:0] one_cost [20];

  always_comb begin
    for (int index = 0; index < 20; index++) begin
      zero_cost[index] = scaled_cost[32 * index +: 16];
      one_cost[index] = scaled_cost[32 * index + 16 +: 16];
    end
  end

  // one of five costs by context
  logic [15:0] mode_zero;
  logic [15:0] mode_one;
  logic [15:0] ref_zero;
  logic [15:0] ref_one;
  logic [15:0] p1_zero;
  logic [15:0] p1_one;
  logic [15:0] p2_zero;
  logic [15:0] p2_one;

  always_comb begin
    case (comp_mode_ctx)
      3'd0: begin
        mode_zero = zero_cost[0];
        mode_one = one_cost[0];
      end
      3'd1: begin
        mode_zero = zero_cost[1];
        mode_one = one_cost[1];
      end
      3'd2: begin
        mode_zero = zero_cost[2];
        mode_one = one_cost[2];
      end
      3'd3: begin
        mode_zero = zero_cost[3];
        mode_one = one_cost[3];
      end
      default: begin
        mode_zero = zero_cost[4];
        mode_one = one_cost[4];
      end
    endcase
  end

  always_comb begin
    case (comp_ref_ctx)
      3'd0: begin
        ref_zero = zero_cost[5];
        ref_one = one_cost[5];
      end
      3'd1: begin
        ref_zero = zero_cost[6];
        ref_one = one_cost[6];
      end
      3'd2: begin
        ref_zero = zero_cost[7];
        ref_one = one_cost[7];
      end
      3'd3: begin
        ref_zero = zero_cost[8];
        ref_one = one_cost[8];
      end
      default: begin
        ref_zero = zero_cost[9];
        ref_one = one_cost[9];
      end
    endcase
  end

  always_comb begin
    case (single_p1_ctx)
      3'd0: begin
        p1_zero = zero_cost[10];
        p1_one = one_cost[10];
      end
      3'd1: begin
        p1_zero = zero_cost[11];
        p1_one = one_cost[11];
      end
      3'd2: begin
        p1_zero = zero_cost[12];
        p1_one = one_cost[12];
      end
      3'd3: begin
        p1_zero = zero_cost[13];
        p1_one = one_cost[13];
      end
      default: begin
        p1_zero = zero_cost[14];
        p1_one = one_cost[14];
      end
    endcase
  end

  always_comb begin
    case (single_p2_ctx)
      3'd0: begin
        p2_zero = zero_cost[15];
        p2_one = one_cost[15];
      end
      3'd1: begin
        p2_zero = zero_cost[16];
        p2_one = one_cost[16];
      end
      3'd2: begin
        p2_zero = zero_cost[17];
        p2_one = one_cost[17];
      end
      3'd3: begin
        p2_zero = zero_cost[18];
        p2_one = one_cost[18];
      end
      default: begin
        p2_zero = zero_cost[19];
        p2_one = one_cost[19];
      end
    endcase
  end

  // the compound flag is not coded when compound is disabled
  logic [15:0] single_flag;
  logic [16:0] reference_part;
  logic [17:0] last_rate;
  logic [17:0] golden_rate;
  logic [17:0] altref_rate;
  logic [17:0] compound0_rate;
  logic [17:0] compound1_rate;

  assign single_flag = compound ? mode_zero : 16'd0;
  assign reference_part = {1'b0, single_flag} + {1'b0, p1_one};
  assign last_rate = {2'b0, single_flag} + {2'b0, p1_zero};
  assign golden_rate = {1'b0, reference_part} + {2'b0, p2_zero};
  assign altref_rate = {1'b0, reference_part} + {2'b0, p2_one};
  assign compound0_rate = {2'b0, mode_one} + {2'b0, ref_zero};
  assign compound1_rate = {2'b0, mode_one} + {2'b0, ref_one};

  assign rate = {compound1_rate, compound0_rate, altref_rate, golden_rate, last_rate};

endmodule
