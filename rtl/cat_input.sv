module cat_input
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [119:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tuser,

  input  logic                   reopen,
  input  logic                   advance,
  output block_t                 in_blk,

  output logic                   wr_req,
  output logic [5:0]             wr_addr,
  output logic [BBUF_DATA_W-1:0] wr_data,
  input  logic                   wr_gnt
);

  // port registers
  logic [119:0] land_data;
  logic         land_last;
  logic         land_user;
  logic         land_valid;
  logic         land_open;

  always_ff @(posedge clk) begin
    land_data <= s_axis_tdata;
    land_last <= s_axis_tlast;
    land_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= 1'b0;
      land_open  <= 1'b0;
    end else begin
      land_valid <= s_axis_tvalid;
      land_open  <= s_axis_tready;
    end
  end

  logic beat;

  assign beat = land_valid & land_open;

  // frame state
  typedef enum logic [1:0] {
    CLOSED,
    SEEK,
    DROP,
    FRAME
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [3:0] beat_count;
  logic [3:0] beat_count_next;
  logic       store;

  always_comb begin
    mode_next       = mode;
    beat_count_next = beat_count;
    store           = 1'b0;
    case (mode)
      CLOSED: begin
        if (reopen) begin
          mode_next = SEEK;
        end
      end
      SEEK: begin
        if (beat) begin
          beat_count_next = 4'd1;
          store           = land_user;
          mode_next       = land_user ? FRAME : DROP;
        end
      end
      DROP: begin
        if (beat) begin
          beat_count_next = beat_count + 4'd1;
          if (beat_count == 4'd15) begin
            mode_next = SEEK;
          end
        end
      end
      default: begin
        if (beat) begin
          beat_count_next = beat_count + 4'd1;
          store           = 1'b1;
          if (beat_count == 4'd15 && land_last) begin
            mode_next = CLOSED;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode       <= CLOSED;
      beat_count <= '0;
    end else begin
      mode       <= mode_next;
      beat_count <= beat_count_next;
    end
  end

  // row assembly, two beats a word
  logic [119:0]           word_low_n;
  logic [119:0]           word_high_n;
  logic [BBUF_DATA_W-1:0] word_data;
  logic [2:0]             word_row_n;
  logic [2:0]             word_row;
  logic                   low_held;
  logic                   word_full;
  logic [2:0]             slot;
  logic                   last_row;
  logic                   row_written;

  assign last_row = (word_row == 3'd7);

  // the last row waits while an earlier block is unclaimed, to keep one complete block at most
  assign wr_req  = word_full & (~last_row | ~in_blk.valid | advance);
  assign wr_addr = {slot, word_row};
  assign wr_data = word_data;

  assign row_written = wr_req & wr_gnt;

  // word halves stored complemented, one gate each
  logic word_low_clk;
  logic word_high_clk;

  cat_clock_gate u_word_low_gate (
    .clk         (clk),
    .enable      (store & ~beat_count[0]),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (word_low_clk)
  );

  cat_clock_gate u_word_high_gate (
    .clk         (clk),
    .enable      (store & beat_count[0]),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (word_high_clk)
  );

  always_ff @(posedge word_low_clk) begin
    word_low_n <= ~land_data;
  end

  always_ff @(posedge word_high_clk) begin
    word_high_n <= ~land_data;
    word_row_n  <= ~beat_count[3:1];
  end

  assign word_data = ~{word_high_n, word_low_n};
  assign word_row  = ~word_row_n;

  logic low_held_next;
  logic word_full_next;

  always_comb begin
    low_held_next  = low_held;
    word_full_next = word_full;
    if (row_written) begin
      low_held_next  = 1'b0;
      word_full_next = 1'b0;
    end
    if (store & ~beat_count[0]) begin
      low_held_next = 1'b1;
    end
    if (store & beat_count[0]) begin
      word_full_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_held  <= 1'b0;
      word_full <= 1'b0;
    end else begin
      low_held  <= low_held_next;
      word_full <= word_full_next;
    end
  end

  // ready
  // ready counts the beat that may be on the port in this cycle, because a beat reaches the word registers
  // two edges after it is taken. in a frame ready is then low after every odd beat, which keeps the next beat
  // out until the tlast of a sixteenth beat has been read.
  logic room;

  assign room = ~word_full_next & ~(low_held_next & s_axis_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (mode_next != CLOSED) & room;
    end
  end

  // block descriptor
  logic       first_held;
  logic       last_held;
  logic [5:0] base;
  logic       past_64;
  logic       block_done;

  assign block_done = row_written & last_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot       <= '0;
      first_held <= 1'b0;
      last_held  <= 1'b0;
      base       <= '0;
      past_64    <= 1'b0;
    end else begin
      if (mode == SEEK && store) begin
        first_held <= 1'b1;
        base       <= '0;
        past_64    <= 1'b0;
      end
      if (mode == FRAME && beat && beat_count == 4'd15) begin
        last_held <= land_last;
      end
      if (block_done) begin
        slot       <= slot + 3'd1;
        first_held <= 1'b0;
        last_held  <= 1'b0;
        base       <= base + 6'd1;
        past_64    <= past_64 | (base == 6'd63);
      end
    end
  end

  logic       in_valid;
  logic [2:0] in_slot;
  logic       in_first;
  logic       in_last;
  logic [6:0] in_number;
  logic [5:0] in_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (block_done) begin
      in_valid <= 1'b1;
    end else if (advance) begin
      in_valid <= 1'b0;
    end
  end

  logic descriptor_clk;

  cat_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (block_done),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    in_slot   <= slot;
    in_first  <= first_held;
    in_last   <= last_held;
    in_number <= past_64 ? 7'd64 : {1'b0, base};
    in_base   <= base;
  end

  always_comb begin
    in_blk.valid  = in_valid;
    in_blk.slot   = in_slot;
    in_blk.first  = in_first;
    in_blk.last   = in_last;
    in_blk.number = in_number;
    in_blk.base   = in_base;
  end

endmodule
