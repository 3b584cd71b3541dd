module cat_mode_recon
  import cataract_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 start,
  input  logic                                 decided,
  input  logic                                 string_mode,
  input  logic [PALETTE_SIZE-1:0][PIXEL_W-1:0] colors,
  input  logic [63:0][3:0]                     symbols,
  input  logic [63:0]                          escape_mask,
  input  logic [7:0][7:0][PIXEL_W-1:0]         source,
  output logic                                 wb_valid,
  output logic [3:0]                           wb_index,
  output logic [119:0]                         wb_pixels,
  output logic                                 wb_done
);

  logic [4:0]      word;
  logic            emit;
  logic [119:0]    source_word;
  logic [3:0][3:0] word_symbols;
  logic [3:0]      word_escapes;
  logic [119:0]    rebuilt;

  // the source copy is complete from the start of the stage, so the 16 words follow the decision
  // in 16 consecutive cycles, which the history row writes rely on
  assign emit = decided && !word[4];

  // one write-back word
  always_comb begin
    source_word  = word[0] ? source[word[3:1]][7:4] : source[word[3:1]][3:0];
    word_symbols = symbols[4*word[3:0] +: 4];
    word_escapes = escape_mask[4*word[3:0] +: 4];
    for (int i = 0; i < 4; i++) begin
      if (string_mode || word_escapes[i]) begin
        rebuilt[30*i +: 30] = source_word[30*i +: 30];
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
      wb_valid <= emit;
      if (emit) begin
        word <= word + 5'd1;
      end

      if (wb_valid && wb_index == 4'd15) begin
        wb_done <= 1'b1;
      end
    end
  end

  // write-back word, the index stored complemented
  logic       word_clk;
  logic [3:0] wb_index_n;

  cat_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wb_index_n <= ~word[3:0];
    wb_pixels  <= rebuilt;
  end

  assign wb_index = ~wb_index_n;

endmodule
