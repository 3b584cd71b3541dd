module cat_mode_reuse
  import cataract_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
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
  logic                                 reuse_clk;
  logic [PRED_SIZE-1:0][PIXEL_W-1:0]    kept;

  // compare one predictor entry with every palette entry
  always_comb begin
    for (int j = 0; j < PALETTE_SIZE; j++) begin
      match[j] = (4'(j) < used_count) && (colors[j] == entry_color);
    end
  end

  assign in_palette = |match;
  assign kept_color = kept[kept_index];

  cat_clock_gate u_reuse_gate (
    .clk         (clk),
    .enable      (clear | entry_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gated_clk   (reuse_clk)
  );

  always_ff @(posedge reuse_clk) begin
    if (rst) begin
      reuse <= '0;
    end else if (clear) begin
      reuse <= '0;
    end else begin
      reuse <= reuse | match;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_count <= '0;
    end else if (clear) begin
      kept_count <= '0;
    end else if (entry_valid && !in_palette) begin
      kept_count <= kept_count + 6'd1;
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
    end
  end

  // kept entries, stored complemented, one gate each
  for (genvar k = 0; k < PRED_SIZE; k++) begin : g_kept
    logic               kept_clk;
    logic [PIXEL_W-1:0] kept_n;

    cat_clock_gate u_kept_gate (
      .clk         (clk),
      .enable      (entry_valid && !in_palette && (kept_count[4:0] == 5'(k))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      kept_n <= ~entry_color;
    end

    assign kept[k] = ~kept_n;
  end

endmodule
