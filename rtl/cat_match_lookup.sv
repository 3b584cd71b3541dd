module cat_match_lookup
  import cataract_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  block_t            blk,
  input  logic              next_valid,
  input  logic [60:0][14:0] hashes,
  input  logic [1:0]        first_valid,
  input  logic [1:0][5:0]   first_position,
  input  logic [1:0][14:0]  first_hash,
  output logic [1:0]        head_ce,
  output logic [1:0][7:0]   head_addr,
  input  logic [1:0][63:0]  head_rdata,
  output logic [60:0][11:0] entry_position,
  output logic [60:0][3:0]  string_check,
  output logic [60:0]       entry_usable,
  output logic [60:0]       entry_equal,
  output logic [60:0]       resolved,
  output logic [1:0]        lookup_done
);

  // field holds the bucket until the entry returns
  logic [60:0][11:0] field;
  logic [60:0][3:0]  check;
  logic [60:0]       usable;
  logic [60:0]       equal;
  logic [60:0]       known;
  logic [1:0][60:0]  remaining;
  logic [1:0][60:0]  pending;

  assign entry_position = field;
  assign string_check = check;
  assign entry_usable = usable;
  assign entry_equal = equal;
  assign resolved = known;

  // strings still to look up
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int p = 0; p < 61; p++) begin
        pending[bank][p] = ~known[p] & remaining[bank][p] & (field[p][0] == 1'(bank));
      end
    end
  end

  // the banks are disjoint, so each takes inserts after its own lookups
  assign lookup_done[0] = ~blk.valid | (pending[0] == '0);
  assign lookup_done[1] = ~blk.valid | (pending[1] == '0);

  // per bank issue and return
  logic [1:0][60:0] issue_grant;
  logic [1:0][60:0] issue_above;
  logic [1:0][60:0] first_above;
  logic [1:0]       issue_any;
  logic [1:0]       issue;
  logic [1:0]       exhausted;
  logic [1:0][5:0]  served;
  logic [1:0][5:0]  grant_position;
  logic [1:0][10:0] grant_bucket;
  logic [1:0][3:0]  grant_check;
  logic [1:0]       lost;

  logic [1:0]       read_valid;
  logic [1:0][5:0]  read_position;
  logic [1:0][1:0]  read_slot;
  logic [1:0][3:0]  read_check;
  logic [1:0]       wait_valid;
  logic [1:0][5:0]  wait_position;
  logic [1:0][1:0]  wait_slot;
  logic [1:0][3:0]  wait_check;
  logic [1:0]       data_valid;
  logic [1:0][5:0]  data_position;
  logic [1:0][1:0]  data_slot;
  logic [1:0][3:0]  data_check;
  logic [1:0][15:0] result_entry;

  logic [1:0][11:0] result_distance;
  logic [1:0][6:0]  result_low;
  logic [1:0][11:0] result_high;
  logic [1:0]       result_usable;
  logic [1:0]       result_equal;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    cat_match_first #(.WIDTH(61)) u_first (
      .request (pending[bank]),
      .grant   (issue_grant[bank]),
      .above   (issue_above[bank]),
      .any     (issue_any[bank])
    );

    // positions after the first string, which the advance cycle looks up
    always_comb begin
      for (int p = 0; p < 61; p++) begin
        first_above[bank][p] = first_valid[bank] & (6'(p) > first_position[bank]);
      end
    end

    // lookups past the budget find the empty code
    assign exhausted[bank] = served[bank] == 6'(LOOKUP_BUDGET);
    assign lost[bank] = blk.valid & exhausted[bank] & issue_any[bank];
    assign issue[bank] = blk.valid & issue_any[bank] & ~exhausted[bank];

    always_comb begin
      grant_position[bank] = '0;
      grant_bucket[bank] = '0;
      grant_check[bank] = '0;
      for (int p = 0; p < 61; p++) begin
        if (issue_grant[bank][p]) begin
          grant_position[bank] = grant_position[bank] | 6'(p);
          grant_bucket[bank] = grant_bucket[bank] | field[p][10:0];
          grant_check[bank] = grant_check[bank] | check[p];
        end
      end
    end

    // one lookup a cycle, the first in the advance cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        served[bank] <= '0;
        read_valid[bank] <= 1'b0;
        remaining[bank] <= '0;
      end else if (advance) begin
        served[bank] <= 6'(next_valid & first_valid[bank]);
        read_valid[bank] <= next_valid & first_valid[bank];
        remaining[bank] <= first_above[bank];
      end else begin
        read_valid[bank] <= issue[bank];
        if (issue[bank]) begin
          served[bank] <= served[bank] + 6'd1;
          remaining[bank] <= issue_above[bank];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        head_addr[bank] <= first_hash[bank][10:3];
        read_slot[bank] <= first_hash[bank][2:1];
        read_position[bank] <= first_position[bank];
        read_check[bank] <= first_hash[bank][14:11];
      end else begin
        head_addr[bank] <= grant_bucket[bank][10:3];
        read_slot[bank] <= grant_bucket[bank][2:1];
        read_position[bank] <= grant_position[bank];
        read_check[bank] <= grant_check[bank];
      end
    end

    assign head_ce[bank] = read_valid[bank];

    always_ff @(posedge clk) begin
      if (rst | advance) begin
        wait_valid[bank] <= 1'b0;
        data_valid[bank] <= 1'b0;
      end else begin
        wait_valid[bank] <= read_valid[bank];
        data_valid[bank] <= wait_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      wait_position[bank] <= read_position[bank];
      wait_slot[bank] <= read_slot[bank];
      wait_check[bank] <= read_check[bank];
      data_position[bank] <= wait_position[bank];
      data_slot[bank] <= wait_slot[bank];
      data_check[bank] <= wait_check[bank];
    end

    assign result_entry[bank] = head_rdata[bank][16*data_slot[bank] +: 16];

    // first candidate tests
    assign result_distance[bank] = {blk.base, data_position[bank]} - result_entry[bank][11:0];
    assign result_low[bank] = 7'd65 + {1'b0, data_position[bank]};
    assign result_high[bank] = blk.number[6] ? 12'd4095 : {blk.number[5:0], data_position[bank]};
    assign result_usable[bank] = ~(&result_entry[bank])
                               & (result_distance[bank] >= {5'd0, result_low[bank]})
                               & (result_distance[bank] <= result_high[bank]);
    assign result_equal[bank] = result_entry[bank][15:12] == data_check[bank];
  end

  // position table
  always_ff @(posedge clk) begin
    if (rst) begin
      known <= '1;
      usable <= '0;
      equal <= '0;
    end else if (advance) begin
      known <= '0;
      usable <= '0;
      equal <= '0;
    end else begin
      for (int p = 0; p < 61; p++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (lost[bank] & pending[bank][p]) begin
            known[p] <= 1'b1;
          end
          if (data_valid[bank] & (data_position[bank] == 6'(p))) begin
            known[p] <= 1'b1;
            usable[p] <= result_usable[bank];
            equal[p] <= result_equal[bank];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 61; p++) begin
      if (advance) begin
        field[p] <= {1'b0, hashes[p][10:0]};
        check[p] <= hashes[p][14:11];
      end else begin
        for (int bank = 0; bank < 2; bank++) begin
          if (data_valid[bank] & (data_position[bank] == 6'(p))) begin
            field[p] <= result_entry[bank][11:0];
          end
        end
      end
    end
  end

endmodule
