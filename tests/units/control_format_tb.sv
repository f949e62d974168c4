// ============================================================================
// control_format_tb.sv
// Unit test of format_ctrl against the reference model
// ============================================================================
`timescale 1ns/1ps

module control_format_tb;
  import ersu_pkg::*;

  localparam int MAX_WORDS  = 65536;
  localparam int MAX_STATUS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b0;

  logic       rot_valid = 1'b0;
  tone_info_t rot_info = '0;
  iq16_t      rot_z = '0;
  logic       dec_valid = 1'b0;
  logic       dec_bit = 1'b0;
  logic       dec_first = 1'b0;
  logic       dec_last = 1'b0;
  logic       dec_siga = 1'b0;
  logic       pkt_start = 1'b0;
  logic       pkt_end = 1'b0;
  logic       port_boundary = 1'b0;

  fmt_t       fmt;
  logic       fmt_done;
  logic       fmt_drop;
  logic       fft_fmt_valid;
  logic       fft_fmt_drop;
  logic       fft_fmt_ru106;
  logic [1:0] fft_fmt_gi_ltf;
  status_t    status;
  logic       status_update;

  format_ctrl dut (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold),
    .rot_valid      (rot_valid),
    .rot_info       (rot_info),
    .rot_z          (rot_z),
    .dec_valid      (dec_valid),
    .dec_bit        (dec_bit),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_siga       (dec_siga),
    .pkt_start      (pkt_start),
    .pkt_end        (pkt_end),
    .port_boundary  (port_boundary),
    .fmt            (fmt),
    .fmt_done       (fmt_done),
    .fmt_drop       (fmt_drop),
    .fft_fmt_valid  (fft_fmt_valid),
    .fft_fmt_drop   (fft_fmt_drop),
    .fft_fmt_ru106  (fft_fmt_ru106),
    .fft_fmt_gi_ltf (fft_fmt_gi_ltf),
    .status         (status),
    .status_update  (status_update)
  );

  always #0.5 clk = !clk;

  logic [63:0]  words [0:MAX_WORDS-1];
  logic [143:0] expected_status [0:MAX_STATUS-1];
  int           errors = 0;
  int           status_count = 0;
  int           decisions = 0;
  int           hold_percent = 20;
  int           gap_percent = 30;
  int           hold_forced = -1;

  // ---------------------------------------------------------------------------
  // Status checker
  // ---------------------------------------------------------------------------
  // A pulse stretched by the hold counts once, in its cycle with hold low.
  logic [143:0] observed;

  assign observed = {status.pkt_ok, status.pkt_not_ersu, status.pkt_crc_fail, status.pkt_unsupported,
                     status.siga1[15:0], 6'd0, status.siga1[25:16], status.siga2[15:0], 6'd0, status.siga2[25:16],
                     8'd0, status.data_symbols};

  always @(posedge clk) begin
    if (!rst && status_update && !hold) begin
      if (expected_status[status_count] === {144{1'b1}}) begin
        $display("FAIL: status update %0d beyond the expected list", status_count);
        errors++;
      end else if (observed !== expected_status[status_count]) begin
        $display("FAIL: status %0d is %h, expected %h", status_count, observed, expected_status[status_count]);
        errors++;
      end
      status_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Inputs behave like pipeline registers: after a held cycle they keep their
  // values, otherwise they take the next tone or bit, or a gap
  logic was_held = 1'b0;

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
    pkt_start     = 1'b0;
    pkt_end       = 1'b0;
    port_boundary = 1'b0;
    was_held      = hold;
    hold          = hold_forced >= 0 ? hold_forced[0] : $urandom_range(99) < hold_percent;
  endtask

  task automatic bubble();
    if (!was_held) begin
      rot_valid = 1'b0;
      dec_valid = 1'b0;
    end
  endtask

  task automatic present(input logic [63:0] word);
    forever begin
      next_cycle();
      if (!was_held) begin
        if ($urandom_range(99) >= gap_percent) begin
          break;
        end
        bubble();
      end
    end
    if (word[63:60] == 4'd1) begin
      rot_valid         = 1'b1;
      dec_valid         = 1'b0;
      rot_info          = '0;
      rot_info.kind     = kind_t'(word[41:39]);
      rot_info.siga     = word[38:37];
      rot_info.pilot    = word[36];
      rot_info.first    = word[35];
      rot_info.last     = word[34];
      rot_info.pkt_last = word[33];
      rot_z.i           = word[15:0];
      rot_z.q           = word[31:16];
    end else begin
      rot_valid = 1'b0;
      dec_valid = 1'b1;
      dec_siga  = word[3];
      dec_first = word[2];
      dec_last  = word[1];
      dec_bit   = word[0];
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      bubble();
    end
  endtask

  // The transfer with fft_last is in cycle T and the pipeline is held from
  // T + 1 for the given number of cycles. port_boundary comes from the port
  // in T + 2, while pkt_end waits for the take after the hold.
  task automatic end_in_hold(input int cycles);
    logic done_before;
    logic drop_before;
    done_before = fmt_done;
    drop_before = fmt_drop;
    hold_forced = 1;
    next_cycle();
    bubble();
    next_cycle();
    port_boundary = 1'b1;
    for (int n = 3; n <= cycles; n++) begin
      next_cycle();
      if (fft_fmt_valid || fft_fmt_drop) begin
        $display("FAIL: FFT format flags high in cycle T + %0d, inside a hold after the packet end", n);
        errors++;
      end
      if (fmt_done !== done_before || fmt_drop !== drop_before) begin
        $display("FAIL: fmt_done or fmt_drop changed in cycle T + %0d, before the last tone was taken", n);
        errors++;
      end
    end
    hold_forced = 0;
    next_cycle();
    hold_forced = -1;
    next_cycle();
    pkt_end = 1'b1;
    idle(1);
    if (fmt_done || fmt_drop || fft_fmt_valid || fft_fmt_drop) begin
      $display("FAIL: format flags still high after pkt_end");
      errors++;
    end
  endtask

  task automatic check_decision(input logic [63:0] word);
    int waited;
    waited = 0;
    do begin
      next_cycle();
      bubble();
      waited++;
      if (waited > 400) begin
        $display("FAIL: no decision for packet %0d", decisions);
        errors++;
        return;
      end
    end while (!fmt_done);
    if (fmt_drop !== word[8] || fft_fmt_drop !== word[8] || fft_fmt_valid !== !word[8]) begin
      $display("FAIL: packet %0d drop %b valid %b, expected drop %b", decisions, fmt_drop, fft_fmt_valid, word[8]);
      errors++;
    end
    if (!word[8] && (fmt !== word[7:0] || fft_fmt_ru106 !== word[5] || fft_fmt_gi_ltf !== word[1:0])) begin
      $display("FAIL: packet %0d format %h, expected %h", decisions, fmt, word[7:0]);
      errors++;
    end
    decisions++;
  endtask

  initial begin
    int index;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = ".";
    end
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    $readmemh({path, "/format_words.hex"}, words);
    $readmemh({path, "/format_status.hex"}, expected_status);

    repeat (4) @(posedge clk);
    #0.1;
    if (fft_fmt_valid || fft_fmt_drop || status_update) begin
      $display("FAIL: outputs high in reset");
      errors++;
    end
    rst = 1'b0;

    index = 0;
    while (words[index][63:60] != 4'hf) begin
      case (words[index][63:60])
        4'd1, 4'd2: present(words[index]);
        4'd3: begin
          next_cycle();
          bubble();
          pkt_start = 1'b1;
        end
        4'd4: begin
          next_cycle();
          bubble();
          pkt_end = 1'b1;
          port_boundary = 1'b1;
          idle(1);
          if (fmt_done || fft_fmt_valid || fft_fmt_drop) begin
            $display("FAIL: format flags still high after pkt_end");
            errors++;
          end
        end
        4'd5: check_decision(words[index]);
        4'd6: idle(int'(words[index][7:0]));
        4'd7: end_in_hold(int'(words[index][7:0]));
        default: begin
          $display("FAIL: bad command %h", words[index]);
          errors++;
        end
      endcase
      index++;
    end

    idle(50);
    if (expected_status[status_count] !== {144{1'b1}}) begin
      $display("FAIL: %0d status updates seen, more expected", status_count);
      errors++;
    end
    $display("format_ctrl: %0d packets, %0d status updates, %0d errors", decisions, status_count, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
