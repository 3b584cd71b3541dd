module cat_palette
  import cataract_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  frame_cfg_t             frame_cfg,
  input  block_t                 in_blk,
  output logic                   rd_req,
  output logic [5:0]             rd_addr,
  input  logic                   rd_gnt,
  input  logic                   rd_valid,
  input  logic [BBUF_DATA_W-1:0] rd_data,
  output palette_t               pal_result,
  output logic                   seeds_ready,
  output logic                   done
);

  localparam int LAST_BASE = BLOCK_PIXELS - LANES;

  typedef enum logic {
    BLOCK_IDLE,
    BLOCK_RUN
  } block_state_t;

  typedef enum logic [1:0] {
    SEED_EMPTY,
    SEED_FETCH,
    SEED_READY
  } seed_state_t;

  block_state_t block_state;
  seed_state_t  seed_state;
  logic [2:0]   seed_slot;
  logic [3:0]   seed_requested;
  logic [2:0]   seed_arrived;
  logic         seed_start;
  logic         start_block;
  logic         final_pass;

  logic         stream_on;
  logic         stream_claimed;
  logic [2:0]   stream_slot;
  logic [1:0]   stream_pass;
  logic [2:0]   stream_word;
  logic         stream_ready;

  logic         issue_on;
  logic [1:0]   issue_pass;
  logic [6:0]   issue_pixel;
  logic [3:0]   words_latched;
  logic         issue_now;
  logic         issue_last;

  logic         request_seed;
  logic [2:0]   request_word;
  logic         request_clk;
  logic         flight_seed;
  logic [2:0]   flight_word;
  logic         arrived_seed_n;
  logic [2:0]   arrived_word_n;
  logic         pass_arrival;
  logic         seed_arrival;

  logic         fetched_valid;
  logic [6:0]   fetched_pixel_n;
  logic         fetched_final;
  logic         fetched_last;
  logic         measured_valid;
  logic [6:0]   measured_pixel;
  logic         measured_final_n;
  logic         measured_last_n;
  logic         assigned_valid;
  logic [6:0]   assigned_pixel_n;
  logic         assigned_final;
  logic         assigned_last;

  logic         seeded;
  logic         accumulating;
  logic         divide_first;
  logic         divide_second;
  logic         divide_last;
  logic         reload;
  logic         convert;

  logic [1:0][7:0][PIXEL_W-1:0] word_buffer;
  pixel_t [LANES-1:0]           lane_pixel;
  logic [LANES-1:0][7:0]        lane_nearest;
  logic [LANES-1:0]             lane_escape;
  pixel_t [LANES-1:0]           lane_assigned;
  logic [LANES-1:0]             lane_active;
  logic [7:0][PIXEL_W-1:0]      centroid_final;

  logic [7:0]                   centroid_load;
  logic [7:0][PIXEL_W-1:0]      centroid_mean;
  logic [7:0]                   centroid_occupied;
  logic [7:0]                   seed_load;
  logic                         store;

  logic                         used_clk;
  logic [7:0]                   used;
  logic [7:0]                   used_next;
  logic [7:0][2:0]              rank;
  logic [3:0]                   used_count;
  logic [7:0][PIXEL_W-1:0]      palette_color;

  // issue of one pixel per lane
  logic [6:0] issue_end;
  logic [2:0] issue_word;

  assign issue_end = issue_pixel + 7'(LANES - 1);
  assign issue_word = issue_end[6] ? 3'd7 : issue_end[5:3];
  assign issue_now = issue_on & (words_latched > {1'b0, issue_word});
  assign issue_last = issue_pixel >= 7'(LAST_BASE);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] position;
      position = issue_pixel[3:0] + 4'(l);
      lane_pixel[l] = word_buffer[position[3]][position[2:0]];
    end
  end

  // word requests, two words ahead of the issue at most
  logic [6:0] next_pixel;
  logic [6:0] next_end;
  logic [2:0] next_word;
  logic [3:0] latched_after;
  logic [6:0] free_pixel;
  logic       next_certain;
  logic       high_ready;
  logic       low_ready;

  assign next_pixel = issue_now ? issue_pixel + 7'(LANES) : issue_pixel;
  assign next_end = next_pixel + 7'(LANES - 1);
  assign next_word = next_end[6] ? 3'd7 : next_end[5:3];
  assign latched_after = words_latched + 4'(pass_arrival);
  assign next_certain = latched_after > {1'b0, next_word};
  assign free_pixel = {1'b0, stream_word - 3'd1, 3'b000};

  // a word may land in its half while the issue is still on the word before it
  // there, because the issue is sure to pass that word before the data arrive
  assign high_ready = issue_on & (issue_pass == stream_pass) & ((free_pixel <= next_pixel) | ((free_pixel <= next_pixel + 7'(LANES)) & next_certain));
  assign low_ready = ~issue_on | (issue_now & issue_last) | (issue_pass == stream_pass);
  assign stream_ready = stream_on & ((stream_word < 3'd2) ? low_ready : high_ready);

  logic hold;
  logic take_stream;
  logic take_seed;

  assign hold = rd_req & ~rd_gnt;
  assign take_stream = ~hold & stream_ready;
  assign take_seed = ~hold & ~stream_ready & (seed_state == SEED_FETCH) & ~seed_requested[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
    end
    else if (!hold) begin
      rd_req <= take_stream | take_seed;
    end
  end

  cat_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take_stream | take_seed),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (take_stream) begin
      rd_addr <= {stream_slot, stream_word};
      request_seed <= 1'b0;
      request_word <= stream_word;
    end
    else begin
      rd_addr <= {seed_slot, seed_requested[2:0]};
      request_seed <= 1'b1;
      request_word <= seed_requested[2:0];
    end
  end

  // the word arrives two cycles after its grant
  always_ff @(posedge clk) begin
    if (rd_req && rd_gnt) begin
      flight_seed <= request_seed;
      flight_word <= request_word;
    end
    arrived_seed_n <= ~flight_seed;
    arrived_word_n <= ~flight_word;
  end

  assign pass_arrival = rd_valid & arrived_seed_n;
  assign seed_arrival = rd_valid & ~arrived_seed_n;

  // the two halves of the word buffer take alternate pass words
  for (genvar h = 0; h < 2; h++) begin : g_word_buffer
    logic                    word_buffer_clk;
    logic [7:0][PIXEL_W-1:0] words_n;

    cat_clock_gate u_word_buffer_gate (
      .clk         (clk),
      .enable      (pass_arrival & (~arrived_word_n[0] == 1'(h))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (word_buffer_clk)
    );

    always_ff @(posedge word_buffer_clk) begin
      words_n <= ~rd_data;
    end

    assign word_buffer[h] = ~words_n;
  end

  // pass word stream, taken up for a block once its seeds are being read
  logic stream_start;

  assign stream_start = ~stream_on & ~stream_claimed & (seed_state != SEED_EMPTY);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_on <= 1'b0;
      stream_pass <= '0;
      stream_word <= '0;
    end
    else if (stream_start) begin
      stream_on <= 1'b1;
      stream_pass <= '0;
      stream_word <= '0;
    end
    else if (take_stream) begin
      stream_word <= stream_word + 3'd1;
      if (stream_word == 3'd7) begin
        stream_pass <= stream_pass + 2'd1;
        stream_on <= stream_pass != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_claimed <= 1'b0;
    end
    else if (seed_start) begin
      stream_claimed <= 1'b0;
    end
    else if (stream_start) begin
      stream_claimed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_slot <= seed_slot;
    end
  end

  // seeds of the next block, read while the accumulators are free
  // The pipeline advances only once the waiting block's seeds are in, so every block starts in the
  // cycle of its advance and the pass reads keep fixed cycles.
  assign final_pass = (block_state == BLOCK_RUN) & (issue_pass == 2'd3);
  assign seed_start = (seed_state == SEED_EMPTY) & in_blk.valid & ((block_state == BLOCK_IDLE) | final_pass);
  assign start_block = (seed_state == SEED_READY) & advance & in_blk.valid;
  assign seeds_ready = seed_state == SEED_READY;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_state <= SEED_EMPTY;
      seed_requested <= '0;
      seed_arrived <= '0;
    end
    else if (seed_start) begin
      seed_state <= SEED_FETCH;
      seed_requested <= '0;
      seed_arrived <= '0;
    end
    else if (start_block) begin
      seed_state <= SEED_EMPTY;
    end
    else begin
      if (take_seed) begin
        seed_requested <= seed_requested + 4'd1;
      end
      if (seed_arrival) begin
        seed_arrived <= seed_arrived + 3'd1;
        if (seed_arrived == 3'd7) begin
          seed_state <= SEED_READY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seed_start) begin
      seed_slot <= in_blk.slot;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      seed_load[k] = seed_arrival & (~arrived_word_n == 3'(k));
    end
  end

  // block and pass sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      block_state <= BLOCK_IDLE;
    end
    else if (advance) begin
      block_state <= in_blk.valid ? BLOCK_RUN : BLOCK_IDLE;
    end
    else if (convert) begin
      block_state <= BLOCK_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_on <= 1'b0;
      issue_pass <= '0;
      issue_pixel <= '0;
    end
    else if (start_block) begin
      issue_on <= 1'b1;
      issue_pass <= '0;
      issue_pixel <= '0;
    end
    else if (divide_last) begin
      issue_on <= 1'b1;
      issue_pass <= issue_pass + 2'd1;
      issue_pixel <= '0;
    end
    else if (issue_now) begin
      issue_pixel <= issue_pixel + 7'(LANES);
      if (issue_last) begin
        issue_on <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_latched <= '0;
    end
    else if (issue_now && issue_last) begin
      words_latched <= '0;
    end
    else if (pass_arrival) begin
      words_latched <= words_latched + 4'd1;
    end
  end

  // pipeline tags
  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_valid <= 1'b0;
      measured_valid <= 1'b0;
      assigned_valid <= 1'b0;
      accumulating <= 1'b0;
    end
    else begin
      fetched_valid <= issue_now;
      measured_valid <= fetched_valid;
      assigned_valid <= measured_valid;
      accumulating <= measured_valid & measured_final_n;
    end
  end

  always_ff @(posedge clk) begin
    fetched_pixel_n <= ~issue_pixel;
    fetched_final <= issue_pass == 2'd3;
    fetched_last <= issue_last;
    measured_pixel <= ~fetched_pixel_n;
    measured_final_n <= ~fetched_final;
    measured_last_n <= ~fetched_last;
    assigned_pixel_n <= ~measured_pixel;
    assigned_final <= ~measured_final_n;
    assigned_last <= ~measured_last_n;
  end

  // pass boundary of three division cycles and a reload
  always_ff @(posedge clk) begin
    if (rst) begin
      seeded <= 1'b0;
      divide_first <= 1'b0;
      divide_second <= 1'b0;
      divide_last <= 1'b0;
      reload <= 1'b0;
      convert <= 1'b0;
    end
    else begin
      seeded <= start_block;
      divide_first <= assigned_valid & assigned_last & ~assigned_final;
      divide_second <= divide_first;
      divide_last <= divide_second;
      reload <= divide_last;
      convert <= assigned_valid & assigned_last & assigned_final;
    end
  end

  // distance lanes
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      centroid_load[k] = seeded | (reload & centroid_occupied[k]);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0][PIXEL_W-1:0] centroids;

    cat_palette_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .issue         (issue_now),
      .active        (lane_active[l]),
      .pixel_in      (lane_pixel[l]),
      .centroid_load (centroid_load),
      .centroid_next (centroid_mean),
      .threshold     (frame_cfg.esc_threshold),
      .centroids     (centroids),
      .nearest       (lane_nearest[l]),
      .escape        (lane_escape[l]),
      .pixel         (lane_assigned[l])
    );

    if (l == 0) begin : g_final
      assign centroid_final = centroids;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_active[l] = measured_valid & ((measured_pixel + 7'(l)) < 7'(BLOCK_PIXELS));
    end
  end

  // centroid accumulators
  assign store = assigned_valid & assigned_final;

  for (genvar k = 0; k < 8; k++) begin : g_centroid
    logic [LANES-1:0] member;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        member[l] = lane_nearest[l][k];
      end
    end

    cat_centroid_acc u_acc (
      .clk           (clk),
      .scan_en       (scan_en),
      .clear         (seeded | reload),
      .accumulate    (accumulating),
      .member        (member),
      .pixels        (lane_assigned),
      .seed_load     (seed_load[k]),
      .seed          (rd_data[PIXEL_W*k +: PIXEL_W]),
      .divide_double (divide_first | divide_second),
      .divide_single (divide_last),
      .mean          (centroid_mean[k]),
      .occupied      (centroid_occupied[k])
    );
  end

  // used centroids of the final pass
  always_comb begin
    used_next = used;
    for (int l = 0; l < LANES; l++) begin
      if (!lane_escape[l]) begin
        used_next |= lane_nearest[l];
      end
    end
  end

  cat_clock_gate u_used_gate (
    .clk         (clk),
    .enable      (reload | store),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  always_ff @(posedge used_clk) begin
    if (reload) begin
      used <= '0;
    end
    else begin
      used <= used_next;
    end
  end

  always_comb begin
    used_count = '0;
    for (int k = 0; k < 8; k++) begin
      rank[k] = used_count[2:0];
      used_count += 4'(used[k]);
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      palette_color[j] = '0;
      for (int k = j; k < 8; k++) begin
        if (used[k] && rank[k] == 3'(j)) begin
          palette_color[j] |= centroid_final[k];
        end
      end
    end
  end

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    encode = '0;
    for (int k = 0; k < 8; k++) begin
      if (onehot[k]) begin
        encode |= 3'(k);
      end
    end
  endfunction

  // the final pass writes centroid indices into the symbols, which the
  // conversion then turns into palette positions in place
  logic [3:0]              result_used_count;
  logic                    result_escape_any;
  logic [7:0][PIXEL_W-1:0] result_colors;
  logic [63:0][3:0]        symbols;
  logic [63:0]             escape_mask;
  logic                    colors_clk;

  cat_clock_gate u_colors_gate (
    .clk         (clk),
    .enable      (convert),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (colors_clk)
  );

  always_ff @(posedge colors_clk) begin
    result_used_count <= used_count;
    result_escape_any <= |escape_mask;
    result_colors <= palette_color;
  end

  // symbols by groups of one pixel per lane, as the final pass stores them
  for (genvar g = 0; g < BLOCK_PIXELS / LANES; g++) begin : g_symbols
    logic                  symbols_clk;
    logic [LANES-1:0][3:0] group_symbols;

    cat_clock_gate u_symbols_gate (
      .clk         (clk),
      .enable      (convert | (store & (~assigned_pixel_n == 7'(LANES * g)))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (symbols_clk)
    );

    always_ff @(posedge symbols_clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (convert) begin
          if (escape_mask[LANES * g + l]) begin
            group_symbols[l] <= used_count;
          end
          else begin
            group_symbols[l] <= {1'b0, rank[group_symbols[l][2:0]]};
          end
        end
        else begin
          group_symbols[l] <= {1'b0, encode(lane_nearest[l])};
        end
      end
    end

    assign symbols[LANES * g +: LANES] = group_symbols;
  end

  always_ff @(posedge clk) begin
    if (store && !convert) begin
      for (int p = 0; p < BLOCK_PIXELS; p++) begin
        if (~assigned_pixel_n == 7'(p - p % LANES)) begin
          escape_mask[p] <= lane_escape[p % LANES];
        end
      end
    end
  end

  assign pal_result.used_count = result_used_count;
  assign pal_result.escape_any = result_escape_any;
  assign pal_result.colors = result_colors;
  assign pal_result.symbols = symbols;
  assign pal_result.escape_mask = escape_mask;

  // four passes of 16 issue cycles, 22 cycles apart, then the pipeline and the conversion
  localparam int PALETTE_LAST = 87;
  localparam int ELAPSED_W = $clog2(BLOCK_INTERVAL + 1);

  logic [ELAPSED_W-1:0] elapsed;

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= '1;
    end else if (advance) begin
      elapsed <= ELAPSED_W'(1);
    end else if (elapsed != '1) begin
      elapsed <= elapsed + ELAPSED_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if ((block_state == BLOCK_RUN) & (elapsed == ELAPSED_W'(PALETTE_LAST))) begin
      assert (done | convert)
      else $error("palette unit not done %0d cycles after its advance", PALETTE_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & advance & in_blk.valid) begin
      assert (seeds_ready)
      else $error("palette unit advanced without the seeds of block %0d", in_blk.number);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b1;
    end
    else if (advance) begin
      done <= 1'b0;
    end
    else if (convert || block_state == BLOCK_IDLE) begin
      done <= 1'b1;
    end
  end

endmodule
