module cat_match_lookup
  import cataract_pkg::*;
#(
  parameter int ELAPSED_W = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 advance,
  input  block_t               blk,
  input  logic                 next_valid,
  input  logic [ELAPSED_W-1:0] elapsed,
  input  logic [60:0][14:0]    hashes,
  output logic [1:0]           head_ce,
  output logic [1:0][7:0]      head_addr,
  input  logic [1:0][63:0]     head_rdata,
  output logic [60:0][11:0]    entry_position,
  output logic [60:0][3:0]     string_check,
  output logic [60:0]          entry_usable,
  output logic [60:0]          entry_equal,
  output logic [60:0]          resolved,
  output logic                 lookup_done
);

  // field holds the bucket until the entry returns
  logic [60:0][11:0] field;
  logic [60:0][3:0]  check_n;
  logic [60:0][3:0]  check;
  logic [60:0]       usable;
  logic [60:0]       equal;
  logic [60:0]       known;

  assign check = ~check_n;
  assign entry_position = field;
  assign string_check = check;
  assign entry_usable = usable;
  assign entry_equal = equal;
  assign resolved = known;

  // bank b looks up position 2k + b in cycle k after the advance, so the last read leaves in cycle 30
  assign lookup_done = ~blk.valid | (elapsed >= ELAPSED_W'(31));

  // per bank issue and return
  logic [1:0]       issue;
  logic [1:0][9:0]  select_bucket;
  logic [1:0][3:0]  select_check;

  logic [1:0]       read_valid;
  logic [1:0][4:0]  read_index;
  logic [1:0][1:0]  read_slot;
  logic [1:0][3:0]  read_check;
  logic [1:0]       wait_valid;
  logic [1:0][4:0]  wait_index_n;
  logic [1:0][1:0]  wait_slot_n;
  logic [1:0][3:0]  wait_check_n;
  logic [1:0]       data_valid;
  logic [1:0][4:0]  data_index;
  logic [1:0][1:0]  data_slot;
  logic [1:0][3:0]  data_check;
  logic [1:0][15:0] result_entry;

  logic [1:0][5:0]  result_position;
  logic [1:0][11:0] result_distance;
  logic [1:0][6:0]  result_low;
  logic [1:0][11:0] result_high;
  logic [1:0]       result_usable;
  logic [1:0]       result_equal;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam int LAST = (60 - bank) / 2;

    assign issue[bank] = blk.valid & (elapsed <= ELAPSED_W'(LAST));

    always_comb begin
      select_bucket[bank] = '0;
      select_check[bank] = '0;
      for (int k = 1; k <= LAST; k++) begin
        if (elapsed[4:0] == 5'(k)) begin
          select_bucket[bank] = select_bucket[bank] | field[2*k+bank][9:0];
          select_check[bank] = select_check[bank] | check[2*k+bank];
        end
      end
    end

    // one lookup a cycle, the first in the advance cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid[bank] <= 1'b0;
      end else if (advance) begin
        read_valid[bank] <= next_valid;
      end else begin
        read_valid[bank] <= issue[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        head_addr[bank] <= hashes[bank][9:2];
        read_slot[bank] <= hashes[bank][1:0];
        read_check[bank] <= hashes[bank][13:10];
        read_index[bank] <= '0;
      end else begin
        head_addr[bank] <= select_bucket[bank][9:2];
        read_slot[bank] <= select_bucket[bank][1:0];
        read_check[bank] <= select_check[bank];
        read_index[bank] <= elapsed[4:0];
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
      wait_index_n[bank] <= ~read_index[bank];
      wait_slot_n[bank] <= ~read_slot[bank];
      wait_check_n[bank] <= ~read_check[bank];
      data_index[bank] <= ~wait_index_n[bank];
      data_slot[bank] <= ~wait_slot_n[bank];
      data_check[bank] <= ~wait_check_n[bank];
    end

    assign result_entry[bank] = head_rdata[bank][16*data_slot[bank] +: 16];

    // first candidate tests
    assign result_position[bank] = {data_index[bank], 1'(bank)};
    assign result_distance[bank] = {blk.base, result_position[bank]} - result_entry[bank][11:0];
    assign result_low[bank] = 7'd65 + {1'b0, result_position[bank]};
    assign result_high[bank] = blk.number[6] ? 12'd4095 : {blk.number[5:0], result_position[bank]};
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
        if (data_valid[p%2] & (data_index[p%2] == 5'(p / 2))) begin
          known[p] <= 1'b1;
          usable[p] <= result_usable[p%2];
          equal[p] <= result_equal[p%2];
        end
      end
    end
  end

  // check bits, taken at the advance
  logic check_clk;

  cat_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (advance),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    for (int p = 0; p < 61; p++) begin
      check_n[p] <= ~hashes[p][13:10];
    end
  end

  // bucket at the advance, then the entry
  for (genvar p = 0; p < 61; p++) begin : g_field
    logic returned;
    logic field_clk;

    assign returned = data_valid[p%2] & (data_index[p%2] == 5'(p / 2));

    cat_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (advance | returned),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (advance) begin
        field[p] <= {2'b0, hashes[p][9:0]};
      end else begin
        field[p] <= result_entry[p%2][11:0];
      end
    end
  end

endmodule
