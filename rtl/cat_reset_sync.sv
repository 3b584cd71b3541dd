module cat_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] sync_n;

  // two stages, released on the clock
  always_ff @(posedge clk) begin
    sync_n <= {sync_n[0], rst_n_in};
  end

  // the tester drives the reset pin directly in scan mode
  assign rst = scan_mode ? ~rst_n_in : ~sync_n[1];

endmodule
