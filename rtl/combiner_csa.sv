// ============================================================================
// combiner_csa.sv
// Carry-save reduction of many rows to two
// ============================================================================
module combiner_csa #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 28
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Rows left after a number of full-adder levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ---------------------------------------------------------------------------
  // Full-adder levels
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_after(l);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(l + 1);

    logic [INPUTS-1:0][WIDTH-1:0]  level_in;
    logic [OUTPUTS-1:0][WIDTH-1:0] level_out;

    if (l == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[l-1].level_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = level_in[3*g];
      assign b = level_in[3*g+1];
      assign c = level_in[3*g+2];
      assign level_out[2*g] = a ^ b ^ c;
      assign level_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign level_out[r - GROUPS] = level_in[r];
    end
  end

  assign sum = g_level[LEVELS-1].level_out[0];
  assign carry = g_level[LEVELS-1].level_out[1];

endmodule
