// ============================================================================
// case_player.sv
// FFT stream source playing a test case file
// ============================================================================
module case_player #(
  parameter int  GAP_CYCLES = 12,
  parameter int  MAX_TONES  = 8192,
  parameter bit  IDLE_X     = 1'b0
) (
  input  logic        clk,
  input  logic        run,
  input  logic        fft_ready,
  input  logic        fft_fmt_valid,
  input  logic        fft_fmt_drop,
  output logic        fft_valid,
  output logic [95:0] fft_data,
  output logic [7:0]  fft_index,
  output logic        fft_first,
  output logic        fft_last,
  output int          tone_count,
  output int          tones_taken,
  output logic        done
);

  localparam int HELTF_SYMBOL = 7;

  logic [107:0] tone_file [MAX_TONES];
  string        path;
  int           gap_left = 0;
  int           packet_symbol = 0;
  int           symbol_tone = 0;
  logic [107:0] line;
  logic         offer;

  initial begin
    fft_valid = 1'b0;
    tones_taken = 0;
    tone_count = 0;
    if (!$value$plusargs("tones=%s", path)) begin
      $display("CHECK ERROR no +tones=FILE given");
      $finish;
    end
    for (int n = 0; n < MAX_TONES; n++) begin
      tone_file[n] = '1;
    end
    $readmemh(path, tone_file);
    while (tone_count < MAX_TONES && tone_file[tone_count] !== '1) begin
      tone_count++;
    end
    if (tone_count == 0) begin
      $display("CHECK ERROR no tones read from %s", path);
      $finish;
    end
  end

  assign done = tones_taken == tone_count;

  // Transfers and symbol position
  always @(posedge clk) begin
    if (fft_valid && fft_ready) begin
      line = tone_file[tones_taken];
      if (line[104]) begin
        packet_symbol = 0;
        symbol_tone = 0;
      end
      symbol_tone++;
      if (line[106]) begin
        packet_symbol++;
        symbol_tone = 0;
        gap_left = GAP_CYCLES;
      end
      if (line[105]) begin
        packet_symbol = 0;
      end
      tones_taken++;
    end

    // Next offer, held back in the gap and until the format is known
    offer = 1'b0;
    if (run && tones_taken < tone_count) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (!(packet_symbol == HELTF_SYMBOL && symbol_tone == 0 && !(fft_fmt_valid || fft_fmt_drop))) begin
        offer = 1'b1;
      end
    end

    line = tone_file[tones_taken];
    fft_valid <= offer;
    if (offer || !IDLE_X) begin
      fft_data  <= line[95:0];
      fft_index <= line[103:96];
      fft_first <= line[104];
      fft_last  <= line[105];
    end else begin
      fft_data  <= 'x;
      fft_index <= 'x;
      fft_first <= 1'bx;
      fft_last  <= 1'bx;
    end
  end

endmodule
