// ============================================================================
// clock_gate.sv
// Latch-based clock gate of the kit
// ============================================================================
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // Synthesis ties the test enable of every gate to scan_en, this one
  // included, so it is left low here as on the inferred gates
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
