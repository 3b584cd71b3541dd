module cat_centroid_acc
  import cataract_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    accumulate,
  input  logic [LANES-1:0]        member,
  input  logic [LANES-1:0][29:0]  pixels,
  input  logic                    seed_load,
  input  pixel_t                  seed,
  input  logic                    divide_double,
  input  logic                    divide_single,
  output pixel_t                  mean,
  output logic                    occupied
);

  // each sum holds 2 x (component sum) + count, so bits 16:1 already give the
  // rounded dividend. Division then keeps the remainder in bits 16:11 and
  // shifts the quotient in from bit 1.
  logic [2:0][16:0] sum;
  logic [6:0]       count;
  logic [7:0]       triple;
  logic             sum_clk;
  logic             count_clk;

  logic [2:0][16:0] partial_sum;
  logic [2:0][16:0] partial_carry;
  logic [2:0][16:0] accumulated;
  logic [16:0]      term;
  logic [16:0]      row_sum;
  logic [16:0]      row_carry;
  logic [2:0]       member_count;

  logic [2:0][5:0]  first_remainder;
  logic [2:0][1:0]  first_quotient;
  logic [2:0][5:0]  second_remainder;
  logic [2:0][1:0]  second_quotient;

  // lane contributions
  always_comb begin
    member_count = '0;
    for (int l = 0; l < LANES; l++) begin
      member_count += 3'(member[l]);
    end
  end

  // masked lane terms, reduced to a sum and a carry word by full-adder rows. As a plain sum of the
  // terms, synthesis builds a carry-save tree of its own, which the RTL check cannot pair with the RTL.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      partial_sum[c] = sum[c];
      partial_carry[c] = '0;
      for (int l = 0; l < LANES; l++) begin
        term = member[l] ? 17'({pixels[l][10*c +: 10], 1'b1}) : '0;
        row_sum = partial_sum[c] ^ partial_carry[c] ^ term;
        row_carry = {(partial_sum[c][15:0] & partial_carry[c][15:0])
                   | (partial_sum[c][15:0] & term[15:0])
                   | (partial_carry[c][15:0] & term[15:0]), 1'b0};
        partial_sum[c] = row_sum;
        partial_carry[c] = row_carry;
      end
      accumulated[c] = partial_sum[c] + partial_carry[c];
    end
  end

  // two radix-4 steps per component
  for (genvar c = 0; c < 3; c++) begin : g_component
    cat_centroid_divide u_first (
      .remainder      (sum[c][16:11]),
      .dividend       (sum[c][10:9]),
      .count          (count),
      .triple         (triple),
      .remainder_next (first_remainder[c]),
      .quotient       (first_quotient[c])
    );

    cat_centroid_divide u_second (
      .remainder      (first_remainder[c]),
      .dividend       (sum[c][8:7]),
      .count          (count),
      .triple         (triple),
      .remainder_next (second_remainder[c]),
      .quotient       (second_quotient[c])
    );
  end

  // sums
  cat_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (clear | seed_load | accumulate | divide_double | divide_single),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (clear) begin
        sum[c] <= '0;
      end
      else if (seed_load) begin
        sum[c][10:1] <= seed[10*c +: 10];
      end
      else if (accumulate) begin
        sum[c] <= accumulated[c];
      end
      else if (divide_double) begin
        sum[c][16:1] <= {second_remainder[c], sum[c][6:1], first_quotient[c], second_quotient[c]};
      end
      else begin
        sum[c][16:1] <= {first_remainder[c], sum[c][8:1], first_quotient[c]};
      end
    end
  end

  // member count and its triple
  cat_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear | accumulate),
    .rst         (1'b0),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (clear) begin
      count <= '0;
      triple <= '0;
    end
    else begin
      count <= count + 7'(member_count);
      triple <= triple + 8'(member_count) + {4'b0000, member_count, 1'b0};
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      mean[10*c +: 10] = sum[c][10:1];
    end
  end

  assign occupied = count != '0;

endmodule
