// ============================================================================
// demap_deint_tb.sv
// Unit testbench of deinterleaver and depuncture against the model
// ============================================================================
`timescale 1ns/1ps

module demap_deint_tb;
  import ersu_pkg::*;

  `include "counts.vh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b0;

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Units and soft-bit memories
  // ---------------------------------------------------------------------------
  fmt_t        fmt;
  logic        pkt_restart;
  logic        llr_valid;
  tone_info_t  llr_info;
  logic [5:0]  llr0;
  logic [5:0]  llr1;
  logic        soft_free;
  logic        soft_e0_ce;
  logic        soft_e0_we;
  logic [5:0]  soft_e0_addr;
  logic [27:0] soft_e0_wdata;
  logic [27:0] soft_e0_rdata;
  logic        soft_o0_ce;
  logic        soft_o0_we;
  logic [5:0]  soft_o0_addr;
  logic [27:0] soft_o0_wdata;
  logic [27:0] soft_o0_rdata;
  logic        soft_e1_ce;
  logic        soft_e1_we;
  logic [5:0]  soft_e1_addr;
  logic [27:0] soft_e1_wdata;
  logic [27:0] soft_e1_rdata;
  logic        soft_o1_ce;
  logic        soft_o1_we;
  logic [5:0]  soft_o1_addr;
  logic [27:0] soft_o1_wdata;
  logic [27:0] soft_o1_rdata;
  logic        step_need_a;
  logic        step_need_b;
  logic        step_issue;
  logic        step_issue_siga;
  logic        step_valid;
  logic [5:0]  step_llr_a;
  logic [5:0]  step_llr_b;
  logic        step_first;
  logic        step_last;
  logic        step_siga;
  logic        vit_ready;
  logic        vit_valid;
  logic [5:0]  vit_llr_a;
  logic [5:0]  vit_llr_b;
  logic        vit_first;
  logic        vit_last;
  logic        vit_siga;

  deinterleaver u_deinterleaver (.*);
  depuncture u_depuncture (.*);

  sram_64x28 soft_ram_e0 (.clk(clk), .hold(hold), .ce(soft_e0_ce), .we(soft_e0_we), .addr(soft_e0_addr),
                          .wdata(soft_e0_wdata), .rdata(soft_e0_rdata));
  sram_64x28 soft_ram_o0 (.clk(clk), .hold(hold), .ce(soft_o0_ce), .we(soft_o0_we), .addr(soft_o0_addr),
                          .wdata(soft_o0_wdata), .rdata(soft_o0_rdata));
  sram_64x28 soft_ram_e1 (.clk(clk), .hold(hold), .ce(soft_e1_ce), .we(soft_e1_we), .addr(soft_e1_addr),
                          .wdata(soft_e1_wdata), .rdata(soft_e1_rdata));
  sram_64x28 soft_ram_o1 (.clk(clk), .hold(hold), .ce(soft_o1_ce), .we(soft_o1_we), .addr(soft_o1_addr),
                          .wdata(soft_o1_wdata), .rdata(soft_o1_rdata));

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [43:0] llrs  [DEINT_IN];
  logic [16:0] steps [DEINT_OUT];
  string       directory;
  int          stall_percent;
  int          hold_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    hold_percent = stall_percent / 2;
    $readmemh({directory, "/deint_in.hex"}, llrs);
    $readmemh({directory, "/deint_out.hex"}, steps);
  end

  // ---------------------------------------------------------------------------
  // Demapper side: waits at each symbol start as tone_in does
  // ---------------------------------------------------------------------------
  int next_llr = 0;
  int gap = 0;
  int siga_fed = 0;
  int siga_done = 0;
  logic ready_to_start;

  always @(posedge clk) begin
    hold      <= !rst && ($urandom_range(99) < hold_percent);
    vit_ready <= $urandom_range(99) >= stall_percent;
  end

  // A symbol starts after the gap, with a free half, and a data codeword
  // only once HE-SIG-A of its packet has left the decoder input. A given-up
  // packet is followed by the restart with its last LLR, and the next packet
  // comes at least the length of a preamble later.
  assign ready_to_start = gap >= 12 && soft_free && (!llrs[next_llr][39] || siga_done == siga_fed);

  always @(posedge clk) begin
    if (rst) begin
      llr_valid   <= 1'b0;
      pkt_restart <= 1'b0;
      fmt         <= '0;
      gap         <= 12;
    end else if (!hold) begin
      llr_valid   <= 1'b0;
      pkt_restart <= 1'b0;
      if (next_llr < DEINT_IN) begin
        if (llrs[next_llr][32] && !ready_to_start) begin
          gap <= gap + 1;
        end else if ($urandom_range(99) >= stall_percent) begin
          llr_valid          <= 1'b1;
          llr0               <= llrs[next_llr][5:0];
          llr1               <= llrs[next_llr][11:6];
          llr_info           <= '0;
          llr_info.data_tone <= llrs[next_llr][19:12];
          llr_info.kind      <= kind_t'(llrs[next_llr][22:20]);
          llr_info.siga      <= llrs[next_llr][24:23];
          llr_info.sym       <= llrs[next_llr][31:25];
          llr_info.first     <= llrs[next_llr][32];
          llr_info.last      <= llrs[next_llr][33];
          llr_info.pkt_last  <= llrs[next_llr][34];
          if (llrs[next_llr][39]) begin
            fmt.mcs        <= llrs[next_llr][36:35];
            fmt.dcm        <= llrs[next_llr][37];
            fmt.ru106      <= llrs[next_llr][38];
            fmt.pad_factor <= llrs[next_llr][41:40];
          end
          siga_fed <= siga_fed + int'(llrs[next_llr][32] && llrs[next_llr][22:20] == 3'd3
                                      && llrs[next_llr][24:23] == 2'd0) - int'(llrs[next_llr][43]);
          pkt_restart <= llrs[next_llr][42];
          gap      <= llrs[next_llr][42] ? -60 : llrs[next_llr][33] ? 0 : gap;
          next_llr <= next_llr + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder side
  // ---------------------------------------------------------------------------
  int checked = 0;
  int errors = 0;
  longint cycle = 0;
  longint measured_at = -1;
  int symbol_cycles = 0;
  int measured = 0;

  // The steps of a given-up codeword that were read before the restart may
  // come out. The next codeword's first step ends them.
  always @(posedge clk) begin
    int index;
    cycle <= cycle + 1;
    if (!rst && !hold && vit_ready && vit_valid) begin
      index = checked;
      if (index < DEINT_OUT && steps[index][16] && vit_first
          && {vit_siga, vit_last, vit_first, vit_llr_b, vit_llr_a} != steps[index][14:0]) begin
        while (index < DEINT_OUT && steps[index][16]) begin
          index++;
        end
      end
      if (index >= DEINT_OUT) begin
        $display("BENCH FAIL extra trellis step");
        errors++;
      end else begin
        if ({vit_siga, vit_last, vit_first, vit_llr_b, vit_llr_a} != steps[index][14:0]) begin
          if (errors < 10) begin
            $display("mismatch at step %0d: got %0d %0d flags %b%b%b, expected %h", index, $signed(vit_llr_a),
                     $signed(vit_llr_b), vit_first, vit_last, vit_siga, steps[index]);
          end
          errors++;
        end
        if (steps[index][15]) begin
          if (measured_at >= 0) begin
            symbol_cycles = int'(cycle - measured_at);
            measured++;
          end
          measured_at = cycle;
        end
      end
      if (vit_siga && vit_last) begin
        siga_done <= siga_done + 1;
      end
      checked = index + 1;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait (checked == DEINT_OUT);
    repeat (20) @(posedge clk);
    if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
    end else begin
      $display("demap_deint_tb: %0d LLRs, %0d steps checked, stall %0d%%", DEINT_IN, checked, stall_percent);
      if (stall_percent == 0) begin
        $display("demap_deint_tb: 242-tone MCS 2 symbol read in %0d cycles (%0d symbols measured)",
                 symbol_cycles, measured);
      end
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #300000;
    $display("BENCH FAIL watchdog after %0d of %0d steps", checked, DEINT_OUT);
    $finish;
  end

endmodule
