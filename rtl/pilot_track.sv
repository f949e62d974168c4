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
  logic [7:0][23:0]   ramp_rows;
  logic [23:0]        ramp_tree;
  logic [23:0]        ramp_tree_carry;
  logic [23:0]        ramp_partial;
  logic [23:0]        ramp_partial_carry;
  logic               ramp_sign;
  logic               ramp_negative;
  logic               ramp_product_negative;
  logic [23:0]        ramp_product;
  logic [15:0]        ramp;
  logic [17:0]        angle_init;
  logic [7:0]         ramp_index;

  // Only the product modulo 2^24 and its sign reach the 16-bit ramp, because
  // round_sat never saturates here and the result wraps at 2^16. The rows take
  // the index bits as multiplier, the sign bit with negative weight.
  assign ramp_sign = comb_info.index[7] ^ phase_slope[23];
  assign ramp_index = comb_info.index;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ramp_rows[bit_index] = ramp_index[bit_index] ? phase_slope << bit_index : 24'd0;
    end
    ramp_rows[7] = ~ramp_rows[7];
    ramp_rows[1][0] = 1'b1;
  end

  combiner_csa #(.ROWS(8), .WIDTH(24)) u_ramp_tree (
    .rows  (ramp_rows),
    .sum   (ramp_tree),
    .carry (ramp_tree_carry)
  );

  always_ff @(posedge clk) begin
    if (!hold) begin
      ramp_partial <= ramp_tree;
      ramp_partial_carry <= ramp_tree_carry;
      ramp_negative <= ramp_sign;
      ramp_product <= ramp_partial + ramp_partial_carry;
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
  // Each pilot adds the partial products of its error and weights to a
  // carry-save running sum, which is resolved in the cycle after the last
  // pilot. The rows take the weight bits as multiplier, the sign bit with
  // negative weight, and both sums wrap at their width.
  localparam int SUM_A_WIDTH = 27;
  localparam int SUM_B_WIDTH = 32;
  localparam int WEIGHT_A_BITS = 9;
  localparam int WEIGHT_B_BITS = 14;

  logic [SUM_A_WIDTH-1:0]                   error_a;
  logic [SUM_B_WIDTH-1:0]                   error_b;
  logic [WEIGHT_A_BITS+1:0][SUM_A_WIDTH-1:0] rows_a;
  logic [WEIGHT_B_BITS+1:0][SUM_B_WIDTH-1:0] rows_b;
  logic [SUM_A_WIDTH-1:0]                   tree_a;
  logic [SUM_A_WIDTH-1:0]                   tree_carry_a;
  logic [SUM_B_WIDTH-1:0]                   tree_b;
  logic [SUM_B_WIDTH-1:0]                   tree_carry_b;
  logic [SUM_A_WIDTH-1:0]                   running_a;
  logic [SUM_A_WIDTH-1:0]                   running_carry_a;
  logic [SUM_B_WIDTH-1:0]                   running_b;
  logic [SUM_B_WIDTH-1:0]                   running_carry_b;
  logic                                     running_last;
  logic                                     running_reference;
  logic                                     sum_valid;
  logic                                     sum_reference;
  logic signed [SUM_A_WIDTH-1:0]            sum_a;
  logic signed [SUM_B_WIDTH-1:0]            sum_b;

  assign error_a = SUM_A_WIDTH'($signed(pilot_error));
  assign error_b = SUM_B_WIDTH'($signed(pilot_error));

  always_comb begin
    for (int bit_index = 0; bit_index < WEIGHT_A_BITS; bit_index++) begin
      rows_a[bit_index] = pilot_weight_a[bit_index] ? error_a << bit_index : '0;
    end
    rows_a[WEIGHT_A_BITS-1] = ~rows_a[WEIGHT_A_BITS-1];
    rows_a[1][0] = 1'b1;
    rows_a[WEIGHT_A_BITS] = pilot_first ? '0 : running_a;
    rows_a[WEIGHT_A_BITS+1] = pilot_first ? '0 : running_carry_a;

    for (int bit_index = 0; bit_index < WEIGHT_B_BITS; bit_index++) begin
      rows_b[bit_index] = pilot_weight_b[bit_index] ? error_b << bit_index : '0;
    end
    rows_b[WEIGHT_B_BITS-1] = ~rows_b[WEIGHT_B_BITS-1];
    rows_b[1][0] = 1'b1;
    rows_b[WEIGHT_B_BITS] = pilot_first ? '0 : running_b;
    rows_b[WEIGHT_B_BITS+1] = pilot_first ? '0 : running_carry_b;
  end

  combiner_csa #(.ROWS(WEIGHT_A_BITS + 2), .WIDTH(SUM_A_WIDTH)) u_tree_a (
    .rows  (rows_a),
    .sum   (tree_a),
    .carry (tree_carry_a)
  );

  combiner_csa #(.ROWS(WEIGHT_B_BITS + 2), .WIDTH(SUM_B_WIDTH)) u_tree_b (
    .rows  (rows_b),
    .sum   (tree_b),
    .carry (tree_carry_b)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      running_last <= 1'b0;
      sum_valid <= 1'b0;
    end else if (!hold) begin
      running_last <= cordic_done && pilot_last;
      sum_valid <= running_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (cordic_done) begin
        running_a <= tree_a;
        running_carry_a <= tree_carry_a;
        running_b <= tree_b;
        running_carry_b <= tree_carry_b;
        running_reference <= pilot_reference;
      end

      if (running_last) begin
        sum_a <= signed'(running_a + running_carry_a);
        sum_b <= signed'(running_b + running_carry_b);
        sum_reference <= running_reference;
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

  // Both outcomes of the re-reference are summed in parallel, and the
  // choice follows the adders
  logic [15:0] theta_next;
  logic [15:0] theta_restart;
  logic [23:0] slope_next;
  logic [23:0] slope_restart;

  assign theta_next = phase_theta + theta_p + theta_step + theta_q;
  assign theta_restart = theta_step + theta_q;
  assign slope_next = phase_slope + slope_p + slope_step + slope_q;
  assign slope_restart = slope_step + slope_q;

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
        phase_theta <= gain_reference ? theta_restart : theta_next;
        phase_slope <= gain_reference ? slope_restart : slope_next;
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
