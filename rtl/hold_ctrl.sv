// ============================================================================
// hold_ctrl.sv
// Registered pipeline hold
// ============================================================================
module hold_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic front_wait,
  input  logic back_wait,
  output logic hold
);

  logic hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= front_wait | back_wait;
    end
  end

  assign hold = hold_q;

endmodule
