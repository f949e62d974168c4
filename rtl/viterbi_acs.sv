// ============================================================================
// viterbi_acs.sv
// Add-compare-select for one trellis state
// ============================================================================
module viterbi_acs #(
  parameter bit RESET_METRIC = 1'b0,
  parameter bit NEGATE       = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              hold,
  input  logic              advance,
  input  logic [9:0]        metric_zero,
  input  logic [9:0]        metric_one,
  input  logic [6:0]        branch_zero,
  input  logic [6:0]        branch_one,
  input  logic signed [7:0] delta,
  input  logic              force_zero,
  output logic [9:0]        metric,
  output logic              decision
);

  // ---------------------------------------------------------------------------
  // Candidates and modulo compare
  // ---------------------------------------------------------------------------
  // The compare adds the metric difference to the registered branch metric
  // difference, so it runs beside the two candidate adders instead of after them.
  logic [9:0] candidate_zero;
  logic [9:0] candidate_one;
  logic [9:0] delta_wide;
  logic [9:0] margin;
  logic       choose_one;

  assign candidate_zero = metric_zero + 10'(branch_zero);
  assign candidate_one  = metric_one + 10'(branch_one);
  assign delta_wide     = 10'(delta);
  assign margin         = NEGATE ? metric_zero - metric_one - delta_wide : metric_zero - metric_one + delta_wide;
  assign choose_one     = !force_zero && !margin[9] && (margin != 10'd0);

  // ---------------------------------------------------------------------------
  // Path metric and decision
  // ---------------------------------------------------------------------------
  // Only state 0 is reset. The first six steps of a codeword always select
  // decision 0, after which every metric derives from that of state 0.
  always_ff @(posedge clk) begin
    if (RESET_METRIC && rst) begin
      metric <= 10'd0;
    end else if (!hold && advance) begin
      metric <= choose_one ? candidate_one : candidate_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && advance) begin
      decision <= choose_one;
    end
  end

endmodule
