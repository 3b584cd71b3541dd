module cat_sad
  import cataract_pkg::*;
(
  input  logic        clk,
  input  pixel_t      pixel,
  input  pixel_t      centroid,
  output logic [11:0] distance
);

  logic [2:0][10:0] difference;
  logic [2:0][9:0]  folded;
  logic [2:0]       negative;

  // component differences
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      difference[c] = {1'b0, pixel[10*c +: 10]} - {1'b0, centroid[10*c +: 10]};
      negative[c] = difference[c][10];
      folded[c] = difference[c][9:0] ^ {10{negative[c]}};
    end
  end

  // the +1 of each negation is added with the three magnitudes, so one adder tree covers both
  always_ff @(posedge clk) begin
    distance <= 12'(folded[0]) + 12'(folded[1]) + 12'(folded[2]) + 12'(negative[0]) + 12'(negative[1]) + 12'(negative[2]);
  end

endmodule
