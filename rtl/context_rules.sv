module context_rules (
  input  logic       above_valid,
  input  logic [2:0] above_code,
  input  logic       left_valid,
  input  logic [2:0] left_code,
  input  logic [1:0] fixed_ref,
  output logic [2:0] comp_mode_ctx,
  output logic [2:0] comp_ref_ctx,
  output logic [2:0] single_p1_ctx,
  output logic [2:0] single_p2_ctx
);

  localparam logic [1:0] REF_LAST = 2'd0;
  localparam logic [1:0] REF_GOLDEN = 2'd1;
  localparam logic [1:0] REF_ALTREF = 2'd2;

  // variable references in the order last, golden, altref
  logic [1:0] var0_ref;
  logic [1:0] var1_ref;

  assign var0_ref = (fixed_ref == REF_LAST) ? REF_GOLDEN : REF_LAST;
  assign var1_ref = (fixed_ref == REF_ALTREF) ? REF_GOLDEN : REF_ALTREF;

  // above neighbor
  logic       above_compound;
  logic [1:0] above_ref;
  logic       above_is_fixed;
  logic       above_is_var0;
  logic       above_is_var1;
  logic       above_single_last;
  logic       above_single_golden;
  logic       above_single_altref;
  logic       above_has_last;
  logic       above_has_golden;

  assign above_compound = (above_code == 3'd3) || (above_code == 3'd4);
  assign above_ref = !above_compound ? above_code[1:0] : (above_code == 3'd3) ? var0_ref : var1_ref;
  assign above_is_fixed = above_ref == fixed_ref;
  assign above_is_var0 = above_ref == var0_ref;
  assign above_is_var1 = above_ref == var1_ref;
  assign above_single_last = !above_compound && (above_ref == REF_LAST);
  assign above_single_golden = !above_compound && (above_ref == REF_GOLDEN);
  assign above_single_altref = !above_compound && (above_ref == REF_ALTREF);
  assign above_has_last = (above_ref == REF_LAST) || (above_compound && (fixed_ref == REF_LAST));
  assign above_has_golden = (above_ref == REF_GOLDEN) || (above_compound && (fixed_ref == REF_GOLDEN));

  // left neighbor
  logic       left_compound;
  logic [1:0] left_ref;
  logic       left_is_fixed;
  logic       left_is_var0;
  logic       left_is_var1;
  logic       left_single_last;
  logic       left_single_golden;
  logic       left_single_altref;
  logic       left_has_last;
  logic       left_has_golden;

  assign left_compound = (left_code == 3'd3) || (left_code == 3'd4);
  assign left_ref = !left_compound ? left_code[1:0] : (left_code == 3'd3) ? var0_ref : var1_ref;
  assign left_is_fixed = left_ref == fixed_ref;
  assign left_is_var0 = left_ref == var0_ref;
  assign left_is_var1 = left_ref == var1_ref;
  assign left_single_last = !left_compound && (left_ref == REF_LAST);
  assign left_single_golden = !left_compound && (left_ref == REF_GOLDEN);
  assign left_single_altref = !left_compound && (left_ref == REF_ALTREF);
  assign left_has_last = (left_ref == REF_LAST) || (left_compound && (fixed_ref == REF_LAST));
  assign left_has_golden = (left_ref == REF_GOLDEN) || (left_compound && (fixed_ref == REF_GOLDEN));

  // the single and the compound one of a mixed pair
  logic single_is_var1;
  logic single_last;
  logic single_golden;
  logic single_altref;
  logic pair_compound_var1;
  logic pair_compound_has_last;
  logic pair_compound_has_golden;

  assign single_is_var1 = above_compound ? left_is_var1 : above_is_var1;
  assign single_last = above_compound ? left_single_last : above_single_last;
  assign single_golden = above_compound ? left_single_golden : above_single_golden;
  assign single_altref = above_compound ? left_single_altref : above_single_altref;
  assign pair_compound_var1 = above_compound ? above_is_var1 : left_is_var1;
  assign pair_compound_has_last = above_compound ? above_has_last : left_has_last;
  assign pair_compound_has_golden = above_compound ? above_has_golden : left_has_golden;

  // the only available neighbor
  logic edge_compound;
  logic edge_is_fixed;
  logic edge_is_var1;
  logic edge_single_last;
  logic edge_single_golden;
  logic edge_has_last;
  logic edge_has_golden;

  assign edge_compound = above_valid ? above_compound : left_compound;
  assign edge_is_fixed = above_valid ? above_is_fixed : left_is_fixed;
  assign edge_is_var1 = above_valid ? above_is_var1 : left_is_var1;
  assign edge_single_last = above_valid ? above_single_last : left_single_last;
  assign edge_single_golden = above_valid ? above_single_golden : left_single_golden;
  assign edge_has_last = above_valid ? above_has_last : left_has_last;
  assign edge_has_golden = above_valid ? above_has_golden : left_has_golden;

  logic both_valid;
  logic both_single;
  logic both_compound;
  logic same_ref;

  assign both_valid = above_valid && left_valid;
  assign both_single = !above_compound && !left_compound;
  assign both_compound = above_compound && left_compound;
  assign same_ref = above_ref == left_ref;

  // comp_mode
  always_comb begin
    if (both_valid) begin
      if (both_single) begin
        comp_mode_ctx = {2'd0, above_is_fixed ^ left_is_fixed};
      end else if (both_compound) begin
        comp_mode_ctx = 3'd4;
      end else begin
        comp_mode_ctx = above_compound ? {2'd1, left_is_fixed} : {2'd1, above_is_fixed};
      end
    end else if (above_valid || left_valid) begin
      comp_mode_ctx = edge_compound ? 3'd3 : {2'd0, edge_is_fixed};
    end else begin
      comp_mode_ctx = 3'd1;
    end
  end

  // comp_ref
  always_comb begin
    if (both_valid) begin
      if (above_is_var1 && left_is_var1) begin
        comp_ref_ctx = 3'd0;
      end else if (both_single) begin
        if ((above_is_fixed && left_is_var0) || (left_is_fixed && above_is_var0)) begin
          comp_ref_ctx = 3'd4;
        end else begin
          comp_ref_ctx = same_ref ? 3'd3 : 3'd1;
        end
      end else if (both_compound) begin
        comp_ref_ctx = same_ref ? 3'd4 : 3'd2;
      end else if (pair_compound_var1 && !single_is_var1) begin
        comp_ref_ctx = 3'd1;
      end else if (single_is_var1 && !pair_compound_var1) begin
        comp_ref_ctx = 3'd2;
      end else begin
        comp_ref_ctx = 3'd4;
      end
    end else if (above_valid || left_valid) begin
      if (edge_is_var1) begin
        comp_ref_ctx = 3'd0;
      end else begin
        comp_ref_ctx = edge_compound ? 3'd4 : 3'd3;
      end
    end else begin
      comp_ref_ctx = 3'd2;
    end
  end

  // single_ref_p1
  always_comb begin
    if (both_valid) begin
      if (both_compound) begin
        single_p1_ctx = (above_has_last || left_has_last) ? 3'd2 : 3'd1;
      end else if (both_single) begin
        single_p1_ctx = {above_single_last && left_single_last, above_single_last ^ left_single_last, 1'b0};
      end else if (single_last) begin
        single_p1_ctx = pair_compound_has_last ? 3'd4 : 3'd3;
      end else begin
        single_p1_ctx = {2'd0, pair_compound_has_last};
      end
    end else if (above_valid || left_valid) begin
      if (edge_compound) begin
        single_p1_ctx = edge_has_last ? 3'd2 : 3'd1;
      end else begin
        single_p1_ctx = edge_single_last ? 3'd4 : 3'd0;
      end
    end else begin
      single_p1_ctx = 3'd2;
    end
  end

  // single_ref_p2
  always_comb begin
    if (both_valid) begin
      if (both_compound) begin
        if (above_code != left_code) begin
          single_p2_ctx = 3'd2;
        end else begin
          single_p2_ctx = (above_has_golden || left_has_golden) ? 3'd3 : 3'd0;
        end
      end else if (both_single) begin
        if (above_single_last && left_single_last) begin
          single_p2_ctx = 3'd3;
        end else if (above_single_last) begin
          single_p2_ctx = left_single_golden ? 3'd4 : 3'd0;
        end else if (left_single_last) begin
          single_p2_ctx = above_single_golden ? 3'd4 : 3'd0;
        end else begin
          single_p2_ctx = {above_single_golden && left_single_golden, above_single_golden ^ left_single_golden, 1'b0};
        end
      end else if (single_golden) begin
        single_p2_ctx = pair_compound_has_golden ? 3'd4 : 3'd3;
      end else if (single_altref) begin
        single_p2_ctx = {2'd0, pair_compound_has_golden};
      end else begin
        single_p2_ctx = pair_compound_has_golden ? 3'd3 : 3'd1;
      end
    end else if (above_valid || left_valid) begin
      if (edge_compound) begin
        single_p2_ctx = edge_has_golden ? 3'd3 : 3'd0;
      end else if (edge_single_last) begin
        single_p2_ctx = 3'd2;
      end else begin
        single_p2_ctx = edge_single_golden ? 3'd4 : 3'd0;
      end
    end else begin
      single_p2_ctx = 3'd2;
    end
  end

endmodule
