module cat_match_head_update
  import cataract_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              advance,
  input  logic              enable,
  input  logic [5:0]        base,
  input  logic [60:0]       requests,
  input  logic [60:0]       heads,
  input  logic              complete,
  input  logic [60:0]       group_start,
  input  logic [60:0][14:0] hashes,
  output logic              head_ce,
  output logic              head_we,
  output logic [7:0]        head_addr,
  output logic [63:0]       head_wdata,
  input  logic [63:0]       head_rdata,
  output logic [1:0]        link_valid,
  output logic [1:0][5:0]   link_position,
  output logic [1:0][15:0]  link_value,
  output logic              finished
);

  // first and third requests of each access in ascending q
  logic [60:0] remaining;
  logic [60:0] pending;
  logic [60:0] find_above;
  logic [60:0] find_grant;
  logic        find_any;
  logic        find_run;
  logic [5:0]  find_position;
  logic [14:0] find_hash;

  // Positions not yet passed are kept as a mask, not as a count, so that the loop from one
  // request to the next holds no comparator and no adder.
  assign pending = heads & remaining;

  cat_match_first #(.WIDTH(61)) u_find (
    .request (pending),
    .grant   (find_grant),
    .above   (find_above),
    .any     (find_any)
  );

  always_comb begin
    find_position = '0;
    find_hash = '0;
    for (int q = 0; q < 61; q++) begin
      if (find_grant[q]) begin
        find_position = find_position | 6'(q);
        find_hash = find_hash | hashes[q];
      end
    end
  end

  assign find_run = |(find_grant & group_start);

  // read, wait and apply stages
  logic [2:0] stage_valid;
  logic [5:0] read_position;
  logic [7:0] read_word;
  logic [1:0] read_slot;
  logic [3:0] read_check;
  logic       read_run;
  logic [5:0] wait_position_n;
  logic [7:0] wait_word_n;
  logic [1:0] wait_slot_n;
  logic [3:0] wait_check_n;
  logic       wait_run_n;
  logic [5:0] apply_position;
  logic [7:0] apply_word;
  logic [1:0] apply_slot;
  logic [3:0] apply_check;
  logic       apply_run;

  // The partner is looked for in the cycle after the take, off the pick's loop, where the
  // remaining mask holds the positions above the request just taken.
  logic [60:0]     following;
  logic [60:0]     partner_grant;
  logic            partner_any;
  logic            partner_pair;
  logic [5:0]      partner_position;
  logic [1:0]      partner_slot;
  logic [3:0]      partner_check;
  logic            wait_pair;
  logic [5:0]      wait_pair_position;
  logic [1:0]      wait_pair_slot;
  logic [3:0]      wait_pair_check;
  logic            apply_pair_n;
  logic [5:0]      apply_pair_position_n;
  logic [1:0]      apply_pair_slot_n;
  logic [3:0]      apply_pair_check_n;
  logic            apply_pair;
  logic [5:0]      apply_pair_position;
  logic [1:0]      apply_pair_slot;
  logic [3:0]      apply_pair_check;

  assign following = requests & remaining;

  cat_match_first #(.WIDTH(61)) u_partner (
    .request (following),
    .grant   (partner_grant),
    .above   (),
    .any     (partner_any)
  );

  // the next request pairs unless it opens the next access
  assign partner_pair = partner_any & ~(|(partner_grant & group_start));

  always_comb begin
    partner_position = '0;
    partner_slot = '0;
    partner_check = '0;
    for (int q = 0; q < 61; q++) begin
      if (partner_grant[q]) begin
        partner_position = partner_position | 6'(q);
        partner_slot = partner_slot | hashes[q][1:0];
        partner_check = partner_check | hashes[q][13:10];
      end
    end
  end

  logic        open;
  logic [7:0]  open_word_n;
  logic [7:0]  open_word;
  logic [63:0] work;

  // runs closed last, whose writes a read may have missed
  logic [1:0]  recent_valid;
  logic [7:0]  recent_word;
  logic [63:0] recent_data;
  logic [7:0]  older_word_n;
  logic [63:0] older_data_n;

  logic read_request;
  logic write_request;

  logic closing;
  logic last_apply;
  logic drained;
  logic no_more;
  logic final_close;
  logic close;
  logic take;

  // close on the next run or at the end
  assign closing = stage_valid[2] & apply_run & open;
  assign drained = stage_valid == 3'd0;
  assign no_more = complete & (pending == '0);
  assign last_apply = stage_valid[2] & (stage_valid[1:0] == 2'd0) & no_more & ~closing;
  assign final_close = open & drained & no_more;
  assign close = closing | last_apply | final_close;
  assign take = enable & find_any & ~(find_run & closing);
  assign finished = no_more & drained & ~open;

  logic remaining_clk;

  cat_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (advance | take),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (rst | advance) begin
      remaining <= '1;
    end else begin
      remaining <= find_above;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      stage_valid <= '0;
      open <= 1'b0;
      read_request <= 1'b0;
      write_request <= 1'b0;
      recent_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], take};
      read_request <= take & find_run;
      write_request <= close;
      if (close) begin
        recent_valid <= {recent_valid[0], 1'b1};
      end
      if (last_apply | final_close) begin
        open <= 1'b0;
      end else if (stage_valid[2]) begin
        open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_position <= find_position;
    read_word <= find_hash[9:2];
    read_slot <= find_hash[1:0];
    read_check <= find_hash[13:10];
    read_run <= find_run;
    wait_position_n <= ~read_position;
    wait_word_n <= ~read_word;
    wait_slot_n <= ~read_slot;
    wait_check_n <= ~read_check;
    wait_run_n <= ~read_run;
    apply_position <= ~wait_position_n;
    apply_word <= ~wait_word_n;
    apply_slot <= ~wait_slot_n;
    apply_check <= ~wait_check_n;
    apply_run <= ~wait_run_n;
    wait_pair <= partner_pair;
    wait_pair_position <= partner_position;
    wait_pair_slot <= partner_slot;
    wait_pair_check <= partner_check;
    apply_pair_n <= ~wait_pair;
    apply_pair_position_n <= ~wait_pair_position;
    apply_pair_slot_n <= ~wait_pair_slot;
    apply_pair_check_n <= ~wait_pair_check;
  end

  assign apply_pair = ~apply_pair_n;
  assign apply_pair_position = ~apply_pair_position_n;
  assign apply_pair_slot = ~apply_pair_slot_n;
  assign apply_pair_check = ~apply_pair_check_n;

  // apply one or two requests to the open run
  logic             follows_open;
  logic [3:0][15:0] base_word;
  logic [3:0][15:0] middle;
  logic [3:0][15:0] updated;

  // an access cut at MERGE_LIMIT is followed by one on the same word, whose read is older than the open run
  assign follows_open = open & (open_word == apply_word);

  always_comb begin
    if (~apply_run | follows_open) begin
      base_word = work;
    end else if (recent_valid[0] & (recent_word == apply_word)) begin
      base_word = recent_data;
    end else if (recent_valid[1] & (~older_word_n == apply_word)) begin
      base_word = ~older_data_n;
    end else begin
      base_word = head_rdata;
    end
    middle = base_word;
    middle[apply_slot] = {apply_check, base, apply_position};
    updated = middle;
    if (apply_pair) begin
      updated[apply_pair_slot] = {apply_pair_check, base, apply_pair_position};
    end
  end

  // links of both requests
  assign link_valid[0] = stage_valid[2];
  assign link_valid[1] = stage_valid[2] & apply_pair;
  assign link_position[0] = apply_position;
  assign link_position[1] = apply_pair_position;
  assign link_value[0] = base_word[apply_slot];
  assign link_value[1] = middle[apply_pair_slot];

  // open run
  logic work_clk;
  logic open_word_clk;

  cat_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  cat_clock_gate u_open_word_gate (
    .clk         (clk),
    .enable      (stage_valid[2] & apply_run),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (open_word_clk)
  );

  always_ff @(posedge work_clk) begin
    work <= updated;
  end

  always_ff @(posedge open_word_clk) begin
    open_word_n <= ~apply_word;
  end

  assign open_word = ~open_word_n;

  // closed runs
  logic recent_clk;

  cat_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (close),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    older_word_n <= ~recent_word;
    older_data_n <= ~recent_data;
    if (closing | final_close) begin
      recent_word <= open_word;
      recent_data <= work;
    end else begin
      recent_word <= apply_run ? apply_word : open_word;
      recent_data <= updated;
    end
  end

  assign head_ce = read_request | write_request;
  assign head_we = write_request;
  assign head_addr = write_request ? recent_word : read_word;
  assign head_wdata = recent_data;

endmodule
