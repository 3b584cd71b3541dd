module cat_bbuf
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   wr_req,
  input  logic [5:0]             wr_addr,
  input  logic [BBUF_DATA_W-1:0] wr_data,
  output logic                   wr_gnt,

  input  logic [3:0]             rd_req,
  input  logic [3:0][5:0]        rd_addr,
  output logic [3:0]             rd_gnt,
  output logic [3:0]             rd_valid,
  output logic [BBUF_DATA_W-1:0] rd_data
);

  // fixed priority: the palette unit, then the input's write, then the other readers, so the next
  // block is complete in time for the palette unit's overlapped seeding
  logic palette_req;

  assign palette_req = rd_req[0];
  assign wr_gnt = wr_req & ~palette_req;

  always_comb begin
    rd_gnt[0] = rd_req[0];
    rd_gnt[1] = rd_req[1] & ~rd_req[0] & ~wr_req;
    rd_gnt[2] = rd_req[2] & ~|rd_req[1:0] & ~wr_req;
    rd_gnt[3] = rd_req[3] & ~|rd_req[2:0] & ~wr_req;
  end

  // memory pins
  logic       ram_ce;
  logic       ram_we;
  logic [5:0] ram_addr;

  assign ram_ce = wr_req | |rd_req;
  assign ram_we = wr_gnt;

  always_comb begin
    ram_addr = wr_addr;
    for (int client = 3; client >= 1; client--) begin
      if (rd_req[client]) begin
        ram_addr = rd_addr[client];
      end
    end
    if (wr_req) begin
      ram_addr = wr_addr;
    end
    if (rd_req[0]) begin
      ram_addr = rd_addr[0];
    end
  end

  // bits 255:240 of a word carry no pixel
  logic [255:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_wdata = {{(256 - BBUF_DATA_W){1'b0}}, wr_data};

  cat_sram_bbuf u_block_buffer (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign rd_data = ram_rdata[BBUF_DATA_W-1:0];

  // read word arrives two cycles after the grant
  logic [3:0] granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted  <= '0;
      rd_valid <= '0;
    end else begin
      granted  <= rd_gnt;
      rd_valid <= granted;
    end
  end

endmodule
