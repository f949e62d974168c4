// ============================================================================
// front_tb.sv
// Unit testbench of tone_in, chan_est and combiner
// ============================================================================
`timescale 1ps/1ps

module front_tb;
  import ersu_pkg::*;

  localparam int PERIOD_PS = 941;
  localparam int LATENCY   = 6;
  localparam int WATCHDOG  = 400000;

  // ---------------------------------------------------------------------------
  // Clock, reset and vectors
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD_PS / 2) clk = ~clk;

  string       directory;
  int unsigned seed;
  logic [119:0] stimulus [0:16383];
  logic [3:0]   packets  [0:63];
  logic [131:0] tones    [0:16383];
  logic [83:0]  combined [0:16383];
  logic [31:0]  counts   [0:4];
  int           errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "front_tb: +vectors=DIR is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/packets.hex"}, packets);
    $readmemh({directory, "/tones.hex"}, tones);
    $readmemh({directory, "/combined.hex"}, combined);
    $readmemh({directory, "/counts.hex"}, counts);
    if (counts[0] == 0 || counts[2] == 0 || counts[3] == 0) begin
      $fatal(1, "front_tb: empty vector set in %s", directory);
    end
    repeat (8) @(posedge clk);
    rst <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         hold;
  logic         back_wait;
  logic         fft_valid;
  logic         fft_ready;
  logic [95:0]  fft_data;
  logic [7:0]   fft_index;
  logic         fft_first;
  logic         fft_last;
  fmt_t         fmt;
  logic         fmt_done;
  logic         fmt_drop;
  logic         soft_free;
  cfg_t         cfg;
  logic         cfg_ready;
  logic         tone_valid;
  tone_info_t   tone_info;
  iq12_t [3:0]  tone_data;
  logic         front_wait;
  logic         pkt_start;
  logic         pkt_end;
  logic         pkt_restart;
  logic         pkt_idle;
  logic         port_boundary;
  logic         chan_ce;
  logic         chan_we;
  logic [7:0]   chan_addr;
  logic [127:0] chan_wdata;
  logic [127:0] chan_rdata;
  logic         comb_valid;
  tone_info_t   comb_info;
  iq16_t        comb_z;
  logic [15:0]  comb_gain;

  tone_in u_tone_in (
    .clk, .rst, .hold, .back_wait,
    .fft_valid, .fft_ready, .fft_data, .fft_index, .fft_first, .fft_last,
    .fmt, .fmt_done, .fmt_drop, .soft_free, .cfg, .cfg_ready,
    .tone_valid, .tone_info, .tone_data, .front_wait, .pkt_start, .pkt_end, .pkt_restart, .pkt_idle,
    .port_boundary
  );

  chan_est u_chan_est (
    .clk, .rst, .hold,
    .tone_valid, .tone_info, .tone_data, .fmt,
    .chan_ce, .chan_we, .chan_addr, .chan_wdata, .chan_rdata
  );

  combiner u_combiner (
    .clk, .rst, .hold,
    .tone_valid, .tone_info, .tone_data, .chan_rdata,
    .comb_valid, .comb_info, .comb_z, .comb_gain
  );

  // ---------------------------------------------------------------------------
  // Hold register and SRAM wrapper behaviour
  // ---------------------------------------------------------------------------
  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;
  logic [7:0] last_addr;

  always_ff @(posedge clk) begin
    hold <= rst ? 1'b0 : (front_wait | back_wait);
  end

  always_ff @(posedge clk) begin
    if (!hold && chan_ce) begin
      last_addr <= chan_addr;
    end
  end

  assign ram_ce = hold ? 1'b1 : chan_ce;
  assign ram_we = hold ? 1'b0 : chan_we;
  assign ram_addr = hold ? last_addr : chan_addr;

  fakeram_256x128 u_ram (
    .rd_out(chan_rdata), .addr_in(ram_addr), .we_in(ram_we), .wd_in(chan_wdata), .clk(clk), .ce_in(ram_ce)
  );

  // ---------------------------------------------------------------------------
  // Random stalls, soft-bit space and configuration
  // ---------------------------------------------------------------------------
  int back_count = 0;
  int soft_count = 0;
  int enable_count = 0;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (back_count > 0) begin
      back_count <= back_count - 1;
    end else if ($urandom_range(99) < 6) begin
      back_count <= $urandom_range(8, 1);
    end
    if (soft_count > 0) begin
      soft_count <= soft_count - 1;
    end else if ($urandom_range(99) < 3) begin
      soft_count <= $urandom_range(30, 1);
    end
    if (enable_count > 0) begin
      enable_count <= enable_count - 1;
    end else if (pkt_idle && $urandom_range(99) < 2) begin
      enable_count <= $urandom_range(20, 1);
    end
  end

  assign back_wait = back_count > 0;
  assign soft_free = soft_count == 0;
  assign cfg_ready = cycle > 40;

  always_comb begin
    cfg = CFG_DEFAULT;
    cfg.enable = enable_count == 0;
  end

  // ---------------------------------------------------------------------------
  // FFT stream, with valid dropped inside symbols and the listed gaps
  // ---------------------------------------------------------------------------
  int   position = 0;
  int   gap_wait = 0;
  logic [7:0] flags;
  logic transfer;

  assign transfer = fft_valid & fft_ready;
  assign flags = stimulus[position][111:104];

  always_ff @(posedge clk) begin
    int next_position;
    int next_gap;
    next_position = position;
    next_gap = gap_wait;
    // The first tone is offered during the reset and from the first cycle
    // after it, so it waits only for cfg_ready
    if (rst) begin
      next_gap = 0;
      fft_valid <= 1'b1;
    end else if (transfer) begin
      next_position = position + 1;
      next_gap = next_position < int'(counts[0]) ? int'(stimulus[next_position][119:112]) : 0;
    end else if (!fft_valid && gap_wait > 0) begin
      next_gap = gap_wait - 1;
    end
    position <= next_position;
    gap_wait <= next_gap;
    if (!rst) begin
      fft_valid <= next_position < int'(counts[0]) && next_gap == 0 && (next_position == 0 || $urandom_range(99) >= 30);
    end
    fft_first <= stimulus[next_position][105];
    fft_last <= stimulus[next_position][104];
    fft_index <= stimulus[next_position][103:96];
    fft_data <= stimulus[next_position][95:0];
  end

  // ---------------------------------------------------------------------------
  // Format decision, some time after the last HE-SIG-A tone
  // ---------------------------------------------------------------------------
  int packet = -1;
  int decide_wait = -1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fmt_done <= 1'b0;
      fmt_drop <= 1'b0;
      fmt <= '0;
    end else if (!hold) begin
      if (pkt_start) begin
        packet <= packet + 1;
      end
      if (pkt_end) begin
        fmt_done <= 1'b0;
        fmt_drop <= 1'b0;
      end
      if (tone_valid && tone_info.kind == KIND_SIGA && tone_info.siga == 2'd3 && tone_info.last) begin
        decide_wait <= $urandom_range(40, 0);
      end else if (decide_wait > 0) begin
        decide_wait <= decide_wait - 1;
      end else if (decide_wait == 0) begin
        decide_wait <= -1;
        fmt_done <= 1'b1;
        fmt_drop <= packets[packet][3];
        // A dropped packet leaves the format of the last accepted one
        if (!packets[packet][3]) begin
          fmt.ru106 <= packets[packet][2];
          fmt.gi_ltf <= packets[packet][1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  int tone_count = 0;
  int comb_count = 0;
  int starts = 0;
  int ends = 0;
  int restarts = 0;
  int unheld = 0;
  int last_tone_unheld = 0;
  int pilot_gap = 0;
  logic pilot_gap_active = 1'b0;
  int comb_due [$];

  function automatic logic ltf2x_now();
    return packet >= 0 && packets[packet][1:0] inside {2'd1, 2'd2};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst && !hold) begin
      unheld <= unheld + 1;
      starts <= starts + int'(pkt_start);
      ends <= ends + int'(pkt_end);
      restarts <= restarts + int'(pkt_restart);
      if (pkt_restart && !pkt_start) begin
        $error("front_tb: restart without a packet start");
        errors++;
      end

      if (tone_valid) begin
        if ({tone_info, tone_data} !== tones[tone_count][128:0]) begin
          $error("front_tb: tone %0d is %h, expected %h", tone_count, {tone_info, tone_data},
                 tones[tone_count][128:0]);
          errors++;
        end
        if (!tone_info.first) begin
          int spacing;
          spacing = tone_info.kind == KIND_RLSIG ? 3 : (tone_info.kind == KIND_HELTF && ltf2x_now()) ? 2 : 1;
          if (unheld - last_tone_unheld != spacing) begin
            $error("front_tb: tone %0d follows the previous one after %0d unheld cycles, expected %0d",
                   tone_count, unheld - last_tone_unheld, spacing);
            errors++;
          end
        end
        if (tone_info.kind inside {KIND_SIGA, KIND_DATA}) begin
          comb_due.push_back(unheld + LATENCY);
        end
        last_tone_unheld <= unheld;
        tone_count <= tone_count + 1;
      end

      if (comb_valid) begin
        if ({comb_info, comb_z, comb_gain} !== combined[comb_count][80:0]) begin
          $error("front_tb: combined tone %0d is %h, expected %h", comb_count, {comb_info, comb_z, comb_gain},
                 combined[comb_count][80:0]);
          errors++;
        end
        if (comb_due.size() == 0 || comb_due[0] != unheld) begin
          $error("front_tb: combined tone %0d out of its fixed latency", comb_count);
          errors++;
        end else begin
          void'(comb_due.pop_front());
        end
        comb_count <= comb_count + 1;
      end
    end
  end

  // fft_ready never drops inside a data symbol except through the hold, and
  // a HE-SIG-A or data symbol starts 18 unheld cycles after the last pilot
  logic enable_before;

  always_ff @(posedge clk) begin
    enable_before <= cfg.enable;
    if (!rst) begin
      if (position < int'(counts[0]) && flags[3] && !fft_ready && !hold && cfg_ready) begin
        $error("front_tb: fft_ready low inside a data symbol without hold");
        errors++;
      end
      if (position < int'(counts[0]) && flags[5] && !fft_ready && !hold && cfg_ready) begin
        $error("front_tb: fft_ready low at L-LTF tone or drained tone %0d without hold", position);
        errors++;
      end
      if (position < int'(counts[0]) && flags[6] && !fft_ready && !hold && cfg_ready && enable_before) begin
        $error("front_tb: fft_ready low at stray tone %0d without hold", position);
        errors++;
      end
      if (transfer && flags[1]) begin
        pilot_gap_active <= 1'b0;
      end else if (transfer && flags[4]) begin
        pilot_gap_active <= 1'b1;
        pilot_gap <= 0;
      end else if (pilot_gap_active && !hold) begin
        pilot_gap <= pilot_gap + 1;
      end
      if (transfer && flags[2] && pilot_gap_active && pilot_gap + int'(!hold) < ADMIT_GAP) begin
        $error("front_tb: symbol admitted %0d unheld cycles after the last pilot", pilot_gap + int'(!hold));
        errors++;
      end
      if (transfer && flags[1] && !enable_before) begin
        $error("front_tb: packet admitted while the receiver was disabled");
        errors++;
      end
    end
  end

  // port_boundary follows every transfer with fft_first or fft_last by two
  // cycles, held or not
  logic [1:0] boundary_due = 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary_due <= 2'b00;
    end else begin
      boundary_due <= {boundary_due[0], transfer && (fft_first || fft_last)};
      if (port_boundary !== boundary_due[1]) begin
        $error("front_tb: port_boundary %b, expected %b", port_boundary, boundary_due[1]);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First tone after the reset
  // ---------------------------------------------------------------------------
  logic rst_before = 1'b1;
  logic cfg_ready_before = 1'b0;
  int   first_transfer = -1;

  always_ff @(posedge clk) begin
    rst_before <= rst;
    cfg_ready_before <= cfg_ready;
    if (rst && fft_ready) begin
      $error("front_tb: fft_ready high in reset");
      errors++;
    end
    if (!rst && rst_before && !fft_valid) begin
      $error("front_tb: first tone not offered in the first cycle after the reset");
      errors++;
    end
    if (!rst && transfer && !cfg_ready_before) begin
      $error("front_tb: tone taken before cfg_ready");
      errors++;
    end
    if (transfer && first_transfer < 0) begin
      first_transfer <= cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // End of test
  // ---------------------------------------------------------------------------
  initial begin
    int idle;
    idle = 0;
    wait (!rst);
    while (idle < 200 && cycle < WATCHDOG) begin
      @(posedge clk);
      idle = (position >= int'(counts[0]) && !tone_valid && !comb_valid) ? idle + 1 : 0;
    end
    if (cycle >= WATCHDOG) begin
      $error("front_tb: watchdog expired at stimulus line %0d", position);
      errors++;
    end
    if (tone_count != int'(counts[2]) || comb_count != int'(counts[3])) begin
      $error("front_tb: %0d tones and %0d combined tones, expected %0d and %0d", tone_count, comb_count,
             counts[2], counts[3]);
      errors++;
    end
    if (starts != int'(counts[1]) || ends != int'(counts[1] - counts[4]) || restarts != int'(counts[4])) begin
      $error("front_tb: %0d packet starts, %0d ends and %0d restarts, expected %0d, %0d and %0d", starts, ends,
             restarts, counts[1], counts[1] - counts[4], counts[4]);
      errors++;
    end
    $display("front_tb: %0d cycles, %0d held, %0d tones, %0d combined tones, %0d packets, first tone in cycle %0d",
             cycle, cycle - unheld, tone_count, comb_count, starts, first_transfer);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
