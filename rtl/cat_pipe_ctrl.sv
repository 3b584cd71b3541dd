module cat_pipe_ctrl
  import cataract_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  block_t      in_blk,
  input  logic        pal_done,
  input  logic        seeds_ready,
  input  logic        idx_done,
  input  logic        match_done,
  input  logic        mode_done,
  input  logic        pack_done,
  input  logic        clear_busy,
  input  frame_cfg_t  cfg_regs,
  input  logic        coded_valid,
  input  logic        coded_string,
  input  logic        frame_sent,

  output logic        advance,
  output block_t      blk_s1,
  output block_t      blk_s2,
  output block_t      blk_s3,
  output block_t      blk_s4,
  output frame_cfg_t  frame_cfg,
  output logic        clear_start,
  output logic        reopen,

  output logic [15:0] status_frames,
  output logic [15:0] status_palette_blocks,
  output logic [15:0] status_string_blocks,
  output logic        status_busy
);

  // interval
  logic all_done;
  logic draining;
  logic fire;

  assign all_done = pal_done & idx_done & match_done & mode_done & pack_done;

  assign draining = (blk_s1.valid & blk_s1.last)
                  | (blk_s2.valid & blk_s2.last)
                  | (blk_s3.valid & blk_s3.last)
                  | (blk_s4.valid & blk_s4.last);

  // the done flags fall only at the edge that ends an advance, so they are ignored in the advance cycle
  // a waiting block advances only with its seeds in the palette unit
  assign fire = ~advance & all_done & (in_blk.valid ? seeds_ready : draining);

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= fire;
    end
  end

  // block descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_s1 <= '0;
      blk_s2 <= '0;
      blk_s3 <= '0;
      blk_s4 <= '0;
    end else if (advance) begin
      blk_s1 <= in_blk.valid ? in_blk : '0;
      blk_s2 <= blk_s1;
      blk_s3 <= blk_s2;
      blk_s4 <= blk_s3;
    end
  end

  // per-frame configuration copy
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cfg.esc_threshold <= DEFAULT_ESC_THRESHOLD;
      frame_cfg.row_blocks    <= DEFAULT_ROW_BLOCKS;
      frame_cfg.max_links     <= DEFAULT_MAX_LINKS;
    end else if (advance & in_blk.valid & in_blk.first) begin
      frame_cfg <= cfg_regs;
    end
  end

  // head-table clear and reopen
  typedef enum logic [1:0] {
    START,
    CLEAR,
    OPEN
  } phase_t;

  phase_t phase;
  logic   busy_seen;
  logic   frame_gone;
  logic   output_done;

  assign frame_gone = advance & blk_s4.valid & blk_s4.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= START;
      busy_seen   <= 1'b0;
      output_done <= 1'b1;
      clear_start <= 1'b0;
      reopen      <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      reopen      <= 1'b0;
      if (frame_sent) begin
        output_done <= 1'b1;
      end
      case (phase)
        START: begin
          phase       <= CLEAR;
          busy_seen   <= 1'b0;
          clear_start <= 1'b1;
        end
        CLEAR: begin
          busy_seen <= busy_seen | clear_busy;
          if (busy_seen & ~clear_busy & output_done) begin
            phase       <= OPEN;
            output_done <= 1'b0;
            reopen      <= 1'b1;
          end
        end
        default: begin
          if (frame_gone) begin
            phase       <= CLEAR;
            busy_seen   <= 1'b0;
            clear_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      status_frames         <= '0;
      status_palette_blocks <= '0;
      status_string_blocks  <= '0;
      status_busy           <= 1'b0;
    end else begin
      if (frame_sent) begin
        status_frames <= status_frames + 16'd1;
      end
      if (coded_valid & ~coded_string) begin
        status_palette_blocks <= status_palette_blocks + 16'd1;
      end
      if (coded_valid & coded_string) begin
        status_string_blocks <= status_string_blocks + 16'd1;
      end
      status_busy <= in_blk.valid
                   | blk_s1.valid
                   | blk_s2.valid
                   | blk_s3.valid
                   | blk_s4.valid
                   | (phase != OPEN);
    end
  end

endmodule
