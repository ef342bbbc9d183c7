module best_candidate (
  input  logic [124:0] cost,
  input  logic         compound,
  output logic [2:0]   winner,
  output logic [24:0]  winner_cost
);

  logic [24:0] candidate_cost [5];

  always_comb begin
    for (int code = 0; code < 5; code++) begin
      candidate_cost[code] = cost[25 * code +: 25];
    end
  end

  // all pairs at once to keep the compare one level deep
  logic [4:0] beats [5];

  always_comb begin
    for (int code = 0; code < 5; code++) begin
      beats[code][code] = 1'b1;
    end
    for (int code = 0; code < 5; code++) begin
      for (int other = code + 1; other < 5; other++) begin
        beats[code][other] = candidate_cost[code] <= candidate_cost[other];
        beats[other][code] = !beats[code][other];
      end
    end
  end

  // compound candidates neither win nor block when compound is disabled
  logic [4:0] wins;

  assign wins[0] = beats[0][1] && beats[0][2] && (!compound || (beats[0][3] && beats[0][4]));
  assign wins[1] = beats[1][0] && beats[1][2] && (!compound || (beats[1][3] && beats[1][4]));
  assign wins[2] = beats[2][0] && beats[2][1] && (!compound || (beats[2][3] && beats[2][4]));
  assign wins[3] = compound && beats[3][0] && beats[3][1] && beats[3][2] && beats[3][4];
  assign wins[4] = compound && beats[4][0] && beats[4][1] && beats[4][2] && beats[4][3];

  always_comb begin
    winner = 3'd0;
    winner_cost = 25'd0;
    for (int code = 0; code < 5; code++) begin
      if (wins[code]) begin
        winner = 3'(code);
      end
      winner_cost = winner_cost | (candidate_cost[code] & {25{wins[code]}});
    end
  end

endmodule
