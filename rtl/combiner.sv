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
  // Estimate narrowing
  // ---------------------------------------------------------------------------
  logic signed [15:0] estimate_i [4];
  logic signed [15:0] estimate_q [4];
  logic signed [16:0] estimate_difference [4];
  logic        [16:0] magnitude_i [4];
  logic        [16:0] magnitude_q [4];

  for (genvar a = 0; a < 4; a++) begin : g_estimate
    assign estimate_i[a] = signed'(estimate[32*a +: 16]);
    assign estimate_q[a] = signed'(estimate[32*a+16 +: 16]);
    assign estimate_difference[a] = 17'(estimate_i[a]) - 17'(estimate_q[a]);
    assign magnitude_i[a] = estimate_i[a] < 0 ? 17'(-17'(estimate_i[a])) : 17'(estimate_i[a]);
    assign magnitude_q[a] = estimate_q[a] < 0 ? 17'(-17'(estimate_q[a])) : 17'(estimate_q[a]);
  end

  logic signed [11:0] narrow_i [4];
  logic signed [11:0] narrow_q [4];
  logic signed [12:0] narrow_difference [4];
  logic        [7:0]  gain_copy_i [4];
  logic        [7:0]  gain_copy_q [4];
  logic signed [11:0] narrow_sample_i [4];
  logic signed [12:0] narrow_sample_sum [4];
  logic signed [12:0] narrow_sample_difference [4];

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int a = 0; a < 4; a++) begin
        narrow_i[a] <= 12'(round_sat(48'(estimate_i[a]), ESTIMATE_SHIFT, ESTIMATE_WIDTH));
        narrow_q[a] <= 12'(round_sat(48'(estimate_q[a]), ESTIMATE_SHIFT, ESTIMATE_WIDTH));
        narrow_difference[a] <= 13'(round_sat(48'(estimate_difference[a]), ESTIMATE_SHIFT, ESTIMATE_WIDTH + 1));
        gain_copy_i[a] <= 8'(round_sat(48'(magnitude_i[a]), GAIN_COPY_SHIFT, GAIN_COPY_WIDTH));
        gain_copy_q[a] <= 8'(round_sat(48'(magnitude_q[a]), GAIN_COPY_SHIFT, GAIN_COPY_WIDTH));
        narrow_sample_i[a] <= sample_i[a];
        narrow_sample_sum[a] <= sample_sum[a];
        narrow_sample_difference[a] <= sample_difference[a];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Products per antenna and gain squares
  // ---------------------------------------------------------------------------
  logic signed [24:0] product_common [4];
  logic signed [24:0] product_i [4];
  logic signed [24:0] product_q [4];
  logic        [15:0] square_i [4];
  logic        [15:0] square_q [4];

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int a = 0; a < 4; a++) begin
        product_common[a] <= 25'(narrow_sample_i[a]) * 25'(narrow_difference[a]);
        product_i[a] <= 25'(narrow_q[a]) * 25'(narrow_sample_sum[a]);
        product_q[a] <= 25'(narrow_i[a]) * 25'(narrow_sample_difference[a]);
        square_i[a] <= 16'(gain_copy_i[a]) * 16'(gain_copy_i[a]);
        square_q[a] <= 16'(gain_copy_q[a]) * 16'(gain_copy_q[a]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Antenna sums
  // ---------------------------------------------------------------------------
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic        [18:0] sum_gain;

  always_ff @(posedge clk) begin
    if (!hold) begin
      sum_i <= 28'(product_common[0]) + 28'(product_i[0]) + 28'(product_common[1]) + 28'(product_i[1])
             + 28'(product_common[2]) + 28'(product_i[2]) + 28'(product_common[3]) + 28'(product_i[3]);
      sum_q <= 28'(product_common[0]) + 28'(product_q[0]) + 28'(product_common[1]) + 28'(product_q[1])
             + 28'(product_common[2]) + 28'(product_q[2]) + 28'(product_common[3]) + 28'(product_q[3]);
      sum_gain <= 19'(square_i[0]) + 19'(square_q[0]) + 19'(square_i[1]) + 19'(square_q[1])
                + 19'(square_i[2]) + 19'(square_q[2]) + 19'(square_i[3]) + 19'(square_q[3]);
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
