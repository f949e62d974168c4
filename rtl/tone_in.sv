// ============================================================================
// tone_in.sv
// FFT port registers, symbol sequencing and admission
// ============================================================================
module tone_in
  import ersu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        back_wait,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [95:0] fft_data,
  input  logic [7:0]  fft_index,
  input  logic        fft_first,
  input  logic        fft_last,

  input  fmt_t        fmt,
  input  logic        fmt_done,
  input  logic        fmt_drop,
  input  logic        soft_free,
  input  cfg_t        cfg,
  input  logic        cfg_ready,

  output logic        tone_valid,
  output tone_info_t  tone_info,
  output iq12_t [3:0] tone_data,
  output logic        front_wait,
  output logic        pkt_start,
  output logic        pkt_end,
  output logic        pkt_restart,
  output logic        pkt_idle,
  output logic        port_boundary
);

  // ---------------------------------------------------------------------------
  // Symbol lengths and pilot positions, as tone counts within the symbol
  // ---------------------------------------------------------------------------
  localparam logic [7:0] LLTF_END       = 8'd51;
  localparam logic [7:0] LSIG_END       = 8'd3;
  localparam logic [7:0] SIGA_END       = 8'd55;
  localparam logic [7:0] RU242_END      = 8'd241;
  localparam logic [7:0] RU242_2X_END   = 8'd121;
  localparam logic [7:0] RU106_END      = 8'd105;
  localparam logic [7:0] RU106_2X_END   = 8'd52;
  localparam logic [7:0] SIGA_LAST_PILOT  = 8'd48;
  localparam logic [7:0] RU242_LAST_PILOT = 8'd235;
  localparam logic [7:0] RU106_LAST_PILOT = 8'd99;

  // Pilot polarity scrambler state x7..x1 after two steps from all ones (p_2)
  localparam logic [6:0] POLARITY_SIGA0 = 7'b1111100;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic        ready_q;

  logic        port_busy;
  kind_t       port_kind;
  logic [1:0]  port_siga;
  logic [7:0]  port_count;
  logic [7:0]  port_data_tone;
  logic [6:0]  port_sym;
  logic [6:0]  port_polarity;
  logic        fmt_ru106;
  logic        fmt_ltf2x;
  logic [4:0]  gap_left;

  logic        in_full;
  logic [95:0] in_data;
  tone_info_t  in_info;
  logic        in_stray;
  logic        in_pkt_first;

  logic [1:0]  gap_cycles;
  logic        gap_pending;
  logic        in_symbol;
  logic        take_busy;
  logic        drain;

  // ---------------------------------------------------------------------------
  // Position of the tone at the port
  // ---------------------------------------------------------------------------
  logic [7:0]  symbol_end;
  logic        port_last_tone;
  logic        port_pilot;
  logic        port_pattern_neg;
  logic        port_last_pilot;
  logic        polarity_neg;
  logic        port_rmw;
  kind_t       kind_after;

  always_comb begin
    case (port_kind)
      KIND_LLTF:  symbol_end = LLTF_END;
      KIND_LSIG:  symbol_end = LSIG_END;
      KIND_RLSIG: symbol_end = LSIG_END;
      KIND_SIGA:  symbol_end = SIGA_END;
      KIND_HELTF: symbol_end = fmt_ru106 ? (fmt_ltf2x ? RU106_2X_END : RU106_END)
                                         : (fmt_ltf2x ? RU242_2X_END : RU242_END);
      default:    symbol_end = fmt_ru106 ? RU106_END : RU242_END;
    endcase
  end

  assign port_last_tone = port_count == symbol_end;

  // Pattern index m + j of pilot m in data symbol j
  logic [2:0]  pilot_number;
  logic [2:0]  pattern_index;

  always_comb begin
    case (port_count)
      8'd31, 8'd32:     pilot_number = 3'd1;
      8'd73, 8'd74:     pilot_number = 3'd2;
      RU106_LAST_PILOT,
      8'd100:           pilot_number = 3'd3;
      8'd141:           pilot_number = 3'd4;
      8'd167:           pilot_number = 3'd5;
      8'd209:           pilot_number = 3'd6;
      RU242_LAST_PILOT: pilot_number = 3'd7;
      default:          pilot_number = 3'd0;
    endcase
  end

  assign pattern_index = pilot_number + port_sym[2:0];

  always_comb begin
    port_pilot = 1'b0;
    port_pattern_neg = 1'b0;
    port_last_pilot = 1'b0;
    if (port_kind == KIND_SIGA) begin
      port_pilot = port_count == 8'd7 || port_count == 8'd21 || port_count == 8'd34
                   || port_count == SIGA_LAST_PILOT;
      port_pattern_neg = port_count == SIGA_LAST_PILOT;
      port_last_pilot = port_count == SIGA_LAST_PILOT;
    end else if (port_kind == KIND_DATA && fmt_ru106) begin
      port_pilot = port_count == 8'd5 || port_count == 8'd31 || port_count == 8'd73
                   || port_count == RU106_LAST_PILOT;
      port_pattern_neg = pattern_index[1:0] == 2'd3;
      port_last_pilot = port_count == RU106_LAST_PILOT;
    end else if (port_kind == KIND_DATA) begin
      port_pilot = port_count == 8'd6 || port_count == 8'd32 || port_count == 8'd74
                   || port_count == 8'd100 || port_count == 8'd141 || port_count == 8'd167
                   || port_count == 8'd209 || port_count == RU242_LAST_PILOT;
      port_pattern_neg = pattern_index == 3'd3 || pattern_index == 3'd4;
      port_last_pilot = port_count == RU242_LAST_PILOT;
    end
  end

  assign polarity_neg = port_polarity[6] ^ port_polarity[3];
  assign port_rmw = port_kind == KIND_RLSIG || (port_kind == KIND_HELTF && fmt_ltf2x);

  always_comb begin
    case (port_kind)
      KIND_LLTF:  kind_after = KIND_LSIG;
      KIND_LSIG:  kind_after = KIND_RLSIG;
      KIND_RLSIG: kind_after = KIND_SIGA;
      KIND_SIGA:  kind_after = kind_t'(port_siga == 2'd3 ? KIND_HELTF : KIND_SIGA);
      default:    kind_after = KIND_DATA;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Descriptor of the tone at the port
  // ---------------------------------------------------------------------------
  tone_info_t port_info;
  tone_info_t port_info_first;

  always_comb begin
    port_info.first     = port_count == 8'd0;
    port_info.last      = port_last_tone;
    port_info.pkt_last  = fft_last;
    port_info.kind      = port_kind;
    port_info.siga      = port_siga;
    port_info.pilot     = port_pilot;
    port_info.pilot_neg = port_pilot & (port_pattern_neg ^ polarity_neg);
    port_info.data_tone = port_data_tone;
    port_info.sym       = port_sym;
    port_info.index     = fft_index;
  end

  always_comb begin
    port_info_first           = '0;
    port_info_first.first     = 1'b1;
    port_info_first.pkt_last  = fft_last;
    port_info_first.kind      = KIND_LLTF;
    port_info_first.index     = fft_index;
  end

  // ---------------------------------------------------------------------------
  // Take side and next-cycle state without a transfer
  // ---------------------------------------------------------------------------
  logic transfer;
  logic take;
  logic drain_start;
  logic drain_now;
  logic discard;
  logic rmw_tone;
  logic full_next;
  logic full_idle;
  logic [1:0] gap_cycles_next;
  logic gap_pending_next;
  logic in_symbol_next;
  logic hold_idle;

  assign transfer = fft_valid & ready_q;
  assign take = in_full & ~hold & ~gap_pending;
  assign drain_start = fmt_drop && take_busy
                       && (tone_info.kind == KIND_SIGA || tone_info.kind == KIND_HELTF || tone_info.kind == KIND_DATA);
  assign drain_now = drain | drain_start;
  assign discard = in_stray | (drain_now & ~in_pkt_first);
  assign rmw_tone = in_info.kind == KIND_RLSIG || (in_info.kind == KIND_HELTF && fmt_ltf2x);

  // Gap cycles after a taken tone: two for the RL-SIG read, register and
  // write, one for the odd-tone write of a 2x HE-LTF
  always_comb begin
    if (hold) begin
      gap_cycles_next = gap_cycles;
    end else if (take && !discard && rmw_tone) begin
      gap_cycles_next = in_info.kind == KIND_RLSIG ? 2'd2 : 2'd1;
    end else if (gap_pending) begin
      gap_cycles_next = gap_cycles - 2'd1;
    end else begin
      gap_cycles_next = 2'd0;
    end
  end

  assign gap_pending = gap_cycles != 2'd0;
  assign gap_pending_next = gap_cycles_next != 2'd0;
  assign in_symbol_next = take ? (~discard & ~in_info.last & ~in_info.pkt_last) : in_symbol;
  assign full_idle = in_full & ~take;

  // A transfer fills the input register, so it clears front_wait and leaves
  // back_wait as the only source of the next hold
  (* keep *) logic front_wait_idle;

  assign front_wait_idle = in_symbol_next & ~full_idle & ~gap_pending_next & ~drain_now;
  assign hold_idle = front_wait_idle | back_wait;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  logic [4:0] gap_count_down;
  logic       gap_ok_idle;
  logic       gap_ok_moved;
  logic       admit_stay;
  logic       admit_moved;
  logic       space_idle;
  logic       space_moved;
  logic       rmw_idle;
  logic       rmw_moved;
  logic       rmw_wait_idle;
  logic       rmw_wait_moved;

  assign gap_count_down = (!hold && gap_left != 5'd0) ? gap_left - 5'd1 : gap_left;
  assign gap_ok_idle = gap_count_down == 5'd0 || (gap_count_down == 5'd1 && !hold_idle);
  assign gap_ok_moved = gap_count_down == 5'd0 || (gap_count_down == 5'd1 && !back_wait);

  function automatic logic admit(
    input logic  busy,
    input logic  at_first,
    input kind_t kind,
    input logic  enable,
    input logic  draining,
    input logic  free,
    input logic  gap,
    input logic  done
  );
    if (!busy) begin
      admit = enable;
    end else if (draining || !at_first) begin
      admit = 1'b1;
    end else if (kind == KIND_SIGA || kind == KIND_DATA) begin
      admit = free & gap;
    end else if (kind == KIND_HELTF) begin
      admit = done;
    end else begin
      admit = 1'b1;
    end
  endfunction

  assign admit_stay = admit(port_busy, port_count == 8'd0, port_kind, cfg.enable, drain_now, soft_free, gap_ok_idle,
                            fmt_done);
  assign admit_moved = admit(port_busy, port_last_tone, kind_after, cfg.enable, drain_now, soft_free, gap_ok_moved,
                             fmt_done);

  assign space_idle = ~full_idle | (~hold_idle & ~gap_pending_next);
  assign space_moved = ~back_wait & ~gap_pending_next;

  // A symbol's first tone waits until the last tone of an RL-SIG or 2x HE-LTF
  // symbol has left the input register and its gap cycle has passed, so that
  // fft_ready never drops inside the following data symbol
  assign rmw_idle = (full_idle & rmw_tone) | gap_pending_next;
  assign rmw_moved = port_rmw | gap_pending_next;

  // ---------------------------------------------------------------------------
  // Registered fft_ready
  // ---------------------------------------------------------------------------
  // The FFT port arrives late in the cycle. fft_valid, fft_first and fft_last
  // therefore only select between ready values formed from registers, and keep
  // stops synthesis from merging the port signals back into that logic.
  (* keep *) logic ready_idle;
  (* keep *) logic ready_moved;
  (* keep *) logic ready_moved_first;
  (* keep *) logic ready_moved_last;
  logic            ready_moved_port;
  logic            ready_next;

  // The wait after an RL-SIG or 2x HE-LTF symbol applies only inside an
  // accepted packet. A packet's first tone, a stray tone and a drained tone
  // start no symbol that the gap cycles could reach.
  assign rmw_wait_idle = port_busy & ~drain_now & rmw_idle & port_count == 8'd0;
  assign rmw_wait_moved = port_busy & ~drain_now & rmw_moved & port_last_tone;

  assign ready_idle = cfg_ready & space_idle & ~rmw_wait_idle & admit_stay;
  assign ready_moved_first = cfg_ready & space_moved;
  assign ready_moved = ready_moved_first & ~rmw_wait_moved & admit_moved;
  assign ready_moved_last = ready_moved_first & cfg.enable;

  assign ready_moved_port = fft_last ? ready_moved_last : (fft_first ? ready_moved_first : ready_moved);
  assign ready_next = transfer ? ready_moved_port : ready_idle;

  assign full_next = transfer | full_idle;
  assign front_wait = ~transfer & front_wait_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign fft_ready = ready_q & ~rst;

  // ---------------------------------------------------------------------------
  // Port sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      port_busy <= 1'b0;
      port_kind <= KIND_LLTF;
      port_siga <= 2'd0;
      port_count <= 8'd0;
      port_data_tone <= 8'd0;
      port_sym <= 7'd0;
      port_polarity <= POLARITY_SIGA0;
    end else if (transfer) begin
      port_busy <= ~fft_last & (fft_first | port_busy);
      if (fft_last) begin
        port_kind <= KIND_LLTF;
        port_count <= 8'd0;
      end else if (fft_first) begin
        port_kind <= KIND_LLTF;
        port_siga <= 2'd0;
        port_count <= 8'd1;
        port_data_tone <= 8'd1;
        port_sym <= 7'd0;
        port_polarity <= POLARITY_SIGA0;
      end else if (port_busy && port_last_tone) begin
        port_kind <= kind_after;
        port_count <= 8'd0;
        port_data_tone <= 8'd0;
        if (port_kind == KIND_SIGA) begin
          port_siga <= port_siga + 2'd1;
        end
        if (port_kind == KIND_DATA) begin
          port_sym <= port_sym + 7'd1;
        end
        if (port_kind == KIND_SIGA || port_kind == KIND_DATA) begin
          port_polarity <= {port_polarity[5:0], polarity_neg};
        end
      end else if (port_busy) begin
        port_count <= port_count + 8'd1;
        port_data_tone <= port_data_tone + {7'd0, ~port_pilot};
      end
    end
  end

  // Transfers with fft_first or fft_last, two cycles on, for the FFT-side
  // format flags, which must fall on time also through a hold
  logic boundary_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary_seen <= 1'b0;
      port_boundary <= 1'b0;
    end else begin
      boundary_seen <= transfer & (fft_first | fft_last);
      port_boundary <= boundary_seen;
    end
  end

  // Format latched while the HE-LTF waits for the SIG-A decision
  always_ff @(posedge clk) begin
    if (rst) begin
      fmt_ru106 <= 1'b0;
      fmt_ltf2x <= 1'b0;
    end else if (port_kind == KIND_HELTF && port_count == 8'd0 && fmt_done) begin
      fmt_ru106 <= fmt.ru106;
      fmt_ltf2x <= fmt.gi_ltf == 2'd1 || fmt.gi_ltf == 2'd2;
    end
  end

  // Unheld cycles since the last pilot of a SIG-A or data symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_left <= 5'd0;
    end else if (transfer && port_busy && !fft_first && port_last_pilot) begin
      gap_left <= 5'(ADMIT_GAP);
    end else begin
      gap_left <= gap_count_down;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register, running through the hold
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      in_full <= 1'b0;
    end else begin
      in_full <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      in_data <= fft_data;
      in_info <= fft_first ? port_info_first : port_info;
      in_stray <= ~port_busy & ~fft_first;
      in_pkt_first <= fft_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Take side
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_cycles <= 2'd0;
      in_symbol <= 1'b0;
      take_busy <= 1'b0;
      drain <= 1'b0;
    end else if (!hold) begin
      gap_cycles <= gap_cycles_next;
      in_symbol <= in_symbol_next;
      if (take && !in_stray) begin
        take_busy <= ~in_info.pkt_last;
      end
      if (take && (in_pkt_first || (in_info.pkt_last && !in_stray))) begin
        drain <= 1'b0;
      end else if (drain_start) begin
        drain <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
      pkt_start <= 1'b0;
      pkt_end <= 1'b0;
      pkt_restart <= 1'b0;
    end else if (!hold) begin
      tone_valid <= take & ~discard;
      pkt_start <= take & in_pkt_first;
      pkt_end <= take & in_info.pkt_last & ~in_stray;
      pkt_restart <= take & in_pkt_first & take_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && take) begin
      tone_info <= in_info;
      tone_data <= in_data;
    end
  end

  assign pkt_idle = ~port_busy & ~in_full;

  // ---------------------------------------------------------------------------
  // Every accepted tone is taken exactly once
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst && transfer) begin
      assert (!in_full || take)
        else $error("tone_in: tone accepted while the input register holds an untaken tone");
    end
  end

endmodule
