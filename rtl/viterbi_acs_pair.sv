// ============================================================================
// viterbi_acs_pair.sv
// Add-compare-select for two states on alternate cycles
// ============================================================================
module viterbi_acs_pair #(
  parameter bit RESET_METRIC = 1'b0,
  parameter bit NEGATE       = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              hold,
  input  logic              advance_even,
  input  logic              advance_odd,
  input  logic [9:0]        metric_zero,
  input  logic [9:0]        metric_one,
  input  logic [6:0]        branch_zero,
  input  logic [6:0]        branch_one,
  input  logic signed [7:0] delta,
  input  logic              force_zero,
  output logic [9:0]        metric_even,
  output logic [9:0]        metric_odd,
  output logic              decision_even,
  output logic              decision_odd
);

  // ---------------------------------------------------------------------------
  // Candidates and modulo compare
  // ---------------------------------------------------------------------------
  // States 2j and 2j+1 share the predecessors j and 32 + j. For the odd state
  // the branch metric copy has swapped its metrics and negated its deltas, so
  // the same datapath serves both.
  logic [9:0] candidate_zero;
  logic [9:0] candidate_one;
  logic [9:0] delta_wide;
  logic [9:0] margin;
  logic       choose_one;
  logic [9:0] selected;

  assign candidate_zero = metric_zero + 10'(branch_zero);
  assign candidate_one  = metric_one + 10'(branch_one);
  assign delta_wide     = 10'(delta);
  assign margin         = NEGATE ? metric_zero - metric_one - delta_wide : metric_zero - metric_one + delta_wide;
  assign choose_one     = !force_zero && !margin[9] && (margin != 10'd0);
  assign selected       = choose_one ? candidate_one : candidate_zero;

  // ---------------------------------------------------------------------------
  // Even state, parked until the odd state is done
  // ---------------------------------------------------------------------------
  // The new even metric waits in its own register, because the old metrics
  // of both states are still predecessors in the odd cycle.
  logic [9:0] pending;

  always_ff @(posedge clk) begin
    if (!hold && advance_even) begin
      pending       <= selected;
      decision_even <= choose_one;
    end
  end

  // ---------------------------------------------------------------------------
  // Path metrics and odd decision
  // ---------------------------------------------------------------------------
  // Only state 0 is reset. The first six steps of a codeword always select
  // decision 0, after which every metric derives from that of state 0.
  always_ff @(posedge clk) begin
    if (RESET_METRIC && rst) begin
      metric_even <= 10'd0;
    end else if (!hold && advance_odd) begin
      metric_even <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && advance_odd) begin
      metric_odd   <= selected;
      decision_odd <= choose_one;
    end
  end

endmodule
