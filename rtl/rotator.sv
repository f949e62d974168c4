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

  localparam int TAG_W = $bits(tone_info_t) + 16;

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
  logic [4:0]                valid_q;
  logic [TAG_W-1:0]          tag_q  [5];
  iq16_t                     z_q    [5];
  logic [15:0]               theta_q[4];
  logic signed [7:0]         index_q;
  logic signed [23:0]        slope_q;
  logic signed [19:0]        product_low;
  logic signed [19:0]        product_high;
  logic signed [31:0]        product;
  logic [15:0]               ramp;
  logic [15:0]               angle;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else if (!hold) begin
      valid_q <= {valid_q[3:0], comb_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      tag_q[0] <= {comb_info, comb_gain};
      z_q[0] <= comb_z;
      theta_q[0] <= tone_theta;
      index_q <= comb_info.index;
      slope_q <= tone_slope;
      for (int stage = 1; stage < 5; stage++) begin
        tag_q[stage] <= tag_q[stage-1];
        z_q[stage] <= z_q[stage-1];
      end
      for (int stage = 1; stage < 4; stage++) begin
        theta_q[stage] <= theta_q[stage-1];
      end

      product_low <= index_q * $signed({1'b0, slope_q[11:0]});
      product_high <= index_q * $signed(slope_q[23:12]);
      product <= 32'(product_low) + (32'(product_high) <<< 12);
      ramp <= 16'(round_sat(48'(product), 8, 24));

      // Rotation angle is the negated phase
      angle <= ~theta_q[3] + ~ramp + 16'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------
  logic [TAG_W-1:0] tag_out;

  cordic_rotate #(
    .TAG_W (TAG_W)
  ) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .hold      (hold),
    .in_valid  (valid_q[4]),
    .in_tag    (tag_q[4]),
    .in_x      (z_q[4].i),
    .in_y      (z_q[4].q),
    .in_angle  (angle),
    .out_valid (rot_valid),
    .out_tag   (tag_out),
    .out_x     (rot_z.i),
    .out_y     (rot_z.q)
  );

  assign rot_info = tag_out[TAG_W-1:16];
  assign rot_gain = tag_out[15:0];

endmodule
