// ============================================================================
// sram_256x128.sv
// Wrapper of one fakeram_256x128 macro with its clock gate
// ============================================================================
module sram_256x128 (
  input  logic         clk,
  input  logic         hold,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_ce;
  logic macro_clk;

  // The macro is clocked only in cycles with an access, so a held or idle
  // cycle leaves its read data as the last access left it
  assign macro_ce = ce & !hold;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (macro_ce),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_sram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

endmodule
