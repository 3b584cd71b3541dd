module cat_row_select
  import cataract_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         start,
  input  logic [7:0]                   need,
  input  logic [7:0][7:0][PIXEL_W-1:0] rows,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [2:0]                   head_row,
  output logic [BBUF_DATA_W-1:0]       head_data,
  output logic                         idle
);

  logic [7:0] rows_left;

  // lowest row still needed
  always_comb begin
    head_row = '0;
    for (int row = 7; row >= 0; row--) begin
      if (rows_left[row]) begin
        head_row = 3'(row);
      end
    end
  end

  assign head_valid = rows_left != '0;
  assign head_data  = rows[head_row];
  assign idle       = rows_left == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_left <= '0;
    end else if (start) begin
      rows_left <= need;
    end else if (pop) begin
      rows_left[head_row] <= 1'b0;
    end
  end

endmodule
