module cat_sram_pred (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [4:0]   addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic         ram_clk;
  logic         read_clk;
  logic [45:0] rd_out;
  logic         read_pending;

  // the macro sees a clock edge only in a cycle with an access
  cat_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ce),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_32x46 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rd_out)
  );

  // the macro drives unknown data after a cycle without a read, so the word is registered at once
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  cat_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= rd_out;
  end

endmodule
