// ============================================================================
// dcm_demap.sv
// DCM pairing and BPSK/QPSK soft-bit demapper
// ============================================================================
module dcm_demap
  import ersu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  cfg_t        cfg,
  input  fmt_t        fmt,
  input  logic        rot_valid,
  input  tone_info_t  rot_info,
  input  iq16_t       rot_z,
  input  logic [15:0] rot_gain,
  output logic        dcm_ce,
  output logic        dcm_we,
  output logic [6:0]  dcm_addr,
  output logic [63:0] dcm_wdata,
  input  logic [63:0] dcm_rdata,
  output logic        llr_valid,
  output tone_info_t  llr_info,
  output logic [5:0]  llr0,
  output logic [5:0]  llr1
);

  // ---------------------------------------------------------------------------
  // Input stage and dcm_ram access
  // ---------------------------------------------------------------------------
  logic        take;
  logic        pair;
  logic [7:0]  pair_offset;
  logic        upper;
  logic [7:0]  partner;
  logic [7:0]  out_tone;

  assign take        = rot_valid && !rot_info.pilot && (rot_info.kind == KIND_SIGA || rot_info.kind == KIND_DATA);
  assign pair        = rot_info.kind == KIND_DATA && fmt.dcm && fmt.mcs == 2'd1;
  assign pair_offset = fmt.ru106 ? 8'd51 : 8'd117;
  assign upper       = rot_info.data_tone >= pair_offset;
  assign partner     = rot_info.data_tone - pair_offset;
  assign out_tone    = pair && upper ? partner : rot_info.data_tone;

  logic        in_valid;
  tone_info_t  in_info;
  iq16_t       in_z;
  logic [15:0] in_gain;
  logic        in_quadrature;
  logic        in_qpsk;
  logic        in_lower;
  logic        in_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (!hold) begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      in_info           <= rot_info;
      in_info.data_tone <= out_tone;
      in_info.first     <= out_tone == 8'd0;
      in_info.pilot     <= 1'b0;
      in_info.pilot_neg <= 1'b0;
      in_info.index     <= 8'sd0;
      in_z              <= rot_z;
      in_gain           <= rot_gain;
      in_quadrature     <= rot_info.kind == KIND_SIGA && rot_info.siga == 2'd1;
      in_qpsk           <= rot_info.kind == KIND_DATA && fmt.mcs != 2'd0;
      in_lower          <= pair && !upper;
      in_upper          <= pair && upper;
    end
  end

  // The lower tone of a pair is written at its own number, and the upper
  // tone reads it back at the same address
  assign dcm_ce    = in_valid && (in_lower || in_upper);
  assign dcm_we    = in_valid && in_lower;
  assign dcm_addr  = in_info.data_tone[6:0];
  assign dcm_wdata = {16'd0, in_gain, in_z};

  // ---------------------------------------------------------------------------
  // Soft values, with the stored lower tone added for a DCM pair
  // ---------------------------------------------------------------------------
  logic        tone_valid;
  tone_info_t  tone_info;
  iq16_t       tone_z;
  logic [15:0] tone_gain;
  logic        tone_quadrature;
  logic        tone_qpsk;
  logic        tone_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
    end else if (!hold) begin
      tone_valid <= in_valid && !in_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      tone_info       <= in_info;
      tone_z          <= in_z;
      tone_gain       <= in_gain;
      tone_quadrature <= in_quadrature;
      tone_qpsk       <= in_qpsk;
      tone_upper      <= in_upper;
    end
  end

  // Register the stored tone straight from the macro output
  logic               pair_valid;
  tone_info_t         pair_info;
  logic               pair_upper;
  logic signed [15:0] pair_own_0;
  logic signed [15:0] pair_own_1;
  logic [15:0]        pair_gain;
  iq16_t              pair_lower_z;
  logic [15:0]        pair_lower_gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (!hold) begin
      pair_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      pair_info       <= tone_info;
      pair_upper      <= tone_upper;
      pair_own_0      <= tone_quadrature ? tone_z.q : tone_z.i;
      pair_own_1      <= tone_qpsk ? tone_z.q : 16'sd0;
      pair_gain       <= tone_gain;
      pair_lower_z    <= tone_upper ? iq16_t'(dcm_rdata[31:0]) : '0;
      pair_lower_gain <= tone_upper ? dcm_rdata[47:32] : 16'd0;
    end
  end

  logic signed [16:0] next_soft_0;
  logic signed [16:0] next_soft_1;
  logic [16:0]        gain_sum;
  logic [15:0]        gain_limited;

  assign next_soft_0  = 17'(pair_lower_z.i) + 17'(pair_own_0);
  assign next_soft_1  = pair_upper ? 17'(pair_lower_z.q) - 17'(pair_own_1) : 17'(pair_own_1);
  assign gain_sum     = {1'b0, pair_lower_gain} + {1'b0, pair_gain};
  assign gain_limited = 16'(round_sat(48'(gain_sum), 0, 17));

  logic               soft_valid;
  tone_info_t         soft_info;
  logic signed [16:0] soft_0;
  logic signed [16:0] soft_1;
  logic [15:0]        soft_gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
    end else if (!hold) begin
      soft_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      soft_info <= pair_info;
      soft_0    <= next_soft_0;
      soft_1    <= next_soft_1;
      soft_gain <= gain_limited;
    end
  end

  // ---------------------------------------------------------------------------
  // Magnitude and gain floor
  // ---------------------------------------------------------------------------
  logic        magnitude_valid;
  tone_info_t  magnitude_info;
  logic [16:0] absolute_0;
  logic [16:0] absolute_1;
  logic [31:0] magnitude_0;
  logic [31:0] magnitude_1;
  logic        negative_0;
  logic        negative_1;
  logic        below_floor;

  assign absolute_0 = soft_0[16] ? 17'(-soft_0) : 17'(soft_0);
  assign absolute_1 = soft_1[16] ? 17'(-soft_1) : 17'(soft_1);

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
    end else if (!hold) begin
      magnitude_valid <= soft_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      magnitude_info <= soft_info;
      magnitude_0    <= {15'd0, absolute_0} << (4'd15 - cfg.llr_shift);
      magnitude_1    <= {15'd0, absolute_1} << (4'd15 - cfg.llr_shift);
      negative_0     <= soft_0[16];
      negative_1     <= soft_1[16];
      below_floor    <= soft_gain < cfg.gain_floor;
    end
  end

  // ---------------------------------------------------------------------------
  // Narrowing to 6 bits
  // ---------------------------------------------------------------------------
  // The magnitude was shifted left by 15 - llr_shift without loss, so a fixed
  // shift of 15 here gives round_sat(soft, llr_shift, 6) once the sign is put
  // back. A variable right shift in this stage did not meet the clock.
  logic [4:0] rounded_0;
  logic [4:0] rounded_1;

  assign rounded_0 = 5'(round_sat(48'(magnitude_0), 15, LLR_W));
  assign rounded_1 = 5'(round_sat(48'(magnitude_1), 15, LLR_W));

  logic       round_valid;
  tone_info_t round_info;
  logic [4:0] round_0;
  logic [4:0] round_1;
  logic       round_negative_0;
  logic       round_negative_1;
  logic       round_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else if (!hold) begin
      round_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      round_info       <= magnitude_info;
      round_0          <= rounded_0;
      round_1          <= rounded_1;
      round_negative_0 <= negative_0;
      round_negative_1 <= negative_1;
      round_zero       <= below_floor;
    end
  end

  // ---------------------------------------------------------------------------
  // Sign and output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
    end else if (!hold) begin
      llr_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      llr_info <= round_info;
      llr0     <= round_zero ? 6'd0 : round_negative_0 ? -{1'b0, round_0} : {1'b0, round_0};
      llr1     <= round_zero ? 6'd0 : round_negative_1 ? -{1'b0, round_1} : {1'b0, round_1};
    end
  end

endmodule
