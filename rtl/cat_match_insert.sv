module cat_match_insert
  import cataract_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              advance,
  input  block_t            blk,
  input  logic              lookup_done,
  input  logic              wb_valid,
  input  logic [3:0]        wb_index,
  input  logic [119:0]      wb_pixels,
  output logic              history_hold,
  output logic              history_write,
  output logic [7:0]        history_write_addr,
  output logic [3:0][127:0] history_write_data,
  output logic              head_ce,
  output logic              head_we,
  output logic [7:0]        head_addr,
  output logic [63:0]       head_wdata,
  input  logic [63:0]       head_rdata,
  input  logic              chain_busy,
  output logic [3:0]        chain_ce,
  output logic [3:0][7:0]   chain_addr,
  output logic [3:0][63:0]  chain_wdata,
  output logic              done
);

  localparam int GROUP_W = $clog2(INSERT_BUDGET + 2);

  // write-back, one word a cycle, never refused
  logic [4:0] received;
  logic       accept;

  assign accept = wb_valid;

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      received <= '0;
    end else if (accept) begin
      received <= received + 5'd1;
    end
  end

  // A history row of four words is written into all four banks in the cycle of its last word. The
  // cycle before, the parse loads no compare beat, so no beat reads a bank while the row is written.
  logic [2:0][119:0] row_words_n;

  for (genvar word = 0; word < 3; word++) begin : g_word
    logic row_words_clk;

    cat_clock_gate u_row_words_gate (
      .clk         (clk),
      .enable      (accept & (wb_index[1:0] == 2'(word))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (row_words_clk)
    );

    always_ff @(posedge row_words_clk) begin
      row_words_n[word] <= ~wb_pixels;
    end
  end

  assign history_hold = accept & (wb_index[1:0] == 2'd2);
  assign history_write = accept & (wb_index[1:0] == 2'd3);
  assign history_write_addr = {blk.base, wb_index[3:2]};

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      history_write_data[bank] = {8'd0, ~row_words_n[bank]};
    end
    history_write_data[3] = {8'd0, wb_pixels};
  end

  always_ff @(posedge clk) begin
    if (~rst & wb_valid) begin
      assert (blk.valid & ~received[4])
      else $error("write-back word %0d without a stage 3 block", wb_index);
    end
  end

  // the word after a hold is the row's last, in the next cycle
  logic held;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= history_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & held) begin
      assert (history_write)
      else $error("history row of block %0d not written in the cycle after its hold", blk.number);
    end
  end

  // strings 4i - 3 to 4i of word i
  logic [2:0][PIXEL_W-1:0] carry_n;
  logic [6:0][PIXEL_W-1:0] window;
  logic [3:0][14:0]        word_hash;
  logic [14:0]             last_hash;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      window[i] = ~carry_n[i];
    end
    for (int i = 0; i < 4; i++) begin
      window[3+i] = wb_pixels[PIXEL_W*i +: PIXEL_W];
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_hash
    cat_match_string_hash u_hash (
      .string_pixels ({window[unit+3], window[unit+2], window[unit+1], window[unit]}),
      .hash          (word_hash[unit])
    );
  end

  // registers taken with each word
  logic word_clk;

  cat_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    last_hash <= word_hash[3];
    for (int i = 0; i < 3; i++) begin
      carry_n[i] <= ~wb_pixels[PIXEL_W*(i+1) +: PIXEL_W];
    end
  end

  // request, merged access and budget per string
  localparam int MEMBER_W = $clog2(MERGE_LIMIT);

  logic [GROUP_W-1:0]          groups;
  logic [MEMBER_W-1:0]         last_member;
  logic [4:0]                  room;
  logic [3:0]                  unit_request;
  logic [3:0]                  unit_change;
  logic [3:0]                  unit_start;
  logic [MEMBER_W-1:0]         member_next;
  logic [3:0]                  unit_carried;
  logic [3:0]                  unit_head;
  logic [3:0]                  unit_followed;
  logic [3:0][5:0]             unit_position;
  logic                        word_request;
  logic                        word_last;
  logic [GROUP_W-1:0]          groups_next;
  logic                        waiting;
  logic [5:0]                  waiting_position;
  logic                        waiting_next;
  logic [5:0]                  waiting_position_next;

  // budget room k accesses ahead
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      room[k] = {1'b0, groups} + (GROUP_W + 1)'(k) <= (GROUP_W + 1)'(INSERT_BUDGET);
    end
  end

  assign word_request = |unit_request;
  assign word_last = wb_index == 4'd15;

  always_comb begin
    logic [MEMBER_W-1:0] member;
    member = last_member;
    for (int unit = 0; unit < 4; unit++) begin
      logic [14:0] previous;
      logic [2:0]  starts;
      previous = (unit == 0) ? last_hash : word_hash[unit-1];
      unit_position[unit] = {wb_index, 2'd0} + 6'(unit) - 6'd3;
      if (wb_index == 4'd0) begin
        unit_request[unit] = unit == 3;
        unit_change[unit] = unit == 3;
      end else begin
        unit_request[unit] = word_hash[unit] != previous;
        unit_change[unit] = word_hash[unit][9:2] != previous[9:2];
      end
      unit_start[unit] = unit_request[unit] & (unit_change[unit] | (member == MEMBER_W'(MERGE_LIMIT - 1)));
      if (unit_start[unit]) begin
        member = '0;
      end else if (unit_request[unit]) begin
        member = member + MEMBER_W'(1);
      end
      // accesses past the budget are dropped whole
      starts = {2'd0, unit_start[unit]};
      for (int earlier = 0; earlier < unit; earlier++) begin
        starts = starts + {2'd0, unit_start[earlier]};
      end
      unit_carried[unit] = unit_request[unit] & room[starts];
      // the engine takes the first and third request of an access and pairs each with the next
      unit_head[unit] = unit_carried[unit] & ~member[0];
    end
    member_next = member;
    for (int unit = 0; unit < 4; unit++) begin
      unit_followed[unit] = word_last;
      for (int later = unit + 1; later < 4; later++) begin
        unit_followed[unit] = unit_followed[unit] | unit_request[later];
      end
    end
    groups_next = groups;
    for (int unit = 0; unit < 4; unit++) begin
      if (unit_start[unit] & (groups_next <= GROUP_W'(INSERT_BUDGET))) begin
        groups_next = groups_next + GROUP_W'(1);
      end
    end
  end

  // A request is offered to the engine only once the request after it is known, so that the
  // engine finds its partner in the table. Only the latest request of the block can be waiting.
  always_comb begin
    waiting_next = waiting & ~word_last;
    waiting_position_next = waiting_position;
    for (int unit = 0; unit < 4; unit++) begin
      if (unit_request[unit]) begin
        waiting_next = unit_head[unit] & ~word_last;
        waiting_position_next = unit_position[unit];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      groups <= '0;
      last_member <= '0;
      waiting <= 1'b0;
    end else if (accept) begin
      groups <= groups_next;
      last_member <= member_next;
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge word_clk) begin
    waiting_position <= waiting_position_next;
  end

  // request table, field holds hash then link
  logic [60:0][15:0] field;
  logic [60:0]       requested;
  logic [60:0]       eligible;
  logic [60:0]       group_start;
  logic [60:0]       hashed;
  logic [60:0]       link_set;

  // words arrive in order
  always_comb begin
    for (int q = 0; q < 61; q++) begin
      hashed[q] = received > 5'((q + 3) / 4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      requested <= '0;
      eligible <= '0;
    end else if (accept) begin
      for (int q = 0; q < 61; q++) begin
        if (wb_index == 4'((q + 3) / 4)) begin
          requested[q] <= unit_carried[(q + 3) % 4];
          eligible[q] <= unit_head[(q + 3) % 4] & unit_followed[(q + 3) % 4];
        end else if (waiting & (waiting_position == 6'(q)) & (word_request | word_last)) begin
          eligible[q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int q = 0; q < 61; q++) begin
        if (wb_index == 4'((q + 3) / 4)) begin
          group_start[q] <= unit_start[(q + 3) % 4];
        end
      end
    end
  end

  // one head update engine for both banks
  logic [60:0][14:0] hashes;
  logic [1:0]        link_valid;
  logic [1:0][5:0]   link_position;
  logic [1:0][15:0]  link_value;
  logic              finished;

  always_comb begin
    for (int q = 0; q < 61; q++) begin
      hashes[q] = field[q][14:0];
    end
  end

  cat_match_head_update u_update (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .enable        (lookup_done & blk.valid),
    .base          (blk.base),
    .requests      (requested),
    .heads         (eligible),
    .complete      (hashed[60]),
    .group_start   (group_start),
    .hashes        (hashes),
    .head_ce       (head_ce),
    .head_we       (head_we),
    .head_addr     (head_addr),
    .head_wdata    (head_wdata),
    .head_rdata    (head_rdata),
    .link_valid    (link_valid),
    .link_position (link_position),
    .link_value    (link_value),
    .finished      (finished)
  );

  // hashes, then links
  logic [60:0] first_lane;
  logic [60:0] pair_lane;

  always_comb begin
    for (int q = 0; q < 61; q++) begin
      first_lane[q] = link_valid[0] & (link_position[0] == 6'(q));
      pair_lane[q] = link_valid[1] & (link_position[1] == 6'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      link_set <= '0;
    end else begin
      link_set <= link_set | first_lane | pair_lane;
    end
  end

  for (genvar q = 0; q < 61; q++) begin : g_field
    logic hash_arrived;
    logic field_clk;

    assign hash_arrived = accept & (wb_index == 4'((q + 3) / 4));

    cat_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (hash_arrived | first_lane[q] | pair_lane[q]),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (hash_arrived) begin
        field[q] <= {1'b0, word_hash[(q + 3) % 4]};
      end else if (first_lane[q]) begin
        field[q] <= link_value[0];
      end else begin
        field[q] <= link_value[1];
      end
    end
  end

  // final links
  logic [63:0] final_link;

  always_comb begin
    final_link = '1;
    for (int q = 0; q < 61; q++) begin
      final_link[q] = hashed[q] & (~requested[q] | link_set[q]);
    end
  end

  // chain words, one writer per bank
  logic [3:0][2:0]   chain_index;
  logic [3:0]        chain_pending;
  logic [3:0]        chain_ready;
  logic [3:0]        chain_ready_next;
  logic [3:0][3:0]   chain_word_next;
  logic [3:0]        chain_written;
  logic [3:0][3:0]   chain_word;
  logic [63:0][15:0] link_view;

  // positions 61 to 63 stay empty
  always_comb begin
    link_view = {64{HEAD_EMPTY}};
    for (int q = 0; q < 61; q++) begin
      if (link_set[q]) begin
        link_view[q] = field[q];
      end
    end
    for (int chain = 0; chain < 4; chain++) begin
      chain_word[chain] = {chain_index[chain][1:0], 2'(chain)};
      chain_word_next[chain] = {chain_index[chain][1:0] + 2'd1, 2'(chain)};
      chain_ready[chain] = blk.valid & ~chain_index[chain][2] & (&final_link[{chain_word[chain], 2'd0} +: 4]);
      chain_ready_next[chain] = blk.valid & (chain_index[chain] < 3'd3)
                              & (&final_link[{chain_word_next[chain], 2'd0} +: 4]);
      for (int i = 0; i < 4; i++) begin
        chain_wdata[chain][16*i +: 16] = link_view[{chain_word[chain], 2'(i)}];
      end
      chain_addr[chain] = {blk.base, chain_index[chain][1:0]};
    end
  end

  assign chain_written = chain_pending & {4{~chain_busy}};
  assign chain_ce = chain_pending;

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      chain_index <= '0;
      chain_pending <= '0;
    end else begin
      for (int chain = 0; chain < 4; chain++) begin
        // next word right after a write
        if (chain_written[chain]) begin
          chain_index[chain] <= chain_index[chain] + 3'd1;
          chain_pending[chain] <= chain_ready_next[chain];
        end else if (chain_ready[chain]) begin
          chain_pending[chain] <= 1'b1;
        end
      end
    end
  end

  // the last writes may take place in the cycle that raises done
  logic [3:0] chain_finishing;

  always_comb begin
    for (int chain = 0; chain < 4; chain++) begin
      chain_finishing[chain] = chain_index[chain][2] | (chain_written[chain] & (chain_index[chain] == 3'd3));
    end
  end

  assign done = ~blk.valid
              | (received[4] & finished & (&chain_finishing));

endmodule
