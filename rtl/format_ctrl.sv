// ============================================================================
// format_ctrl.sv
// QBPSK test, HE-SIG-A check and packet status
// ============================================================================
module format_ctrl
  import ersu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       hold,

  input  logic       rot_valid,
  input  tone_info_t rot_info,
  input  iq16_t      rot_z,

  input  logic       dec_valid,
  input  logic       dec_bit,
  input  logic       dec_first,
  input  logic       dec_last,
  input  logic       dec_siga,

  input  logic       pkt_start,
  input  logic       pkt_end,
  input  logic       port_boundary,

  output fmt_t       fmt,
  output logic       fmt_done,
  output logic       fmt_drop,
  output logic       fft_fmt_valid,
  output logic       fft_fmt_drop,
  output logic       fft_fmt_ru106,
  output logic [1:0] fft_fmt_gi_ltf,

  output status_t    status,
  output logic       status_update
);

  // ---------------------------------------------------------------------------
  // QBPSK metric over the data tones of HE-SIG-A symbol 1
  // ---------------------------------------------------------------------------
  // The sum |Im z| - |Re z| is formed in 11-bit halves, the high half one cycle
  // behind the low half, because no carry chain may span the 22-bit sum. The
  // magnitudes are kept as one's complements, and their sign bits enter the
  // low half as carries. The metric is read only at the SIG-A decision, long
  // after the high half has caught up.
  logic               metric_tone;
  logic               metric_clear;

  assign metric_tone  = rot_valid && rot_info.kind == KIND_SIGA && rot_info.siga == 2'd1 && !rot_info.pilot;
  assign metric_clear = rot_valid && rot_info.kind == KIND_SIGA && rot_info.siga == 2'd0;

  // Stage 1: one's complement magnitudes
  logic               tone_s1;
  logic               clear_s1;
  logic        [14:0] ones_i;
  logic        [14:0] ones_q;
  logic               sign_i;
  logic               sign_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_s1  <= 1'b0;
      clear_s1 <= 1'b0;
    end else if (!hold) begin
      tone_s1  <= metric_tone;
      clear_s1 <= metric_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      ones_i <= rot_z.i[14:0] ^ {15{rot_z.i[15]}};
      ones_q <= rot_z.q[14:0] ^ {15{rot_z.q[15]}};
      sign_i <= rot_z.i[15];
      sign_q <= rot_z.q[15];
    end
  end

  // Stage 2: low half of the tone's difference
  logic               tone_s2;
  logic               clear_s2;
  logic        [11:0] low_sum;
  logic        [10:0] difference_low;
  logic               difference_carry;
  logic        [3:0]  high_i;
  logic        [3:0]  high_q;
  logic               borrow_i;

  assign low_sum = {1'b0, ones_q[10:0]} + {1'b0, ~ones_i[10:0]} + {11'd0, sign_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_s2  <= 1'b0;
      clear_s2 <= 1'b0;
    end else if (!hold) begin
      tone_s2  <= tone_s1;
      clear_s2 <= clear_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      difference_low   <= low_sum[10:0];
      difference_carry <= low_sum[11];
      high_i           <= ones_i[14:11];
      high_q           <= ones_q[14:11];
      borrow_i         <= ~sign_i;
    end
  end

  // Stage 3: low half of the metric, and the high half of the difference
  logic               clear_s3;
  logic        [11:0] metric_low_sum;
  logic signed [4:0]  high_sum;
  logic        [10:0] metric_low;
  logic               metric_carry;
  logic signed [4:0]  difference_high;

  assign metric_low_sum = {1'b0, metric_low} + {1'b0, difference_low} + {11'd0, borrow_i};
  assign high_sum       = $signed({1'b0, high_q}) + $signed({1'b1, ~high_i}) + $signed({4'd0, difference_carry});

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_s3        <= 1'b0;
      metric_low      <= 11'd0;
      metric_carry    <= 1'b0;
      difference_high <= 5'sd0;
    end else if (!hold) begin
      clear_s3 <= clear_s2;
      if (clear_s2) begin
        metric_low      <= 11'd0;
        metric_carry    <= 1'b0;
        difference_high <= 5'sd0;
      end else if (tone_s2) begin
        metric_low      <= metric_low_sum[10:0];
        metric_carry    <= metric_low_sum[11];
        difference_high <= high_sum;
      end else begin
        metric_carry    <= 1'b0;
        difference_high <= 5'sd0;
      end
    end
  end

  // Stage 4: high half of the metric
  logic signed [10:0] metric_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_high <= 11'sd0;
    end else if (!hold) begin
      if (clear_s3) begin
        metric_high <= 11'sd0;
      end else begin
        metric_high <= metric_high + 11'(difference_high) + {10'd0, metric_carry};
      end
    end
  end

  logic signed [21:0] metric;

  assign metric = {metric_high, metric_low};

  // ---------------------------------------------------------------------------
  // HE-SIG-A bits and CRC
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic bit_in);
    logic feedback;
    feedback = bit_in ^ crc[7];
    crc_step = {crc[6:0], 1'b0} ^ {5'd0, feedback, feedback, feedback};
  endfunction

  logic        siga_valid;
  logic [5:0]  bit_index;
  logic [5:0]  bit_count;
  logic [7:0]  crc_start;
  logic [45:0] siga_bits;
  logic [7:0]  crc;
  logic        siga_done;

  assign siga_valid = dec_valid & dec_siga;
  assign bit_index  = dec_first ? 6'd0 : bit_count;
  assign crc_start  = dec_first ? 8'hff : crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_count <= 6'd0;
      siga_done <= 1'b0;
    end else if (!hold) begin
      siga_done <= siga_valid & dec_last;
      if (siga_valid) begin
        bit_count <= bit_index + 6'd1;
      end
    end
  end

  // SIG-A1 bits 0..25 and SIG-A2 bits 0..15 are covered
  always_ff @(posedge clk) begin
    if (!hold && siga_valid) begin
      siga_bits <= {dec_bit, siga_bits[45:1]};
      if (bit_index < 6'd42) begin
        crc <= crc_step(crc_start, dec_bit);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet decision
  // ---------------------------------------------------------------------------
  logic [25:0] siga1;
  logic [19:0] siga2;
  logic [3:0]  field_mcs;
  logic        field_dcm;
  logic [1:0]  field_bandwidth;
  logic [1:0]  field_gi_ltf;
  logic [2:0]  field_nsts;
  logic [1:0]  field_pad_factor;
  logic        crc_ok;
  logic        is_ersu;
  logic        supported;

  assign siga1            = siga_bits[25:0];
  assign siga2            = siga_bits[45:26];
  assign field_mcs        = siga1[6:3];
  assign field_dcm        = siga1[7];
  assign field_bandwidth  = siga1[20:19];
  assign field_gi_ltf     = siga1[22:21];
  assign field_nsts       = siga1[25:23];
  assign field_pad_factor = siga2[12:11];

  assign crc_ok    = siga2[19:16] == ~{crc[4], crc[5], crc[6], crc[7]};
  assign is_ersu   = !metric[21] && metric != 22'sd0;
  assign supported = field_mcs <= 4'd2
                  && (!field_dcm || field_mcs == 4'd1)
                  && !field_bandwidth[1]
                  && field_gi_ltf != 2'd0
                  && field_nsts == 3'd0
                  && !siga2[7]
                  && !siga2[9]
                  && !siga2[15];

  logic decision_valid;
  logic drop_not_ersu;
  logic drop_crc;
  logic drop_unsupported;
  logic decision_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid   <= 1'b0;
      drop_not_ersu    <= 1'b0;
      drop_crc         <= 1'b0;
      drop_unsupported <= 1'b0;
      fmt              <= '0;
    end else if (!hold) begin
      decision_valid <= siga_done;
      if (siga_done) begin
        drop_not_ersu    <= !is_ersu;
        drop_crc         <= is_ersu && !crc_ok;
        drop_unsupported <= is_ersu && crc_ok && !supported;
        if (is_ersu && crc_ok && supported) begin
          fmt.ru106      <= field_bandwidth[0];
          fmt.dcm        <= field_dcm;
          fmt.mcs        <= field_mcs[1:0];
          fmt.gi_ltf     <= field_gi_ltf;
          fmt.pad_factor <= field_pad_factor;
        end
      end
    end
  end

  assign decision_drop = drop_not_ersu | drop_crc | drop_unsupported;

  // ---------------------------------------------------------------------------
  // Format flags to tone_in and the FFT
  // ---------------------------------------------------------------------------
  // fmt_drop must last until the packet's last tone has been taken, because
  // a tone that waits in the input register through a hold is discarded by
  // it. The FFT-side flags instead fall two cycles after the port transfer
  // that ends or restarts the packet, also while the hold is high.
  logic fmt_valid_q;
  logic fmt_drop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fmt_done       <= 1'b0;
      fmt_drop       <= 1'b0;
      fft_fmt_ru106  <= 1'b0;
      fft_fmt_gi_ltf <= 2'd0;
    end else if (pkt_start || pkt_end) begin
      fmt_done <= 1'b0;
      fmt_drop <= 1'b0;
    end else if (decision_valid && !hold) begin
      fmt_done       <= 1'b1;
      fmt_drop       <= decision_drop;
      fft_fmt_ru106  <= fmt.ru106;
      fft_fmt_gi_ltf <= fmt.gi_ltf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fmt_valid_q <= 1'b0;
      fmt_drop_q  <= 1'b0;
    end else if (port_boundary) begin
      fmt_valid_q <= 1'b0;
      fmt_drop_q  <= 1'b0;
    end else if (decision_valid && !hold) begin
      fmt_valid_q <= !decision_drop;
      fmt_drop_q  <= decision_drop;
    end
  end

  assign fft_fmt_valid = fmt_valid_q & !rst;
  assign fft_fmt_drop  = fmt_drop_q & !rst;

  // ---------------------------------------------------------------------------
  // Data symbol count
  // ---------------------------------------------------------------------------
  logic       symbol_end;
  logic [7:0] symbol_count;
  logic [7:0] symbols_done;

  assign symbol_end = rot_valid && rot_info.kind == KIND_DATA && rot_info.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count <= 8'd0;
      symbols_done <= 8'd0;
    end else if (!hold) begin
      if (rot_valid && rot_info.kind == KIND_SIGA) begin
        symbol_count <= 8'd0;
      end else if (symbol_end) begin
        if (rot_info.pkt_last) begin
          symbol_count <= 8'd0;
          symbols_done <= symbol_count + 8'd1;
        end else begin
          symbol_count <= symbol_count + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic        data_done;
  logic        status_fresh;
  logic [15:0] count_ok;
  logic [15:0] count_not_ersu;
  logic [15:0] count_crc_fail;
  logic [15:0] count_unsupported;
  logic        step_ok;
  logic        step_not_ersu;
  logic        step_crc_fail;
  logic        step_unsupported;
  logic [25:0] status_siga1;
  logic [25:0] status_siga2;
  logic [7:0]  status_symbols;

  // Saturating counters
  // A full counter adds zero instead of losing its enable, so that the clock
  // gate of each counter stays on its packet event alone
  assign step_ok          = count_ok != 16'hFFFF;
  assign step_not_ersu    = count_not_ersu != 16'hFFFF;
  assign step_crc_fail    = count_crc_fail != 16'hFFFF;
  assign step_unsupported = count_unsupported != 16'hFFFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_done         <= 1'b0;
      status_fresh      <= 1'b1;
      status_update     <= 1'b0;
      count_ok          <= 16'd0;
      count_not_ersu    <= 16'd0;
      count_crc_fail    <= 16'd0;
      count_unsupported <= 16'd0;
      status_siga1      <= 26'd0;
      status_siga2      <= 26'd0;
      status_symbols    <= 8'd0;
    end else if (!hold) begin
      data_done     <= dec_valid & !dec_siga & dec_last;
      status_fresh  <= 1'b0;
      status_update <= status_fresh | (decision_valid & decision_drop) | data_done;

      if (decision_valid && drop_not_ersu) begin
        count_not_ersu <= count_not_ersu + 16'(step_not_ersu);
      end
      if (decision_valid && drop_crc) begin
        count_crc_fail <= count_crc_fail + 16'(step_crc_fail);
      end
      if (decision_valid && drop_unsupported) begin
        count_unsupported <= count_unsupported + 16'(step_unsupported);
      end

      // SIG-A bits stay in place until the next HE-SIG-A codeword, which the
      // decoder delivers only after the last data bit of this packet
      if (data_done) begin
        count_ok       <= count_ok + 16'(step_ok);
        status_siga1   <= siga1;
        status_siga2   <= {6'd0, siga2};
        status_symbols <= symbols_done;
      end
    end
  end

  assign status.pkt_ok          = count_ok;
  assign status.pkt_not_ersu    = count_not_ersu;
  assign status.pkt_crc_fail    = count_crc_fail;
  assign status.pkt_unsupported = count_unsupported;
  assign status.siga1           = status_siga1;
  assign status.siga2           = status_siga2;
  assign status.data_symbols    = status_symbols;

endmodule
