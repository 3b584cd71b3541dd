module cat_match_parse
  import cataract_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              advance,
  input  block_t            blk,
  input  logic [2:0]        max_links,
  input  logic [60:0][11:0] entry_position,
  input  logic [60:0][3:0]  string_check,
  input  logic [60:0]       entry_usable,
  input  logic [60:0]       entry_equal,
  input  logic [60:0]       resolved,
  input  logic [3:0]        source_rows,
  input  logic [3:0][63:0]  chain_rdata,
  output logic [3:0]        chain_ce,
  output logic [7:0]        chain_addr,
  output logic              chain_busy,
  output logic [3:0]        history_ce,
  output logic [3:0][7:0]   history_addr,
  output logic [5:0]        beat_source,
  output logic [3:0]        beat_rotate,
  input  logic [7:0]        beat_equal,
  input  logic              history_hold,
  output tokens_t           tokens,
  output logic              done
);

  localparam int LINK_W = $clog2(LINK_BUDGET + 1);
  localparam int BEAT_W = $clog2(BEAT_BUDGET + 1);
  localparam int QUEUE = 8;
  localparam int INDEX_W = $clog2(QUEUE);

  function automatic logic [3:0] beat_banks(input logic [1:0] first_bank, input logic [1:0] offset);
    logic [3:0] banks;
    logic [1:0] step;
    for (int bank = 0; bank < 4; bank++) begin
      step = 2'(bank) - first_bank;
      banks[bank] = (step < 2'd2) | ((step == 2'd2) & (offset != 2'd0));
    end
    return banks;
  endfunction

  function automatic logic [3:0][7:0] beat_addresses(input logic [9:0] word);
    logic [3:0][7:0] addresses;
    for (int bank = 0; bank < 4; bank++) begin
      addresses[bank] = word[9:2] + {7'd0, 2'(bank) < word[1:0]};
    end
    return addresses;
  endfunction

  // rows a beat needs
  function automatic logic rows_ready(input logic [5:0] source, input logic [3:0] rows);
    logic [3:0] last_row;
    last_row = {1'b0, source[5:3]} + {3'd0, source[2:0] != 3'd0};
    return last_row[3] ? rows[3] : (rows > last_row);
  endfunction

  // candidate limit min(64 - p, d - 64 - p)
  function automatic logic [6:0] candidate_limit(input logic [5:0] base, input logic [5:0] position,
                                                 input logic [11:0] candidate);
    logic [11:0] excess;
    logic [6:0]  room;
    excess = {base - 6'd1, 6'd0} - candidate;
    room = 7'd64 - {1'b0, position};
    return (excess < {5'd0, room}) ? excess[6:0] : room;
  endfunction

  // budgets
  logic [LINK_W-1:0] links;
  logic [BEAT_W-1:0] beats;
  logic              links_left;
  logic              beats_left;

  assign links_left = (max_links != 3'd0) & (links != '0);
  assign beats_left = beats != '0;

  // queue of walked candidates and position ends
  logic [QUEUE-1:0][5:0]        queue_position;
  logic [QUEUE-1:0][11:0]       queue_entry;
  logic [QUEUE-1:0][6:0]        queue_limit;
  logic [QUEUE-1:0][LINK_W-1:0] queue_links_n;
  logic [QUEUE-1:0]             queue_candidate;
  logic [QUEUE-1:0]             queue_end;
  logic [QUEUE-1:0]             queue_issued;
  logic [INDEX_W:0]             write_pointer;
  logic [INDEX_W-1:0]           write_index;
  logic [INDEX_W:0]             issue_pointer;
  logic [INDEX_W:0]             resolve_pointer;
  logic [INDEX_W:0]             queue_used;
  logic                         room_two;
  logic                         room_one;
  logic                         epoch;

  assign write_index = write_pointer[INDEX_W-1:0];
  assign queue_used = write_pointer - resolve_pointer;
  assign room_two = queue_used <= (INDEX_W + 1)'(QUEUE - 2);
  assign room_one = queue_used <= (INDEX_W + 1)'(QUEUE - 1);

  // squash on a match
  logic squash;

  // next position with work
  logic [6:0]  scan;
  logic [60:0] candidate_mask;
  logic [60:0] scan_grant;
  logic        scan_any;
  logic [5:0]  scan_position;
  logic [11:0] scan_entry;
  logic [3:0]  scan_check;
  logic        scan_equal;

  always_comb begin
    for (int q = 0; q < 61; q++) begin
      candidate_mask[q] = (7'(q) >= scan)
                        & (~resolved[q] | (entry_usable[q] & ((entry_equal[q] & beats_left) | links_left)));
    end
  end

  cat_match_first #(.WIDTH(61)) u_scan (
    .request (candidate_mask),
    .grant   (scan_grant),
    .above   (),
    .any     (scan_any)
  );

  always_comb begin
    scan_position = '0;
    scan_entry = '0;
    scan_check = '0;
    scan_equal = 1'b0;
    for (int q = 0; q < 61; q++) begin
      if (scan_grant[q]) begin
        scan_position = scan_position | 6'(q);
        scan_entry = scan_entry | entry_position[q];
        scan_check = scan_check | string_check[q];
        scan_equal = scan_equal | entry_equal[q];
      end
    end
  end

  logic        upcoming_valid;
  logic        upcoming_none;
  logic [6:0]  upcoming_scan_n;
  logic [5:0]  upcoming_position;
  logic [11:0] upcoming_entry;
  logic [3:0]  upcoming_check;
  logic        upcoming_equal;
  logic        upcoming_go;
  logic        upcoming_end;

  // a match gives back links, so the position found with the links spent is looked for again
  always_ff @(posedge clk) begin
    if (rst | advance | squash) begin
      upcoming_valid <= 1'b0;
      upcoming_none <= 1'b0;
    end else begin
      upcoming_valid <= blk.valid & scan_any & ~(|(scan_grant & ~resolved));
      upcoming_none <= blk.valid & ~scan_any;
    end
  end

  always_ff @(posedge clk) begin
    upcoming_scan_n <= ~scan;
    upcoming_position <= scan_position;
    upcoming_entry <= scan_entry;
    upcoming_check <= scan_check;
    upcoming_equal <= scan_equal;
  end

  assign upcoming_go = upcoming_valid & (~upcoming_scan_n == scan);
  assign upcoming_end = upcoming_none & (~upcoming_scan_n == scan);

  // walk
  logic        walk_active;
  logic [5:0]  walk_position_n;
  logic [3:0]  walk_check_n;
  logic [5:0]  walk_position;
  logic [3:0]  walk_check;
  logic [11:0] last_distance;
  logic [2:0]  walk_followed;
  logic        walk_request;
  logic [11:0] walk_request_link;
  logic        walk_sent;
  logic        walk_sent_speculative;
  logic        walk_arrive;
  logic        walk_evaluate;
  logic [1:0]  walk_read_bank;
  logic [1:0]  walk_read_slot;
  logic [15:0] walk_link_n;
  logic [15:0] walk_link;
  logic [15:0] link_arrived;
  logic        walk_continue;
  logic        speculate;
  logic        start_read;
  logic        start;
  logic        head_follow;
  logic        head_push;

  assign walk_position = ~walk_position_n;
  assign walk_check = ~walk_check_n;
  assign walk_link = ~walk_link_n;
  assign head_follow = links_left;
  assign start = upcoming_go & ~walk_active & room_two & ~squash;
  assign walk_continue = (walk_followed < max_links) & (links != '0);
  assign link_arrived = chain_rdata[walk_read_bank][16*walk_read_slot +: 16];

  // a squash in the same cycle only wastes the start read
  assign start_read = upcoming_go & ~walk_active & room_two & head_follow;

  // next link read ahead of its test
  assign speculate = walk_arrive & walk_continue & room_two;

  always_comb begin
    chain_ce = 4'b0000;
    chain_addr = upcoming_entry[11:4];
    if (speculate) begin
      chain_ce = 4'b0001 << link_arrived[3:2];
      chain_addr = link_arrived[11:4];
    end else if (walk_request & room_one) begin
      chain_ce = 4'b0001 << walk_request_link[3:2];
      chain_addr = walk_request_link[11:4];
    end else if (start_read) begin
      chain_ce = 4'b0001 << upcoming_entry[3:2];
    end
  end

  assign chain_busy = chain_ce != 4'b0000;

  // candidate tests
  logic [11:0] walk_global;
  logic [6:0]  window_low;
  logic [11:0] window_high;
  logic [11:0] evaluate_position;
  logic [11:0] evaluate_distance;
  logic        evaluate_usable;
  logic        evaluate_equal;
  logic        follow;
  logic        walk_ends;
  logic        evaluate_push;

  assign walk_global = {blk.base, walk_position};
  assign window_low = 7'd65 + {1'b0, walk_position};
  assign window_high = blk.number[6] ? 12'd4095 : {blk.number[5:0], walk_position};
  assign evaluate_position = walk_link[11:0];
  assign evaluate_distance = walk_global - evaluate_position;
  assign evaluate_usable = ~(&walk_link)
                         & (evaluate_distance > last_distance)
                         & (evaluate_distance >= {5'd0, window_low})
                         & (evaluate_distance <= window_high);
  assign evaluate_equal = walk_link[15:12] == walk_check;
  assign follow = walk_evaluate & evaluate_usable & walk_continue;
  assign walk_ends = walk_evaluate & ~follow;
  assign evaluate_push = walk_evaluate & evaluate_usable & evaluate_equal & beats_left;

  always_ff @(posedge clk) begin
    if (rst | advance | squash) begin
      // a match restores the links of its position
      links <= (rst | advance) ? LINK_W'(LINK_BUDGET) : ~queue_links_n[resolve_index];
      walk_active <= 1'b0;
      walk_request <= 1'b0;
      walk_sent <= 1'b0;
      walk_sent_speculative <= 1'b0;
      walk_arrive <= 1'b0;
      walk_evaluate <= 1'b0;
    end else begin
      walk_sent <= (start & head_follow) | (walk_request & room_one & ~speculate);
      walk_sent_speculative <= speculate;
      walk_arrive <= walk_sent | (walk_sent_speculative & follow);
      walk_evaluate <= walk_arrive;
      if (walk_request & room_one & ~speculate) begin
        walk_request <= 1'b0;
      end else if (follow & ~walk_sent_speculative) begin
        walk_request <= 1'b1;
      end
      if (start) begin
        walk_active <= head_follow;
        walk_followed <= 3'd1;
        if (head_follow) begin
          links <= links - LINK_W'(1);
        end
      end else if (follow) begin
        walk_followed <= walk_followed + 3'd1;
        links <= links - LINK_W'(1);
      end else if (walk_ends) begin
        walk_active <= 1'b0;
      end
    end
  end

  logic walk_clk;
  logic last_distance_clk;
  logic walk_request_link_clk;
  logic walk_link_clk;

  cat_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  cat_clock_gate u_last_distance_gate (
    .clk         (clk),
    .enable      (start | follow),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (last_distance_clk)
  );

  cat_clock_gate u_walk_request_link_gate (
    .clk         (clk),
    .enable      (follow),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (walk_request_link_clk)
  );

  cat_clock_gate u_walk_link_gate (
    .clk         (clk),
    .enable      (walk_arrive),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (walk_link_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_position_n <= ~upcoming_position;
    walk_check_n <= ~upcoming_check;
  end

  always_ff @(posedge last_distance_clk) begin
    if (start) begin
      last_distance <= {blk.base, upcoming_position} - upcoming_entry;
    end else begin
      last_distance <= evaluate_distance;
    end
  end

  always_ff @(posedge walk_request_link_clk) begin
    walk_request_link <= ~walk_link_n[11:0];
  end

  always_ff @(posedge walk_link_clk) begin
    walk_link_n <= ~link_arrived;
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      walk_read_bank <= upcoming_entry[3:2];
      walk_read_slot <= upcoming_entry[1:0];
    end else if (walk_request & room_one & ~speculate) begin
      walk_read_bank <= walk_request_link[3:2];
      walk_read_slot <= walk_request_link[1:0];
    end else if (speculate) begin
      walk_read_bank <= link_arrived[3:2];
      walk_read_slot <= link_arrived[1:0];
    end
  end

  // queue pushes
  logic        push;
  logic [5:0]  push_position;
  logic [11:0] push_entry;
  logic [6:0]  push_limit;
  logic        push_candidate;
  logic        push_end;

  assign head_push = upcoming_equal & beats_left;

  always_comb begin
    if (start) begin
      push = head_push | ~head_follow;
      push_position = upcoming_position;
      push_entry = upcoming_entry;
      push_candidate = head_push;
      push_end = ~head_follow;
    end else begin
      push = evaluate_push | walk_ends;
      push_position = walk_position;
      push_entry = evaluate_position;
      push_candidate = evaluate_push;
      push_end = walk_ends;
    end
    push_limit = candidate_limit(blk.base, push_position, push_entry);
  end

  for (genvar index = 0; index < QUEUE; index++) begin : g_queue
    logic queue_clk;

    cat_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (push & ~squash & (write_index == INDEX_W'(index))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_position[index] <= push_position;
      queue_entry[index] <= push_entry;
      queue_limit[index] <= push_limit;
      queue_links_n[index] <= ~links;
      queue_candidate[index] <= push_candidate;
      queue_end[index] <= push_end;
    end
  end

  // beat issue, from the queue or the push
  logic [INDEX_W-1:0] issue_index;
  logic               issue_waiting;
  logic               next_has;
  logic               next_candidate;
  logic [5:0]         next_position;
  logic [11:0]        next_entry;
  logic [6:0]         next_limit;
  logic [3:0]         next_banks;
  logic [3:0][7:0]    next_addresses;

  assign issue_index = issue_pointer[INDEX_W-1:0];
  assign issue_waiting = issue_pointer != write_pointer;
  assign next_has = issue_waiting | push;

  always_comb begin
    if (issue_waiting) begin
      next_candidate = queue_candidate[issue_index];
      next_position = queue_position[issue_index];
      next_entry = queue_entry[issue_index];
      next_limit = queue_limit[issue_index];
    end else begin
      next_candidate = push_candidate;
      next_position = push_position;
      next_entry = push_entry;
      next_limit = push_limit;
    end
    next_banks = beat_banks(next_entry[3:2], next_entry[1:0]);
    next_addresses = beat_addresses(next_entry[11:2]);
  end

  logic              issue_active;
  logic [INDEX_W:0]  current_tag;
  logic [6:0]        current_limit;
  logic [BEAT_W-1:0] current_allowance;
  logic [3:0]        follow_beat;
  logic [9:0]        follow_word;
  logic [1:0]        follow_offset;
  logic [5:0]        follow_source;
  logic [3:0]        follow_rotate;
  logic [3:0]        follow_banks;
  logic [3:0][7:0]   follow_addresses;

  logic             issue_valid;
  logic [3:0]       issue_ce;
  logic [3:0][7:0]  issue_addr;
  logic [5:0]       issue_source;
  logic [3:0]       issue_rotate;
  logic [2:0]       issue_beat;
  logic [INDEX_W:0] issue_tag;
  logic [6:0]       issue_limit;

  // resolution state
  logic [INDEX_W-1:0] resolve_index;
  logic               resolve_waiting;
  logic               resolve_started;
  logic [3:0]         resolve_confirmed;
  logic               retire;
  logic               current_head;
  logic [3:0]         allowed_beats;
  logic               issue_idle;
  logic               issue_more;
  logic               setup;
  logic               pass;

  assign resolve_index = resolve_pointer[INDEX_W-1:0];
  assign resolve_waiting = resolve_pointer != issue_pointer;
  assign current_head = resolve_waiting & (current_tag == {epoch, resolve_index}) & resolve_started;
  assign allowed_beats = current_head ? resolve_confirmed + 4'd1 : 4'd1;
  assign issue_idle = ~issue_active | (retire & (current_tag == {epoch, resolve_index}));
  assign follow_banks = beat_banks(follow_word[1:0], follow_offset);
  assign follow_addresses = beat_addresses(follow_word);

  // at most one beat past the last one found whole, so a short match wastes little port time
  // no beat is loaded while the write-back holds the banks for the next cycle
  assign issue_more = issue_active
                    & (follow_beat <= allowed_beats)
                    & rows_ready(follow_source, source_rows)
                    & ~history_hold;

  // ends and spent candidates pass without a beat
  assign pass = issue_idle & next_has & ~(next_candidate & beats_left);
  assign setup = issue_idle & next_has & next_candidate & beats_left
               & rows_ready(next_position, source_rows)
               & ~history_hold;

  logic [9:0]        load_word;
  logic [1:0]        load_offset;
  logic [5:0]        load_source;
  logic [3:0]        load_rotate;
  logic [2:0]        load_beat;
  logic [INDEX_W:0]  load_tag;
  logic [6:0]        load_limit;
  logic [BEAT_W-1:0] load_allowance;
  logic [3:0]        load_next;
  logic              load_further;
  logic [3:0]        load_banks;
  logic [3:0][7:0]   load_addresses;
  logic              issue_load;

  assign issue_load = (setup | issue_more) & ~squash;

  always_comb begin
    if (setup) begin
      load_word = next_entry[11:2];
      load_offset = next_entry[1:0];
      load_source = next_position;
      load_rotate = next_entry[3:0];
      load_beat = 3'd0;
      load_tag = {epoch, issue_index};
      load_limit = next_limit;
      load_allowance = beats;
      load_banks = next_banks;
      load_addresses = next_addresses;
    end else begin
      load_word = follow_word;
      load_offset = follow_offset;
      load_source = follow_source;
      load_rotate = follow_rotate;
      load_beat = follow_beat[2:0];
      load_tag = current_tag;
      load_limit = current_limit;
      load_allowance = current_allowance;
      load_banks = follow_banks;
      load_addresses = follow_addresses;
    end
    load_next = {1'b0, load_beat} + 4'd1;
    load_further = ~load_next[3] & ({1'b0, load_next[2:0], 3'd0} < load_limit)
                 & ({{(8 - BEAT_W){1'b0}}, load_allowance} > {4'd0, load_next});
  end

  always_ff @(posedge clk) begin
    if (rst | advance | squash) begin
      issue_valid <= 1'b0;
      issue_ce <= '0;
      issue_active <= 1'b0;
    end else begin
      issue_valid <= issue_load;
      issue_ce <= issue_load ? load_banks : 4'd0;
      if (setup) begin
        issue_active <= load_further;
        current_tag <= load_tag;
      end else if (retire & (current_tag == {epoch, resolve_index})) begin
        issue_active <= 1'b0;
      end else if (issue_more) begin
        issue_active <= load_further;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_addr <= load_addresses;
    issue_source <= load_source;
    issue_rotate <= load_rotate;
    issue_beat <= load_beat;
    issue_tag <= load_tag;
    issue_limit <= load_limit;
  end

  // next beat of the candidate
  logic follow_clk;

  cat_clock_gate u_follow_gate (
    .clk         (clk),
    .enable      (issue_load),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (follow_clk)
  );

  always_ff @(posedge follow_clk) begin
    current_limit <= load_limit;
    current_allowance <= load_allowance;
    follow_beat <= load_next;
    follow_word <= load_word + 10'd2;
    follow_offset <= load_offset;
    follow_source <= load_source + 6'd8;
    follow_rotate <= load_rotate ^ 4'd8;
  end

  always_ff @(posedge clk) begin
    if ((setup | pass) & ~squash) begin
      queue_issued[issue_index] <= setup;
    end
  end

  assign history_ce = issue_ce;
  assign history_addr = issue_addr;
  assign beat_source = issue_source;
  assign beat_rotate = issue_rotate;

  // result tags follow the compare datapath
  logic             result1_valid;
  logic [2:0]       result1_beat_n;
  logic [INDEX_W:0] result1_tag_n;
  logic [6:0]       result1_limit_n;
  logic [2:0]       result1_beat;
  logic [INDEX_W:0] result1_tag;
  logic [6:0]       result1_limit;
  logic [6:0]       result1_room;
  logic [7:0]       result1_mask;
  logic             result1_further;
  logic             result2_valid;
  logic [2:0]       result2_beat;
  logic [INDEX_W:0] result2_tag;
  logic [7:0]       result2_mask;
  logic             result2_further;
  logic             result3_valid;
  logic [2:0]       result3_beat_n;
  logic [INDEX_W:0] result3_tag_n;
  logic [7:0]       result3_mask_n;
  logic             result3_further_n;
  logic [2:0]       result3_beat;
  logic [INDEX_W:0] result3_tag;
  logic [7:0]       result3_mask;
  logic             result3_further;

  assign result1_beat = ~result1_beat_n;
  assign result1_tag = ~result1_tag_n;
  assign result1_limit = ~result1_limit_n;
  assign result3_beat = ~result3_beat_n;
  assign result3_tag = ~result3_tag_n;
  assign result3_mask = ~result3_mask_n;
  assign result3_further = ~result3_further_n;

  assign result1_room = result1_limit - {1'b0, result1_beat, 3'd0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      result1_mask[i] = 7'(i) < result1_room;
    end
  end

  assign result1_further = (result1_beat != 3'd7) & ({1'b0, result1_beat + 3'd1, 3'd0} < result1_limit);

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      result1_valid <= 1'b0;
      result2_valid <= 1'b0;
      result3_valid <= 1'b0;
    end else begin
      result1_valid <= issue_valid;
      result2_valid <= result1_valid;
      result3_valid <= result2_valid;
    end
  end

  always_ff @(posedge clk) begin
    result1_beat_n <= ~issue_beat;
    result1_tag_n <= ~issue_tag;
    result1_limit_n <= ~issue_limit;
    result2_beat <= ~result1_beat_n;
    result2_tag <= ~result1_tag_n;
    result2_mask <= result1_mask;
    result2_further <= result1_further;
    result3_beat_n <= ~result2_beat;
    result3_tag_n <= ~result2_tag;
    result3_mask_n <= ~result2_mask;
    result3_further_n <= ~result2_further;
  end

  // resolution in walk order
  logic [5:0]  head_position;
  logic [11:0] head_entry;
  logic [6:0]  head_limit;
  logic        head_end;
  logic        head_issued;
  logic [6:0]  best_length;
  logic [11:0] best_distance;
  logic [11:0] head_distance;
  logic        resolve;
  logic        compared;
  logic        skipped;
  logic [7:0]  masked;
  logic [3:0]  leading;
  logic [6:0]  result_length;
  logic        whole;
  logic        carry_on;
  logic        finishing;
  logic        improve;
  logic        long_enough;
  logic        decide;
  logic        position_match;
  logic [6:0]  final_length;
  logic [11:0] final_distance;

  assign head_position = queue_position[resolve_index];
  assign head_entry = queue_entry[resolve_index];
  assign head_limit = queue_limit[resolve_index];
  assign head_end = queue_end[resolve_index];
  assign head_issued = queue_issued[resolve_index];
  assign head_distance = {blk.base, head_position} - head_entry;

  assign resolve = resolve_waiting & head_issued & result3_valid & (result3_tag == {epoch, resolve_index});
  assign compared = resolve & (resolve_started | ((head_limit > best_length) & beats_left));
  assign skipped = (resolve & ~compared) | (resolve_waiting & ~head_issued);
  assign masked = beat_equal & result3_mask;

  always_comb begin
    leading = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (!masked[i]) begin
        leading = 4'(i);
      end
    end
  end

  assign result_length = {1'b0, result3_beat, 3'd0} + {3'd0, leading};
  assign whole = &masked;
  assign carry_on = whole & result3_further & (beats != BEAT_W'(1));
  assign finishing = compared & ~carry_on;
  assign retire = finishing | skipped;
  assign improve = finishing & (result_length > best_length);
  assign long_enough = (result3_beat != 3'd0) | (&masked[3:0]);
  assign decide = retire & head_end;
  assign position_match = decide & ((best_length >= 7'(MIN_MATCH)) | (finishing & long_enough));
  assign final_length = improve ? result_length : best_length;
  assign final_distance = improve ? head_distance : best_distance;
  assign squash = position_match;

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      resolve_pointer <= '0;
      epoch <= 1'b0;
      resolve_started <= 1'b0;
      resolve_confirmed <= '0;
      beats <= BEAT_W'(BEAT_BUDGET);
    end else begin
      if (compared) begin
        beats <= beats - BEAT_W'(1);
      end
      if (retire) begin
        resolve_pointer <= resolve_pointer + 1'b1;
        resolve_started <= 1'b0;
        resolve_confirmed <= '0;
      end else if (compared) begin
        resolve_started <= 1'b1;
        resolve_confirmed <= resolve_confirmed + 4'd1;
      end
      if (squash) begin
        write_pointer <= resolve_pointer + 1'b1;
        issue_pointer <= resolve_pointer + 1'b1;
        epoch <= ~epoch;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (setup | pass) begin
          issue_pointer <= issue_pointer + 1'b1;
        end
      end
    end
  end

  logic best_clk;

  cat_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (advance | decide | improve),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (rst | advance | decide) begin
      best_length <= '0;
      best_distance <= '0;
    end else begin
      best_length <= result_length;
      best_distance <= head_distance;
    end
  end

  // scan pointer
  always_ff @(posedge clk) begin
    if (rst | advance) begin
      scan <= '0;
    end else if (squash) begin
      scan <= {1'b0, head_position} + final_length;
    end else if (start) begin
      scan <= {1'b0, upcoming_position} + 7'd1;
    end
  end

  // match list
  logic [4:0]                   match_count;
  logic [MAX_MATCHES-1:0][5:0]  match_position_n;
  logic [MAX_MATCHES-1:0][11:0] match_distance;
  logic [MAX_MATCHES-1:0][5:0]  match_length;
  logic [BITS_W-1:0]            string_bits;
  logic                         commit;
  logic [6:0]                   commit_length;

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      match_count <= '0;
      commit <= 1'b0;
    end else begin
      commit <= position_match;
      if (position_match) begin
        match_count <= match_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    commit_length <= final_length;
  end

  for (genvar index = 0; index < MAX_MATCHES; index++) begin : g_match
    logic match_clk;

    cat_clock_gate u_match_gate (
      .clk         (clk),
      .enable      (position_match & (match_count[3:0] == 4'(index))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
      match_position_n[index] <= ~head_position;
      match_distance[index] <= final_distance;
      match_length[index] <= final_length[5:0];
    end
  end

  // string bits, 31 L - 19 less per match
  logic string_bits_clk;

  cat_clock_gate u_string_bits_gate (
    .clk         (clk),
    .enable      (advance | commit),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clk   (string_bits_clk)
  );

  always_ff @(posedge string_bits_clk) begin
    if (rst | advance) begin
      string_bits <= 12'd1985;
    end else begin
      string_bits <= string_bits - ({commit_length, 5'd0} - {5'd0, commit_length} - 12'd19);
    end
  end

  assign tokens.match_count = match_count;
  assign tokens.match_pos = ~match_position_n;
  assign tokens.match_dist = match_distance;
  assign tokens.match_len = match_length;
  assign tokens.string_bits = string_bits;

  assign done = ~blk.valid
              | (upcoming_end & ~walk_active & (resolve_pointer == write_pointer) & ~commit & ~squash);

endmodule
