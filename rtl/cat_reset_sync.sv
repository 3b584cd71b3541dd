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

  // in scan mode the synchronizer flops shift test data, so their output is bypassed and the reset held off
  assign rst = ~sync_n[1] & ~scan_mode;

endmodule
