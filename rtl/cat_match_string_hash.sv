module cat_match_string_hash (
  input  logic [119:0] string_pixels,
  output logic [14:0]  hash
);

  // fold each pixel to 15 bits, then rotate by its place in the string
  logic [3:0][14:0] upper;
  logic [3:0][14:0] folded;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      upper[k] = string_pixels[30*k + 15 +: 15];
      folded[k] = string_pixels[30*k +: 15] ^ {upper[k][7:0], upper[k][14:8]};
    end
  end

  assign hash = folded[0]
              ^ {folded[1][10:0], folded[1][14:11]}
              ^ {folded[2][6:0], folded[2][14:7]}
              ^ {folded[3][2:0], folded[3][14:3]};

endmodule
