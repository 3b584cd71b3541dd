module cat_pack_bits (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        stall,
  input  logic        pair_valid,
  input  logic [30:0] first_value,
  input  logic [5:0]  first_width,
  input  logic [30:0] second_value,
  input  logic [5:0]  second_width,
  input  logic        pair_end,
  input  logic        pair_flush,
  output logic        align_valid,
  output logic        push,
  output logic [63:0] push_word,
  output logic [7:0]  push_keep,
  output logic        push_last,
  output logic        block_end
);

  // both fields joined right-aligned
  logic        join_valid;
  logic [61:0] join_chunk;
  logic [5:0]  join_width;
  logic [5:0]  join_shift;
  logic        join_end;
  logic        join_flush;

  // chunk moved to the top of a 64-bit word
  logic [63:0] align_chunk;
  logic [5:0]  align_width_n;
  logic [5:0]  align_width;
  logic        align_end;
  logic        align_flush;

  // accumulator filled from the top, at most 64 bits held between blocks
  logic [127:0] accumulator;
  logic [6:0]   fill;
  logic [127:0] merged;
  logic [7:0]   total;
  logic         overflow;
  logic         flush_now;
  logic [3:0]   flush_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      join_valid  <= 1'b0;
      join_end    <= 1'b0;
      join_flush  <= 1'b0;
      align_valid <= 1'b0;
      align_end   <= 1'b0;
      align_flush <= 1'b0;
    end else if (!stall) begin
      join_valid  <= pair_valid;
      join_end    <= pair_valid && pair_end;
      join_flush  <= pair_valid && pair_flush;
      align_valid <= join_valid;
      align_end   <= join_valid && join_end;
      align_flush <= join_valid && join_flush;
    end
  end

  logic chunk_clk;

  cat_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (!stall),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    join_chunk    <= ({31'b0, first_value} << second_width) | {31'b0, second_value};
    join_width    <= first_width + second_width;
    join_shift    <= 6'd0 - (first_width + second_width);
    align_chunk   <= {2'b0, join_chunk} << join_shift;
    align_width_n <= ~join_width;
  end

  assign align_width = ~align_width_n;

  always_comb begin
    merged      = accumulator | ({align_chunk, 64'b0} >> fill);
    total       = {1'b0, fill} + {2'b0, align_width};
    overflow    = total > 8'd64;
    flush_now   = align_end && align_flush && (fill != '0);
    flush_bytes = 4'((fill + 7'd7) >> 3);
    push        = align_valid && !stall && (overflow || flush_now);
    push_word   = merged[127:64];
    push_last   = !overflow;
    block_end   = align_valid && !stall && align_end;
    for (int j = 0; j < 8; j++) begin
      push_keep[j] = overflow || (4'(j) < flush_bytes);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (clear) begin
      fill <= '0;
    end else if (align_valid && !stall) begin
      if (overflow) begin
        fill <= 7'(total - 8'd64);
      end else if (align_end && align_flush) begin
        fill <= '0;
      end else begin
        fill <= total[6:0];
      end
    end
  end

  // cleared at each frame start, so padding bits are zero
  logic accumulator_clk;

  cat_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (clear | (align_valid & !stall)),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (clear) begin
      accumulator <= '0;
    end else if (overflow) begin
      accumulator <= {merged[63:0], 64'b0};
    end else begin
      accumulator <= merged;
    end
  end

endmodule
