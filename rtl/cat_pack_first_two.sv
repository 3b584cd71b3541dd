module cat_pack_first_two #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second
);

  localparam int LEVELS = $clog2(WIDTH);

  // prefix of "any set" and "at least two set", combined over doubling spans
  logic [LEVELS:0][WIDTH-1:0] any;
  logic [LEVELS:0][WIDTH-1:0] two;

  assign any[0] = bits;
  assign two[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_join
        assign any[level+1][i] = any[level][i] | any[level][i-SPAN];
        assign two[level+1][i] = two[level][i] | two[level][i-SPAN] | (any[level][i] & any[level][i-SPAN]);
      end else begin : g_pass
        assign any[level+1][i] = any[level][i];
        assign two[level+1][i] = two[level][i];
      end
    end
  end

  assign first[0]  = bits[0];
  assign second[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_pick
    assign first[i]  = bits[i] & ~any[LEVELS][i-1];
    assign second[i] = bits[i] & any[LEVELS][i-1] & ~two[LEVELS][i-1];
  end

endmodule
