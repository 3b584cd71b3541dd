module cat_row_fetch
  import cataract_pkg::*;
#(
  parameter int DEPTH = 2
)
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [2:0]             slot,
  input  logic [7:0]             need,
  output logic                   rd_req,
  output logic [5:0]             rd_addr,
  input  logic                   rd_gnt,
  input  logic                   rd_valid,
  input  logic [BBUF_DATA_W-1:0] rd_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [2:0]             head_row,
  output logic [BBUF_DATA_W-1:0] head_data,
  output logic                   idle
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [7:0]                      rows_left;
  logic [2:0]                      slot_held;
  logic [2:0]                      next_row;
  logic [COUNT_W-1:0]              allocated;
  logic [POINTER_W-1:0]            alloc_pointer;
  logic [POINTER_W-1:0]            fill_pointer;
  logic [POINTER_W-1:0]            head_pointer;
  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][2:0]           entry_row;
  logic [DEPTH-1:0][BBUF_DATA_W-1:0] entry_data;
  logic                            granted;

  // lowest row still to be read
  always_comb begin
    next_row = '0;
    for (int row = 7; row >= 0; row--) begin
      if (rows_left[row]) begin
        next_row = 3'(row);
      end
    end
  end

  assign rd_req  = (rows_left != '0) && (allocated != COUNT_W'(DEPTH));
  assign rd_addr = {slot_held, next_row};
  assign granted = rd_req && rd_gnt;

  assign head_valid = entry_valid[head_pointer];
  assign head_row   = entry_row[head_pointer];
  assign head_data  = entry_data[head_pointer];
  assign idle       = (rows_left == '0) && (allocated == '0);

  // request and entry bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_left     <= '0;
      allocated     <= '0;
      alloc_pointer <= 1'b0;
      fill_pointer  <= 1'b0;
      head_pointer  <= 1'b0;
      entry_valid   <= '0;
    end else begin
      if (start) begin
        rows_left <= need;
      end else if (granted) begin
        rows_left[next_row] <= 1'b0;
      end

      allocated <= allocated + COUNT_W'(granted) - COUNT_W'(pop);

      if (granted) begin
        alloc_pointer <= alloc_pointer + POINTER_W'(1);
      end

      if (rd_valid) begin
        entry_valid[fill_pointer] <= 1'b1;
        fill_pointer              <= fill_pointer + POINTER_W'(1);
      end

      if (pop) begin
        entry_valid[head_pointer] <= 1'b0;
        head_pointer              <= head_pointer + POINTER_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_held <= slot;
    end

    if (granted) begin
      entry_row[alloc_pointer] <= next_row;
    end

    if (rd_valid) begin
      entry_data[fill_pointer] <= rd_data;
    end
  end

endmodule
