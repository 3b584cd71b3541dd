module cat_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_enable,
  output logic gated_clk
);

  // reset opens the gate so that gated registers see the synchronous reset
  logic open;

  assign open = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
