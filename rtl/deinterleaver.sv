// ============================================================================
// deinterleaver.sv
// Soft-bit banks, tone-order writes and code-order reads
// ============================================================================
module deinterleaver
  import ersu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  fmt_t        fmt,
  input  logic        pkt_restart,
  input  logic        llr_valid,
  input  tone_info_t  llr_info,
  input  logic [5:0]  llr0,
  input  logic [5:0]  llr1,
  output logic        soft_free,
  output logic        soft_e0_ce,
  output logic        soft_e0_we,
  output logic [5:0]  soft_e0_addr,
  output logic [27:0] soft_e0_wdata,
  input  logic [27:0] soft_e0_rdata,
  output logic        soft_o0_ce,
  output logic        soft_o0_we,
  output logic [5:0]  soft_o0_addr,
  output logic [27:0] soft_o0_wdata,
  input  logic [27:0] soft_o0_rdata,
  output logic        soft_e1_ce,
  output logic        soft_e1_we,
  output logic [5:0]  soft_e1_addr,
  output logic [27:0] soft_e1_wdata,
  input  logic [27:0] soft_e1_rdata,
  output logic        soft_o1_ce,
  output logic        soft_o1_we,
  output logic [5:0]  soft_o1_addr,
  output logic [27:0] soft_o1_wdata,
  input  logic [27:0] soft_o1_rdata,
  input  logic        step_need_a,
  input  logic        step_need_b,
  input  logic        vit_ready,
  output logic        step_issue,
  output logic        step_issue_siga,
  output logic        step_valid,
  output logic [5:0]  step_llr_a,
  output logic [5:0]  step_llr_b,
  output logic        step_first,
  output logic        step_last,
  output logic        step_siga
);

  // Memories are indexed as 2 * half + bank: e0, o0, e1, o1
  logic [3:0]        ram_ce;
  logic [3:0]        ram_we;
  logic [3:0][5:0]   ram_addr;
  logic [3:0][27:0]  ram_wdata;
  logic [3:0][27:0]  ram_rdata;

  assign soft_e0_ce    = ram_ce[0];
  assign soft_e0_we    = ram_we[0];
  assign soft_e0_addr  = ram_addr[0];
  assign soft_e0_wdata = ram_wdata[0];
  assign soft_o0_ce    = ram_ce[1];
  assign soft_o0_we    = ram_we[1];
  assign soft_o0_addr  = ram_addr[1];
  assign soft_o0_wdata = ram_wdata[1];
  assign soft_e1_ce    = ram_ce[2];
  assign soft_e1_we    = ram_we[2];
  assign soft_e1_addr  = ram_addr[2];
  assign soft_e1_wdata = ram_wdata[2];
  assign soft_o1_ce    = ram_ce[3];
  assign soft_o1_we    = ram_we[3];
  assign soft_o1_addr  = ram_addr[3];
  assign soft_o1_wdata = ram_wdata[3];
  assign ram_rdata[0]  = soft_e0_rdata;
  assign ram_rdata[1]  = soft_o0_rdata;
  assign ram_rdata[2]  = soft_e1_rdata;
  assign ram_rdata[3]  = soft_o1_rdata;

  // ===========================================================================
  // Restart of a given-up packet
  // ===========================================================================
  // The restart from tone_in is counted through the unheld cycles that a tone
  // takes from tone_valid to llr_valid (combiner 6, tracking and rotator 23,
  // demapper 7). It therefore arrives after the last LLR of the given-up
  // packet, in the slot of the new packet's first tone.
  localparam int RESTART_DELAY = 36;

  logic [5:0] restart_count;
  logic       restart;

  assign restart = !hold && restart_count == 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_count <= 6'd0;
    end else if (!hold) begin
      if (pkt_restart) begin
        restart_count <= 6'(RESTART_DELAY);
      end else if (restart_count != 6'd0) begin
        restart_count <= restart_count - 6'd1;
      end
    end
  end

  // ===========================================================================
  // Write side
  // ===========================================================================
  logic        in_siga;
  logic        in_half;
  logic        in_bank;
  logic        in_slot;
  logic [5:0]  in_address;
  logic        in_qpsk;
  logic [13:0] in_value;
  logic [12:0] in_bits;

  assign in_siga    = llr_info.kind == KIND_SIGA;
  assign in_half    = in_siga ? llr_info.siga[0] : llr_info.sym[0];
  assign in_bank    = llr_info.data_tone[0];
  assign in_slot    = llr_info.data_tone[1];
  assign in_address = llr_info.data_tone[7:2];
  assign in_qpsk    = !in_siga && fmt.mcs != 2'd0;
  assign in_value   = {in_qpsk, llr1, 1'b1, llr0};
  // The lane word without its flag bit, which is a constant 1 for a slot 0
  // lane; the flag is put back at the SRAM write, so no register holds it
  assign in_bits    = {in_qpsk, llr1, llr0};

  // Slot 0 of each bank waits here for slot 1 of the same word
  logic [1:0]       pending_valid;
  logic [1:0][12:0] pending_value;
  logic [1:0][5:0]  pending_address;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      pending_valid <= 2'b00;
    end else if (!hold && llr_valid) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (in_bank == 1'(bank)) begin
          pending_valid[bank] <= !in_slot && !llr_info.last;
        end else if (llr_info.last) begin
          pending_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && llr_valid && !in_slot) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (in_bank == 1'(bank)) begin
          pending_value[bank]   <= in_bits;
          pending_address[bank] <= in_address;
        end
      end
    end
  end

  // Word writes, one cycle after the tone
  logic [1:0]       write_ce;
  logic             write_half;
  logic [1:0][5:0]  write_address;
  // Word bits 27:7 and 5:0; bit 6, the slot 0 flag, is always 1
  logic [1:0][26:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ce <= 2'b00;
    end else if (!hold) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (in_bank == 1'(bank)) begin
          write_ce[bank] <= llr_valid && (in_slot || llr_info.last);
        end else begin
          write_ce[bank] <= llr_valid && llr_info.last && pending_valid[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && llr_valid) begin
      write_half <= in_half;
      for (int bank = 0; bank < 2; bank++) begin
        if (in_bank == 1'(bank)) begin
          write_address[bank] <= in_address;
          write_data[bank]    <= in_slot ? {in_value, pending_value[bank]} : {14'd0, in_bits};
        end else begin
          write_address[bank] <= pending_address[bank];
          write_data[bank]    <= {14'd0, pending_value[bank]};
        end
      end
    end
  end

  // ===========================================================================
  // Half bookkeeping
  // ===========================================================================
  // busy: a symbol is being written or still has reads to come. full: the
  // symbol is completely written and its read has not been issued. packet:
  // the half holds a symbol of the packet being written, which a restart
  // gives up.
  logic [1:0] busy;
  logic [1:0] full;
  logic [1:0] packet;
  logic [1:0] meta_siga;
  logic [1:0] meta_first;
  logic [1:0] meta_last;
  logic [1:0] meta_qpsk;
  logic [1:0] meta_dcm;
  logic [1:0] meta_ru106;
  logic       next_half;
  logic       data_started;
  logic       symbol_start;
  logic       symbol_end;

  assign symbol_start = !hold && llr_valid && llr_info.first;
  assign symbol_end   = !hold && llr_valid && llr_info.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_half    <= 1'b0;
      data_started <= 1'b0;
    end else begin
      if (symbol_start) begin
        next_half    <= !in_half;
        data_started <= !in_siga;
      end
      if ((symbol_end && llr_info.pkt_last) || restart) begin
        next_half <= 1'b0;
      end
    end
  end

  // HE-SIG-A symbol 0 opens a packet in half 0
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      packet <= 2'b00;
    end else if (symbol_end && llr_info.pkt_last) begin
      packet <= 2'b00;
    end else if (symbol_start) begin
      packet <= (in_siga && llr_info.siga == 2'd0) ? 2'b01 : packet | (in_half ? 2'b10 : 2'b01);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      meta_siga[in_half]  <= in_siga;
      meta_first[in_half] <= in_siga ? llr_info.siga == 2'd0 : !data_started;
      meta_qpsk[in_half]  <= in_qpsk;
      meta_dcm[in_half]   <= !in_siga && fmt.dcm;
      meta_ru106[in_half] <= !in_siga && fmt.ru106;
    end
    if (symbol_end) begin
      meta_last[in_half]  <= in_siga ? llr_info.siga == 2'd2 : llr_info.pkt_last;
    end
  end

  assign soft_free = !busy[next_half];

  // ===========================================================================
  // Read sequencer
  // ===========================================================================
  typedef struct packed {
    logic [4:0] column;
    logic [4:0] row;
    logic [8:0] position;
  } cursor_t;

  function automatic cursor_t advance_one(input cursor_t cursor, input logic [4:0] last_column,
                                          input logic [4:0] rows);
    cursor_t next;
    if (cursor.column == last_column) begin
      next.column   = 5'd0;
      next.row      = cursor.row + 5'd1;
      next.position = 9'(cursor.row) + 9'd1;
    end else begin
      next.column   = cursor.column + 5'd1;
      next.row      = cursor.row;
      next.position = cursor.position + 9'(rows);
    end
    return next;
  endfunction

  function automatic cursor_t advance_two(input cursor_t cursor, input logic [4:0] last_column,
                                          input logic [4:0] rows);
    cursor_t next;
    if (cursor.column == last_column) begin
      next.column   = 5'd1;
      next.row      = cursor.row + 5'd1;
      next.position = 9'(cursor.row) + 9'(rows) + 9'd1;
    end else if (cursor.column + 5'd1 == last_column) begin
      next.column   = 5'd0;
      next.row      = cursor.row + 5'd1;
      next.position = 9'(cursor.row) + 9'd1;
    end else begin
      next.column   = cursor.column + 5'd2;
      next.row      = cursor.row;
      next.position = cursor.position + {3'd0, rows, 1'b0};
    end
    return next;
  endfunction

  logic       enable;
  logic       read_half;
  logic       active;
  logic       second;
  logic       seq_half;
  logic       seq_siga;
  logic       seq_qpsk;
  logic       seq_first;
  logic       seq_last;
  logic [4:0] seq_last_column;
  logic [4:0] seq_rows;
  logic [4:0] seq_last_row;
  logic [4:0] seq_pair_step;
  logic       seq_short;
  logic [8:0] seq_steps_left;
  cursor_t    cursor_a;
  cursor_t    cursor_b;

  assign enable = vit_ready && !hold;

  // Symbol start and interleaver shape
  logic       start_siga;
  logic       start;
  logic [4:0] start_last_column;
  logic [4:0] start_rows;

  assign start_siga = meta_siga[read_half];
  assign start      = !restart && !active && full[read_half] && (!start_siga || full[1]);

  always_comb begin
    if (start_siga) begin
      start_last_column = 5'd12;
      start_rows        = 5'd4;
    end else if (meta_ru106[read_half]) begin
      start_last_column = 5'd16;
      start_rows        = meta_qpsk[read_half] && !meta_dcm[read_half] ? 5'd12 : 5'd6;
    end else begin
      start_last_column = meta_dcm[read_half] ? 5'd12 : 5'd25;
      start_rows        = meta_qpsk[read_half] ? 5'd18 : 5'd9;
    end
  end

  // Codeword end in the last data symbol, a x N_DBPS,SHORT steps for a
  // pre-FEC padding factor a of 1 to 3. The post-FEC padding is not read.
  logic [1:0] short_unit;
  logic [3:0] short_count;
  logic [8:0] short_steps;

  assign short_unit  = fmt.dcm ? 2'd1 : fmt.mcs + 2'd1;
  assign short_count = fmt.pad_factor * short_unit;
  assign short_steps = fmt.ru106 ? 9'(short_count) * 9'd12 : 9'(short_count) * 9'd30;

  // Coded bits k and k + 1 of the symbol, and the next step's cursors
  logic        both;
  logic        final_a;
  logic        final_b;
  cursor_t     next_cursor_a;
  cursor_t     next_cursor_b;
  logic [8:0]  position_a;
  logic [8:0]  position_b;
  logic [7:0]  tone_a;
  logic [7:0]  tone_b;
  logic        axis_a;
  logic        axis_b;
  logic [1:0]  ram_a;
  logic [1:0]  ram_b;
  logic        split;
  logic        issue_a_side;
  logic        issue_b_side;
  logic        advance;
  logic        done;

  assign both          = step_need_a && step_need_b;
  assign final_a       = cursor_a.column == seq_last_column && cursor_a.row == seq_last_row;
  assign final_b       = cursor_b.column == seq_last_column && cursor_b.row == seq_last_row;
  assign next_cursor_a = both ? advance_one(cursor_b, seq_last_column, seq_rows) : cursor_b;
  assign next_cursor_b = both ? advance_two(cursor_b, seq_last_column, seq_rows)
                              : advance_one(cursor_b, seq_last_column, seq_rows);
  assign position_a    = cursor_a.position;
  assign position_b    = step_need_a ? cursor_b.position : cursor_a.position;
  assign tone_a        = seq_qpsk ? position_a[8:1] : position_a[7:0];
  assign tone_b        = seq_qpsk ? position_b[8:1] : position_b[7:0];
  assign axis_a        = seq_qpsk && position_a[0];
  assign axis_b        = seq_qpsk && position_b[0];
  assign ram_a         = {seq_half, tone_a[0]};
  assign ram_b         = {seq_half, tone_b[0]};

  // Two LLRs in one bank take two cycles, lane a first
  assign split         = both && tone_a[0] == tone_b[0];
  assign issue_a_side  = !second;
  assign issue_b_side  = second || !split;
  assign advance       = active && issue_b_side;
  assign done          = advance && ((both ? final_b : final_a) || (seq_short && seq_steps_left == 9'd0));

  assign step_issue      = advance;
  assign step_issue_siga = seq_siga;

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      second    <= 1'b0;
      read_half <= 1'b0;
    end else begin
      if (enable) begin
        if (start) begin
          active <= 1'b1;
        end
        if (active) begin
          second <= !issue_b_side;
        end
        if (done) begin
          active    <= 1'b0;
          read_half <= !seq_siga && !seq_last && !seq_half;
        end
      end

      // A read of the given-up packet stops, and the next packet starts in
      // half 0. A read of the packet before it goes on.
      if (restart && active && packet[seq_half]) begin
        active <= 1'b0;
        second <= 1'b0;
      end
      if (restart && packet[read_half]) begin
        read_half <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (start) begin
        seq_half        <= read_half;
        seq_siga        <= start_siga;
        seq_qpsk        <= !start_siga && meta_qpsk[read_half];
        seq_first       <= meta_first[read_half];
        seq_last        <= meta_last[read_half];
        seq_last_column <= start_last_column;
        seq_rows        <= start_rows;
        seq_last_row    <= start_rows - 5'd1;
        seq_pair_step   <= 5'd0;
        seq_short       <= !start_siga && meta_last[read_half] && fmt.pad_factor != 2'd0;
        seq_steps_left  <= short_steps - 9'd1;
        cursor_a        <= '0;
        cursor_b.column   <= 5'd1;
        cursor_b.row      <= 5'd0;
        cursor_b.position <= 9'(start_rows);
      end else if (advance) begin
        seq_first      <= 1'b0;
        seq_pair_step  <= seq_pair_step + 5'd1;
        seq_steps_left <= seq_steps_left - 9'd1;
        cursor_a       <= next_cursor_a;
        cursor_b       <= next_cursor_b;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------
  // These hold the next read. A cycle with vit_ready low repeats the read of
  // the last enabled cycle, so that its data waits on rdata for the fetch.
  logic [3:0]      issue_ce;
  logic [3:0][5:0] issue_address;
  logic [3:0]      last_ce;
  logic [3:0][5:0] last_address;

  typedef struct packed {
    logic       lane_a;
    logic       lane_b;
    logic       pair;
    logic [1:0] ram_a;
    logic [1:0] ram_b;
    logic       slot_a;
    logic       slot_b;
    logic       axis_a;
    logic       axis_b;
    logic       pair_slot;
    logic       split_first;
    logic       split_second;
    logic       first;
    logic       last;
    logic       siga;
    logic [1:0] free;
  } lanes_t;

  lanes_t issue_lanes;
  lanes_t next_lanes;
  logic [3:0]      next_ce;
  logic [3:0][5:0] next_address;

  always_comb begin
    next_lanes              = '0;
    next_lanes.lane_a       = active && issue_a_side && step_need_a;
    next_lanes.lane_b       = active && issue_b_side && step_need_b;
    next_lanes.pair         = active && seq_siga;
    next_lanes.ram_a        = ram_a;
    next_lanes.ram_b        = ram_b;
    next_lanes.slot_a       = tone_a[1];
    next_lanes.slot_b       = tone_b[1];
    next_lanes.axis_a       = axis_a;
    next_lanes.axis_b       = axis_b;
    next_lanes.pair_slot    = seq_pair_step[0];
    next_lanes.split_first  = active && !issue_b_side;
    next_lanes.split_second = active && second;
    next_lanes.first        = seq_first;
    next_lanes.last         = seq_last && done;
    next_lanes.siga         = seq_siga;
    next_lanes.free         = done ? (seq_siga ? 2'b11 : (seq_half ? 2'b10 : 2'b01)) : 2'b00;

    next_ce      = '0;
    next_address = issue_address;
    if (next_lanes.pair) begin
      next_ce[2]      = issue_a_side;
      next_ce[3]      = issue_b_side;
      next_address[2] = {2'b00, seq_pair_step[4:1]};
      next_address[3] = {2'b00, seq_pair_step[4:1]};
    end
    if (next_lanes.lane_a) begin
      next_ce[ram_a]      = 1'b1;
      next_address[ram_a] = tone_a[7:2];
    end
    if (next_lanes.lane_b) begin
      next_ce[ram_b]      = 1'b1;
      next_address[ram_b] = tone_b[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ce    <= '0;
      issue_lanes <= '0;
      last_ce     <= '0;
    end else if (enable) begin
      issue_ce    <= next_ce;
      issue_lanes <= next_lanes;
      last_ce     <= issue_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      issue_address <= next_address;
      last_address  <= issue_address;
    end
  end

  // ===========================================================================
  // Memory ports
  // ===========================================================================
  logic [3:0]      read_ce;
  logic [3:0][5:0] read_address;
  logic [3:0]      write_ram;
  logic [1:0][27:0] write_word;

  // The slot 0 flag goes back in at bit 6
  for (genvar bank = 0; bank < 2; bank++) begin : g_write_word
    assign write_word[bank] = {write_data[bank][26:6], 1'b1, write_data[bank][5:0]};
  end

  assign read_ce      = vit_ready ? issue_ce : last_ce;
  assign read_address = vit_ready ? issue_address : last_address;
  assign write_ram    = write_half ? {write_ce, 2'b00} : {2'b00, write_ce};

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ram_ce[ram]    = write_ram[ram] || read_ce[ram];
      ram_we[ram]    = write_ram[ram];
      ram_addr[ram]  = write_ram[ram] ? write_address[ram % 2] : read_address[ram];
      ram_wdata[ram] = write_word[ram % 2];
    end
  end

  // ===========================================================================
  // Fetch and lane extraction
  // ===========================================================================
  lanes_t fetch_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_lanes <= '0;
    end else if (enable) begin
      fetch_lanes <= issue_lanes;
    end
  end

  logic [13:0] slot_a;
  logic [13:0] slot_b;
  logic [13:0] slot_a1;
  logic [13:0] slot_b1;
  logic [5:0]  value_a;
  logic [5:0]  value_b;
  logic        present_a;
  logic        present_b;

  logic [27:0] word_a;
  logic [27:0] word_b;
  assign word_a = ram_rdata[fetch_lanes.ram_a];
  assign word_b = ram_rdata[fetch_lanes.ram_b];
  assign slot_a    = fetch_lanes.slot_a ? word_a[27:14] : word_a[13:0];
  assign slot_b    = fetch_lanes.slot_b ? word_b[27:14] : word_b[13:0];
  assign slot_a1   = fetch_lanes.pair_slot ? ram_rdata[2][27:14] : ram_rdata[2][13:0];
  assign slot_b1   = fetch_lanes.pair_slot ? ram_rdata[3][27:14] : ram_rdata[3][13:0];
  assign value_a   = fetch_lanes.axis_a ? slot_a[12:7] : slot_a[5:0];
  assign value_b   = fetch_lanes.axis_b ? slot_b[12:7] : slot_b[5:0];
  assign present_a = fetch_lanes.axis_a ? slot_a[13] : slot_a[6];
  assign present_b = fetch_lanes.axis_b ? slot_b[13] : slot_b[6];

  lanes_t     lane_ctrl;
  logic [5:0] lane_a;
  logic [5:0] lane_b;
  logic [5:0] lane_a1;
  logic [5:0] lane_b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ctrl <= '0;
    end else if (enable) begin
      lane_ctrl <= fetch_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && fetch_lanes.lane_a) begin
      lane_a  <= value_a;
      lane_a1 <= fetch_lanes.pair ? slot_a1[5:0] : 6'd0;
    end
    if (enable && fetch_lanes.lane_b) begin
      lane_b  <= value_b;
      lane_b1 <= fetch_lanes.pair ? slot_b1[5:0] : 6'd0;
    end
  end

  // The fetch of the last read of a symbol frees its half, and a restart
  // frees the halves of the given-up packet
  logic [1:0] busy_clear;
  logic [1:0] full_clear;

  assign busy_clear = (enable ? fetch_lanes.free : 2'b00) | (restart ? packet : 2'b00);
  assign full_clear = (enable ? next_lanes.free : 2'b00) | (restart ? packet : 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
      full <= 2'b00;
    end else begin
      busy <= busy & ~busy_clear;
      full <= full & ~full_clear;
      if (symbol_start) begin
        busy[in_half] <= 1'b1;
      end
      if (symbol_end) begin
        full[in_half] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Step output
  // ===========================================================================
  logic signed [6:0]  total_a;
  logic signed [6:0]  total_b;
  logic [5:0]         sum_a;
  logic [5:0]         sum_b;
  logic [5:0]         held_a;

  assign total_a = 7'(signed'(lane_a)) + 7'(signed'(lane_a1));
  assign total_b = 7'(signed'(lane_b)) + 7'(signed'(lane_b1));
  assign sum_a   = 6'(round_sat(48'(total_a), 0, LLR_W));
  assign sum_b   = 6'(round_sat(48'(total_b), 0, LLR_W));

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (enable) begin
      step_valid <= (lane_ctrl.lane_a || lane_ctrl.lane_b) && !lane_ctrl.split_first;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && lane_ctrl.split_first) begin
      held_a <= sum_a;
    end
    if (enable && (lane_ctrl.lane_a || lane_ctrl.lane_b) && !lane_ctrl.split_first) begin
      step_llr_a <= lane_ctrl.split_second ? held_a : sum_a;
      step_llr_b <= sum_b;
      step_first <= lane_ctrl.first;
      step_last  <= lane_ctrl.last;
      step_siga  <= lane_ctrl.siga;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  soft_ram_one_access: assert property (@(posedge clk) disable iff (rst) hold || (write_ram & read_ce) == 4'd0)
    else $error("soft_ram read and write in one cycle");

  restart_slot: assert property (@(posedge clk) disable iff (rst) !restart || !llr_valid)
    else $error("restart met an LLR, so the front-end delay is wrong");

  soft_half_in_use: assert property (@(posedge clk) disable iff (rst) !symbol_start || !busy[in_half])
    else $error("symbol written to a busy soft_ram half");

  soft_llr_written: assert property (@(posedge clk) disable iff (rst)
                                     !enable ||
                                     (!fetch_lanes.lane_a || present_a && (!fetch_lanes.pair || slot_a1[6])) &&
                                     (!fetch_lanes.lane_b || present_b && (!fetch_lanes.pair || slot_b1[6])))
    else $error("soft_ram read of an LLR that was not written");

endmodule
