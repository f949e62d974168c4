// ============================================================================
// viterbi.sv
// 64-state Viterbi decoder for the BCC code
// ============================================================================
module viterbi (
  input  logic              clk,
  input  logic              rst,
  input  logic              hold,
  input  logic              vit_valid,
  input  logic signed [5:0] vit_llr_a,
  input  logic signed [5:0] vit_llr_b,
  input  logic              vit_first,
  input  logic              vit_last,
  input  logic              vit_siga,
  output logic              vit_ready,
  output logic [2:0]        tb_ce,
  output logic [2:0]        tb_we,
  output logic [2:0][6:0]   tb_addr,
  output logic [2:0][63:0]  tb_wdata,
  input  logic [2:0][63:0]  tb_rdata,
  output logic              dec_valid,
  output logic              dec_bit,
  output logic              dec_first,
  output logic              dec_last,
  output logic              dec_siga
);

  // ---------------------------------------------------------------------------
  // Step admission
  // ---------------------------------------------------------------------------
  // After the last step of a codeword no step is taken until its final
  // traceback has ended, so the next codeword never writes a bank that the
  // final traceback still has to read. With 32 ACS units a step takes two
  // cycles, and no step is taken in the second.
  logic       take;
  logic       end_busy;
  logic       final_done;
  logic [2:0] start_steps;
  logic       force_zero;
  logic       siga;
  logic       branch_valid;

  assign vit_ready  = !rst && !hold && !end_busy && !(ersu_pkg::ACS_UNITS == 32 && branch_valid);
  assign take       = vit_valid && vit_ready;
  assign force_zero = vit_first || start_steps != 3'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_busy <= 1'b0;
    end else if (!hold) begin
      if (take && vit_last) begin
        end_busy <= 1'b1;
      end else if (final_done) begin
        end_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_steps <= 3'd6;
    end else if (!hold && take) begin
      if (vit_first) begin
        start_steps <= 3'd1;
      end else if (start_steps != 3'd6) begin
        start_steps <= start_steps + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && take && vit_first) begin
      siga <= vit_siga;
    end
  end

  // ---------------------------------------------------------------------------
  // Branch metric stage
  // ---------------------------------------------------------------------------
  logic branch_first;
  logic branch_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      branch_valid <= 1'b0;
    end else if (!hold) begin
      branch_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && take) begin
      branch_first <= vit_first;
      branch_last  <= vit_last;
    end
  end

  // ---------------------------------------------------------------------------
  // ACS array
  // ---------------------------------------------------------------------------
  // acs_done marks the cycle in which the array completes a step, the only
  // cycle with 64 units and the second with 32.
  logic [63:0] decision;
  logic        advance_odd;
  logic        acs_done;

  if (ersu_pkg::ACS_UNITS == 32) begin : g_second
    always_ff @(posedge clk) begin
      if (rst) begin
        advance_odd <= 1'b0;
      end else if (!hold) begin
        advance_odd <= branch_valid;
      end
    end

    assign acs_done = advance_odd;
  end else begin : g_first
    assign advance_odd = 1'b0;
    assign acs_done    = branch_valid;
  end

  viterbi_acs_array u_acs_array (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold),
    .load        (take),
    .advance     (branch_valid),
    .advance_odd (advance_odd),
    .llr_a       (vit_llr_a),
    .llr_b       (vit_llr_b),
    .force_zero  (force_zero),
    .decision    (decision)
  );

  // ---------------------------------------------------------------------------
  // Traceback and bit order
  // ---------------------------------------------------------------------------
  logic emit;
  logic emit_bit;
  logic emit_final;
  logic block_done;
  logic final_busy;
  logic tag_first;
  logic tag_siga;
  logic stack_empty;

  viterbi_traceback u_traceback (
    .clk           (clk),
    .rst           (rst),
    .hold          (hold),
    .advance       (acs_done),
    .advance_first (branch_first),
    .advance_last  (branch_last),
    .siga          (siga),
    .decision      (decision),
    .stack_empty   (stack_empty),
    .tb_ce         (tb_ce),
    .tb_we         (tb_we),
    .tb_addr       (tb_addr),
    .tb_wdata      (tb_wdata),
    .tb_rdata      (tb_rdata),
    .emit          (emit),
    .emit_bit      (emit_bit),
    .emit_final    (emit_final),
    .block_done    (block_done),
    .final_done    (final_done),
    .final_busy    (final_busy),
    .tag_first     (tag_first),
    .tag_siga      (tag_siga)
  );

  viterbi_reverse u_reverse (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold),
    .emit        (emit),
    .emit_bit    (emit_bit),
    .emit_final  (emit_final),
    .block_done  (block_done),
    .final_done  (final_done),
    .final_busy  (final_busy),
    .tag_first   (tag_first),
    .tag_siga    (tag_siga),
    .stack_empty (stack_empty),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .dec_siga    (dec_siga)
  );

endmodule
