module cat_mode_recon
  import cataract_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 start,
  input  logic [2:0]                           slot,
  input  logic                                 decided,
  input  logic                                 string_mode,
  input  logic [PALETTE_SIZE-1:0][PIXEL_W-1:0] colors,
  input  logic [63:0][3:0]                     symbols,
  input  logic [63:0]                          escape_mask,
  output logic                                 rd_req,
  output logic [5:0]                           rd_addr,
  input  logic                                 rd_gnt,
  input  logic                                 rd_valid,
  input  logic [BBUF_DATA_W-1:0]               rd_data,
  output logic                                 wb_valid,
  input  logic                                 wb_ready,
  output logic [3:0]                           wb_index,
  output logic [119:0]                         wb_pixels,
  output logic                                 wb_done
);

  logic                   head_valid;
  logic [BBUF_DATA_W-1:0] head_data;
  logic                   pop;
  logic [4:0]             word;
  logic                   emit;
  logic [119:0]           source;
  logic [3:0][3:0]        word_symbols;
  logic [3:0]             word_escapes;
  logic [119:0]           rebuilt;

  cat_row_fetch u_rows (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .slot       (slot),
    .need       (8'hFF),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_gnt     (rd_gnt),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_row   (),
    .head_data  (head_data),
    .idle       ()
  );

  // rows arrive in order, so the head row is always word / 2
  assign emit = decided && head_valid && !word[4] && (!wb_valid || wb_ready);
  assign pop  = emit && word[0];

  // one write-back word
  always_comb begin
    source       = word[0] ? head_data[239:120] : head_data[119:0];
    word_symbols = symbols[4*word[3:0] +: 4];
    word_escapes = escape_mask[4*word[3:0] +: 4];
    for (int i = 0; i < 4; i++) begin
      if (string_mode || word_escapes[i]) begin
        rebuilt[30*i +: 30] = source[30*i +: 30];
      end else begin
        rebuilt[30*i +: 30] = colors[word_symbols[i][2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word     <= '0;
      wb_valid <= 1'b0;
      wb_done  <= 1'b0;
    end else if (start) begin
      word     <= '0;
      wb_valid <= 1'b0;
      wb_done  <= 1'b0;
    end else begin
      if (emit) begin
        word     <= word + 5'd1;
        wb_valid <= 1'b1;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end

      if (wb_valid && wb_ready && wb_index == 4'd15) begin
        wb_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      wb_index  <= word[3:0];
      wb_pixels <= rebuilt;
    end
  end

endmodule
