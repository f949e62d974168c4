// ============================================================================
// pilot_track.sv
// Pilot phase error, common phase and slope loops
// ============================================================================
module pilot_track
  import ersu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  cfg_t         cfg,
  input  fmt_t         fmt,

  input  logic         comb_valid,
  input  tone_info_t   comb_info,
  input  iq16_t        comb_z,

  output logic [15:0]  phase_theta,
  output logic [23:0]  phase_slope,
  output logic         phase_update
);

  localparam int LATENCY_LIMIT = 15;

  // ---------------------------------------------------------------------------
  // Pilot selection and least-squares weights
  // ---------------------------------------------------------------------------
  logic               is_siga;
  logic               is_data;
  logic               pilot_start;
  logic               packet_start;
  logic signed [8:0]  weight_a;
  logic signed [13:0] weight_b;
  logic               first_pilot;
  logic               last_pilot;

  assign is_siga = comb_info.kind == KIND_SIGA;
  assign is_data = comb_info.kind == KIND_DATA;
  assign pilot_start = comb_valid && comb_info.pilot && (is_siga || is_data);
  assign packet_start = comb_valid && comb_info.first && is_siga && comb_info.siga == 2'd0;

  always_comb begin
    weight_a = '0;
    weight_b = '0;
    first_pilot = 1'b0;
    last_pilot = 1'b0;
    if (is_siga) begin
      weight_a = 9'sd64;
      case (comb_info.index)
        -8'sd21: begin weight_b = -14'sd5617; first_pilot = 1'b1; end
        -8'sd7:  weight_b = -14'sd1872;
        8'sd7:   weight_b = 14'sd1872;
        8'sd21:  begin weight_b = 14'sd5617; last_pilot = 1'b1; end
        default: weight_a = '0;
      endcase
    end else if (fmt.ru106) begin
      case (comb_info.index)
        8'sd22:  begin weight_a = 9'sd221; weight_b = -14'sd2325; first_pilot = 1'b1; end
        8'sd48:  begin weight_a = 9'sd134; weight_b = -14'sd1039; end
        8'sd90:  begin weight_a = -9'sd6;  weight_b = 14'sd1039;  end
        8'sd116: begin weight_a = -9'sd93; weight_b = 14'sd2325; last_pilot = 1'b1; end
        default: ;
      endcase
    end else begin
      weight_a = 9'sd32;
      case (comb_info.index)
        -8'sd116: begin weight_b = -14'sd625; first_pilot = 1'b1; end
        -8'sd90:  weight_b = -14'sd485;
        -8'sd48:  weight_b = -14'sd258;
        -8'sd22:  weight_b = -14'sd118;
        8'sd22:   weight_b = 14'sd118;
        8'sd48:   weight_b = 14'sd258;
        8'sd90:   weight_b = 14'sd485;
        8'sd116:  begin weight_b = 14'sd625; last_pilot = 1'b1; end
        default:  weight_a = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Predicted phase at the pilot: theta now, ramp in the third pair
  // ---------------------------------------------------------------------------
  logic signed [19:0] ramp_low;
  logic [11:0]        ramp_high;
  logic               ramp_sign;
  logic               ramp_negative;
  logic               ramp_product_negative;
  logic [23:0]        ramp_product;
  logic [15:0]        ramp;
  logic [17:0]        angle_init;

  // Only the product modulo 2^24 and its sign reach the 16-bit ramp, because
  // round_sat never saturates here and the result wraps at 2^16
  assign ramp_sign = comb_info.index[7] ^ phase_slope[23];

  always_ff @(posedge clk) begin
    if (!hold) begin
      ramp_low <= comb_info.index * $signed({1'b0, phase_slope[11:0]});
      ramp_high <= 12'(comb_info.index * $signed(phase_slope[23:12]));
      ramp_negative <= ramp_sign;
      ramp_product <= 24'(ramp_low) + {ramp_high, 12'd0};
      ramp_product_negative <= ramp_negative;
      ramp <= 16'(round_sat(48'($signed({ramp_product_negative, ramp_product})), 8, 24));
    end
  end

  assign angle_init = {comb_info.pilot_neg, 17'd0} - {phase_theta, 2'b00};

  // ---------------------------------------------------------------------------
  // Pilot angle against the prediction
  // ---------------------------------------------------------------------------
  logic        cordic_busy;
  logic        cordic_done;
  logic [17:0] pilot_error;

  cordic_vector u_cordic (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold),
    .start          (pilot_start),
    .x_in           (comb_z.i),
    .y_in           (comb_z.q),
    .angle_init     (angle_init),
    .angle_subtract ({ramp, 2'b00}),
    .busy           (cordic_busy),
    .done           (cordic_done),
    .angle          (pilot_error)
  );

  // Weights and flags of the pilot in flight
  logic signed [8:0]  pilot_weight_a;
  logic signed [13:0] pilot_weight_b;
  logic               pilot_first;
  logic               pilot_last;
  logic               pilot_reference;

  always_ff @(posedge clk) begin
    if (!hold && pilot_start) begin
      pilot_weight_a <= weight_a;
      pilot_weight_b <= weight_b;
      pilot_first <= first_pilot;
      pilot_last <= last_pilot;
      pilot_reference <= is_siga && comb_info.siga == 2'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted sums over the symbol
  // ---------------------------------------------------------------------------
  // The weights are split into 4- and 5-bit slices so that each product is a
  // short array, and the slices are added with the running sum
  logic               weigh_valid;
  logic               weigh_first;
  logic               weigh_last;
  logic               weigh_reference;
  logic signed [22:0] weighted_a_low;
  logic signed [22:0] weighted_a_high;
  logic signed [23:0] weighted_b_low;
  logic signed [23:0] weighted_b_middle;
  logic signed [21:0] weighted_b_high;
  logic               sum_valid;
  logic               sum_reference;
  logic signed [26:0] sum_a;
  logic signed [31:0] sum_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (!hold) begin
      weigh_valid <= cordic_done;
      sum_valid <= weigh_valid && weigh_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      weighted_a_low <= $signed(pilot_error) * $signed({1'b0, pilot_weight_a[3:0]});
      weighted_a_high <= $signed(pilot_error) * $signed(pilot_weight_a[8:4]);
      weighted_b_low <= $signed(pilot_error) * $signed({1'b0, pilot_weight_b[4:0]});
      weighted_b_middle <= $signed(pilot_error) * $signed({1'b0, pilot_weight_b[9:5]});
      weighted_b_high <= $signed(pilot_error) * $signed(pilot_weight_b[13:10]);
      weigh_first <= pilot_first;
      weigh_last <= pilot_last;
      weigh_reference <= pilot_reference;

      if (weigh_valid) begin
        sum_a <= (weigh_first ? 27'sd0 : sum_a) + 27'(weighted_a_low) + (27'(weighted_a_high) <<< 4);
        sum_b <= (weigh_first ? 32'sd0 : sum_b) + 32'(weighted_b_low) + (32'(weighted_b_middle) <<< 5)
               + (32'(weighted_b_high) <<< 10);
        sum_reference <= weigh_reference;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phase error at tone 0 (2^-24 turn) and slope error (2^-30 turn per tone)
  // ---------------------------------------------------------------------------
  logic               fit_valid;
  logic               fit_reference;
  logic signed [23:0] theta_error;
  logic signed [23:0] slope_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_valid <= 1'b0;
    end else if (!hold) begin
      fit_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      theta_error <= 24'(round_sat(48'(sum_a), 2, 24));
      slope_error <= 24'(round_sat(48'(sum_b), 6, 24));
      fit_reference <= sum_reference;
    end
  end

  // ---------------------------------------------------------------------------
  // Loop gains
  // ---------------------------------------------------------------------------
  logic               gain_valid;
  logic               gain_reference;
  logic [15:0]        theta_p;
  logic [15:0]        theta_q;
  logic signed [23:0] theta_i;
  logic [23:0]        slope_p;
  logic [23:0]        slope_q;
  logic signed [23:0] slope_i;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
    end else if (!hold) begin
      gain_valid <= fit_valid;
    end
  end

  // A gain shift k is applied as an exact left shift by 7 - k followed by a
  // fixed right shift, which rounds exactly as a right shift by k
  logic signed [30:0] theta_by_kp;
  logic signed [30:0] theta_by_ki;
  logic signed [30:0] slope_by_kp;
  logic signed [30:0] slope_by_ki;

  assign theta_by_kp = 31'(theta_error) <<< (3'd7 - cfg.theta_kp);
  assign theta_by_ki = 31'(theta_error) <<< (3'd7 - cfg.theta_ki);
  assign slope_by_kp = 31'(slope_error) <<< (3'd7 - cfg.slope_kp);
  assign slope_by_ki = 31'(slope_error) <<< (3'd7 - cfg.slope_ki);

  always_ff @(posedge clk) begin
    if (!hold) begin
      theta_p <= 16'(round_sat(48'(theta_by_kp), 15, 16));
      theta_q <= 16'(round_sat(48'(theta_by_ki), 15, 16));
      theta_i <= 24'(round_sat(48'(theta_by_ki), 7, 24));
      slope_p <= 24'(round_sat(48'(slope_by_kp), 13, 24));
      slope_q <= 24'(round_sat(48'(slope_by_ki), 13, 24));
      slope_i <= 24'(round_sat(48'(slope_by_ki), 7, 24));
      gain_reference <= fit_reference;
    end
  end

  // ---------------------------------------------------------------------------
  // Loop state and prediction for the next symbol
  // ---------------------------------------------------------------------------
  logic signed [23:0] theta_rate;
  logic signed [24:0] slope_rate_sum;
  logic signed [23:0] slope_rate;
  logic [15:0]        theta_step;
  logic [23:0]        slope_step;
  logic               rate_valid;
  logic               step_valid;

  always_ff @(posedge clk) begin
    if (rst || (!hold && packet_start)) begin
      phase_theta <= '0;
      phase_slope <= '0;
      phase_update <= 1'b0;
      theta_rate <= '0;
      slope_rate_sum <= '0;
      slope_rate <= '0;
      theta_step <= '0;
      slope_step <= '0;
      rate_valid <= 1'b0;
      step_valid <= 1'b0;
    end else if (!hold) begin
      phase_update <= gain_valid;
      rate_valid <= gain_valid;
      step_valid <= rate_valid;

      // Re-reference after HE-SIG-A: the HE-LTF estimate holds the phase and slope
      if (gain_valid) begin
        phase_theta <= (gain_reference ? 16'd0 : phase_theta + theta_p) + theta_step + theta_q;
        phase_slope <= (gain_reference ? 24'd0 : phase_slope + slope_p) + slope_step + slope_q;
        theta_rate <= theta_rate + theta_i;
        slope_rate_sum <= 25'(slope_rate) + 25'(slope_i);
      end

      if (rate_valid) begin
        theta_step <= 16'(round_sat(48'(theta_rate), 8, 16));
        slope_rate <= 24'(round_sat(48'(slope_rate_sum), 0, 24));
      end

      if (step_valid) begin
        slope_step <= 24'(round_sat(48'(slope_rate), 6, 24));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks: loop latency and pilot spacing
  // ---------------------------------------------------------------------------
  logic [4:0] latency_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_count <= '0;
    end else if (!hold) begin
      if (pilot_start && last_pilot) begin
        latency_count <= 5'd1;
      end else if (latency_count != 5'd0 && latency_count != 5'd31) begin
        latency_count <= latency_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !hold) begin
      assert (!phase_update || latency_count <= 5'(LATENCY_LIMIT))
        else $error("pilot loop update %0d cycles after the last pilot", latency_count);
      assert (!(pilot_start && cordic_busy))
        else $error("pilot arrived while the angle of the previous one was in progress");
    end
  end

endmodule
