// ============================================================================
// sram_128x64.sv
// Wrapper of one fakeram7_128x64 macro with hold repeat
// ============================================================================
module sram_128x64 (
  input  logic        clk,
  input  logic        hold,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [6:0]  last_addr;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;

  always_ff @(posedge clk) begin
    if (!hold && ce) begin
      last_addr <= addr;
    end
  end

  // A held cycle repeats the last access as a read, because the macro
  // drives unknown read data after any cycle with ce low
  assign macro_ce   = hold | ce;
  assign macro_we   = !hold & we;
  assign macro_addr = hold ? last_addr : addr;

  fakeram7_128x64 u_sram (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
