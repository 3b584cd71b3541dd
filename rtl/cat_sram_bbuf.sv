module cat_sram_bbuf (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] rd_out;
  logic         read_pending;

  fakeram7_64x256 u_ram (
    .clk     (clk),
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

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= rd_out;
    end
  end

endmodule
