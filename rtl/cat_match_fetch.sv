module cat_match_fetch
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  block_t                 blk_s1,
  input  block_t                 blk_s2,
  output logic                   rd_req,
  output logic                   rd_ahead,
  output logic [5:0]             rd_addr,
  input  logic                   rd_gnt,
  input  logic                   rd_valid,
  input  logic [BBUF_DATA_W-1:0] rd_data,
  output logic                   source_load,
  output logic [2:0]             source_row,
  output logic [3:0]             source_rows,
  output logic [60:0][14:0]      hashes,
  output logic                   done
);

  // parse rows before hash rows
  logic [4:0] request;
  logic       request_valid;
  logic [3:0] received;
  logic [3:0] hashed;

  assign request_valid = request[3] ? blk_s1.valid : blk_s2.valid;
  assign rd_req = ~request[4] & request_valid;
  assign rd_ahead = ~request[3];
  assign rd_addr = request[3] ? {blk_s1.slot, request[2:0]} : {blk_s2.slot, request[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 5'd16;
    end else if (advance) begin
      request <= '0;
    end else if (~request[4] & ~request_valid) begin
      request <= {request[4:3] + 2'd1, 3'd0};
    end else if (rd_req & rd_gnt) begin
      request <= request + 5'd1;
    end
  end

  // stage and row of each read
  logic [3:0] flight_tag_n;
  logic [3:0] arrive_tag;

  always_ff @(posedge clk) begin
    flight_tag_n <= ~request[3:0];
    arrive_tag <= ~flight_tag_n;
  end

  assign source_load = rd_valid & ~arrive_tag[3];
  assign source_row = arrive_tag[2:0];
  assign source_rows = received;

  always_ff @(posedge clk) begin
    if (rst | advance) begin
      received <= '0;
      hashed <= '0;
    end else if (rd_valid) begin
      if (arrive_tag[3]) begin
        hashed <= hashed + 4'd1;
      end else begin
        received <= received + 4'd1;
      end
    end
  end

  assign done = (~blk_s1.valid | hashed[3]) & (~blk_s2.valid | received[3]);

  // strings ending in this row
  logic [2:0][PIXEL_W-1:0]  carry_n;
  logic [10:0][PIXEL_W-1:0] window;
  logic [7:0][14:0]         row_hash;
  logic                     hash_load;

  assign hash_load = rd_valid & arrive_tag[3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      window[i] = ~carry_n[i];
    end
    for (int i = 0; i < 8; i++) begin
      window[3+i] = rd_data[PIXEL_W*i +: PIXEL_W];
    end
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_hash
    cat_match_string_hash u_hash (
      .string_pixels ({window[unit+3], window[unit+2], window[unit+1], window[unit]}),
      .hash          (row_hash[unit])
    );
  end

  logic carry_clk;

  cat_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (hash_load),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    for (int i = 0; i < 3; i++) begin
      carry_n[i] <= ~rd_data[PIXEL_W*(5+i) +: PIXEL_W];
    end
  end

  // hashes by the row of their last pixel
  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam int FIRST = (row == 0) ? 0 : 8*row - 3;
    localparam int LAST = (row == 7) ? 60 : 8*row + 4;

    logic                        hashes_clk;
    logic [LAST-FIRST:0][14:0] row_hashes;

    cat_clock_gate u_hashes_gate (
      .clk         (clk),
      .enable      (hash_load & (arrive_tag[2:0] == 3'(row))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (hashes_clk)
    );

    always_ff @(posedge hashes_clk) begin
      for (int p = FIRST; p <= LAST; p++) begin
        row_hashes[p - FIRST] <= row_hash[(p + 3) % 8];
      end
    end

    assign hashes[LAST:FIRST] = row_hashes;
  end

endmodule
