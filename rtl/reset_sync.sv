// ============================================================================
// reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Both edges are synchronized, with no asynchronous clear, so that the
  // functional reset and the port gating never change between clock edges
  always_ff @(posedge clk) begin
    first_stage  <= !rst_n;
    second_stage <= first_stage;
  end

  // Test mode gives the scan controller direct control of the reset
  assign rst = test_mode ? !rst_n : second_stage;

endmodule
