// ============================================================================
// viterbi_branch.sv
// One registered copy of the branch metrics
// ============================================================================
module viterbi_branch (
  input  logic                  clk,
  input  logic                  hold,
  input  logic                  load,
  input  logic                  swap,
  input  logic signed [5:0]     llr_a,
  input  logic signed [5:0]     llr_b,
  input  logic                  force_zero,
  output logic [3:0][6:0]       metric,
  output logic signed [7:0]     delta_sum,
  output logic signed [7:0]     delta_difference,
  output logic                  force_q
);

  // ---------------------------------------------------------------------------
  // Bit costs
  // ---------------------------------------------------------------------------
  logic [5:0] cost_zero_a;
  logic [5:0] cost_one_a;
  logic [5:0] cost_zero_b;
  logic [5:0] cost_one_b;

  assign cost_zero_a = llr_a[5] ? 6'd0 : 6'(llr_a);
  assign cost_one_a  = llr_a[5] ? 6'(-llr_a) : 6'd0;
  assign cost_zero_b = llr_b[5] ? 6'd0 : 6'(llr_b);
  assign cost_one_b  = llr_b[5] ? 6'(-llr_b) : 6'd0;

  // ---------------------------------------------------------------------------
  // Metrics indexed by the expected bits {a, b}
  // ---------------------------------------------------------------------------
  logic [3:0][6:0]   metric_d;
  logic signed [6:0] delta_sum_d;
  logic signed [6:0] delta_difference_d;

  assign metric_d[0]        = 7'(cost_zero_a) + 7'(cost_zero_b);
  assign metric_d[1]        = 7'(cost_zero_a) + 7'(cost_one_b);
  assign metric_d[2]        = 7'(cost_one_a) + 7'(cost_zero_b);
  assign metric_d[3]        = 7'(cost_one_a) + 7'(cost_one_b);
  assign delta_sum_d        = 7'(llr_a) + 7'(llr_b);
  assign delta_difference_d = 7'(llr_a) - 7'(llr_b);

  // ---------------------------------------------------------------------------
  // Copy registers
  // ---------------------------------------------------------------------------
  // Every group of eight ACS units has its own copy, so synthesis must not
  // merge the equal registers back into one.
  if (ersu_pkg::ACS_UNITS == 32) begin : g_shared
    // In the second cycle of a step the copy holds the view of the odd
    // states: m(a, b) becomes m(!a, !b) and both deltas change sign. The
    // deltas carry an eighth bit because -(-64) does not fit in seven.
    logic signed [7:0] delta_sum_q;
    logic signed [7:0] delta_difference_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!hold) begin
        if (load) begin
          metric             <= metric_d;
          delta_sum_q        <= 8'(delta_sum_d);
          delta_difference_q <= 8'(delta_difference_d);
          force_q            <= force_zero;
        end else if (swap) begin
          metric             <= {metric[0], metric[1], metric[2], metric[3]};
          delta_sum_q        <= -delta_sum_q;
          delta_difference_q <= -delta_difference_q;
        end
      end
    end

    assign delta_sum        = delta_sum_q;
    assign delta_difference = delta_difference_q;
  end else begin : g_single
    logic signed [6:0] delta_sum_q;
    logic signed [6:0] delta_difference_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!hold && load) begin
        metric             <= metric_d;
        delta_sum_q        <= delta_sum_d;
        delta_difference_q <= delta_difference_d;
        force_q            <= force_zero;
      end
    end

    assign delta_sum        = 8'(delta_sum_q);
    assign delta_difference = 8'(delta_difference_q);

    always @(posedge clk) begin
      if (!hold) begin
        assert (!swap);
      end
    end
  end

endmodule
