module cat_match_compare
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   source_load,
  input  logic [2:0]             source_row,
  input  logic [BBUF_DATA_W-1:0] source_data,
  input  logic [5:0]             beat_source,
  input  logic [3:0]             beat_rotate,
  input  logic [3:0][127:0]      history_rdata,
  output logic [7:0]             beat_equal,
  output logic [7:0][7:0][PIXEL_W-1:0] source
);

  // parse block rows, taken on by stage 3 at the advance
  logic [7:0][7:0][PIXEL_W-1:0] source_n;

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic source_clk;

    cat_clock_gate u_source_gate (
      .clk         (clk),
      .enable      (source_load & (source_row == 3'(row))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    always_ff @(posedge source_clk) begin
      source_n[row] <= ~source_data;
    end
  end

  assign source = ~source_n;

  // source window, one stage behind the issue
  logic [2:0]              window_row_n;
  logic [2:0]              window_shift_n;
  logic [3:0]              window_rotate_n;
  logic [2:0]              window_row;
  logic [2:0]              window_shift;
  logic [3:0]              lane_rotate;
  logic [7:0][PIXEL_W-1:0] column_pick;
  logic [7:0][PIXEL_W-1:0] lane_source;

  always_ff @(posedge clk) begin
    window_row_n <= ~beat_source[5:3];
    window_shift_n <= ~beat_source[2:0];
    window_rotate_n <= ~beat_rotate;
    lane_rotate <= ~window_rotate_n;
  end

  assign window_row = ~window_row_n;
  assign window_shift = ~window_shift_n;

  // columns below the shift from the next row
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      if (3'(column) < window_shift) begin
        column_pick[column] = source[window_row + 3'd1][column];
      end else begin
        column_pick[column] = source[window_row][column];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_source[lane] <= column_pick[3'(lane) + window_shift];
    end
  end

  // history alignment rotator
  logic [15:0][PIXEL_W-1:0] frame;
  logic [15:0][PIXEL_W-1:0] by_one;
  logic [15:0][PIXEL_W-1:0] by_two;
  logic [15:0][PIXEL_W-1:0] by_four;
  logic [7:0][PIXEL_W-1:0]  history_lane;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        frame[4*bank + slot] = history_rdata[bank][PIXEL_W*slot +: PIXEL_W];
      end
    end
    for (int i = 0; i < 16; i++) begin
      by_one[i] = lane_rotate[0] ? frame[(i + 1) % 16] : frame[i];
    end
    for (int i = 0; i < 16; i++) begin
      by_two[i] = lane_rotate[1] ? by_one[(i + 2) % 16] : by_one[i];
    end
    for (int i = 0; i < 16; i++) begin
      by_four[i] = lane_rotate[2] ? by_two[(i + 4) % 16] : by_two[i];
    end
    for (int i = 0; i < 8; i++) begin
      history_lane[i] = lane_rotate[3] ? by_four[i + 8] : by_four[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      beat_equal[lane] <= history_lane[lane] == lane_source[lane];
    end
  end

endmodule
