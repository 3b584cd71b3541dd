module cat_match_head_update
  import cataract_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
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
  logic [2:0]      stage_valid;
  logic [2:0][5:0] stage_position;
  logic [2:0][7:0] stage_word;
  logic [2:0][1:0] stage_slot;
  logic [2:0][3:0] stage_check;
  logic [2:0]      stage_run;

  // The partner is looked for in the cycle after the take, off the pick's loop, where the
  // remaining mask holds the positions above the request just taken.
  logic [60:0]     following;
  logic [60:0]     partner_grant;
  logic            partner_any;
  logic            partner_pair;
  logic [5:0]      partner_position;
  logic [1:0]      partner_slot;
  logic [3:0]      partner_check;
  logic [2:1]      stage_pair;
  logic [2:1][5:0] stage_pair_position;
  logic [2:1][1:0] stage_pair_slot;
  logic [2:1][3:0] stage_pair_check;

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
  logic [7:0]  open_word;
  logic [63:0] work;

  // runs closed last, whose writes a read may have missed
  logic [1:0]       recent_valid;
  logic [1:0][7:0]  recent_word;
  logic [1:0][63:0] recent_data;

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
  assign closing = stage_valid[2] & stage_run[2] & open;
  assign drained = stage_valid == 3'd0;
  assign no_more = complete & (pending == '0);
  assign last_apply = stage_valid[2] & (stage_valid[1:0] == 2'd0) & no_more & ~closing;
  assign final_close = open & drained & no_more;
  assign close = closing | last_apply | final_close;
  assign take = enable & find_any & ~(find_run & closing);
  assign finished = no_more & drained & ~open;

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      remaining <= '1;
      stage_valid <= '0;
      open <= 1'b0;
      read_request <= 1'b0;
      write_request <= 1'b0;
      recent_valid <= '0;
    end else begin
      if (take) begin
        remaining <= find_above;
      end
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
    stage_position[0] <= find_position;
    stage_word[0] <= find_hash[9:2];
    stage_slot[0] <= find_hash[1:0];
    stage_check[0] <= find_hash[13:10];
    stage_run[0] <= find_run;
    for (int s = 1; s < 3; s++) begin
      stage_position[s] <= stage_position[s-1];
      stage_word[s] <= stage_word[s-1];
      stage_slot[s] <= stage_slot[s-1];
      stage_check[s] <= stage_check[s-1];
      stage_run[s] <= stage_run[s-1];
    end
    stage_pair[1] <= partner_pair;
    stage_pair_position[1] <= partner_position;
    stage_pair_slot[1] <= partner_slot;
    stage_pair_check[1] <= partner_check;
    stage_pair[2] <= stage_pair[1];
    stage_pair_position[2] <= stage_pair_position[1];
    stage_pair_slot[2] <= stage_pair_slot[1];
    stage_pair_check[2] <= stage_pair_check[1];
  end

  // apply one or two requests to the open run
  logic             follows_open;
  logic [3:0][15:0] base_word;
  logic [3:0][15:0] middle;
  logic [3:0][15:0] updated;

  // an access cut at MERGE_LIMIT is followed by one on the same word, whose read is older than the open run
  assign follows_open = open & (open_word == stage_word[2]);

  always_comb begin
    if (~stage_run[2] | follows_open) begin
      base_word = work;
    end else if (recent_valid[0] & (recent_word[0] == stage_word[2])) begin
      base_word = recent_data[0];
    end else if (recent_valid[1] & (recent_word[1] == stage_word[2])) begin
      base_word = recent_data[1];
    end else begin
      base_word = head_rdata;
    end
    middle = base_word;
    middle[stage_slot[2]] = {stage_check[2], base, stage_position[2]};
    updated = middle;
    if (stage_pair[2]) begin
      updated[stage_pair_slot[2]] = {stage_pair_check[2], base, stage_pair_position[2]};
    end
  end

  // links of both requests
  assign link_valid[0] = stage_valid[2];
  assign link_valid[1] = stage_valid[2] & stage_pair[2];
  assign link_position[0] = stage_position[2];
  assign link_position[1] = stage_pair_position[2];
  assign link_value[0] = base_word[stage_slot[2]];
  assign link_value[1] = middle[stage_pair_slot[2]];

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      work <= updated;
      if (stage_run[2]) begin
        open_word <= stage_word[2];
      end
    end
    if (closing | final_close) begin
      recent_word <= {recent_word[0], open_word};
      recent_data <= {recent_data[0], work};
    end else if (last_apply) begin
      recent_word <= {recent_word[0], stage_run[2] ? stage_word[2] : open_word};
      recent_data <= {recent_data[0], updated};
    end
  end

  assign head_ce = read_request | write_request;
  assign head_we = write_request;
  assign head_addr = write_request ? recent_word[0] : stage_word[0];
  assign head_wdata = recent_data[0];

endmodule
