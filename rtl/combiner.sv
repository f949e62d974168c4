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

  assign combined_tone = tone_valid && (tone_info.kind == KIND_SIGA || tone_info.kind == KIND_DATA);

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
  // Sample delay
  // ---------------------------------------------------------------------------
  iq12_t [3:0] data_read;
  iq12_t [3:0] data_estimate;

  always_ff @(posedge clk) begin
    if (!hold) begin
      data_read <= tone_data;
      data_estimate <= data_read;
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

  for (genvar a = 0; a < 4; a++) begin : g_estimate
    assign estimate_i[a] = signed'(estimate[32*a +: 16]);
    assign estimate_q[a] = signed'(estimate[32*a+16 +: 16]);
    assign difference[a] = 17'(estimate_i[a]) - 17'(estimate_q[a]);
    assign difference_reverse[a] = 17'(estimate_q[a]) - 17'(estimate_i[a]);
    assign magnitude_i[a] = estimate_i[a] < 0 ? 17'(-17'(estimate_i[a])) : 17'(estimate_i[a]);
    assign magnitude_q[a] = estimate_q[a] < 0 ? 17'(-17'(estimate_q[a])) : 17'(estimate_q[a]);
  end

  // Both signs of the difference are rounded at once, and the sign selects
  logic [11:0] narrow_forward [4];
  logic [11:0] narrow_reverse [4];

  for (genvar a = 0; a < 4; a++) begin : g_difference
    assign narrow_forward[a] = 12'(round_sat(48'(unsigned'(difference[a])), ESTIMATE_SHIFT, ESTIMATE_WIDTH + 1));
    assign narrow_reverse[a] = 12'(round_sat(48'(unsigned'(difference_reverse[a])), ESTIMATE_SHIFT, ESTIMATE_WIDTH + 1));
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
        narrow_difference[a] <= difference[a] < 0 ? narrow_reverse[a] : narrow_forward[a];
        negative_i[a] <= estimate_i[a] < 0;
        negative_q[a] <= estimate_q[a] < 0;
        negative_difference[a] <= difference[a] < 0;
        gain_copy_i[a] <= 8'(round_sat(48'(magnitude_i[a]), GAIN_COPY_SHIFT, GAIN_COPY_WIDTH));
        gain_copy_q[a] <= 8'(round_sat(48'(magnitude_q[a]), GAIN_COPY_SHIFT, GAIN_COPY_WIDTH));
        narrow_sample_i[a] <= data_estimate[a].i;
        narrow_sample_sum[a] <= 13'(data_estimate[a].i) + 13'(data_estimate[a].q);
        narrow_sample_difference[a] <= 13'(data_estimate[a].q) - 13'(data_estimate[a].i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Booth rows of the three products per antenna
  // ---------------------------------------------------------------------------
  // The common product y_I d takes y_I as the multiplier, and the other two
  // take the estimate magnitude, so every product has six digits. Each row is
  // held as an unsigned field with its sign bit inverted, which adds 2^13 per
  // row. A constant row in the antenna sum removes these offsets. The borrow
  // of digit k rides in row k+1, and the two last borrows share one row.
  localparam int SUM_WIDTH = 28;
  localparam int DIGITS = 6;
  localparam int PRODUCT_ROWS = 2 * DIGITS + 1;

  function automatic logic [2:0] booth_digit(input logic [11:0] multiplier, input int digit);
    return {multiplier[2*digit+1], multiplier[2*digit], digit > 0 ? multiplier[2*digit-1] : 1'b0};
  endfunction

  function automatic logic booth_negative(input logic [11:0] multiplier, input int digit, input logic product_negative);
    return multiplier[2*digit+1] ^ product_negative;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] booth_row(
    input logic signed [12:0] multiplicand,
    input logic [11:0]        multiplier,
    input logic               product_negative,
    input int                 digit
  );
    logic [2:0]           digit_bits;
    logic                 one;
    logic                 two;
    logic [13:0]          selected;
    logic [13:0]          inverted;
    logic [SUM_WIDTH-1:0] row;
    digit_bits = booth_digit(multiplier, digit);
    one = digit_bits[1] ^ digit_bits[0];
    two = (digit_bits == 3'b100) || (digit_bits == 3'b011);
    selected = one ? 14'(multiplicand) : (two ? {multiplicand, 1'b0} : 14'd0);
    inverted = selected ^ {14{booth_negative(multiplier, digit, product_negative)}};
    row = SUM_WIDTH'({~inverted[13], inverted[12:0]}) << (2 * digit);
    if (digit > 0) begin
      row[2*digit-2] = booth_negative(multiplier, digit - 1, product_negative);
    end
    return row;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] row_offset();
    logic [SUM_WIDTH-1:0] offset;
    offset = '0;
    for (int row = 0; row < 8; row++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        offset = offset - (SUM_WIDTH'(1) << (13 + 2 * digit));
      end
    end
    return offset;
  endfunction

  // The offset occupies bits 16 and up, so it shares the borrow row of
  // antenna 0, whose only bits are 10 and 11. Bits 0 to 4 of that row carry
  // the rounding bias of the output narrowing, 2^5 - 1, which is the bias of
  // a negative sum. A positive sum is corrected by one at the output.
  localparam int ROUND_BIAS = (1 << (COMB_SHIFT - 1)) - 1;
  localparam logic [SUM_WIDTH-1:0] ROW_OFFSET = row_offset() + SUM_WIDTH'(ROUND_BIAS);

  logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] rows_i [4];
  logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] rows_q [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic signed [12:0] multiplicand_common;
      logic [11:0]        multiplier_common;
      logic [11:0]        multiplier_i;
      logic [11:0]        multiplier_q;
      logic               last_common;
      logic               last_i;
      logic               last_q;
      multiplicand_common = signed'({1'b0, narrow_difference[a]});
      multiplier_common = narrow_sample_i[a];
      multiplier_i = 12'(narrow_q[a]);
      multiplier_q = 12'(narrow_i[a]);

      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_i[a][digit] = booth_row(multiplicand_common, multiplier_common, negative_difference[a], digit);
        rows_i[a][DIGITS+digit] = booth_row(narrow_sample_sum[a], multiplier_i, negative_q[a], digit);
        rows_q[a][DIGITS+digit] = booth_row(narrow_sample_difference[a], multiplier_q, negative_i[a], digit);
        rows_q[a][digit] = rows_i[a][digit];
      end

      // Last borrows, added as a half adder
      last_common = booth_negative(multiplier_common, DIGITS - 1, negative_difference[a]);
      last_i = booth_negative(multiplier_i, DIGITS - 1, negative_q[a]);
      last_q = booth_negative(multiplier_q, DIGITS - 1, negative_i[a]);
      rows_i[a][PRODUCT_ROWS-1] = a == 0 ? ROW_OFFSET : '0;
      rows_q[a][PRODUCT_ROWS-1] = a == 0 ? ROW_OFFSET : '0;
      rows_i[a][PRODUCT_ROWS-1][2*DIGITS-2] = last_common ^ last_i;
      rows_i[a][PRODUCT_ROWS-1][2*DIGITS-1] = last_common & last_i;
      rows_q[a][PRODUCT_ROWS-1][2*DIGITS-2] = last_common ^ last_q;
      rows_q[a][PRODUCT_ROWS-1][2*DIGITS-1] = last_common & last_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Square rows of the gain copies
  // ---------------------------------------------------------------------------
  localparam int GAIN_WIDTH = 19;
  localparam int SQUARE_ROWS = 7;

  // Each cross product a_j a_k appears once at twice its weight, and the
  // diagonal bits fill the free low positions of the rows
  function automatic logic [GAIN_WIDTH-1:0] square_row(input logic [7:0] copy, input int row);
    logic [GAIN_WIDTH-1:0] bits;
    bits = '0;
    bits[2*row] = copy[row];
    for (int k = row + 1; k < 8; k++) begin
      bits[row+k+1] = copy[row] & copy[k];
    end
    if (row == 5) begin
      bits[14] = copy[7];
    end
    return bits;
  endfunction

  logic [2*SQUARE_ROWS-1:0][GAIN_WIDTH-1:0] rows_gain [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int row = 0; row < SQUARE_ROWS; row++) begin
        rows_gain[a][row] = square_row(gain_copy_i[a], row);
        rows_gain[a][SQUARE_ROWS+row] = square_row(gain_copy_q[a], row);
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
  logic [7:0][SUM_WIDTH-1:0]  antenna_i;
  logic [7:0][SUM_WIDTH-1:0]  antenna_q;
  logic [7:0][GAIN_WIDTH-1:0] antenna_gain;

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

    combiner_csa #(.ROWS(2 * SQUARE_ROWS), .WIDTH(GAIN_WIDTH)) u_tree_gain (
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
  // The carry-propagate add of z is split at bit 14 over cycles 6 and 7,
  // because the eight-row reduction leaves no room for a 28-bit adder
  localparam int LOW_WIDTH = 14;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;

  logic [SUM_WIDTH-1:0]  total_i;
  logic [SUM_WIDTH-1:0]  total_carry_i;
  logic [SUM_WIDTH-1:0]  total_q;
  logic [SUM_WIDTH-1:0]  total_carry_q;
  logic [GAIN_WIDTH-1:0] total_gain;
  logic [GAIN_WIDTH-1:0] total_carry_gain;

  combiner_csa #(.ROWS(8), .WIDTH(SUM_WIDTH)) u_total_i (
    .rows  (antenna_i),
    .sum   (total_i),
    .carry (total_carry_i)
  );

  combiner_csa #(.ROWS(8), .WIDTH(SUM_WIDTH)) u_total_q (
    .rows  (antenna_q),
    .sum   (total_q),
    .carry (total_carry_q)
  );

  combiner_csa #(.ROWS(8), .WIDTH(GAIN_WIDTH)) u_total_gain (
    .rows  (antenna_gain),
    .sum   (total_gain),
    .carry (total_carry_gain)
  );

  logic [LOW_WIDTH:0]     low_i;
  logic [LOW_WIDTH:0]     low_q;
  logic [LOW_WIDTH:0]     sum_low_i;
  logic [LOW_WIDTH:0]     sum_low_q;
  logic [HIGH_WIDTH-1:0]  sum_high_i;
  logic [HIGH_WIDTH-1:0]  sum_high_carry_i;
  logic [HIGH_WIDTH-1:0]  sum_high_q;
  logic [HIGH_WIDTH-1:0]  sum_high_carry_q;
  logic [GAIN_WIDTH-1:0]  sum_gain;
  logic [GAIN_WIDTH-1:0]  sum_carry_gain;

  assign low_i = (LOW_WIDTH + 1)'(total_i[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(total_carry_i[LOW_WIDTH-1:0]);
  assign low_q = (LOW_WIDTH + 1)'(total_q[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(total_carry_q[LOW_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    if (!hold) begin
      sum_low_i <= low_i;
      sum_low_q <= low_q;
      sum_high_i <= total_i[SUM_WIDTH-1:LOW_WIDTH];
      sum_high_carry_i <= total_carry_i[SUM_WIDTH-1:LOW_WIDTH];
      sum_high_q <= total_q[SUM_WIDTH-1:LOW_WIDTH];
      sum_high_carry_q <= total_carry_q[SUM_WIDTH-1:LOW_WIDTH];
      sum_gain <= total_gain;
      sum_carry_gain <= total_carry_gain;
    end
  end

  // ---------------------------------------------------------------------------
  // Output narrowing
  // ---------------------------------------------------------------------------
  // The biased sum u = z + 31 is resolved with both high halves, u and u + 2^14,
  // in parallel. A sum that is not negative and has all six dropped bits set
  // rounds one step higher, and the saturation limits are decided on the high
  // half alone, so no adder follows the high-half add.
  function automatic logic [15:0] narrow_sum(
    input logic [HIGH_WIDTH-1:0] high,
    input logic [HIGH_WIDTH-1:0] high_carry,
    input logic [LOW_WIDTH:0]    low
  );
    logic [HIGH_WIDTH-1:0] high_plain;
    logic [7:0]            high_next;
    logic                  negative;
    logic                  round_up;
    logic                  low_full;
    logic [7:0]            kept;
    logic [7:0]            kept_next;
    logic                  above;
    logic                  below;
    high_plain = high + high_carry + HIGH_WIDTH'(low[LOW_WIDTH]);
    high_next = high[7:0] + high_carry[7:0] + 8'({low[LOW_WIDTH], !low[LOW_WIDTH]});
    negative = high_plain[HIGH_WIDTH-1];
    low_full = &low[LOW_WIDTH-1:0];
    round_up = &low[COMB_SHIFT-1:0] && !negative;
    kept = low[LOW_WIDTH-1:COMB_SHIFT];
    kept_next = kept + 8'd1;
    above = !negative && (|high_plain[12:7] || (&high_plain[6:0] && low_full));
    below = negative && (!(&high_plain[12:7]) || (!(|high_plain[6:0]) && !(|kept)));
    if (above) begin
      return 16'sd32767;
    end
    if (below) begin
      return -16'sd32767;
    end
    if (round_up && low_full) begin
      return {high_next, kept_next};
    end
    if (round_up) begin
      return {high_plain[7:0], kept_next};
    end
    return {high_plain[7:0], kept};
  endfunction

  // The gain copy carries one bit less than the product operands, so its
  // squares are doubled to keep the gain at the scale of sum h^2 / 512. The
  // gain pair is resolved here, where the narrowing is only a saturation.
  logic [GAIN_WIDTH-1:0] gain;

  assign gain = sum_gain + sum_carry_gain;

  always_ff @(posedge clk) begin
    if (!hold) begin
      comb_z.i <= narrow_sum(sum_high_i, sum_high_carry_i, sum_low_i);
      comb_z.q <= narrow_sum(sum_high_q, sum_high_carry_q, sum_low_q);
      comb_gain <= 16'(round_sat(48'({gain, 1'b0}), GAIN_SHIFT, 17));
    end
  end

endmodule
