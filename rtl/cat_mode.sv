module cat_mode
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  frame_cfg_t             frame_cfg,
  input  block_t                 blk,
  input  palette_t               pal,
  input  runs_t                  runs,
  input  tokens_t                tok,
  input  logic [7:0][7:0][PIXEL_W-1:0] source,
  output logic                   wb_valid,
  output logic [3:0]             wb_index,
  output logic [119:0]           wb_pixels,
  output decision_t              dec_result,
  output logic                   coded_valid,
  output logic                   coded_string,
  output logic                   done
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_READ,
    S_COUNT,
    S_SUBTRACT,
    S_CHOOSE,
    S_WRITE,
    S_FINISH
  } state_t;

  state_t state;
  logic   start;
  logic   begin_block;

  // predictor state kept across blocks
  logic [9:0] column_next;
  logic       row_flag;
  logic [5:0] length_current;
  logic [5:0] length_row_start;

  logic [9:0]  column;
  logic [10:0] column_step;
  logic        row_flag_now;
  logic [5:0]  length_current_now;
  logic [5:0]  length_row_start_now;

  // predictor bank requests
  logic        pred_ce_current;
  logic        pred_ce_row_start;
  logic        pred_we;
  logic [4:0]  pred_addr;
  logic [45:0] pred_wdata_n;
  logic [45:0] pred_wdata;
  logic [45:0] rdata_current;
  logic [45:0] rdata_row_start;

  logic               read_row_start;
  logic [5:0]         read_length;
  logic [5:0]         read_count;
  logic               read_now;
  logic               read_pending1;
  logic               read_pending2;
  logic [4:0]         read_index1_n;
  logic [4:0]         read_index2;
  logic [PIXEL_W-1:0] entry_color;

  // reuse search and update list
  logic [PALETTE_SIZE-1:0]      reuse;
  logic [PALETTE_SIZE-1:0][4:0] reuse_ref;
  logic [5:0]                   kept_count;
  logic [4:0]                   kept_index;
  logic [PIXEL_W-1:0]           kept_color;
  logic [6:0]                   list_length;
  logic [5:0]                   write_length;
  logic [5:0]                   write_count;
  logic [PIXEL_W-1:0]           write_color;

  // bit counts
  logic [7:0][3:0]   escape_groups;
  logic [6:0]        escape_count;
  logic [6:0]        escape_partial_sum;
  logic [6:0]        escape_partial_carry;
  logic [6:0]        escape_row_sum;
  logic [6:0]        escape_row_carry;
  logic [3:0]        reuse_count;
  logic [BITS_W-1:0] palette_base;
  logic [7:0]        reuse_saving;
  logic [BITS_W-1:0] palette_bits;
  logic              choose_string;
  logic              string_mode;
  logic [BITS_W-1:0] block_bits;
  logic              decided;
  logic              wb_done;

  assign begin_block = start && blk.valid;

  // column and row-start flag of this block
  always_comb begin
    column               = blk.first ? '0 : column_next;
    column_step          = {1'b0, column} + 11'd1;
    row_flag_now         = row_flag || (column == '0);
    length_current_now   = blk.first ? '0 : length_current;
    length_row_start_now = blk.first ? '0 : length_row_start;
  end

  cat_sram_pred u_pred_current (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pred_ce_current),
    .we      (pred_we),
    .addr    (pred_addr),
    .wdata   (pred_wdata),
    .rdata   (rdata_current)
  );

  cat_sram_pred u_pred_row_start (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pred_ce_row_start),
    .we      (pred_we),
    .addr    (pred_addr),
    .wdata   (pred_wdata),
    .rdata   (rdata_row_start)
  );

  // read data returns two cycles after the request
  assign read_now    = (pred_ce_current || pred_ce_row_start) && !pred_we;
  assign entry_color = read_row_start ? rdata_row_start[PIXEL_W-1:0] : rdata_current[PIXEL_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending1 <= 1'b0;
      read_pending2 <= 1'b0;
    end else begin
      read_pending1 <= read_now;
      read_pending2 <= read_pending1;
    end
  end

  always_ff @(posedge clk) begin
    read_index1_n <= ~pred_addr;
    read_index2   <= ~read_index1_n;
  end

  cat_mode_reuse u_reuse (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (begin_block),
    .used_count  (pal.used_count),
    .colors      (pal.colors),
    .entry_valid (read_pending2),
    .entry_index (read_index2),
    .entry_color (entry_color),
    .reuse       (reuse),
    .reuse_ref   (reuse_ref),
    .kept_count  (kept_count),
    .kept_index  (kept_index),
    .kept_color  (kept_color)
  );

  // escape count, ready two cycles after the stage registers load
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      escape_groups[group] <= count_eight(pal.escape_mask[8*group +: 8]);
    end
    escape_count <= escape_partial_sum + escape_partial_carry;
  end

  // group counts reduced to a sum and a carry word by full-adder rows, as the centroid sums are
  always_comb begin
    escape_partial_sum = 7'(escape_groups[0]);
    escape_partial_carry = '0;
    for (int group = 1; group < 8; group++) begin
      escape_row_sum = escape_partial_sum ^ escape_partial_carry ^ 7'(escape_groups[group]);
      escape_row_carry = {(escape_partial_sum[5:0] & escape_partial_carry[5:0])
                        | (escape_partial_sum[5:0] & 6'(escape_groups[group]))
                        | (escape_partial_carry[5:0] & 6'(escape_groups[group])), 1'b0};
      escape_partial_sum = escape_row_sum;
      escape_partial_carry = escape_row_carry;
    end
  end

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    count_eight = ((4'(bits[0]) + 4'(bits[1])) + (4'(bits[2]) + 4'(bits[3])))
                + ((4'(bits[4]) + 4'(bits[5])) + (4'(bits[6]) + 4'(bits[7])));
  endfunction

  assign reuse_count   = count_eight(reuse);
  assign choose_string = palette_bits > tok.string_bits;
  assign list_length   = 7'(pal.used_count) + 7'(kept_count);
  assign write_color   = (write_count < 6'(pal.used_count)) ? pal.colors[write_count[2:0]] : kept_color;

  // block control
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= S_IDLE;
      start             <= 1'b0;
      done              <= 1'b1;
      decided           <= 1'b0;
      coded_valid       <= 1'b0;
      column_next       <= '0;
      row_flag          <= 1'b0;
      length_current    <= '0;
      length_row_start  <= '0;
      read_row_start    <= 1'b0;
      read_length       <= '0;
      read_count        <= '0;
      write_length      <= '0;
      write_count       <= '0;
      kept_index        <= '0;
      pred_ce_current   <= 1'b0;
      pred_ce_row_start <= 1'b0;
      pred_we           <= 1'b0;
      pred_addr         <= '0;
    end else begin
      start       <= advance;
      coded_valid <= 1'b0;

      if (advance) begin
        done <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (start && !blk.valid) begin
            done <= 1'b1;
          end else if (begin_block) begin
            column_next      <= (column_step >= {1'b0, frame_cfg.row_blocks}) ? '0 : column_step[9:0];
            row_flag         <= row_flag_now;
            length_current   <= length_current_now;
            length_row_start <= length_row_start_now;
            read_row_start   <= row_flag_now;
            read_length      <= row_flag_now ? length_row_start_now : length_current_now;
            read_count       <= '0;
            decided          <= 1'b0;
            state            <= S_READ;
          end
        end

        S_READ: begin
          if (read_count != read_length) begin
            pred_ce_current   <= !read_row_start;
            pred_ce_row_start <= read_row_start;
            pred_we           <= 1'b0;
            pred_addr         <= read_count[4:0];
            read_count        <= read_count + 6'd1;
          end else begin
            pred_ce_current   <= 1'b0;
            pred_ce_row_start <= 1'b0;
            if (!read_now && !read_pending1) begin
              state <= S_COUNT;
            end
          end
        end

        S_COUNT: begin
          state <= S_SUBTRACT;
        end

        S_SUBTRACT: begin
          state <= S_CHOOSE;
        end

        S_CHOOSE: begin
          decided      <= 1'b1;
          coded_valid  <= 1'b1;
          write_length <= (list_length > 7'd32) ? 6'd32 : list_length[5:0];
          write_count  <= '0;
          kept_index   <= '0;
          state        <= choose_string ? S_FINISH : S_WRITE;
        end

        // new list into the current bank, and into the row-start bank at a row's first palette block
        S_WRITE: begin
          if (write_count != write_length) begin
            pred_ce_current   <= 1'b1;
            pred_ce_row_start <= row_flag;
            pred_we           <= 1'b1;
            pred_addr         <= write_count[4:0];
            write_count       <= write_count + 6'd1;
            if (write_count >= 6'(pal.used_count)) begin
              kept_index <= kept_index + 5'd1;
            end
          end else begin
            pred_ce_current   <= 1'b0;
            pred_ce_row_start <= 1'b0;
            pred_we           <= 1'b0;
            length_current    <= write_length;
            if (row_flag) begin
              length_row_start <= write_length;
            end
            row_flag <= 1'b0;
            state    <= S_FINISH;
          end
        end

        S_FINISH: begin
          if (wb_done) begin
            done  <= 1'b1;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // write data, bit counts and choice, one gate for each state
  logic write_clk;
  logic count_clk;
  logic subtract_clk;
  logic choose_clk;

  cat_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (state == S_WRITE),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  cat_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (state == S_COUNT),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  cat_clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (state == S_SUBTRACT),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (subtract_clk)
  );

  cat_clock_gate u_choose_gate (
    .clk         (clk),
    .enable      (state == S_CHOOSE),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (choose_clk)
  );

  always_ff @(posedge write_clk) begin
    pred_wdata_n <= ~{16'b0, write_color};
  end

  assign pred_wdata = ~pred_wdata_n;

  always_ff @(posedge count_clk) begin
    palette_base <= 12'd6 + runs.map_bits
                  + ({3'b0, pal.used_count, 5'b0} - {8'b0, pal.used_count})
                  + ({escape_count, 5'b0} - {4'b0, escape_count, 1'b0});
    reuse_saving <= {reuse_count, 4'b0} + {1'b0, reuse_count, 3'b0} + {4'b0, reuse_count};
  end

  always_ff @(posedge subtract_clk) begin
    palette_bits <= palette_base - {4'b0, reuse_saving};
  end

  always_ff @(posedge choose_clk) begin
    string_mode <= choose_string;
    block_bits  <= choose_string ? tok.string_bits : palette_bits;
  end

  cat_mode_recon u_recon (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (begin_block),
    .decided     (decided),
    .string_mode (string_mode),
    .colors      (pal.colors),
    .symbols     (pal.symbols),
    .escape_mask (pal.escape_mask),
    .source      (source),
    .wb_valid    (wb_valid),
    .wb_index    (wb_index),
    .wb_pixels   (wb_pixels),
    .wb_done     (wb_done)
  );

  always_comb begin
    dec_result.string_mode = string_mode;
    dec_result.reuse       = reuse;
    dec_result.reuse_ref   = reuse_ref;
    dec_result.block_bits  = block_bits;
  end

  assign coded_string = string_mode;

endmodule
