module cataract
  import cataract_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,

  input  logic [119:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tuser,

  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst;
  logic cfg_rst;

  cat_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  cat_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // configuration
  frame_cfg_t   cfg_regs;
  frame_cfg_t   frame_cfg;
  logic [15:0]  status_frames;
  logic [15:0]  status_palette_blocks;
  logic [15:0]  status_string_blocks;
  logic         status_busy;

  cat_config u_config (
    .clk                   (cfg_clk),
    .rst                   (cfg_rst),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .cfg_regs              (cfg_regs),
    .status_frames         (status_frames),
    .status_palette_blocks (status_palette_blocks),
    .status_string_blocks  (status_string_blocks),
    .status_busy           (status_busy)
  );

  // interval control
  logic   advance;
  block_t in_blk;
  block_t blk_s1;
  block_t blk_s2;
  block_t blk_s3;
  block_t blk_s4;
  logic   reopen;
  logic   clear_start;
  logic   clear_busy;
  logic   pal_done;
  logic   seeds_ready;
  logic   idx_done;
  logic   match_done;
  logic   mode_done;
  logic   pack_done;
  logic   coded_valid;
  logic   coded_string;
  logic   frame_sent;

  cat_pipe_ctrl u_ctrl (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .in_blk                (in_blk),
    .pal_done              (pal_done),
    .seeds_ready           (seeds_ready),
    .idx_done              (idx_done),
    .match_done            (match_done),
    .mode_done             (mode_done),
    .pack_done             (pack_done),
    .clear_busy            (clear_busy),
    .cfg_regs              (cfg_regs),
    .coded_valid           (coded_valid),
    .coded_string          (coded_string),
    .frame_sent            (frame_sent),
    .advance               (advance),
    .blk_s1                (blk_s1),
    .blk_s2                (blk_s2),
    .blk_s3                (blk_s3),
    .blk_s4                (blk_s4),
    .frame_cfg             (frame_cfg),
    .clear_start           (clear_start),
    .reopen                (reopen),
    .status_frames         (status_frames),
    .status_palette_blocks (status_palette_blocks),
    .status_string_blocks  (status_string_blocks),
    .status_busy           (status_busy)
  );

  // block buffer and its clients
  logic                   wr_req;
  logic [5:0]             wr_addr;
  logic [BBUF_DATA_W-1:0] wr_data;
  logic                   wr_gnt;
  logic                   palette_req;
  logic [5:0]             palette_addr;
  logic                   palette_gnt;
  logic                   palette_valid;
  logic                   match_req;
  logic                   match_ahead;
  logic [5:0]             match_addr;
  logic                   match_gnt;
  logic                   match_valid;
  logic [BBUF_DATA_W-1:0] rd_data;

  cat_bbuf u_bbuf (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_gnt        (wr_gnt),
    .palette_req   (palette_req),
    .palette_addr  (palette_addr),
    .palette_gnt   (palette_gnt),
    .palette_valid (palette_valid),
    .match_req     (match_req),
    .match_ahead   (match_ahead),
    .match_addr    (match_addr),
    .match_gnt     (match_gnt),
    .match_valid   (match_valid),
    .rd_data       (rd_data)
  );

  // stage 0
  cat_input u_input (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .reopen        (reopen),
    .advance       (advance),
    .in_blk        (in_blk),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_gnt        (wr_gnt)
  );

  // stage 1: palette unit
  palette_t pal_result;

  cat_palette u_palette (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .advance     (advance),
    .frame_cfg   (frame_cfg),
    .in_blk      (in_blk),
    .rd_req      (palette_req),
    .rd_addr     (palette_addr),
    .rd_gnt      (palette_gnt),
    .rd_valid    (palette_valid),
    .rd_data     (rd_data),
    .pal_result  (pal_result),
    .seeds_ready (seeds_ready),
    .done        (pal_done)
  );

  // stage registers behind one gate, loaded at each advance
  // copies alternate between complemented and true storage
  logic      stage_clk;
  palette_t  pal_s2_n;
  palette_t  pal_s2;
  palette_t  pal_s3;
  palette_t  pal_s4_n;
  palette_t  pal_s4;
  runs_t     runs_result;
  runs_t     runs_s3_n;
  runs_t     runs_s3;
  runs_t     runs_s4;
  tokens_t   tok_result;
  tokens_t   tok_s3_n;
  tokens_t   tok_s3;
  tokens_t   tok_s4;
  decision_t dec_result;
  decision_t dec_s4;
  logic [7:0][7:0][PIXEL_W-1:0] source_s2;
  logic [7:0][7:0][PIXEL_W-1:0] source_s3;
  logic [7:0][7:0][PIXEL_W-1:0] source_s4_n;
  logic [7:0][7:0][PIXEL_W-1:0] source_s4;

  cat_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (advance),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // the copies alternate between complemented and true storage, so that no inverter stands between them
  always_ff @(posedge stage_clk) begin
    pal_s2_n  <= ~pal_result;
    pal_s3    <= ~pal_s2_n;
    pal_s4_n  <= ~pal_s3;
    runs_s3_n <= ~runs_result;
    runs_s4   <= ~runs_s3_n;
    tok_s3_n  <= ~tok_result;
    tok_s4    <= ~tok_s3_n;
    dec_s4    <= dec_result;

    // source block for the write-back and the packer, which then never read the block buffer
    source_s3   <= source_s2;
    source_s4_n <= ~source_s3;
  end

  assign pal_s2    = ~pal_s2_n;
  assign pal_s4    = ~pal_s4_n;
  assign runs_s3   = ~runs_s3_n;
  assign tok_s3    = ~tok_s3_n;
  assign source_s4 = ~source_s4_n;

  // stage 2: index-map coder
  cat_indexmap u_indexmap (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .advance     (advance),
    .blk         (blk_s2),
    .pal         (pal_s2),
    .runs_result (runs_result),
    .done        (idx_done)
  );

  // stages 1 and 2: string matcher, with the history, head and chain banks
  logic         wb_valid;
  logic [3:0]   wb_index;
  logic [119:0] wb_pixels;

  cat_matcher u_matcher (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .frame_cfg    (frame_cfg),
    .blk_s1       (blk_s1),
    .blk_s2       (blk_s2),
    .blk_s3       (blk_s3),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .rd_req       (match_req),
    .rd_ahead     (match_ahead),
    .rd_addr      (match_addr),
    .rd_gnt       (match_gnt),
    .rd_valid     (match_valid),
    .rd_data      (rd_data),
    .wb_valid     (wb_valid),
    .wb_index     (wb_index),
    .wb_pixels    (wb_pixels),
    .source_block (source_s2),
    .tok_result   (tok_result),
    .done         (match_done)
  );

  // stage 3: mode decision, predictor and reconstruction
  cat_mode u_mode (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .frame_cfg    (frame_cfg),
    .blk          (blk_s3),
    .pal          (pal_s3),
    .runs         (runs_s3),
    .tok          (tok_s3),
    .source       (source_s3),
    .wb_valid     (wb_valid),
    .wb_index     (wb_index),
    .wb_pixels    (wb_pixels),
    .dec_result   (dec_result),
    .coded_valid  (coded_valid),
    .coded_string (coded_string),
    .done         (mode_done)
  );

  // stage 4: packer
  cat_packer u_packer (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .blk           (blk_s4),
    .pal           (pal_s4),
    .runs          (runs_s4),
    .tok           (tok_s4),
    .dec           (dec_s4),
    .source        (source_s4),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .frame_sent    (frame_sent),
    .done          (pack_done)
  );

endmodule
