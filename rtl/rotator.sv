// ============================================================================
// rotator.sv
// Phase ramp and derotation of every tone
// ============================================================================
module rotator
  import ersu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,

  input  logic         comb_valid,
  input  tone_info_t   comb_info,
  input  iq16_t        comb_z,
  input  logic [15:0]  comb_gain,

  input  logic [15:0]  phase_theta,
  input  logic [23:0]  phase_slope,
  input  logic         phase_update,

  output logic         rot_valid,
  output tone_info_t   rot_info,
  output iq16_t        rot_z,
  output logic [15:0]  rot_gain
);

  // Descriptor fields read downstream, and the gain
  localparam int TAG_W = 17 + 16;

  // ---------------------------------------------------------------------------
  // Prediction per symbol
  // ---------------------------------------------------------------------------
  logic        packet_start;
  logic [15:0] pending_theta;
  logic [23:0] pending_slope;
  logic [15:0] active_theta;
  logic [23:0] active_slope;
  logic [15:0] newest_theta;
  logic [23:0] newest_slope;
  logic [15:0] tone_theta;
  logic [23:0] tone_slope;

  assign packet_start = comb_info.first && comb_info.kind == KIND_SIGA && comb_info.siga == 2'd0;
  assign newest_theta = packet_start ? 16'd0 : phase_update ? phase_theta : pending_theta;
  assign newest_slope = packet_start ? 24'd0 : phase_update ? phase_slope : pending_slope;
  assign tone_theta = (comb_valid && comb_info.first) ? newest_theta : active_theta;
  assign tone_slope = (comb_valid && comb_info.first) ? newest_slope : active_slope;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_theta <= '0;
      pending_slope <= '0;
      active_theta <= '0;
      active_slope <= '0;
    end else if (!hold) begin
      if (phase_update) begin
        pending_theta <= phase_theta;
        pending_slope <= phase_slope;
      end
      active_theta <= tone_theta;
      active_slope <= tone_slope;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase ramp: theta + round_sat(k * slope, 8, 24), five stages
  // ---------------------------------------------------------------------------
  logic [4:0]         valid_q;
  logic [TAG_W-1:0]   tag_q   [5];
  iq16_t              z_q     [5];
  logic [15:0]        theta_q;
  logic [15:0]        negated_q[3];
  logic signed [7:0]  index_q;
  logic signed [23:0] slope_q;
  logic               sign_q  [2];
  logic [15:0]        part_low;
  logic [15:0]        part_middle;
  logic [7:0]         part_high;
  logic [23:0]        product;
  logic [15:0]        ramp;
  logic [15:0]        angle;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else if (!hold) begin
      valid_q <= {valid_q[3:0], comb_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      tag_q[0] <= {comb_info.last, comb_info.pkt_last, comb_info.kind, comb_info.siga, comb_info.pilot,
                   comb_info.data_tone, comb_info.sym[0], comb_gain};
      z_q[0] <= comb_z;
      theta_q <= tone_theta;
      index_q <= comb_info.index;
      slope_q <= tone_slope;
      for (int stage = 1; stage < 5; stage++) begin
        tag_q[stage] <= tag_q[stage-1];
        z_q[stage] <= z_q[stage-1];
      end

      // Theta is negated early, so the last stage is one subtraction
      negated_q[0] <= 16'd0 - theta_q;
      negated_q[1] <= negated_q[0];
      negated_q[2] <= negated_q[1];

      // Only the product modulo 2^24 and its sign reach the 16-bit ramp,
      // because round_sat never saturates here and the ramp wraps at 2^16.
      // The slope is cut into three bytes, the top one signed.
      part_low <= 16'(index_q * $signed({1'b0, slope_q[7:0]}));
      part_middle <= 16'(index_q * $signed({1'b0, slope_q[15:8]}));
      part_high <= 8'(index_q * slope_q[23:16]);
      sign_q[0] <= index_q[7] ^ slope_q[23];
      product <= 24'($signed(part_low)) + {part_middle, 8'd0} + {part_high, 16'd0};
      sign_q[1] <= sign_q[0];
      ramp <= 16'(round_sat(48'($signed({sign_q[1], product})), 8, 24));

      // Rotation angle is the negated phase
      angle <= negated_q[2] - ramp;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------
  logic [TAG_W-1:0] tag_out;
  iq16_t            z_last;

  assign z_last = z_q[4];

  cordic_rotate #(
    .TAG_W (TAG_W)
  ) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .hold      (hold),
    .in_valid  (valid_q[4]),
    .in_tag    (tag_q[4]),
    .in_x      (z_last.i),
    .in_y      (z_last.q),
    .in_angle  (angle),
    .out_valid (rot_valid),
    .out_tag   (tag_out),
    .out_x     (rot_z.i),
    .out_y     (rot_z.q)
  );

  // first, pilot_neg, index and the upper symbol bits are read by no unit
  // after the rotator and leave as zero
  always_comb begin
    rot_info = '0;
    rot_info.last = tag_out[32];
    rot_info.pkt_last = tag_out[31];
    rot_info.kind = kind_t'(tag_out[30:28]);
    rot_info.siga = tag_out[27:26];
    rot_info.pilot = tag_out[25];
    rot_info.data_tone = tag_out[24:17];
    rot_info.sym[0] = tag_out[16];
  end

  assign rot_gain = tag_out[15:0];

endmodule
