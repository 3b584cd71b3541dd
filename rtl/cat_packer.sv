module cat_packer
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  block_t                 blk,
  input  palette_t               pal,
  input  runs_t                  runs,
  input  tokens_t                tok,
  input  decision_t              dec,
  output logic                   rd_req,
  output logic [5:0]             rd_addr,
  input  logic                   rd_gnt,
  input  logic                   rd_valid,
  input  logic [BBUF_DATA_W-1:0] rd_data,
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

  // a string block reads every row, a palette block only the rows with escapes
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      row_need[row] = dec.string_mode || (pal.escape_mask[8*row +: 8] != '0);
    end
  end

  // the whole packer waits while the queue is full
  assign stall = queue_full && align_valid;

  // four entries, so the last rows are read before the palette unit's pass reads
  cat_row_fetch #(
    .DEPTH (4)
  ) u_rows (
    .clk        (clk),
    .rst        (rst),
    .start      (begin_block),
    .slot       (blk.slot),
    .need       (row_need),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_gnt     (rd_gnt),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_row   (head_row),
    .head_data  (head_data),
    .idle       (rows_idle)
  );

  cat_pack_fields u_fields (
    .clk          (clk),
    .rst          (rst),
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

  // work within the interval
  // The done register and the advance each take a cycle, so a block must end by two cycles before
  // the interval ends. Blocks that met a full output queue are left out.
  localparam int LAST_WORK_CYCLE = BLOCK_INTERVAL - 2;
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
    if (blk.valid & ~stalled & (elapsed == ELAPSED_W'(LAST_WORK_CYCLE))) begin
      assert (done | block_end)
      else $error("packer block %0d not done %0d cycles after its advance", blk.number, LAST_WORK_CYCLE);
    end
  end

endmodule
