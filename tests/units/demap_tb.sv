// ============================================================================
// demap_tb.sv
// Unit testbench of dcm_demap against the reference model
// ============================================================================
`timescale 1ns/1ps

module demap_tb;
  import ersu_pkg::*;

  `include "counts.vh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b0;

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Unit and dcm_ram
  // ---------------------------------------------------------------------------
  cfg_t        cfg;
  fmt_t        fmt;
  logic        rot_valid;
  tone_info_t  rot_info;
  iq16_t       rot_z;
  logic [15:0] rot_gain;
  logic        dcm_ce;
  logic        dcm_we;
  logic [6:0]  dcm_addr;
  logic [63:0] dcm_wdata;
  logic [63:0] dcm_rdata;
  logic        llr_valid;
  tone_info_t  llr_info;
  logic [5:0]  llr0;
  logic [5:0]  llr1;

  dcm_demap dut (.*);

  sram_128x64 dcm_ram (
    .clk   (clk),
    .hold  (hold),
    .ce    (dcm_ce),
    .we    (dcm_we),
    .addr  (dcm_addr),
    .wdata (dcm_wdata),
    .rdata (dcm_rdata)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [107:0] tones    [DEMAP_IN];
  logic [31:0]  expected [DEMAP_OUT];
  string        directory;
  int           stall_percent;
  int           hold_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    hold_percent = stall_percent / 2;
    $readmemh({directory, "/demap_in.hex"}, tones);
    $readmemh({directory, "/demap_out.hex"}, expected);
  end

  // ---------------------------------------------------------------------------
  // Rotator side: one tone per unheld cycle, gaps when stalling
  // ---------------------------------------------------------------------------
  int next_tone = 0;
  int drain = 0;

  always @(posedge clk) begin
    hold <= !rst && ($urandom_range(99) < hold_percent);
  end

  always @(posedge clk) begin
    if (rst) begin
      rot_valid <= 1'b0;
      cfg       <= CFG_DEFAULT;
      fmt       <= '0;
    end else if (!hold) begin
      rot_valid <= 1'b0;
      if (next_tone < DEMAP_IN) begin
        if (tones[next_tone][104] && drain < 12) begin
          drain <= drain + 1;
        end else if ($urandom_range(99) >= stall_percent) begin
          drain              <= 0;
          rot_valid          <= 1'b1;
          rot_z.i            <= tones[next_tone][15:0];
          rot_z.q            <= tones[next_tone][31:16];
          rot_gain           <= tones[next_tone][47:32];
          rot_info           <= '0;
          rot_info.kind      <= kind_t'(tones[next_tone][50:48]);
          rot_info.siga      <= tones[next_tone][52:51];
          rot_info.pilot     <= tones[next_tone][53];
          rot_info.first     <= tones[next_tone][54];
          rot_info.last      <= tones[next_tone][55];
          rot_info.pkt_last  <= tones[next_tone][56];
          rot_info.data_tone <= tones[next_tone][64:57];
          rot_info.sym       <= tones[next_tone][71:65];
          rot_info.index     <= tones[next_tone][79:72];
          fmt.mcs            <= tones[next_tone][81:80];
          fmt.dcm            <= tones[next_tone][82];
          fmt.ru106          <= tones[next_tone][83];
          cfg.llr_shift      <= tones[next_tone][87:84];
          cfg.gain_floor     <= tones[next_tone][103:88];
          next_tone          <= next_tone + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  int checked = 0;
  int errors = 0;
  longint cycle = 0;
  longint first_in = -1;
  longint latency = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && !hold && rot_valid && !rot_info.pilot && first_in < 0
        && (rot_info.kind == KIND_SIGA || rot_info.kind == KIND_DATA)) begin
      first_in <= cycle;
    end
    if (!rst && !hold && llr_valid && latency < 0) begin
      latency <= cycle - first_in;
    end
  end

  always @(posedge clk) begin
    if (!rst && !hold && llr_valid) begin
      if (checked >= DEMAP_OUT) begin
        $display("BENCH FAIL extra LLR output");
        errors++;
      end else if ({llr_info.siga, llr_info.kind, llr_info.pkt_last, llr_info.last, llr_info.first,
                    llr_info.data_tone, llr1, llr0} != expected[checked][27:0]) begin
        if (errors < 10) begin
          $display("mismatch at LLR %0d: got tone %0d llr %0d %0d flags %b%b%b, expected %h", checked,
                   llr_info.data_tone, $signed(llr0), $signed(llr1), llr_info.first, llr_info.last,
                   llr_info.pkt_last, expected[checked]);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait (next_tone == DEMAP_IN);
    repeat (40) @(posedge clk);
    if (checked != DEMAP_OUT) begin
      $display("BENCH FAIL %0d of %0d LLRs seen", checked, DEMAP_OUT);
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
    end else if (stall_percent == 0 && latency != 7) begin
      $display("BENCH FAIL latency %0d cycles, expected 7", latency);
    end else begin
      $display("demap_tb: %0d tones, %0d LLRs checked, first latency %0d cycles", DEMAP_IN, checked, latency);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
