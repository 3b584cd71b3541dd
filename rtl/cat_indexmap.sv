module cat_indexmap
  import cataract_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  logic     scan_en,
  input  logic     advance,
  input  block_t   blk,
  input  palette_t pal,
  output runs_t    runs_result,
  output logic     done
);

  logic [3:0]  symbol_count;
  logic [2:0]  alphabet_bits;
  logic [2:0]  index_bits;
  logic [63:1] same_left;
  logic [63:1] same_above;
  logic [63:0] left_queue;
  logic [63:0] above_queue;
  logic        queue_clk;

  logic        starting;
  logic        scanning;
  logic [6:0]  position;
  logic [5:0]  run_position;
  logic        index_alive;
  logic        copy_alive;
  logic [6:0]  index_length;
  logic [6:0]  copy_length;

  logic        run_clk;
  logic        run_valid;
  logic        run_last;
  logic [5:0]  run_start_position_n;
  logic        run_is_copy;
  logic [6:0]  run_length;
  logic        run_mode_bit;
  logic        cost_valid;
  logic        cost_last;
  logic [4:0]  run_cost;

  // symbol alphabet
  assign symbol_count = pal.used_count + 4'(pal.escape_any);

  always_comb begin
    if (symbol_count > 4'd8) begin
      alphabet_bits = 3'd4;
    end
    else if (symbol_count > 4'd4) begin
      alphabet_bits = 3'd3;
    end
    else if (symbol_count > 4'd2) begin
      alphabet_bits = 3'd2;
    end
    else begin
      alphabet_bits = 3'd1;
    end
  end

  // neighbor equality
  always_comb begin
    for (int q = 1; q < 64; q++) begin
      same_left[q] = pal.symbols[q] == pal.symbols[q-1];
    end
    same_above[7:1] = '0;
    for (int q = 8; q < 64; q++) begin
      same_above[q] = pal.symbols[q] == pal.symbols[q-8];
    end
  end

  // both vectors shift by one position per cycle, so bit 0 belongs to the current position
  cat_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (starting | scanning),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (starting) begin
      left_queue <= {1'b0, same_left[63:1]};
      above_queue <= {1'b0, same_above[63:1]};
    end
    else begin
      left_queue <= {1'b0, left_queue[63:1]};
      above_queue <= {1'b0, above_queue[63:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      index_bits <= alphabet_bits;
    end
  end

  // one position per cycle. Both candidate runs grow until both stop, and
  // that position ends the chosen run and starts the next one.
  logic at_end;
  logic left_here;
  logic above_here;
  logic index_continues;
  logic copy_continues;
  logic run_ends;
  logic choose_copy;

  assign at_end = position[6];
  assign left_here = left_queue[0];
  assign above_here = above_queue[0];
  assign index_continues = index_alive & left_here;
  assign copy_continues = copy_alive & above_here;
  assign run_ends = scanning & ~index_continues & ~copy_continues;
  assign choose_copy = copy_length > index_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      starting <= 1'b0;
    end
    else begin
      starting <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      position <= '0;
    end
    else if (starting) begin
      scanning <= blk.valid & (symbol_count > 4'd1);
      position <= 7'd1;
    end
    else if (scanning) begin
      scanning <= ~at_end;
      position <= position + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      run_position <= '0;
      index_alive <= 1'b1;
      index_length <= 7'd1;
      copy_alive <= 1'b0;
      copy_length <= '0;
    end
    else if (run_ends) begin
      run_position <= position[5:0];
      index_alive <= 1'b1;
      index_length <= 7'd1;
      copy_alive <= above_here;
      copy_length <= 7'(above_here);
    end
    else if (scanning) begin
      index_alive <= index_continues;
      copy_alive <= copy_continues;
      index_length <= index_length + 7'(index_continues);
      copy_length <= copy_length + 7'(copy_continues);
    end
  end

  // run costs two cycles behind the decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      run_last <= 1'b0;
    end
    else begin
      run_valid <= run_ends;
      run_last <= run_ends & at_end;
    end
  end

  cat_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_ends),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_start_position_n <= ~run_position;
    run_is_copy <= choose_copy;
    run_length <= choose_copy ? copy_length : index_length;
    run_mode_bit <= run_position >= 6'd8;
  end

  logic [2:0] length_log;
  logic [4:0] run_bits;

  always_comb begin
    length_log = '0;
    for (int b = 1; b < 7; b++) begin
      if (run_length[b]) begin
        length_log = 3'(b);
      end
    end
  end

  assign run_bits = 5'(run_mode_bit) + (run_is_copy ? 5'd0 : 5'(index_bits)) + {1'b0, length_log, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
      cost_last <= 1'b0;
    end
    else begin
      cost_valid <= run_valid;
      cost_last <= run_last;
    end
  end

  always_ff @(posedge clk) begin
    run_cost <= run_bits;
  end

  // run map and its bit count
  logic [63:0]       run_start;
  logic [63:0]       run_copy;
  logic [BITS_W-1:0] map_bits;
  logic              run_map_clk;
  logic              map_bits_clk;

  cat_clock_gate u_run_map_gate (
    .clk         (clk),
    .enable      (starting | run_valid),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (run_map_clk)
  );

  always_ff @(posedge run_map_clk) begin
    if (starting) begin
      run_start <= '0;
      run_copy <= '0;
    end
    else begin
      run_start[~run_start_position_n] <= 1'b1;
      run_copy[~run_start_position_n] <= run_is_copy;
    end
  end

  cat_clock_gate u_map_bits_gate (
    .clk         (clk),
    .enable      (starting | cost_valid),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (map_bits_clk)
  );

  always_ff @(posedge map_bits_clk) begin
    if (starting) begin
      map_bits <= '0;
    end
    else begin
      map_bits <= map_bits + BITS_W'(run_cost);
    end
  end

  assign runs_result.run_start = run_start;
  assign runs_result.run_copy = run_copy;
  assign runs_result.map_bits = map_bits;

  // done comes with the last run's cost, or in the first cycle when there is nothing to code
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b1;
    end
    else if (advance) begin
      done <= 1'b0;
    end
    else if (cost_last || (starting && !(blk.valid && symbol_count > 4'd1))) begin
      done <= 1'b1;
    end
  end

endmodule
