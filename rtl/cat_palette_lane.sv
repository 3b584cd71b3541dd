module cat_palette_lane
  import cataract_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             issue,
  input  logic             active,
  input  pixel_t           pixel_in,
  input  logic [7:0]       centroid_load,
  input  logic [7:0][29:0] centroid_next,
  input  logic [11:0]      threshold,
  output logic [7:0][29:0] centroids,
  output logic [7:0]       nearest,
  output logic             escape,
  output pixel_t           pixel
);

  logic             pixel_issued_clk;
  pixel_t           pixel_issued;
  pixel_t           pixel_measured_n;
  logic [7:0][11:0] distance;
  logic [7:0]       nearest_next;
  logic             escape_next;

  // local centroid copies, so the fan-out from the accumulators is one register stage
  for (genvar k = 0; k < 8; k++) begin : g_centroid
    logic        centroid_clk;
    logic [29:0] centroid_n;

    cat_clock_gate u_centroid_gate (
      .clk         (clk),
      .enable      (centroid_load[k]),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (centroid_clk)
    );

    always_ff @(posedge centroid_clk) begin
      centroid_n <= ~centroid_next[k];
    end

    assign centroids[k] = ~centroid_n;
  end

  cat_clock_gate u_pixel_issued_gate (
    .clk         (clk),
    .enable      (issue),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (pixel_issued_clk)
  );

  always_ff @(posedge pixel_issued_clk) begin
    pixel_issued <= pixel_in;
  end

  // distances
  for (genvar k = 0; k < 8; k++) begin : g_distance
    cat_sad u_sad (
      .clk      (clk),
      .pixel    (pixel_issued),
      .centroid (centroids[k]),
      .distance (distance[k])
    );
  end

  always_ff @(posedge clk) begin
    pixel_measured_n <= ~pixel_issued;
  end

  // nearest centroid and escape test
  cat_argmin u_argmin (
    .distance  (distance),
    .threshold (threshold),
    .nearest   (nearest_next),
    .escape    (escape_next)
  );

  // an idle lane reports no centroid, so nothing downstream needs the valid bits
  always_ff @(posedge clk) begin
    nearest <= active ? nearest_next : '0;
    escape <= escape_next;
    pixel <= ~pixel_measured_n;
  end

endmodule
