module cat_config
  import cataract_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output frame_cfg_t  cfg_regs,
  input  logic [15:0] status_frames,
  input  logic [15:0] status_palette_blocks,
  input  logic [15:0] status_string_blocks,
  input  logic        status_busy
);

  localparam logic [31:0] ID_VALUE = 32'h5343_4331;

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_ESC_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDR_ROW_BLOCKS    = 10'h002;
  localparam logic [9:0] ADDR_MAX_LINKS     = 10'h003;
  localparam logic [9:0] ADDR_STATUS        = 10'h004;
  localparam logic [9:0] ADDR_FRAMES        = 10'h005;
  localparam logic [9:0] ADDR_BLOCKS        = 10'h006;

  // port samples
  logic        aw_seen;
  logic        w_seen;
  logic        ar_seen;
  logic [9:0]  aw_addr;
  logic [11:0] w_data;
  logic [1:0]  w_strb;
  logic [9:0]  ar_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_seen <= 1'b0;
      w_seen  <= 1'b0;
      ar_seen <= 1'b0;
    end else begin
      aw_seen <= s_axil_awvalid;
      w_seen  <= s_axil_wvalid;
      ar_seen <= s_axil_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    aw_addr <= s_axil_awaddr[11:2];
    w_data  <= s_axil_wdata[11:0];
    w_strb  <= s_axil_wstrb[1:0];
    ar_addr <= s_axil_araddr[11:2];
  end

  // write channels
  // awready and wready rise together and only after both valids have been sampled, because the write
  // takes its address and data from the port samples of the cycle in which both transfer. a master in
  // reset may drop its valids in that cycle, so the write is done only if both samples of it are high
  logic write_ready;
  logic write_taken;
  logic write_done;

  assign write_done = write_taken & aw_seen & w_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready   <= 1'b0;
      write_taken   <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= aw_seen & w_seen & ~write_ready & ~write_taken & ~s_axil_bvalid;
      write_taken <= write_ready;
      if (write_done) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_bresp   = 2'b00;

  // read channels
  logic read_ready;
  logic read_taken;
  logic read_done;

  assign read_done = read_taken & ar_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready    <= 1'b0;
      read_taken    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready <= ar_seen & ~read_ready & ~read_taken & ~s_axil_rvalid;
      read_taken <= read_ready;
      if (read_done) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = 2'b00;

  // registers, with byte strobes
  logic [11:0] esc_threshold;
  logic [9:0]  row_blocks;
  logic [2:0]  max_links;

  always_ff @(posedge clk) begin
    if (rst) begin
      esc_threshold <= DEFAULT_ESC_THRESHOLD;
      row_blocks    <= DEFAULT_ROW_BLOCKS;
      max_links     <= DEFAULT_MAX_LINKS;
    end else if (write_done) begin
      if (aw_addr == ADDR_ESC_THRESHOLD) begin
        if (w_strb[0]) begin
          esc_threshold[7:0] <= w_data[7:0];
        end
        if (w_strb[1]) begin
          esc_threshold[11:8] <= w_data[11:8];
        end
      end
      if (aw_addr == ADDR_ROW_BLOCKS) begin
        if (w_strb[0]) begin
          row_blocks[7:0] <= w_data[7:0];
        end
        if (w_strb[1]) begin
          row_blocks[9:8] <= w_data[9:8];
        end
      end
      if (aw_addr == ADDR_MAX_LINKS && w_strb[0]) begin
        max_links <= w_data[2:0];
      end
    end
  end

  assign cfg_regs.esc_threshold = esc_threshold;
  assign cfg_regs.row_blocks    = row_blocks;
  assign cfg_regs.max_links     = max_links;

  // read data, taken before a write accepted in the same cycle lands
  logic [31:0] read_word;

  always_comb begin
    case (ar_addr)
      ADDR_ID:            read_word = ID_VALUE;
      ADDR_ESC_THRESHOLD: read_word = {20'd0, esc_threshold};
      ADDR_ROW_BLOCKS:    read_word = {22'd0, row_blocks};
      ADDR_MAX_LINKS:     read_word = {29'd0, max_links};
      ADDR_STATUS:        read_word = {31'd0, status_busy};
      ADDR_FRAMES:        read_word = {16'd0, status_frames};
      ADDR_BLOCKS:        read_word = {status_string_blocks, status_palette_blocks};
      default:            read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      s_axil_rdata <= read_word;
    end
  end

endmodule
