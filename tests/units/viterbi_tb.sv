// ============================================================================
// viterbi_tb.sv
// Unit testbench of the Viterbi decoder against the model
// ============================================================================
`timescale 1ns / 1ps

module viterbi_tb;

  localparam int MAX_STEPS = 65536;
  localparam int MAX_BITS  = 65536;

  // ---------------------------------------------------------------------------
  // Clock, reset and run options
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b0;
  int   stall_percent;
  int   hold_percent;
  int   seed;
  string vectors;

  always #0.4705 clk = !clk;

  // ---------------------------------------------------------------------------
  // Device under test and decision banks
  // ---------------------------------------------------------------------------
  logic              vit_valid;
  logic signed [5:0] vit_llr_a;
  logic signed [5:0] vit_llr_b;
  logic              vit_first;
  logic              vit_last;
  logic              vit_siga;
  logic              vit_ready;
  logic [2:0]        tb_ce;
  logic [2:0]        tb_we;
  logic [2:0][6:0]   tb_addr;
  logic [2:0][63:0]  tb_wdata;
  logic [2:0][63:0]  tb_rdata;
  logic              dec_valid;
  logic              dec_bit;
  logic              dec_first;
  logic              dec_last;
  logic              dec_siga;

  viterbi dut (
    .clk       (clk),
    .rst       (rst),
    .hold      (hold),
    .vit_valid (vit_valid),
    .vit_llr_a (vit_llr_a),
    .vit_llr_b (vit_llr_b),
    .vit_first (vit_first),
    .vit_last  (vit_last),
    .vit_siga  (vit_siga),
    .vit_ready (vit_ready),
    .tb_ce     (tb_ce),
    .tb_we     (tb_we),
    .tb_addr   (tb_addr),
    .tb_wdata  (tb_wdata),
    .tb_rdata  (tb_rdata),
    .dec_valid (dec_valid),
    .dec_bit   (dec_bit),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .dec_siga  (dec_siga)
  );

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    sram_128x64 u_ram (
      .clk   (clk),
      .hold  (hold),
      .ce    (tb_ce[bank]),
      .we    (tb_we[bank]),
      .addr  (tb_addr[bank]),
      .wdata (tb_wdata[bank]),
      .rdata (tb_rdata[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [15:0] steps [MAX_STEPS];
  logic [7:0]  bits [MAX_BITS];
  int          step_index;
  int          bit_index;
  int          errors;
  int          cycles;
  int          wait_start;
  int          longest_wait;
  int          waiting;
  int          first_taken [1024];
  int          codeword_in;
  int          codeword_out;
  int          shortest_latency;
  int          longest_latency;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/viterbi";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    steps[0] = 16'hffff;
    bits[0]  = 8'hff;
    $readmemh({vectors, "/viterbi_steps.hex"}, steps);
    $readmemh({vectors, "/viterbi_bits.hex"}, bits);
    if (steps[0] === 16'hffff || bits[0] === 8'hff) begin
      $display("BENCH FAIL no vectors in %s", vectors);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Step source, valid held until taken
  // ---------------------------------------------------------------------------
  logic [15:0] step_word;
  logic        offer;

  assign step_word = steps[step_index];
  assign vit_llr_a = step_word[5:0];
  assign vit_llr_b = step_word[11:6];
  assign vit_first = step_word[12];
  assign vit_last  = step_word[13];
  assign vit_siga  = step_word[14];
  assign vit_valid = offer && step_word != 16'hffff;

  always @(negedge clk) begin
    if (rst) begin
      offer <= 1'b0;
      hold  <= 1'b0;
    end else begin
      if (!vit_valid || (vit_ready && !hold)) begin
        offer <= int'($urandom_range(99)) >= stall_percent;
      end
      if (hold) begin
        hold <= $urandom_range(99) < 60;
      end else begin
        hold <= int'($urandom_range(99)) < hold_percent;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && vit_valid && vit_ready) begin
      step_index <= step_index + 1;
      if (vit_first && !step_word[15]) begin
        first_taken[codeword_in % 1024] <= cycles;
        codeword_in <= codeword_in + 1;
      end
      if (vit_last) begin
        wait_start <= cycles;
        waiting    <= 1;
      end
    end
    if (waiting == 1 && vit_ready) begin
      waiting <= 0;
      if (cycles - wait_start > longest_wait) begin
        longest_wait <= cycles - wait_start;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoded bit check
  // ---------------------------------------------------------------------------
  // The bits of a given-up codeword may stop after any block. The next
  // codeword's first bit ends them.
  always @(posedge clk) begin
    int index;
    cycles <= cycles + 1;
    if (!rst && (^{dec_valid, vit_ready, tb_ce, tb_we}) === 1'bx) begin
      if (errors < 10) begin
        $display("unknown control output at cycle %0d", cycles);
      end
      errors <= errors + 1;
    end
    if (!rst && !hold && dec_valid) begin
      index = bit_index;
      if (bits[index] !== 8'hff && bits[index][4] && dec_first
          && {dec_siga, dec_last, dec_first, dec_bit} !== bits[index][3:0]) begin
        while (bits[index] !== 8'hff && bits[index][4]) begin
          index++;
        end
      end
      if (bits[index] === 8'hff) begin
        $display("BENCH FAIL extra decoded bit at cycle %0d", cycles);
        errors <= errors + 1;
      end else if ({dec_siga, dec_last, dec_first, dec_bit} !== bits[index][3:0]) begin
        if (errors < 10) begin
          $display("mismatch at bit %0d: got siga %b last %b first %b bit %b, expected %h",
                   index, dec_siga, dec_last, dec_first, dec_bit, bits[index]);
        end
        errors <= errors + 1;
      end
      bit_index <= index + 1;
      if (dec_first && !bits[index][4]) begin
        codeword_out <= codeword_out + 1;
        if (cycles - first_taken[codeword_out % 1024] < shortest_latency) begin
          shortest_latency <= cycles - first_taken[codeword_out % 1024];
        end
        if (cycles - first_taken[codeword_out % 1024] > longest_latency) begin
          longest_latency <= cycles - first_taken[codeword_out % 1024];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    step_index   = 0;
    bit_index    = 0;
    errors       = 0;
    cycles       = 0;
    waiting      = 0;
    longest_wait = 0;
    codeword_in  = 0;
    codeword_out = 0;
    shortest_latency = 1 << 30;
    longest_latency  = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while (bits[bit_index] !== 8'hff && cycles < 2000000) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);
    $display("FIGURE viterbi_steps %0d", step_index);
    $display("FIGURE viterbi_bits %0d", bit_index);
    $display("FIGURE viterbi_cycles %0d", cycles);
    $display("FIGURE viterbi_longest_end %0d", longest_wait);
    $display("FIGURE viterbi_first_bit_latency %0d %0d", shortest_latency, longest_latency);
    if (bits[bit_index] !== 8'hff) begin
      $display("BENCH FAIL stopped at bit %0d of the expected stream", bit_index);
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d mismatching bits", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
