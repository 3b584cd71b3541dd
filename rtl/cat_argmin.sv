module cat_argmin (
  input  logic [7:0][11:0] distance,
  input  logic [11:0]      threshold,
  output logic [7:0]       nearest,
  output logic             escape
);

  localparam int PAIRS = 28;

  logic [PAIRS-1:0] lower_wins;
  logic [7:0]       beyond;

  function automatic int pair_index(input int lower, input int upper);
    return lower * (15 - lower) / 2 + upper - lower - 1;
  endfunction

  // one comparator per pair, ties to the lower index
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        lower_wins[pair_index(j, k)] = distance[j] <= distance[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      nearest[k] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < k) begin
          nearest[k] &= ~lower_wins[pair_index(j, k)];
        end
        else if (j > k) begin
          nearest[k] &= lower_wins[pair_index(k, j)];
        end
      end
    end
  end

  // the nearest centroid exceeds the threshold only when every centroid does
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beyond[k] = distance[k] > threshold;
    end
  end

  assign escape = &beyond;

endmodule
