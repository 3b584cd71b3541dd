module cat_palette_lane
  import cataract_pkg::*;
(
  input  logic             clk,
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

  pixel_t           pixel_issued;
  pixel_t           pixel_measured;
  logic [7:0][11:0] distance;
  logic [7:0]       nearest_next;
  logic             escape_next;

  // local centroid copies, so the fan-out from the accumulators is one register stage
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (centroid_load[k]) begin
        centroids[k] <= centroid_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pixel_issued <= pixel_in;
    end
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
    pixel_measured <= pixel_issued;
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
    pixel <= pixel_measured;
  end

endmodule
