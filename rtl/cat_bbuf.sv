module cat_bbuf
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   wr_req,
  input  logic [5:0]             wr_addr,
  input  logic [BBUF_DATA_W-1:0] wr_data,
  output logic                   wr_gnt,

  input  logic                   palette_req,
  input  logic [5:0]             palette_addr,
  output logic                   palette_gnt,
  output logic                   palette_valid,

  input  logic                   match_req,
  input  logic                   match_ahead,
  input  logic [5:0]             match_addr,
  output logic                   match_gnt,
  output logic                   match_valid,

  output logic [BBUF_DATA_W-1:0] rd_data
);

  // The palette unit comes first and is never refused, so its reads keep their place in its pass
  // schedule. The matcher's rows for the parse come next, ahead of the input's writes, so the compare
  // source is complete at a fixed cycle whatever the input does. The hash rows come last.
  logic match_first;

  assign match_first = match_req & match_ahead;

  assign palette_gnt = palette_req;
  assign wr_gnt = wr_req & ~palette_req & ~match_first;
  assign match_gnt = match_req & ~palette_req & (match_ahead | ~wr_req);

  // memory pins
  logic       ram_ce;
  logic       ram_we;
  logic [5:0] ram_addr;

  assign ram_ce = palette_gnt | wr_gnt | match_gnt;
  assign ram_we = wr_gnt;

  always_comb begin
    ram_addr = wr_addr;
    if (match_gnt) begin
      ram_addr = match_addr;
    end
    if (palette_gnt) begin
      ram_addr = palette_addr;
    end
  end

  // bits 255:240 of a word carry no pixel
  logic [255:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_wdata = {{(256 - BBUF_DATA_W){1'b0}}, wr_data};

  cat_sram_bbuf u_block_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  assign rd_data = ram_rdata[BBUF_DATA_W-1:0];

  // read word arrives two cycles after the grant
  logic palette_granted;
  logic match_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      palette_granted <= 1'b0;
      match_granted   <= 1'b0;
      palette_valid   <= 1'b0;
      match_valid     <= 1'b0;
    end else begin
      palette_granted <= palette_gnt;
      match_granted   <= match_gnt;
      palette_valid   <= palette_granted;
      match_valid     <= match_granted;
    end
  end

endmodule
