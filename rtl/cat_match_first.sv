module cat_match_first #(
  parameter int WIDTH = 61
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] above,
  output logic             any
);

  // prefix or over the lower bits, log depth
  logic [WIDTH-1:0] covered;

  always_comb begin
    covered = request;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      covered = covered | (covered << shift);
    end
  end

  assign above = covered << 1;
  assign grant = request & ~above;
  assign any = |request;

endmodule
