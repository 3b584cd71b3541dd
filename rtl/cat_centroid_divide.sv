module cat_centroid_divide (
  input  logic [5:0] remainder,
  input  logic [1:0] dividend,
  input  logic [6:0] count,
  input  logic [7:0] triple,
  output logic [5:0] remainder_next,
  output logic [1:0] quotient
);

  logic [7:0] partial;
  logic [8:0] minus_one;
  logic [8:0] minus_two;
  logic [8:0] minus_three;

  // one radix-4 digit, the three multiples tried side by side
  assign partial = {remainder, dividend};
  assign minus_one = {1'b0, partial} - {2'b00, count};
  assign minus_two = {1'b0, partial} - {1'b0, count, 1'b0};
  assign minus_three = {1'b0, partial} - {1'b0, triple};

  always_comb begin
    if (!minus_three[8]) begin
      quotient = 2'd3;
      remainder_next = minus_three[5:0];
    end
    else if (!minus_two[8]) begin
      quotient = 2'd2;
      remainder_next = minus_two[5:0];
    end
    else if (!minus_one[8]) begin
      quotient = 2'd1;
      remainder_next = minus_one[5:0];
    end
    else begin
      quotient = 2'd0;
      remainder_next = partial[5:0];
    end
  end

endmodule
