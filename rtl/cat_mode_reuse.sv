module cat_mode_reuse
  import cataract_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 clear,
  input  logic [3:0]                           used_count,
  input  logic [PALETTE_SIZE-1:0][PIXEL_W-1:0] colors,
  input  logic                                 entry_valid,
  input  logic [4:0]                           entry_index,
  input  logic [PIXEL_W-1:0]                   entry_color,
  output logic [PALETTE_SIZE-1:0]              reuse,
  output logic [PALETTE_SIZE-1:0][4:0]         reuse_ref,
  output logic [5:0]                           kept_count,
  input  logic [4:0]                           kept_index,
  output logic [PIXEL_W-1:0]                   kept_color
);

  logic [PALETTE_SIZE-1:0]              match;
  logic                                 in_palette;
  logic [PRED_SIZE-1:0][PIXEL_W-1:0]    kept;

  // compare one predictor entry with every palette entry
  always_comb begin
    for (int j = 0; j < PALETTE_SIZE; j++) begin
      match[j] = (4'(j) < used_count) && (colors[j] == entry_color);
    end
  end

  assign in_palette = |match;
  assign kept_color = kept[kept_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      reuse      <= '0;
      kept_count <= '0;
    end else if (clear) begin
      reuse      <= '0;
      kept_count <= '0;
    end else if (entry_valid) begin
      reuse <= reuse | match;
      if (!in_palette) begin
        kept_count <= kept_count + 6'd1;
      end
    end
  end

  // the first match keeps the lowest reference
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      for (int j = 0; j < PALETTE_SIZE; j++) begin
        if (match[j] && !reuse[j]) begin
          reuse_ref[j] <= entry_index;
        end
      end
      if (!in_palette) begin
        kept[kept_count[4:0]] <= entry_color;
      end
    end
  end

endmodule
