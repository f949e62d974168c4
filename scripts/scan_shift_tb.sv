// ============================================================================
// scan_shift_tb.sv
// Shift of scan patterns through the gate netlist
// ============================================================================
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int HALF_PERIOD = 5000;
  localparam int SAMPLE_LEAD = 100;
  localparam int MAX_CYCLES  = 65536;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        fft_valid = 1'b0;
  logic        fft_ready;
  logic [95:0] fft_data = '0;
  logic [7:0]  fft_index = '0;
  logic        fft_first = 1'b0;
  logic        fft_last = 1'b0;
  logic        fft_fmt_valid;
  logic        fft_fmt_drop;
  logic        fft_fmt_ru106;
  logic [1:0]  fft_fmt_gi_ltf;
  logic [7:0]  mac_tdata;
  logic        mac_tvalid;
  logic        mac_tready = 1'b0;
  logic        mac_tlast;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ersu_rx dut (.*);

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Both clocks share one 10 ns waveform. scan_in changes while the clocks are
  // low, and scan_out is printed just before each rising edge, so line n shows
  // the chain outputs after n edges.
  logic [15:0] stimulus [0:MAX_CYCLES-1];
  string       stimulus_file;
  int          cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR +stimulus and +cycles are required");
      $finish;
    end
    if (cycles >= MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD - SAMPLE_LEAD);
      $display("SHIFT %0d %b", cycle, scan_out);
      #SAMPLE_LEAD;
      clk_core = 1'b1;
      clk_ring = 1'b1;
      #HALF_PERIOD;
      clk_core = 1'b0;
      clk_ring = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
