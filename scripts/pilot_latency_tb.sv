// ============================================================================
// pilot_latency_tb.sv
// Pilot loop latency measured inside the RTL
// ============================================================================
`timescale 1ps / 1ps

module pilot_latency_tb;

  localparam int CORE_HALF_LOW  = 471;
  localparam int CORE_HALF_HIGH = 470;
  localparam int RING_HALF      = 5000;
  localparam int OPEN_LIMIT     = 64;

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
  logic        mac_tready = 1'b1;
  logic        mac_tlast;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ersu_rx dut (.*);

  always begin
    #CORE_HALF_LOW clk_core = 1'b1;
    #CORE_HALF_HIGH clk_core = 1'b0;
  end

  always #RING_HALF clk_ring = ~clk_ring;

  logic run = 1'b0;
  int   tone_count;
  int   tones_taken;
  logic case_done;

  case_player player (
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
  // Probes
  // ---------------------------------------------------------------------------
  logic take;
  logic discard;
  logic hold;
  logic last_pilot;
  logic phase_update;
  logic next_first;

  assign take = dut.u_tone_in.take;
  assign discard = dut.u_tone_in.discard;
  assign hold = dut.hold;
  assign last_pilot = dut.u_tone_in.in_info.pilot
                      && ((dut.u_tone_in.in_info.kind == ersu_pkg::KIND_SIGA && dut.u_tone_in.in_info.index == 8'sd21)
                          || (dut.u_tone_in.in_info.kind == ersu_pkg::KIND_DATA && dut.u_tone_in.in_info.index == 8'sd116));
  assign phase_update = dut.u_pilot_track.phase_update;
  assign next_first = dut.comb_valid && dut.comb_info.first
                      && dut.comb_info.kind inside {ersu_pkg::KIND_SIGA, ersu_pkg::KIND_HELTF, ersu_pkg::KIND_DATA};

  // ---------------------------------------------------------------------------
  // Unheld cycles from the take of the last pilot to the update pulse
  // ---------------------------------------------------------------------------
  logic open = 1'b0;
  int   count = 0;
  int   measured = 0;
  int   worst = 0;
  int   best = 1000;
  int   errors = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (open && phase_update) begin
        $display("CHECK measurement %0d latency %0d", measured, count);
        worst = count > worst ? count : worst;
        best = count < best ? count : best;
        measured++;
        open = 1'b0;
      end
      if (open && next_first) begin
        $display("CHECK FAIL first tone of the next symbol reached the rotator before the update, %0d cycles", count);
        errors++;
        open = 1'b0;
      end
      if (take && !discard && last_pilot) begin
        if (open) begin
          $display("CHECK FAIL last pilot taken while the previous update is outstanding");
          errors++;
        end
        open = 1'b1;
        count = 0;
      end
      if (open && !hold) begin
        count++;
        if (count > OPEN_LIMIT) begin
          $display("CHECK FAIL no update within %0d cycles of the last pilot", OPEN_LIMIT);
          errors++;
          open = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int max_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", max_cycles)) begin
      max_cycles = 40000;
    end
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    run = 1'b1;
    for (int cycle = 0; cycle < max_cycles && !(case_done && !open); cycle++) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge clk_core);
    $display("CHECK tones_taken %0d of %0d", tones_taken, tone_count);
    $display("CHECK measurements %0d best %0d worst %0d errors %0d", measured, best, worst, errors);
    $display("pilot_loop_latency_cycles %0d", worst);
    $finish;
  end

endmodule
