module cat_match_head_update
  import cataract_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              enable,
  input  logic [5:0]        base,
  input  logic [60:0]       requests,
  input  logic              complete,
  input  logic [60:0]       group_start,
  input  logic [60:0][14:0] hashes,
  output logic              head_ce,
  output logic              head_we,
  output logic [7:0]        head_addr,
  output logic [63:0]       head_wdata,
  input  logic [63:0]       head_rdata,
  output logic [1:0]        link_valid,
  output logic [5:0]        link_position,
  output logic [1:0][15:0]  link_value,
  output logic              finished
);

  // requests in ascending q
  logic [60:0] remaining;
  logic        last_valid;
  logic [7:0]  last_word;
  logic [60:0] pending;
  logic [60:0] find_above;
  logic [60:0] find_grant;
  logic [60:0] pair_grant;
  logic        find_any;
  logic        find_pair;
  logic [60:0] starts_run;
  logic        find_run;
  logic [5:0]  find_position;
  logic [14:0] find_hash;
  logic [5:0]  pair_hash;

  // Positions not yet passed are kept as a mask, not as a count, so that the loop from one
  // request to the next holds no comparator and no adder.
  assign pending = requests & remaining;

  cat_match_first #(.WIDTH(61)) u_find (
    .request (pending),
    .grant   (find_grant),
    .above   (find_above),
    .any     (find_any)
  );

  // pair with the next string in the same group
  assign pair_grant = (find_grant << 1) & pending & ~group_start;
  assign find_pair = |pair_grant;

  always_comb begin
    find_position = '0;
    find_hash = '0;
    pair_hash = '0;
    for (int q = 0; q < 61; q++) begin
      if (find_grant[q]) begin
        find_position = find_position | 6'(q);
        find_hash = find_hash | hashes[q];
      end
      if (pair_grant[q]) begin
        pair_hash = pair_hash | {hashes[q][14:11], hashes[q][2:1]};
      end
    end
  end

  // a request on the word of the one before continues its run without a read
  always_comb begin
    for (int q = 0; q < 61; q++) begin
      starts_run[q] = ~last_valid | (hashes[q][10:3] != last_word);
    end
  end

  assign find_run = |(find_grant & starts_run);

  // read, wait and apply stages
  logic [2:0]      stage_valid;
  logic [2:0][5:0] stage_position;
  logic [2:0][7:0] stage_word;
  logic [2:0][1:0] stage_slot;
  logic [2:0][3:0] stage_check;
  logic [2:0]      stage_run;
  logic [2:0]      stage_pair;
  logic [2:0][1:0] stage_pair_slot;
  logic [2:0][3:0] stage_pair_check;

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
      last_valid <= 1'b0;
      stage_valid <= '0;
      open <= 1'b0;
      read_request <= 1'b0;
      write_request <= 1'b0;
      recent_valid <= '0;
    end else begin
      if (take) begin
        remaining <= find_above & ~pair_grant;
        last_valid <= 1'b1;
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
    if (take) begin
      last_word <= find_hash[10:3];
    end
    stage_position[0] <= find_position;
    stage_word[0] <= find_hash[10:3];
    stage_slot[0] <= find_hash[2:1];
    stage_check[0] <= find_hash[14:11];
    stage_run[0] <= find_run;
    stage_pair[0] <= find_pair;
    stage_pair_slot[0] <= pair_hash[1:0];
    stage_pair_check[0] <= pair_hash[5:2];
    for (int s = 1; s < 3; s++) begin
      stage_position[s] <= stage_position[s-1];
      stage_word[s] <= stage_word[s-1];
      stage_slot[s] <= stage_slot[s-1];
      stage_check[s] <= stage_check[s-1];
      stage_run[s] <= stage_run[s-1];
      stage_pair[s] <= stage_pair[s-1];
      stage_pair_slot[s] <= stage_pair_slot[s-1];
      stage_pair_check[s] <= stage_pair_check[s-1];
    end
  end

  // apply one or two requests to the open run
  logic [3:0][15:0] base_word;
  logic [3:0][15:0] middle;
  logic [3:0][15:0] updated;
  logic [5:0]  pair_position;

  assign pair_position = stage_position[2] + 6'd1;

  always_comb begin
    if (~stage_run[2]) begin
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
      updated[stage_pair_slot[2]] = {stage_pair_check[2], base, pair_position};
    end
  end

  // links of both requests
  assign link_valid[0] = stage_valid[2];
  assign link_valid[1] = stage_valid[2] & stage_pair[2];
  assign link_position = stage_position[2];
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
