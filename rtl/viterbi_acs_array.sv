// ============================================================================
// viterbi_acs_array.sv
// Branch metric copies and the ACS units
// ============================================================================
module viterbi_acs_array (
  input  logic              clk,
  input  logic              rst,
  input  logic              hold,
  input  logic              load,
  input  logic              advance,
  input  logic              advance_odd,
  input  logic signed [5:0] llr_a,
  input  logic signed [5:0] llr_b,
  input  logic              force_zero,
  output logic [63:0]       decision
);

  localparam int STATES = 64;
  localparam int UNITS  = ersu_pkg::ACS_UNITS;
  localparam int GROUPS = UNITS / 8;

  // ---------------------------------------------------------------------------
  // Branch metric copies, one per group of eight units
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0][3:0][6:0] branch;
  logic signed [7:0]           delta_sum [GROUPS];
  logic signed [7:0]           delta_difference [GROUPS];
  logic [GROUPS-1:0]           force_group;

  for (genvar group = 0; group < GROUPS; group++) begin : g_branch
    viterbi_branch u_branch (
      .clk              (clk),
      .hold             (hold),
      .load             (load),
      .swap             (UNITS == 32 && advance),
      .llr_a            (llr_a),
      .llr_b            (llr_b),
      .force_zero       (force_zero),
      .metric           (branch[group]),
      .delta_sum        (delta_sum[group]),
      .delta_difference (delta_difference[group]),
      .force_q          (force_group[group])
    );
  end

  // ---------------------------------------------------------------------------
  // ACS units
  // ---------------------------------------------------------------------------
  // State s is entered from (s >> 1) with decision 0 and from 32 + (s >> 1)
  // with decision 1. The two branches carry complementary code bits.
  logic [STATES-1:0][9:0] metric;

  if (UNITS == 32) begin : g_shared
    // Unit j serves state 2j in the first cycle of a step and 2j + 1 in the
    // second. Both states have the predecessors j and 32 + j.
    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
      localparam logic [5:0] S     = 6'(2 * unit);
      localparam int         GROUP = unit / 8;
      localparam bit         BIT_A = S[0] ^ S[2] ^ S[3] ^ S[5];
      localparam bit         BIT_B = S[0] ^ S[1] ^ S[2] ^ S[3];

      viterbi_acs_pair #(
        .RESET_METRIC (unit == 0),
        .NEGATE       (BIT_A)
      ) u_acs (
        .clk           (clk),
        .rst           (rst),
        .hold          (hold),
        .advance_even  (advance),
        .advance_odd   (advance_odd),
        .metric_zero   (metric[unit]),
        .metric_one    (metric[STATES / 2 + unit]),
        .branch_zero   (branch[GROUP][{BIT_A, BIT_B}]),
        .branch_one    (branch[GROUP][{!BIT_A, !BIT_B}]),
        .delta         (BIT_A == BIT_B ? delta_sum[GROUP] : delta_difference[GROUP]),
        .force_zero    (force_group[GROUP]),
        .metric_even   (metric[2 * unit]),
        .metric_odd    (metric[2 * unit + 1]),
        .decision_even (decision[2 * unit]),
        .decision_odd  (decision[2 * unit + 1])
      );
    end
  end else begin : g_single
    for (genvar state = 0; state < STATES; state++) begin : g_state
      localparam logic [5:0] S     = 6'(state);
      localparam int         GROUP = state / 8;
      localparam bit         BIT_A = S[0] ^ S[2] ^ S[3] ^ S[5];
      localparam bit         BIT_B = S[0] ^ S[1] ^ S[2] ^ S[3];

      viterbi_acs #(
        .RESET_METRIC (state == 0),
        .NEGATE       (BIT_A)
      ) u_acs (
        .clk         (clk),
        .rst         (rst),
        .hold        (hold),
        .advance     (advance),
        .metric_zero (metric[state / 2]),
        .metric_one  (metric[STATES / 2 + state / 2]),
        .branch_zero (branch[GROUP][{BIT_A, BIT_B}]),
        .branch_one  (branch[GROUP][{!BIT_A, !BIT_B}]),
        .delta       (BIT_A == BIT_B ? delta_sum[GROUP] : delta_difference[GROUP]),
        .force_zero  (force_group[GROUP]),
        .metric      (metric[state]),
        .decision    (decision[state])
      );
    end

    // The second cycle of a step exists only with 32 units
    always @(posedge clk) begin
      if (!rst && !hold) begin
        assert (!advance_odd);
      end
    end
  end

endmodule
