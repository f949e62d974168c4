// ============================================================================
// combiner.sv
// Conjugate combining of four antennas and tone gain
// ============================================================================
module combiner
  import ersu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,

  input  logic         tone_valid,
  input  tone_info_t   tone_info,
  input  iq12_t [3:0]  tone_data,
  input  logic [127:0] chan_rdata,

  output logic         comb_valid,
  output tone_info_t   comb_info,
  output iq16_t        comb_z,
  output logic [15:0]  comb_gain
);

  // Estimate narrowing for the products and for the gain
  localparam int ESTIMATE_SHIFT = 2;
  localparam int ESTIMATE_WIDTH = 12;
  localparam int GAIN_COPY_SHIFT = 5;
  localparam int GAIN_COPY_WIDTH = 9;

  // Narrowing of the antenna sum and of the gain
  localparam int COMB_SHIFT = 6;
  localparam int GAIN_SHIFT = 0;

  // ---------------------------------------------------------------------------
  // Valid and descriptor delay
  // ---------------------------------------------------------------------------
  logic       valid_read;
  logic       valid_estimate;
  logic       valid_narrow;
  logic       valid_product;
  logic       valid_sum;
  tone_info_t info_read;
  tone_info_t info_estimate;
  tone_info_t info_narrow;
  tone_info_t info_product;
  tone_info_t info_sum;
  logic       combined_tone;

  assign combined_tone = tone_valid && tone_info.kind inside {KIND_SIGA, KIND_DATA};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_read <= 1'b0;
      valid_estimate <= 1'b0;
      valid_narrow <= 1'b0;
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
      comb_valid <= 1'b0;
    end else if (!hold) begin
      valid_read <= combined_tone;
      valid_estimate <= valid_read;
      valid_narrow <= valid_estimate;
      valid_product <= valid_narrow;
      valid_sum <= valid_product;
      comb_valid <= valid_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      info_read <= tone_info;
      info_estimate <= info_read;
      info_narrow <= info_estimate;
      info_product <= info_narrow;
      info_sum <= info_product;
      comb_info <= info_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample sums for the three-multiplier product
  // ---------------------------------------------------------------------------
  iq12_t [3:0]        data_read;
  logic signed [11:0] sample_i [4];
  logic signed [12:0] sample_sum [4];
  logic signed [12:0] sample_difference [4];

  always_ff @(posedge clk) begin
    if (!hold) begin
      data_read <= tone_data;
      for (int a = 0; a < 4; a++) begin
        sample_i[a] <= data_read[a].i;
        sample_sum[a] <= 13'(data_read[a].i) + 13'(data_read[a].q);
        sample_difference[a] <= 13'(data_read[a].q) - 13'(data_read[a].i);
      end
    end
  end

  // The read data is registered before any logic, because it arrives late
  // from the macro
  logic [127:0] estimate;

  always_ff @(posedge clk) begin
    if (!hold) begin
      estimate <= chan_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate narrowing, as sign and magnitude
  // ---------------------------------------------------------------------------
  // The sign of each estimate is applied inside the Booth rows, so only
  // magnitudes are narrowed and no negation follows the rounding
  logic signed [15:0] estimate_i [4];
  logic signed [15:0] estimate_q [4];
  logic signed [16:0] difference [4];
  logic signed [16:0] difference_reverse [4];
  logic        [16:0] magnitude_i [4];
  logic        [16:0] magnitude_q [4];
  logic        [16:0] magnitude_difference [4];

  for (genvar a = 0; a < 4; a++) begin : g_estimate
    assign estimate_i[a] = signed'(estimate[32*a +: 16]);
    assign estimate_q[a] = signed'(estimate[32*a+16 +: 16]);
    assign difference[a] = 17'(estimate_i[a]) - 17'(estimate_q[a]);
    assign difference_reverse[a] = 17'(estimate_q[a]) - 17'(estimate_i[a]);
    assign magnitude_i[a] = estimate_i[a] < 0 ? 17'(-17'(estimate_i[a])) : 17'(estimate_i[a]);
    assign magnitude_q[a] = estimate_q[a] < 0 ? 17'(-17'(estimate_q[a])) : 17'(estimate_q[a]);
    assign magnitude_difference[a] = difference[a] < 0 ? difference_reverse[a] : difference[a];
  end

  logic [10:0]        narrow_i [4];
  logic [10:0]        narrow_q [4];
  logic [11:0]        narrow_difference [4];
  logic               negative_i [4];
  logic               negative_q [4];
  logic               negative_difference [4];
  logic [7:0]         gain_copy_i [4];
  logic [7:0]         gain_copy_q [4];
  logic signed [11:0] narrow_sample_i [4];
  logic signed [12:0] narrow_sample_sum [4];
  logic signed [12:0] narrow_sample_difference [4];

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int a = 0; a < 4; a++) begin
        narrow_i[a] <= 11'(round_sat(48'(magnitude_i[a]), ESTIMATE_SHIFT, ESTIMATE_WIDTH));
        narrow_q[a] <= 11'(round_sat(48'(magnitude_q[a]), ESTIMATE_SHIFT, ESTIMATE_WIDTH));
        narrow_difference[a] <= 12'(round_sat(48'(magnitude_difference[a]), ESTIMATE_SHIFT, ESTIMATE_WIDTH + 1));
        negative_i[a] <= estimate_i[a] < 0;
        negative_q[a] <= estimate_q[a] < 0;
        negative_difference[a] <= difference[a] < 0;
        gain_copy_i[a] <= 8'(round_sat(48'(magnitude_i[a]), GAIN_COPY_SHIFT, GAIN_COPY_WIDTH));
        gain_copy_q[a] <= 8'(round_sat(48'(magnitude_q[a]), GAIN_COPY_SHIFT, GAIN_COPY_WIDTH));
        narrow_sample_i[a] <= sample_i[a];
        narrow_sample_sum[a] <= sample_sum[a];
        narrow_sample_difference[a] <= sample_difference[a];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Booth rows of the three products per antenna
  // ---------------------------------------------------------------------------
  // common = y_I * d, product_i = h_Q * (y_I + y_Q), product_q = h_I * (y_Q - y_I).
  // Every row is held as an unsigned 14-bit field with its sign bit inverted,
  // which adds 2^13 per row; the sum of these offsets is removed by a
  // constant row in the antenna sum. The borrow of digit k rides in row k+1.
  localparam int SUM_WIDTH = 28;
  localparam int COMMON_DIGITS = 6;
  localparam int PRODUCT_DIGITS = 7;
  localparam int PRODUCT_ROWS = COMMON_DIGITS + PRODUCT_DIGITS + 1;

  function automatic logic [2:0] booth_digit(input logic [13:0] multiplier, input int digit);
    return {multiplier[2*digit+1], multiplier[2*digit], digit > 0 ? multiplier[2*digit-1] : 1'b0};
  endfunction

  function automatic logic booth_negative(input logic [13:0] multiplier, input int digit, input logic product_negative);
    return multiplier[2*digit+1] ^ product_negative;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] booth_row(
    input logic [11:0] multiplicand,
    input logic [2:0]  digit_bits,
    input logic        product_negative,
    input int          digit
  );
    logic        one;
    logic        two;
    logic [13:0] selected;
    logic [13:0] inverted;
    one = digit_bits[1] ^ digit_bits[0];
    two = (digit_bits == 3'b100) || (digit_bits == 3'b011);
    selected = one ? {2'b00, multiplicand} : (two ? {1'b0, multiplicand, 1'b0} : 14'd0);
    inverted = selected ^ {14{digit_bits[2] ^ product_negative}};
    return SUM_WIDTH'({~inverted[13], inverted[12:0]}) << (2 * digit);
  endfunction

  function automatic logic [SUM_WIDTH-1:0] row_offset();
    logic [SUM_WIDTH-1:0] offset;
    offset = '0;
    for (int a = 0; a < 4; a++) begin
      for (int digit = 0; digit < COMMON_DIGITS; digit++) begin
        offset = offset - (SUM_WIDTH'(1) << (13 + 2 * digit));
      end
      for (int digit = 0; digit < PRODUCT_DIGITS; digit++) begin
        offset = offset - (SUM_WIDTH'(1) << (13 + 2 * digit));
      end
    end
    return offset;
  endfunction

  logic [SUM_WIDTH-1:0] rows_i [4][PRODUCT_ROWS];
  logic [SUM_WIDTH-1:0] rows_q [4][PRODUCT_ROWS];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic [13:0] multiplier_common;
      logic [13:0] multiplier_i;
      logic [13:0] multiplier_q;
      logic [2:0]  bits_common;
      logic [2:0]  bits_i;
      logic [2:0]  bits_q;
      logic [SUM_WIDTH-1:0] last_borrow;
      multiplier_common = 14'(narrow_sample_i[a]);
      multiplier_i = 14'(narrow_sample_sum[a]);
      multiplier_q = 14'(narrow_sample_difference[a]);

      for (int digit = 0; digit < COMMON_DIGITS; digit++) begin
        bits_common = booth_digit(multiplier_common, digit);
        rows_i[a][digit] = booth_row(narrow_difference[a], bits_common, negative_difference[a], digit);
        if (digit > 0) begin
          rows_i[a][digit][2*digit-2] = booth_negative(multiplier_common, digit - 1, negative_difference[a]);
        end
        rows_q[a][digit] = rows_i[a][digit];
      end

      for (int digit = 0; digit < PRODUCT_DIGITS; digit++) begin
        bits_i = booth_digit(multiplier_i, digit);
        bits_q = booth_digit(multiplier_q, digit);
        rows_i[a][COMMON_DIGITS+digit] = booth_row(12'(narrow_q[a]), bits_i, negative_q[a], digit);
        rows_q[a][COMMON_DIGITS+digit] = booth_row(12'(narrow_i[a]), bits_q, negative_i[a], digit);
        if (digit > 0) begin
          rows_i[a][COMMON_DIGITS+digit][2*digit-2] = booth_negative(multiplier_i, digit - 1, negative_q[a]);
          rows_q[a][COMMON_DIGITS+digit][2*digit-2] = booth_negative(multiplier_q, digit - 1, negative_i[a]);
        end
      end

      last_borrow = '0;
      last_borrow[2*COMMON_DIGITS-2] = booth_negative(multiplier_common, COMMON_DIGITS - 1, negative_difference[a]);
      rows_i[a][PRODUCT_ROWS-1] = last_borrow;
      rows_q[a][PRODUCT_ROWS-1] = last_borrow;
      rows_i[a][PRODUCT_ROWS-1][2*PRODUCT_DIGITS-2] = booth_negative(multiplier_i, PRODUCT_DIGITS - 1, negative_q[a]);
      rows_q[a][PRODUCT_ROWS-1][2*PRODUCT_DIGITS-2] = booth_negative(multiplier_q, PRODUCT_DIGITS - 1, negative_i[a]);
    end
  end

  // ---------------------------------------------------------------------------
  // Square rows of the gain copies
  // ---------------------------------------------------------------------------
  localparam int GAIN_WIDTH = 19;

  logic [GAIN_WIDTH-1:0] rows_gain [4][16];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 8; k++) begin
        rows_gain[a][k] = gain_copy_i[a][k] ? GAIN_WIDTH'(gain_copy_i[a]) << k : '0;
        rows_gain[a][8+k] = gain_copy_q[a][k] ? GAIN_WIDTH'(gain_copy_q[a]) << k : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save products per antenna
  // ---------------------------------------------------------------------------
  logic [SUM_WIDTH-1:0]  partial_i [4];
  logic [SUM_WIDTH-1:0]  partial_carry_i [4];
  logic [SUM_WIDTH-1:0]  partial_q [4];
  logic [SUM_WIDTH-1:0]  partial_carry_q [4];
  logic [GAIN_WIDTH-1:0] partial_gain [4];
  logic [GAIN_WIDTH-1:0] partial_carry_gain [4];
  logic [SUM_WIDTH-1:0]  antenna_i [8];
  logic [SUM_WIDTH-1:0]  antenna_q [8];
  logic [GAIN_WIDTH-1:0] antenna_gain [8];

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic [SUM_WIDTH-1:0]  tree_i;
    logic [SUM_WIDTH-1:0]  tree_carry_i;
    logic [SUM_WIDTH-1:0]  tree_q;
    logic [SUM_WIDTH-1:0]  tree_carry_q;
    logic [GAIN_WIDTH-1:0] tree_gain;
    logic [GAIN_WIDTH-1:0] tree_carry_gain;

    combiner_csa #(.ROWS(PRODUCT_ROWS), .WIDTH(SUM_WIDTH)) u_tree_i (
      .rows  (rows_i[a]),
      .sum   (tree_i),
      .carry (tree_carry_i)
    );

    combiner_csa #(.ROWS(PRODUCT_ROWS), .WIDTH(SUM_WIDTH)) u_tree_q (
      .rows  (rows_q[a]),
      .sum   (tree_q),
      .carry (tree_carry_q)
    );

    combiner_csa #(.ROWS(16), .WIDTH(GAIN_WIDTH)) u_tree_gain (
      .rows  (rows_gain[a]),
      .sum   (tree_gain),
      .carry (tree_carry_gain)
    );

    always_ff @(posedge clk) begin
      if (!hold) begin
        partial_i[a] <= tree_i;
        partial_carry_i[a] <= tree_carry_i;
        partial_q[a] <= tree_q;
        partial_carry_q[a] <= tree_carry_q;
        partial_gain[a] <= tree_gain;
        partial_carry_gain[a] <= tree_carry_gain;
      end
    end

    assign antenna_i[2*a] = partial_i[a];
    assign antenna_i[2*a+1] = partial_carry_i[a];
    assign antenna_q[2*a] = partial_q[a];
    assign antenna_q[2*a+1] = partial_carry_q[a];
    assign antenna_gain[2*a] = partial_gain[a];
    assign antenna_gain[2*a+1] = partial_carry_gain[a];
  end

  // ---------------------------------------------------------------------------
  // Antenna sums
  // ---------------------------------------------------------------------------
  localparam logic [SUM_WIDTH-1:0] ROW_OFFSET = row_offset();

  logic [SUM_WIDTH-1:0]  rows_sum_i [9];
  logic [SUM_WIDTH-1:0]  rows_sum_q [9];
  logic [SUM_WIDTH-1:0]  total_i;
  logic [SUM_WIDTH-1:0]  total_carry_i;
  logic [SUM_WIDTH-1:0]  total_q;
  logic [SUM_WIDTH-1:0]  total_carry_q;
  logic [GAIN_WIDTH-1:0] total_gain;
  logic [GAIN_WIDTH-1:0] total_carry_gain;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rows_sum_i[r] = antenna_i[r];
      rows_sum_q[r] = antenna_q[r];
    end
    rows_sum_i[8] = ROW_OFFSET;
    rows_sum_q[8] = ROW_OFFSET;
  end

  combiner_csa #(.ROWS(9), .WIDTH(SUM_WIDTH)) u_total_i (
    .rows  (rows_sum_i),
    .sum   (total_i),
    .carry (total_carry_i)
  );

  combiner_csa #(.ROWS(9), .WIDTH(SUM_WIDTH)) u_total_q (
    .rows  (rows_sum_q),
    .sum   (total_q),
    .carry (total_carry_q)
  );

  combiner_csa #(.ROWS(8), .WIDTH(GAIN_WIDTH)) u_total_gain (
    .rows  (antenna_gain),
    .sum   (total_gain),
    .carry (total_carry_gain)
  );

  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic        [GAIN_WIDTH-1:0] sum_gain;

  always_ff @(posedge clk) begin
    if (!hold) begin
      sum_i <= total_i + total_carry_i;
      sum_q <= total_q + total_carry_q;
      sum_gain <= total_gain + total_carry_gain;
    end
  end

  // ---------------------------------------------------------------------------
  // Output narrowing
  // ---------------------------------------------------------------------------
  // The gain copy carries one bit less than the product operands, so its
  // squares are doubled to keep the gain at the scale of sum h^2 / 512
  always_ff @(posedge clk) begin
    if (!hold) begin
      comb_z.i <= 16'(round_sat(48'(sum_i), COMB_SHIFT, 16));
      comb_z.q <= 16'(round_sat(48'(sum_q), COMB_SHIFT, 16));
      comb_gain <= 16'(round_sat(48'({sum_gain, 1'b0}), GAIN_SHIFT, 17));
    end
  end

endmodule
