// ============================================================================
// fourstate_tb.sv
// Known control outputs after reset, four-state
// ============================================================================
`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_HALF_LOW  = 471;
  localparam int CORE_HALF_HIGH = 470;
  localparam int RING_HALF      = 5000;
  localparam int RING_PHASE     = 3217;
  localparam int RESET_NS       = 60;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        fft_valid;
  logic        fft_ready;
  logic [95:0] fft_data;
  logic [7:0]  fft_index;
  logic        fft_first;
  logic        fft_last;
  logic        fft_fmt_valid;
  logic        fft_fmt_drop;
  logic        fft_fmt_ru106;
  logic [1:0]  fft_fmt_gi_ltf;
  logic [7:0]  mac_tdata;
  logic        mac_tvalid;
  logic        mac_tready = 1'b0;
  logic        mac_tlast;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  ersu_rx dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks and FFT source
  // ---------------------------------------------------------------------------
  always begin
    #CORE_HALF_LOW clk_core = 1'b1;
    #CORE_HALF_HIGH clk_core = 1'b0;
  end

  initial begin
    #RING_PHASE;
    forever #RING_HALF clk_ring = ~clk_ring;
  end

  logic run = 1'b0;
  int   tone_count;
  int   tones_taken;
  logic case_done;

  case_player #(.IDLE_X(1'b1)) player (
    .clk           (clk_core),
    .run           (run),
    .fft_ready     (fft_ready),
    .fft_fmt_valid (fft_fmt_valid),
    .fft_fmt_drop  (fft_fmt_drop),
    .fft_valid     (fft_valid),
    .fft_data      (fft_data),
    .fft_index     (fft_index),
    .fft_first     (fft_first),
    .fft_last      (fft_last),
    .tone_count    (tone_count),
    .tones_taken   (tones_taken),
    .done          (case_done)
  );

  // ---------------------------------------------------------------------------
  // Domain state as the interface defines it: in reset from the second edge
  // after the input falls to the second edge after it rises
  // ---------------------------------------------------------------------------
  logic [1:0] core_edges = '0;
  logic [1:0] ring_edges = '0;
  logic       core_out = 1'b0;
  logic       ring_out = 1'b0;
  int         core_cycle = 0;
  int         core_checked = 0;
  int         ring_checked = 0;
  int         unknown_count = 0;
  int         bytes_seen = 0;
  logic       last_seen = 1'b0;

  always @(posedge clk_core) begin
    core_edges <= {core_edges[0], rst_core_n};
    core_out <= core_edges[0] & rst_core_n;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_ring) begin
    ring_edges <= {ring_edges[0], rst_ring_n};
    ring_out <= ring_edges[0] & rst_ring_n;
  end

  // ---------------------------------------------------------------------------
  // Checks in mid-cycle
  // ---------------------------------------------------------------------------
  task automatic unknown(input string name, input logic [15:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("CHECK FAIL %s is %b at %0t ps, core cycle %0d", name, value, $time, core_cycle);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_out) begin
      core_checked++;
      if ($isunknown(fft_ready))     unknown("fft_ready", 16'(fft_ready));
      if ($isunknown(fft_fmt_valid)) unknown("fft_fmt_valid", 16'(fft_fmt_valid));
      if ($isunknown(fft_fmt_drop))  unknown("fft_fmt_drop", 16'(fft_fmt_drop));
      if ($isunknown(mac_tvalid))    unknown("mac_tvalid", 16'(mac_tvalid));
      if ($isunknown(mac_tlast))     unknown("mac_tlast", 16'(mac_tlast));
      if (mac_tvalid === 1'b1 && mac_tready) begin
        bytes_seen++;
        last_seen = last_seen | (mac_tlast === 1'b1);
      end
    end
    if ($isunknown(scan_out) && (core_out || ring_out)) unknown("scan_out", scan_out);
  end

  always @(negedge clk_ring) begin
    if (ring_out) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 16'(ring_out_valid));
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int run_cycles;
  int start_cycle;

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 4000;
    end

    // Both resets low, every input idle
    #(RESET_NS * 1000);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;

    // Traffic from the short case
    @(negedge clk_core);
    mac_tready = 1'b1;
    run = 1'b1;
    start_cycle = core_cycle;
    while (core_cycle - start_cycle < run_cycles && !last_seen) begin
      @(negedge clk_core);
    end
    repeat (4) @(negedge clk_ring);

    $display("CHECK core_cycles_checked %0d ring_cycles_checked %0d", core_checked, ring_checked);
    $display("CHECK tones_taken %0d of %0d bytes %0d last %0b", tones_taken, tone_count, bytes_seen, last_seen);
    if (unknown_count > 0) begin
      $display("CHECK FAIL %0d unknown control output samples", unknown_count);
    end else if (!case_done || !last_seen || ring_checked == 0) begin
      $display("CHECK FAIL the case did not run to its last byte within %0d cycles", run_cycles);
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule
