module cat_packer
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  block_t                 blk,
  input  palette_t               pal,
  input  runs_t                  runs,
  input  tokens_t                tok,
  input  decision_t              dec,
  input  logic [7:0][7:0][PIXEL_W-1:0] source,
  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic                   frame_sent,
  output logic                   done
);

  logic                   start;
  logic                   begin_block;
  logic [7:0]             row_need;
  logic                   stall;
  logic                   queue_full;

  logic                   head_valid;
  logic [2:0]             head_row;
  logic [BBUF_DATA_W-1:0] head_data;
  logic                   rows_idle;
  logic                   pop;

  logic                   pair_valid;
  logic [30:0]            first_value;
  logic [5:0]             first_width;
  logic [30:0]            second_value;
  logic [5:0]             second_width;
  logic                   pair_end;
  logic                   pair_flush;

  logic                   align_valid;
  logic                   push;
  logic [63:0]            push_word;
  logic [7:0]             push_keep;
  logic                   push_last;
  logic                   block_end;

  assign begin_block = start && blk.valid;

  // a string block takes every row, a palette block only the rows with escapes
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      row_need[row] = dec.string_mode || (pal.escape_mask[8*row +: 8] != '0);
    end
  end

  // the whole packer waits while the queue is full
  assign stall = queue_full && align_valid;

  cat_row_select u_rows (
    .clk        (clk),
    .rst        (rst),
    .start      (begin_block),
    .need       (row_need),
    .rows       (source),
    .pop        (pop),
    .head_valid (head_valid),
    .head_row   (head_row),
    .head_data  (head_data),
    .idle       (rows_idle)
  );

  cat_pack_fields u_fields (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (begin_block),
    .stall        (stall),
    .last_block   (blk.last),
    .pal          (pal),
    .runs         (runs),
    .tok          (tok),
    .dec          (dec),
    .head_valid   (head_valid),
    .head_row     (head_row),
    .head_data    (head_data),
    .rows_idle    (rows_idle),
    .pop          (pop),
    .pair_valid   (pair_valid),
    .first_value  (first_value),
    .first_width  (first_width),
    .second_value (second_value),
    .second_width (second_width),
    .pair_end     (pair_end),
    .pair_flush   (pair_flush)
  );

  cat_pack_bits u_bits (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (begin_block && blk.first),
    .stall        (stall),
    .pair_valid   (pair_valid),
    .first_value  (first_value),
    .first_width  (first_width),
    .second_value (second_value),
    .second_width (second_width),
    .pair_end     (pair_end),
    .pair_flush   (pair_flush),
    .align_valid  (align_valid),
    .push         (push),
    .push_word    (push_word),
    .push_keep    (push_keep),
    .push_last    (push_last),
    .block_end    (block_end)
  );

  cat_pack_out u_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (push),
    .push_word     (push_word),
    .push_keep     (push_keep),
    .push_last     (push_last),
    .full          (queue_full),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .frame_sent    (frame_sent)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      done  <= 1'b1;
    end else begin
      start <= advance;
      if (advance) begin
        done <= 1'b0;
      end else if (start && !blk.valid) begin
        done <= 1'b1;
      end else if (block_end) begin
        done <= 1'b1;
      end
    end
  end

  // end of the block as derived in the specification
  // A palette block has its header, at most four entry cycles, 32 run and 32 escape cycles, three
  // cycles between phases and the end field, and done follows three cycles later. Blocks that met a
  // full output queue are left out.
  localparam int PACK_LAST = 76;
  localparam int ELAPSED_W = $clog2(BLOCK_INTERVAL + 1);

  logic [ELAPSED_W-1:0] elapsed;
  logic                 stalled;

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= '1;
      stalled <= 1'b0;
    end else if (advance) begin
      elapsed <= ELAPSED_W'(1);
      stalled <= 1'b0;
    end else begin
      if (elapsed != '1) begin
        elapsed <= elapsed + ELAPSED_W'(1);
      end
      if (stall) begin
        stalled <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk.valid & ~stalled & (elapsed == ELAPSED_W'(PACK_LAST))) begin
      assert (done | block_end)
      else $error("packer block %0d not done %0d cycles after its advance", blk.number, PACK_LAST);
    end
  end

endmodule
