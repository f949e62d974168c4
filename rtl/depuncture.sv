// ============================================================================
// depuncture.sv
// Puncture pattern and erasure insertion for rate 3/4
// ============================================================================
module depuncture
  import ersu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       hold,
  input  fmt_t       fmt,
  input  logic       step_issue,
  input  logic       step_issue_siga,
  output logic       step_need_a,
  output logic       step_need_b,
  input  logic       step_valid,
  input  logic [5:0] step_llr_a,
  input  logic [5:0] step_llr_b,
  input  logic       step_first,
  input  logic       step_last,
  input  logic       step_siga,
  input  logic       vit_ready,
  output logic       vit_valid,
  output logic [5:0] vit_llr_a,
  output logic [5:0] vit_llr_b,
  output logic       vit_first,
  output logic       vit_last,
  output logic       vit_siga
);

  logic enable;

  assign enable = vit_ready && !hold;

  // ---------------------------------------------------------------------------
  // Pattern of the step being issued
  // ---------------------------------------------------------------------------
  // Rate 3/4 sends A0 B0, A1, B2. The phase restarts on every HE-SIG-A step,
  // so the data codeword that follows starts at phase 0.
  logic [1:0] issue_phase;
  logic       issue_punctured;

  assign issue_punctured = !step_issue_siga && fmt.mcs == 2'd2;
  assign step_need_a     = !(issue_punctured && issue_phase == 2'd2);
  assign step_need_b     = !(issue_punctured && issue_phase == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_phase <= 2'd0;
    end else if (enable && step_issue) begin
      issue_phase <= step_issue_siga || issue_phase == 2'd2 ? 2'd0 : issue_phase + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Erasures on the way to the decoder
  // ---------------------------------------------------------------------------
  logic [1:0] arrival_phase;
  logic [1:0] phase;
  logic       punctured;
  logic       erase_a;
  logic       erase_b;

  assign phase     = step_first ? 2'd0 : arrival_phase;
  assign punctured = !step_siga && fmt.mcs == 2'd2;
  assign erase_a   = punctured && phase == 2'd2;
  assign erase_b   = punctured && phase == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_phase <= 2'd0;
    end else if (enable && step_valid) begin
      arrival_phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vit_valid <= 1'b0;
    end else if (enable) begin
      vit_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && step_valid) begin
      vit_llr_a <= erase_a ? 6'd0 : step_llr_a;
      vit_llr_b <= erase_b ? 6'd0 : step_llr_b;
      vit_first <= step_first;
      vit_last  <= step_last;
      vit_siga  <= step_siga;
    end
  end

endmodule
