module cat_pack_fields
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   stall,
  input  logic                   last_block,
  input  palette_t               pal,
  input  runs_t                  runs,
  input  tokens_t                tok,
  input  decision_t              dec,
  input  logic                   head_valid,
  input  logic [2:0]             head_row,
  input  logic [BBUF_DATA_W-1:0] head_data,
  input  logic                   rows_idle,
  output logic                   pop,
  output logic                   pair_valid,
  output logic [30:0]            first_value,
  output logic [5:0]             first_width,
  output logic [30:0]            second_value,
  output logic [5:0]             second_width,
  output logic                   pair_end,
  output logic                   pair_flush
);

  typedef enum logic [2:0] {
    P_IDLE,
    P_ENTRY,
    P_RUNS,
    P_ESCAPE,
    P_TOKEN,
    P_END
  } phase_t;

  phase_t     phase;
  phase_t     after_entries;
  phase_t     after_runs;
  logic [3:0] symbol_count;
  logic [2:0] index_bits;

  // palette entries
  logic [3:0]       entry;
  logic [3:0]       entry_pair_end;
  logic             entry_second;
  logic [1:0][30:0] entry_value;
  logic [1:0][5:0]  entry_width;

  // runs
  logic [63:0] pending;
  logic [63:0] run_first;
  logic [63:0] run_second;
  logic [6:0]  run_next1;
  logic [6:0]  run_next2;
  logic [6:0]  run_position;
  logic        run_walk_done;
  logic        run_ready;
  logic        run_step;
  logic [6:0]  run_start_a_n;
  logic [6:0]  run_start_a;
  logic [6:0]  run_start_b;
  logic [6:0]  run_end_b;
  logic        run_two;
  logic [6:0]  run_length_a;
  logic [6:0]  run_length_b;
  logic [17:0] run_value_a;
  logic [17:0] run_value_b;
  logic [4:0]  run_width_a;
  logic [4:0]  run_width_b;

  // escapes
  logic               escape_step;
  logic [63:0]        escapes_left;
  logic [7:0]         row_escapes;
  logic [7:0]         escape_first;
  logic [7:0]         escape_second;
  logic [7:0]         escape_rest;
  logic [PIXEL_W-1:0] escape_pixel1;
  logic [PIXEL_W-1:0] escape_pixel2;

  // string tokens
  logic [6:0]         token_position;
  logic [4:0]         token_match;
  logic [6:0]         next_match;
  logic [6:0]         match_length;
  logic [5:0]         match_code;
  logic               at_match;
  logic               row_ready;
  logic               row_behind;
  logic               row_finished;
  logic               two_literals;
  logic [2:0]         literal_next;
  logic [PIXEL_W-1:0] literal_pixel1;
  logic [PIXEL_W-1:0] literal_pixel2;

  function automatic logic [2:0] bits_for(input logic [3:0] count);
    if (count > 4'd8) begin
      bits_for = 3'd4;
    end else if (count > 4'd4) begin
      bits_for = 3'd3;
    end else if (count > 4'd2) begin
      bits_for = 3'd2;
    end else if (count > 4'd1) begin
      bits_for = 3'd1;
    end else begin
      bits_for = 3'd0;
    end
  endfunction

  function automatic logic [5:0] index_of(input logic [63:0] onehot);
    index_of = '0;
    for (int i = 0; i < 64; i++) begin
      index_of = index_of | ({6{onehot[i]}} & 6'(i));
    end
  endfunction

  function automatic logic [PIXEL_W-1:0] pixel_at(input logic [BBUF_DATA_W-1:0] row, input logic [7:0] onehot);
    pixel_at = '0;
    for (int i = 0; i < 8; i++) begin
      pixel_at = pixel_at | ({PIXEL_W{onehot[i]}} & row[30*i +: 30]);
    end
  endfunction

  // phase order of a palette block
  always_comb begin
    symbol_count  = pal.used_count + 4'(pal.escape_any);
    after_runs    = pal.escape_any ? P_ESCAPE : P_END;
    after_entries = (symbol_count > 4'd1) ? P_RUNS : after_runs;
  end

  // two palette entries a cycle
  always_comb begin
    entry_pair_end = entry + 4'd2;
    entry_second   = (entry + 4'd1) < pal.used_count;
    for (int k = 0; k < 2; k++) begin
      if (dec.reuse[entry[2:0] + 3'(k)]) begin
        entry_value[k] = {25'b0, 1'b1, dec.reuse_ref[entry[2:0] + 3'(k)]};
        entry_width[k] = 6'd6;
      end else begin
        entry_value[k] = {1'b0, pal.colors[entry[2:0] + 3'(k)]};
        entry_width[k] = 6'd31;
      end
    end
  end

  // two runs a cycle, from the next two run starts and a stop bit at position 64
  cat_pack_first_two #(
    .WIDTH (64)
  ) u_run_starts (
    .bits   (pending),
    .first  (run_first),
    .second (run_second)
  );

  assign run_next1    = 7'(index_of(run_first)) + 7'd1;
  assign run_next2    = 7'(index_of(run_second)) + 7'd1;
  assign run_length_a = run_start_b - run_start_a;
  assign run_length_b = run_end_b - run_start_b;

  cat_pack_run_field u_run_a (
    .start_row  (run_start_a[5:3]),
    .length     (run_length_a),
    .copy       (runs.run_copy[run_start_a[5:0]]),
    .symbol     (pal.symbols[run_start_a[5:0]]),
    .index_bits (index_bits),
    .value      (run_value_a),
    .width      (run_width_a)
  );

  cat_pack_run_field u_run_b (
    .start_row  (run_start_b[5:3]),
    .length     (run_length_b),
    .copy       (runs.run_copy[run_start_b[5:0]]),
    .symbol     (pal.symbols[run_start_b[5:0]]),
    .index_bits (index_bits),
    .value      (run_value_b),
    .width      (run_width_b)
  );

  // up to two escapes of the head row a cycle
  assign row_escapes = escapes_left[8*head_row +: 8];

  cat_pack_first_two #(
    .WIDTH (8)
  ) u_row_escapes (
    .bits   (row_escapes),
    .first  (escape_first),
    .second (escape_second)
  );

  assign escape_rest   = row_escapes & ~(escape_first | escape_second);
  assign escape_pixel1 = pixel_at(head_data, escape_first);
  assign escape_pixel2 = pixel_at(head_data, escape_second);

  // one match, or up to two literals of one row, a cycle
  always_comb begin
    next_match     = (token_match < tok.match_count) ? {1'b0, tok.match_pos[token_match[3:0]]} : 7'd64;
    match_code     = tok.match_len[token_match[3:0]] - 6'd4;
    match_length   = (tok.match_len[token_match[3:0]] == '0) ? 7'd64 : {1'b0, tok.match_len[token_match[3:0]]};
    at_match       = !token_position[6] && (token_position == next_match);
    row_ready      = head_valid && !token_position[6] && (head_row == token_position[5:3]);
    row_behind     = head_valid && (token_position[6] || (head_row < token_position[5:3]));
    two_literals   = (token_position[2:0] != 3'd7) && ((token_position + 7'd1) < next_match);
    literal_pixel1 = head_data[30*token_position[2:0] +: 30];
    literal_next   = token_position[2:0] + 3'd1;
    literal_pixel2 = head_data[30*literal_next +: 30];
    row_finished   = row_ready && !at_match && ((token_position[2:0] == 3'd7) || (two_literals && (literal_next == 3'd7)));
  end

  always_comb begin
    pop = 1'b0;
    if (!stall) begin
      if (phase == P_ESCAPE) begin
        pop = head_valid && (escape_rest == '0);
      end else if (phase == P_TOKEN) begin
        pop = row_behind || row_finished;
      end
    end
  end

  // phase and pair control
  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= P_IDLE;
      pair_valid <= 1'b0;
      pair_end   <= 1'b0;
      pair_flush <= 1'b0;
      run_ready  <= 1'b0;
    end else if (start) begin
      phase      <= dec.string_mode ? P_TOKEN : ((pal.used_count != '0) ? P_ENTRY : after_entries);
      pair_valid <= 1'b1;
      pair_end   <= 1'b0;
      pair_flush <= 1'b0;
      run_ready  <= 1'b0;
    end else if (!stall) begin
      pair_valid <= 1'b0;
      pair_end   <= 1'b0;
      pair_flush <= 1'b0;

      case (phase)
        P_ENTRY: begin
          pair_valid <= 1'b1;
          if (entry_pair_end >= pal.used_count) begin
            phase <= after_entries;
          end
        end

        P_RUNS: begin
          run_ready  <= !run_walk_done;
          pair_valid <= run_ready;
          if (run_ready && run_walk_done) begin
            phase <= after_runs;
          end
        end

        P_ESCAPE: begin
          pair_valid <= head_valid;
          if (rows_idle) begin
            phase <= P_END;
          end
        end

        P_TOKEN: begin
          pair_valid <= at_match || row_ready;
          if (token_position[6] && rows_idle) begin
            phase <= P_END;
          end
        end

        P_END: begin
          pair_valid <= 1'b1;
          pair_end   <= 1'b1;
          pair_flush <= last_block;
          phase      <= P_IDLE;
        end

        default: begin
          phase <= P_IDLE;
        end
      endcase
    end
  end

  // walk positions
  always_ff @(posedge clk) begin
    if (start) begin
      index_bits     <= bits_for(symbol_count);
      entry          <= '0;
      token_position <= '0;
      token_match    <= '0;
    end else if (!stall) begin
      case (phase)
        P_ENTRY: begin
          entry <= entry_pair_end;
        end

        P_TOKEN: begin
          if (at_match) begin
            token_position <= token_position + match_length;
            token_match    <= token_match + 5'd1;
          end else if (row_ready) begin
            token_position <= token_position + (two_literals ? 7'd2 : 7'd1);
          end
        end

        default: begin
        end
      endcase
    end
  end

  // run walk
  logic walk_clk;
  logic bounds_clk;

  assign run_step = !stall && (phase == P_RUNS) && !run_walk_done;

  cat_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start | run_step),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (start) begin
      pending       <= {1'b1, runs.run_start[63:1]};
      run_position  <= '0;
      run_walk_done <= 1'b0;
    end else begin
      pending       <= pending & ~(run_first | run_second);
      run_position  <= run_next2;
      run_walk_done <= (run_next1 == 7'd64) || (run_next2 == 7'd64);
    end
  end

  cat_clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (!start & run_step),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    run_start_a_n <= ~run_position;
    run_start_b   <= run_next1;
    run_end_b     <= run_next2;
    run_two       <= run_next1 != 7'd64;
  end

  assign run_start_a = ~run_start_a_n;

  // escapes left, one gate for each row
  assign escape_step = !stall && (phase == P_ESCAPE) && head_valid;

  for (genvar row = 0; row < 8; row++) begin : g_escape_row
    logic       escapes_clk;
    logic [7:0] escapes;

    cat_clock_gate u_escapes_gate (
      .clk         (clk),
      .enable      (start | (escape_step && (head_row == 3'(row)))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (escapes_clk)
    );

    always_ff @(posedge escapes_clk) begin
      if (start) begin
        escapes <= pal.escape_mask[8*row +: 8];
      end else begin
        escapes <= escapes & ~(escape_first | escape_second);
      end
    end

    assign escapes_left[8*row +: 8] = escapes;
  end

  // field values, right-aligned with zeros above their width
  logic field_clk;

  cat_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (start | !stall),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    first_value  <= '0;
    first_width  <= '0;
    second_value <= '0;
    second_width <= '0;

    if (start) begin
      if (dec.string_mode) begin
        first_value <= 31'd1;
        first_width <= 6'd1;
      end else begin
        first_value <= {26'b0, pal.used_count, pal.escape_any};
        first_width <= 6'd6;
      end
    end else begin
      case (phase)
        P_ENTRY: begin
          first_value <= entry_value[0];
          first_width <= entry_width[0];
          if (entry_second) begin
            second_value <= entry_value[1];
            second_width <= entry_width[1];
          end
        end

        P_RUNS: begin
          first_value <= {13'b0, run_value_a};
          first_width <= {1'b0, run_width_a};
          if (run_two) begin
            second_value <= {13'b0, run_value_b};
            second_width <= {1'b0, run_width_b};
          end
        end

        P_ESCAPE: begin
          if (head_valid && (escape_first != '0)) begin
            first_value <= {1'b0, escape_pixel1};
            first_width <= 6'd30;
          end
          if (head_valid && (escape_second != '0)) begin
            second_value <= {1'b0, escape_pixel2};
            second_width <= 6'd30;
          end
        end

        P_TOKEN: begin
          if (at_match) begin
            first_value <= {12'b0, 1'b1, tok.match_dist[token_match[3:0]], match_code};
            first_width <= 6'd19;
          end else if (row_ready) begin
            first_value <= {1'b0, literal_pixel1};
            first_width <= 6'd31;
            if (two_literals) begin
              second_value <= {1'b0, literal_pixel2};
              second_width <= 6'd31;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
