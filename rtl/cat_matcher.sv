module cat_matcher
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  frame_cfg_t             frame_cfg,
  input  block_t                 blk_s1,
  input  block_t                 blk_s2,
  input  block_t                 blk_s3,
  input  logic                   clear_start,
  output logic                   clear_busy,
  output logic                   rd_req,
  output logic                   rd_ahead,
  output logic [5:0]             rd_addr,
  input  logic                   rd_gnt,
  input  logic                   rd_valid,
  input  logic [BBUF_DATA_W-1:0] rd_data,
  input  logic                   wb_valid,
  input  logic [3:0]             wb_index,
  input  logic [119:0]           wb_pixels,
  output logic [7:0][7:0][PIXEL_W-1:0] source_block,
  output tokens_t                tok_result,
  output logic                   done
);

  // block buffer reads
  logic              source_load;
  logic [2:0]        source_row;
  logic [3:0]        source_rows;
  logic [60:0][14:0] block_hashes;
  logic              fetch_done;

  cat_match_fetch u_fetch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (advance),
    .blk_s1         (blk_s1),
    .blk_s2         (blk_s2),
    .rd_req         (rd_req),
    .rd_ahead       (rd_ahead),
    .rd_addr        (rd_addr),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .source_load    (source_load),
    .source_row     (source_row),
    .source_rows    (source_rows),
    .hashes         (block_hashes),
    .done           (fetch_done)
  );

  // cycles since the advance
  localparam int ELAPSED_W = $clog2(BLOCK_INTERVAL + 1);

  logic [ELAPSED_W-1:0] elapsed;

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= '1;
    end else if (advance) begin
      elapsed <= ELAPSED_W'(1);
    end else if (elapsed != '1) begin
      elapsed <= elapsed + ELAPSED_W'(1);
    end
  end

  // stage 2 lookups
  logic [1:0]        lookup_ce;
  logic [1:0][7:0]   lookup_addr;
  logic [1:0][63:0]  head_rdata;
  logic [60:0][11:0] entry_position;
  logic [60:0][3:0]  string_check;
  logic [60:0]       entry_usable;
  logic [60:0]       entry_equal;
  logic [60:0]       resolved;
  logic              lookup_done;

  cat_match_lookup #(.ELAPSED_W(ELAPSED_W)) u_lookup (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (advance),
    .blk            (blk_s2),
    .next_valid     (blk_s1.valid),
    .elapsed        (elapsed),
    .hashes         (block_hashes),
    .head_ce        (lookup_ce),
    .head_addr      (lookup_addr),
    .head_rdata     (head_rdata),
    .entry_position (entry_position),
    .string_check   (string_check),
    .entry_usable   (entry_usable),
    .entry_equal    (entry_equal),
    .resolved       (resolved),
    .lookup_done    (lookup_done)
  );

  // stage 2 parse
  logic [3:0][63:0]  chain_rdata;
  logic [3:0]        walk_ce;
  logic [7:0]        walk_addr;
  logic              chain_busy;
  logic [3:0]        compare_ce;
  logic [3:0][7:0]   compare_addr;
  logic [3:0][127:0] history_rdata;
  logic [5:0]        beat_source;
  logic [3:0]        beat_rotate;
  logic [7:0]        beat_equal;
  logic              history_hold;
  logic              parse_done;

  cat_match_parse u_parse (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .advance            (advance),
    .blk                (blk_s2),
    .max_links          (frame_cfg.max_links),
    .entry_position     (entry_position),
    .string_check       (string_check),
    .entry_usable       (entry_usable),
    .entry_equal        (entry_equal),
    .resolved           (resolved),
    .source_rows        (source_rows),
    .chain_rdata        (chain_rdata),
    .chain_ce           (walk_ce),
    .chain_addr         (walk_addr),
    .chain_busy         (chain_busy),
    .history_ce         (compare_ce),
    .history_addr       (compare_addr),
    .beat_source        (beat_source),
    .beat_rotate        (beat_rotate),
    .beat_equal         (beat_equal),
    .history_hold       (history_hold),
    .tokens             (tok_result),
    .done               (parse_done)
  );

  cat_match_compare u_compare (
    .clk           (clk),
    .scan_en       (scan_en),
    .source_load   (source_load),
    .source_row    (source_row),
    .source_data   (rd_data),
    .beat_source   (beat_source),
    .beat_rotate   (beat_rotate),
    .history_rdata (history_rdata),
    .beat_equal    (beat_equal),
    .source        (source_block)
  );

  // stage 3 write-back and inserts
  logic             history_write;
  logic [7:0]       history_write_addr;
  logic [3:0][127:0] history_write_data;
  logic             insert_ce;
  logic             insert_we;
  logic [7:0]       insert_addr;
  logic [63:0]      insert_wdata;
  logic [3:0]       link_ce;
  logic [3:0][7:0]  link_addr;
  logic [3:0][63:0] link_wdata;
  logic             insert_done;

  cat_match_insert u_insert (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .advance            (advance),
    .blk                (blk_s3),
    .lookup_done        (lookup_done),
    .wb_valid           (wb_valid),
    .wb_index           (wb_index),
    .wb_pixels          (wb_pixels),
    .history_hold       (history_hold),
    .history_write      (history_write),
    .history_write_addr (history_write_addr),
    .history_write_data (history_write_data),
    .head_ce            (insert_ce),
    .head_we            (insert_we),
    .head_addr          (insert_addr),
    .head_wdata         (insert_wdata),
    .head_rdata         (head_rdata[0]),
    .chain_busy         (chain_busy),
    .chain_ce           (link_ce),
    .chain_addr         (link_addr),
    .chain_wdata        (link_wdata),
    .done               (insert_done)
  );

  // head table sweep at frame start
  logic       clear_active;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_busy = clear_start | clear_active;

  // history banks, a whole row written at once
  logic [3:0]      history_ce;
  logic [3:0]      history_we;
  logic [3:0][7:0] history_addr;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      history_we[bank] = history_write;
      history_ce[bank] = compare_ce[bank] | history_write;
      history_addr[bank] = history_write ? history_write_addr : compare_addr[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & history_write) begin
      assert (compare_ce == 4'b0000)
      else $error("history row of block %0d written while a compare reads banks %b", blk_s3.number, compare_ce);
    end
  end

  cat_sram_history u_history0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (history_ce[0]),
    .we      (history_we[0]),
    .addr    (history_addr[0]),
    .wdata   (history_write_data[0]),
    .rdata   (history_rdata[0])
  );

  cat_sram_history u_history1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (history_ce[1]),
    .we      (history_we[1]),
    .addr    (history_addr[1]),
    .wdata   (history_write_data[1]),
    .rdata   (history_rdata[1])
  );

  cat_sram_history u_history2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (history_ce[2]),
    .we      (history_we[2]),
    .addr    (history_addr[2]),
    .wdata   (history_write_data[2]),
    .rdata   (history_rdata[2])
  );

  cat_sram_history u_history3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (history_ce[3]),
    .we      (history_we[3]),
    .addr    (history_addr[3]),
    .wdata   (history_write_data[3]),
    .rdata   (history_rdata[3])
  );

  // head banks, sweep or lookups or inserts, with insert reads from bank 0 and writes to both
  logic [1:0]       head_ce;
  logic [1:0]       head_we;
  logic [1:0][7:0]  head_addr;
  logic [1:0][63:0] head_wdata;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      head_ce[bank] = clear_active | lookup_ce[bank] | (insert_ce & (insert_we | (bank == 0)));
      head_we[bank] = clear_active | insert_we;
      if (clear_active) begin
        head_addr[bank] = clear_address;
        head_wdata[bank] = {4{HEAD_EMPTY}};
      end else begin
        head_addr[bank] = lookup_ce[bank] ? lookup_addr[bank] : insert_addr;
        head_wdata[bank] = insert_wdata;
      end
    end
  end

  cat_sram_table u_head0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (head_ce[0]),
    .we      (head_we[0]),
    .addr    (head_addr[0]),
    .wdata   (head_wdata[0]),
    .rdata   (head_rdata[0])
  );

  cat_sram_table u_head1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (head_ce[1]),
    .we      (head_we[1]),
    .addr    (head_addr[1]),
    .wdata   (head_wdata[1]),
    .rdata   (head_rdata[1])
  );

  // chain banks, walk reads ahead of chain words
  logic [3:0]      chain_ce;
  logic [3:0]      chain_we;
  logic [3:0][7:0] chain_addr;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      chain_ce[bank] = chain_busy ? walk_ce[bank] : link_ce[bank];
      chain_we[bank] = ~chain_busy & link_ce[bank];
      chain_addr[bank] = chain_busy ? walk_addr : link_addr[bank];
    end
  end

  cat_sram_table u_chain0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chain_ce[0]),
    .we      (chain_we[0]),
    .addr    (chain_addr[0]),
    .wdata   (link_wdata[0]),
    .rdata   (chain_rdata[0])
  );

  cat_sram_table u_chain1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chain_ce[1]),
    .we      (chain_we[1]),
    .addr    (chain_addr[1]),
    .wdata   (link_wdata[1]),
    .rdata   (chain_rdata[1])
  );

  cat_sram_table u_chain2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chain_ce[2]),
    .we      (chain_we[2]),
    .addr    (chain_addr[2]),
    .wdata   (link_wdata[2]),
    .rdata   (chain_rdata[2])
  );

  cat_sram_table u_chain3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chain_ce[3]),
    .we      (chain_we[3]),
    .addr    (chain_addr[3]),
    .wdata   (link_wdata[3]),
    .rdata   (chain_rdata[3])
  );

  // interval done
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b1;
    end else if (advance) begin
      done <= 1'b0;
    end else begin
      done <= fetch_done & parse_done & insert_done;
    end
  end

  // ends of stage 2 and 3 work, as derived in the specification
  // The parse rows follow the palette unit's reads and come ahead of the input's writes. The
  // write-back follows the decision by 16 cycles, the inserts end 30 cycles after it, and the parse
  // loses at most one cycle to each of the four history row writes.
  localparam int SOURCE_LAST = 17;
  localparam int WRITE_BACK_LAST = 56;
  localparam int FETCH_LAST = 74;
  localparam int INSERT_LAST = 86;
  localparam int PARSE_LAST = 92;

  always_ff @(posedge clk) begin
    if (blk_s2.valid & (elapsed == ELAPSED_W'(SOURCE_LAST))) begin
      assert (source_rows[3])
      else $error("source rows of block %0d not in %0d cycles after its advance", blk_s2.number, SOURCE_LAST);
    end
  end

  logic written_back;

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      written_back <= 1'b0;
    end else if (wb_valid & (wb_index == 4'd15)) begin
      written_back <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_s3.valid & (elapsed == ELAPSED_W'(WRITE_BACK_LAST + 1))) begin
      assert (written_back)
      else $error("write-back of block %0d not done %0d cycles after its advance", blk_s3.number, WRITE_BACK_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if ((blk_s1.valid | blk_s2.valid) & (elapsed == ELAPSED_W'(FETCH_LAST))) begin
      assert (fetch_done)
      else $error("block buffer reads of the matcher not done %0d cycles after the advance", FETCH_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if (blk_s2.valid & (elapsed == ELAPSED_W'(PARSE_LAST))) begin
      assert (parse_done)
      else $error("parse of block %0d not done %0d cycles after its advance", blk_s2.number, PARSE_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if (blk_s3.valid & (elapsed == ELAPSED_W'(INSERT_LAST))) begin
      assert (insert_done)
      else $error("inserts of block %0d not done %0d cycles after its advance", blk_s3.number, INSERT_LAST);
    end
  end

endmodule
