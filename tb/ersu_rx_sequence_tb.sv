// ============================================================================
// ersu_rx_sequence_tb.sv
// Restarts, drains and holds at packet ends
// ============================================================================
`timescale 1ps / 1ps

module ersu_rx_sequence_tb;

  localparam int TONE_LINES       = 65536;
  localparam int BYTE_LINES       = 16384;
  localparam int PLAN_LINES       = 64;
  localparam int STATUS_WORDS     = 9;
  localparam int SYMBOL_GAP       = 12;
  localparam int RLSIG_SYMBOL     = 2;
  localparam int SIGA_SYMBOL      = 3;
  localparam int SIGA_LAST        = 6;
  localparam int HELTF_SYMBOL     = 7;
  localparam int FLAG_CYCLES      = 2;
  localparam int QUIET_NONE       = 0;
  localparam int QUIET_AFTER_LAST = 1;
  localparam int QUIET_SIGA       = 2;
  localparam int BYTES_IDLE       = 200;
  localparam int DRAIN_CYCLES     = 400;
  localparam int IDLE_LIMIT       = 20000;
  localparam int LAST_BYTE_BOUND  = 2100;
  localparam int STATUS_SETTLE    = 40;
  localparam int RING_TIMEOUT     = 200;
  localparam int CORE_PERIOD_PS   = 941;
  localparam int RING_HALF_PS     = 5000;
  localparam int RING_PHASE_PS    = 3217;

  localparam logic [7:0] REG_LLR        = 8'h02;
  localparam logic [7:0] REG_GAIN_FLOOR = 8'h03;
  localparam logic [7:0] REG_STATUS     = 8'h10;
  localparam logic [7:0] HEAD_WRITE     = 8'h40;
  localparam logic [7:0] HEAD_READ      = 8'h80;
  localparam logic [7:0] HEAD_REPLY     = 8'hC0;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        fft_valid = 1'b0;
  logic        fft_ready;
  logic [95:0] fft_data = '0;
  logic [7:0]  fft_index = '0;
  logic        fft_first = 1'b0;
  logic        fft_last = 1'b0;
  logic        fft_fmt_valid;
  logic        fft_fmt_drop;
  logic        fft_fmt_ru106;
  logic [1:0]  fft_fmt_gi_ltf;
  logic [7:0]  mac_tdata;
  logic        mac_tvalid;
  logic        mac_tready = 1'b1;
  logic        mac_tlast;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ersu_rx dut (.*);

  // ---------------------------------------------------------------------------
  // Failure
  // ---------------------------------------------------------------------------
  string test_name = "restart_siga1";
  int    cycle = 0;

  // The process that calls fail runs on to the end of its time step, so only
  // the first failure is reported
  bit    failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("sequence: %s FAIL: %s (core cycle %0d)", test_name, message, cycle);
      $display("SEQUENCE FAIL %s", test_name);
    end
    failed = 1'b1;
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  // A plan line per packet, in the order of fft_first: MAC stall length and
  // offset from the transfer with fft_last (-1 for the cycle before it), the
  // cycles for which the last data symbol is held back after its admission,
  // the expected outcome, a wait for the previous packets' bytes, and LLR and
  // GAIN_FLOOR written at the first tone of a symbol, and the FFT's idle cycles
  // before the packet when longer than the 12-cycle gap
  typedef struct packed {
    logic [15:0] gap;
    logic [3:0]  spare;
    logic [15:0] gain_floor;
    logic [3:0]  llr;
    logic [3:0]  write_symbol;
    logic [1:0]  spare_flags;
    logic        wait_bytes;
    logic        accepted;
    logic [7:0]  last_delay;
    logic [7:0]  stall_offset;
    logic [15:0] stall_length;
  } plan_t;

  logic [107:0] tone_file [TONE_LINES];
  logic [11:0]  byte_file [BYTE_LINES];
  logic [11:0]  partial_file [BYTE_LINES];
  logic [16:0]  status_file [STATUS_WORDS];
  plan_t        plan_file [PLAN_LINES];
  bit           in_last_symbol [TONE_LINES];
  int           tone_count = -1;
  int           byte_count = -1;
  int           partial_count = -1;
  int           plan_count = -1;
  int           frames_expected = 0;
  bit           stalls_planned = 1'b0;

  task automatic load_case(input string prefix);
    bit last_seen;
    for (int i = 0; i < TONE_LINES; i++) begin
      tone_file[i] = '0;
    end
    for (int i = 0; i < BYTE_LINES; i++) begin
      byte_file[i] = '0;
      partial_file[i] = '0;
    end
    for (int i = 0; i < STATUS_WORDS; i++) begin
      status_file[i] = 17'h10000;
    end
    for (int i = 0; i < PLAN_LINES; i++) begin
      plan_file[i] = '0;
    end
    $readmemh({prefix, ".tones.hex"}, tone_file);
    $readmemh({prefix, ".bytes.hex"}, byte_file);
    $readmemh({prefix, ".partial.hex"}, partial_file);
    $readmemh({prefix, ".status.hex"}, status_file);
    $readmemh({prefix, ".packets.hex"}, plan_file);

    for (int i = 0; i < TONE_LINES && tone_count < 0; i++) begin
      if (tone_file[i][107]) begin
        tone_count = i;
      end
    end
    for (int i = 0; i < BYTE_LINES && byte_count < 0; i++) begin
      if (byte_file[i][11]) begin
        byte_count = i;
      end else if (byte_file[i][8]) begin
        frames_expected++;
      end
    end
    for (int i = 0; i < BYTE_LINES && partial_count < 0; i++) begin
      if (partial_file[i][11]) begin
        partial_count = i;
      end
    end
    for (int i = 0; i < PLAN_LINES && plan_count < 0; i++) begin
      if (plan_file[i] == '1) begin
        plan_count = i;
      end else if (plan_file[i].stall_length != 0) begin
        stalls_planned = 1'b1;
      end
    end
    if (tone_count <= 0 || !tone_file[0][104] || byte_count < 0 || partial_count < 0 || plan_count <= 0
        || status_file[STATUS_WORDS - 1][16]) begin
      fail({prefix, " is missing, empty or without its end lines"});
    end

    // lines of a symbol that ends with fft_last
    last_seen = 1'b0;
    for (int i = tone_count - 1; i >= 0; i--) begin
      if (tone_file[i][105]) begin
        last_seen = 1'b1;
      end else if (tone_file[i][106]) begin
        last_seen = 1'b0;
      end
      in_last_symbol[i] = last_seen;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------
  logic [31:0] ring_requests [$];
  logic [31:0] ring_pending [$];
  logic [31:0] ring_frame = '0;
  logic [15:0] ring_value = '0;
  int          ring_beat = 0;
  int          ring_out_beat = 0;
  int          ring_replies = 0;
  int          ring_sent = 0;

  // Frames leave with one idle beat between them
  always @(posedge clk_ring) begin : ring_driver
    if (ring_beat == 0 && ring_requests.size() > 0) begin
      ring_frame = ring_requests.pop_front();
      ring_pending.push_back(ring_frame);
      ring_sent++;
      ring_beat = 5;
    end
    ring_in_valid <= ring_beat > 1;
    ring_in_data <= ring_beat > 1 ? ring_frame[8 * (ring_beat - 2) +: 8] : 8'h00;
    if (ring_beat > 0) begin
      ring_beat--;
    end
  end

  always @(posedge clk_ring) begin : ring_monitor
    logic [31:0] reply;
    logic [31:0] request;
    if (ring_out_valid) begin
      reply = {reply[23:0], ring_out_data};
      ring_out_beat++;
      if (ring_out_beat == 4) begin
        ring_out_beat = 0;
        if (ring_pending.size() == 0) begin
          fail($sformatf("ring frame %08h without a request", reply));
        end
        request = ring_pending.pop_front();
        if (reply[31:24] !== HEAD_REPLY || reply[23:16] !== request[23:16]
            || (request[31:24] == HEAD_WRITE && reply[15:0] !== request[15:0])) begin
          fail($sformatf("ring reply %08h to the frame %08h", reply, request));
        end
        ring_value = reply[15:0];
        ring_replies++;
      end
    end else begin
      ring_out_beat = 0;
    end
  end

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int target;
    int waited;
    while (ring_requests.size() > 0 || ring_replies < ring_sent) begin
      @(negedge clk_ring);
    end
    target = ring_replies + 1;
    ring_requests.push_back({HEAD_READ, address, 16'h0000});
    waited = 0;
    while (ring_replies < target) begin
      @(negedge clk_ring);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no reply to the read of register %02h", address));
      end
    end
    value = ring_value;
  endtask

  // ---------------------------------------------------------------------------
  // Port state
  // ---------------------------------------------------------------------------
  bit          running = 1'b0;
  int          tone_pointer = 0;
  int          transfers = 0;
  int          gap_left = 0;
  int          packet_index = -1;
  plan_t       plan = '0;
  bit          packet_open = 1'b0;
  int          packet_symbol = 0;
  int          symbol_tone = 0;
  int          drained_tones = 0;
  int          stray_tones = 0;
  int          restarts = 0;
  bit          format_seen = 1'b0;
  bit          accepted = 1'b0;
  bit          draining = 1'b0;
  bit          ltf_2x = 1'b0;
  int          accepted_ended = 0;
  int          quiet_before_packet = 0;

  // format flags after fft_last
  bit          last_armed = 1'b0;
  int          since_last = 0;
  int          last_packet = 0;
  bit          last_accepted = 1'b0;
  int          quiet_kind = QUIET_NONE;

  // MAC side
  bit          partial_open = 1'b0;
  int          partial_taken = 0;
  int          byte_pointer = 0;
  int          frames_out = 0;
  bit          mac_waiting = 1'b0;
  logic [8:0]  mac_held = '0;
  bit          valid_before = 1'b0;
  int          stall_wait = 0;
  int          stall_left = 0;
  int          stall_length = 0;
  bit          stall_byte_seen = 1'b0;
  int          stalls_done = 0;
  int          stalls_with_bytes = 0;
  bit          before_last_started = 1'b0;
  int          predicted_last = 0;
  int          aligned_stalls = 0;
  int          holds_from_next = 0;
  int          idle_cycles = 0;
  int          admitted_cycles = 0;
  int          progress_seen = 0;

  // last bytes due, one entry per accepted packet that has ended
  int          due_packet [$];
  int          due_cycle [$];
  int          due_stalls [$];
  int          mac_stalled = 0;
  int          last_byte_worst = 0;

  function automatic string symbol_name(input int symbol);
    case (symbol)
      0:          return "L-LTF";
      1:          return "L-SIG";
      2:          return "RL-SIG";
      3, 4, 5, 6: return $sformatf("HE-SIG-A symbol %0d", symbol - 3);
      7:          return "HE-LTF";
      default:    return $sformatf("data symbol %0d", symbol - 8);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Format flags: held from the decision through T + 2 after the transfer with
  // fft_last in cycle T, low from T + 3 until the next packet's decision, and
  // low during every HE-SIG-A
  // ---------------------------------------------------------------------------
  task automatic check_flags();
    if (fft_fmt_valid && fft_fmt_drop) begin
      fail("fft_fmt_valid and fft_fmt_drop are both high");
    end
    if (packet_open && format_seen && (fft_fmt_valid != accepted || fft_fmt_drop != !accepted)) begin
      fail($sformatf("fft_fmt_valid or fft_fmt_drop of packet %0d changed before its transfer with fft_last",
                     packet_index + 1));
    end
    if (last_armed) begin
      since_last++;
      if (since_last <= FLAG_CYCLES && (last_accepted ? !fft_fmt_valid : !fft_fmt_drop)) begin
        fail($sformatf("%s of packet %0d low in cycle T+%0d after its transfer with fft_last in cycle T",
                       last_accepted ? "fft_fmt_valid" : "fft_fmt_drop", last_packet + 1, since_last));
      end
      if (since_last == FLAG_CYCLES + 1) begin
        quiet_kind = QUIET_AFTER_LAST;
      end
    end
    if (quiet_kind != QUIET_NONE && (fft_fmt_valid || fft_fmt_drop)) begin
      if (quiet_kind == QUIET_AFTER_LAST) begin
        fail($sformatf("%s high in cycle T+%0d after the transfer with fft_last of packet %0d in cycle T",
                       fft_fmt_valid ? "fft_fmt_valid" : "fft_fmt_drop", since_last, last_packet + 1));
      end
      fail($sformatf("%s high during HE-SIG-A of packet %0d", fft_fmt_valid ? "fft_fmt_valid" : "fft_fmt_drop",
                     packet_index + 1));
    end
  endtask

  // ---------------------------------------------------------------------------
  // fft_ready without a hold. A run without MAC stalls has no hold, because the
  // FFT is dry only between symbols and after a packet is given up, and the
  // input register is then empty. fft_ready may be low only where the interface
  // lets it: the first tone of a HE-SIG-A, HE-LTF or data symbol, the RL-SIG
  // and the tones of a 2x HE-LTF, none of them during a drain.
  // ---------------------------------------------------------------------------
  task automatic check_ready(input logic [107:0] line);
    bit allowed;
    allowed = 1'b0;
    if (!line[104] && packet_open && !draining) begin
      allowed = (symbol_tone == 0 && packet_symbol >= SIGA_SYMBOL) || packet_symbol == RLSIG_SYMBOL
                || (packet_symbol == HELTF_SYMBOL && ltf_2x);
    end
    if (allowed) begin
      return;
    end
    if (line[104]) begin
      fail($sformatf("fft_ready low at the first tone of packet %0d", packet_index + 2));
    end else if (!packet_open) begin
      fail($sformatf("fft_ready low at stray tone %0d after packet %0d", stray_tones + 1, packet_index + 1));
    end else if (draining) begin
      fail($sformatf("fft_ready low at drained tone %0d after HE-SIG-A of packet %0d (tone %0d of its %s)",
                     drained_tones + 1, packet_index + 1, symbol_tone, symbol_name(packet_symbol)));
    end else begin
      fail($sformatf("fft_ready low at tone %0d of the %s of packet %0d, where no rule allows it", symbol_tone,
                     symbol_name(packet_symbol), packet_index + 1));
    end
  endtask

  // ---------------------------------------------------------------------------
  // FFT transfer
  // ---------------------------------------------------------------------------
  task automatic take_tone(input logic [107:0] line);
    if (line[104]) begin
      if (packet_open) begin
        restarts++;
      end
      packet_index++;
      if (packet_index >= plan_count) begin
        fail($sformatf("packet %0d has no plan line", packet_index + 1));
      end
      plan = plan_file[packet_index];
      packet_open = 1'b1;
      packet_symbol = 0;
      symbol_tone = 0;
      format_seen = 1'b0;
      draining = 1'b0;
      ltf_2x = 1'b0;
      before_last_started = 1'b0;
      quiet_before_packet = 0;
    end
    if (!packet_open) begin
      stray_tones++;
    end

    if (packet_open && symbol_tone == 0) begin
      if (packet_symbol == SIGA_SYMBOL) begin
        last_armed = 1'b0;
        quiet_kind = QUIET_SIGA;
      end
      if (packet_symbol == HELTF_SYMBOL) begin
        if (fft_fmt_valid == fft_fmt_drop) begin
          fail($sformatf("one of fft_fmt_valid and fft_fmt_drop must be high at the first HE-LTF tone of packet %0d",
                         packet_index + 1));
        end
        if (fft_fmt_valid != plan.accepted) begin
          fail($sformatf("packet %0d is %s, the model %s it", packet_index + 1, fft_fmt_valid ? "accepted" : "dropped",
                         plan.accepted ? "accepts" : "drops"));
        end
        if (fft_fmt_valid && fft_fmt_ru106 != ($signed(line[103:96]) > 0)) begin
          fail($sformatf("fft_fmt_ru106 is %0b but the HE-LTF starts at tone %0d", fft_fmt_ru106,
                         $signed(line[103:96])));
        end
        format_seen = 1'b1;
        accepted = fft_fmt_valid;
        draining = fft_fmt_drop;
        ltf_2x = fft_fmt_valid && fft_fmt_gi_ltf inside {2'd1, 2'd2};
      end
      if (plan.write_symbol != 0 && packet_symbol == plan.write_symbol) begin
        ring_requests.push_back({HEAD_WRITE, REG_LLR, 12'h000, plan.llr});
        ring_requests.push_back({HEAD_WRITE, REG_GAIN_FLOOR, plan.gain_floor});
      end
    end
    if (draining) begin
      drained_tones++;
    end

    symbol_tone++;
    if (line[106]) begin
      if (packet_open && packet_symbol == SIGA_LAST) begin
        quiet_kind = QUIET_NONE;
      end
      packet_symbol++;
      symbol_tone = 0;
      gap_left = SYMBOL_GAP;
      admitted_cycles = 0;
    end
    if (line[105]) begin
      if (!format_seen) begin
        fail($sformatf("packet %0d ended before its HE-LTF", packet_index + 1));
      end
      packet_open = 1'b0;
      last_armed = 1'b1;
      since_last = 0;
      last_packet = packet_index;
      last_accepted = accepted;
      if (accepted) begin
        accepted_ended++;
        due_packet.push_back(packet_index);
        due_cycle.push_back(cycle);
        due_stalls.push_back(mac_stalled);
      end
      if (packet_index + 1 < plan_count && int'(plan_file[packet_index + 1].gap) > gap_left) begin
        gap_left = int'(plan_file[packet_index + 1].gap);
      end
      if ($signed(plan.stall_offset) > 0) begin
        stall_wait = int'($signed(plan.stall_offset));
        stall_length = int'(plan.stall_length);
      end
      if (before_last_started && cycle == predicted_last) begin
        aligned_stalls++;
        if (mac_tvalid || valid_before) begin
          holds_from_next++;
        end
      end
    end
    tone_pointer++;
    transfers++;
  endtask

  // Cycles since the transfer with fft_last of the oldest packet whose last
  // byte is due, without the cycles with mac_tready low
  function automatic int last_byte_age();
    return cycle - due_cycle[0] - (mac_stalled - due_stalls[0]);
  endfunction

  // ---------------------------------------------------------------------------
  // MAC byte. Bytes of a given-up packet that left before its restart must
  // be its own and end with mac_tlast.
  // ---------------------------------------------------------------------------
  task automatic take_byte();
    logic [8:0] expected;
    if (partial_open) begin
      if (partial_taken < partial_count && mac_tdata == partial_file[partial_taken][7:0]) begin
        partial_taken++;
        if (mac_tlast) begin
          partial_open = 1'b0;
        end
        return;
      end
      if (partial_taken > 0 && {mac_tlast, mac_tdata} == byte_file[0][8:0]) begin
        fail($sformatf("no mac_tlast on the %0d bytes of the given-up packet, the next packet's bytes follow",
                       partial_taken));
      end
      if (partial_taken > 0) begin
        fail($sformatf("byte %0d of the given-up packet is %02h with tlast %0b, its own byte is %02h",
                       partial_taken, mac_tdata, mac_tlast, partial_file[partial_taken][7:0]));
      end
      partial_open = 1'b0;
    end
    if (byte_pointer >= byte_count) begin
      fail($sformatf("byte %02h with tlast %0b beyond the %0d expected bytes", mac_tdata, mac_tlast, byte_count));
    end
    expected = byte_file[byte_pointer][8:0];
    if ({mac_tlast, mac_tdata} != expected) begin
      fail($sformatf("byte %0d is %02h with tlast %0b, expected %02h with tlast %0b", byte_pointer, mac_tdata,
                     mac_tlast, expected[7:0], expected[8]));
    end
    if (mac_tlast) begin
      frames_out++;
      if (due_cycle.size() > 0) begin
        if (last_byte_age() > last_byte_worst) begin
          last_byte_worst = last_byte_age();
        end
        void'(due_packet.pop_front());
        void'(due_cycle.pop_front());
        void'(due_stalls.pop_front());
      end
    end
    byte_pointer++;
  endtask

  // ---------------------------------------------------------------------------
  // Port driver: checks of the cycle that ends at this edge, then the drives of
  // the next cycle
  // ---------------------------------------------------------------------------
  always @(posedge clk_core) begin : port_driver
    logic [107:0] line;
    logic         offer;
    logic         ready;
    int           progress;

    cycle++;
    line = tone_file[tone_pointer];
    if (running) begin
      if (!mac_tready) begin
        mac_stalled++;
      end
      check_flags();
      if (!stalls_planned && fft_valid && !fft_ready && transfers > 0) begin
        check_ready(line);
      end

      if (mac_waiting && (!mac_tvalid || {mac_tlast, mac_tdata} != mac_held)) begin
        fail("mac_tvalid fell or the byte changed while it waited for mac_tready");
      end
      if (mac_tvalid && mac_tready) begin
        take_byte();
      end
      mac_waiting = mac_tvalid && !mac_tready;
      mac_held = {mac_tlast, mac_tdata};

      if (fft_valid && fft_ready) begin
        take_tone(line);
      end
      valid_before = mac_tvalid;

      if (due_cycle.size() > 0 && last_byte_age() > LAST_BYTE_BOUND) begin
        fail($sformatf("no last byte of packet %0d within %0d cycles of its transfer with fft_last in cycle %0d",
                       due_packet[0] + 1, LAST_BYTE_BOUND, due_cycle[0]));
      end

      progress = tone_pointer + byte_pointer + partial_taken;
      idle_cycles = progress == progress_seen ? idle_cycles + 1 : 0;
      progress_seen = progress;
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles, fft_ready %0b at tone %0d of the %s of packet %0d, byte %0d of %0d",
                       IDLE_LIMIT, fft_ready, symbol_tone, symbol_name(packet_symbol),
                       packet_index + (tone_file[tone_pointer][104] ? 2 : 1), byte_pointer, byte_count));
      end
    end

    // next tone offer
    offer = 1'b0;
    line = tone_file[tone_pointer];
    if (running && tone_pointer < tone_count) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (line[104] && plan_file[packet_index + 1].wait_bytes
                   && (frames_out < accepted_ended || quiet_before_packet < BYTES_IDLE)) begin
        quiet_before_packet = frames_out < accepted_ended ? 0 : quiet_before_packet + 1;
      end else if (packet_open && packet_symbol == HELTF_SYMBOL && symbol_tone == 0
                   && !(fft_fmt_valid || fft_fmt_drop)) begin
        offer = 1'b0;
      end else if (packet_open && packet_symbol > HELTF_SYMBOL && symbol_tone == 0 && in_last_symbol[tone_pointer]
                   && admitted_cycles < int'(plan.last_delay)) begin
        admitted_cycles = fft_ready ? admitted_cycles + 1 : 0;
      end else begin
        offer = 1'b1;
      end
    end
    fft_valid <= offer;
    fft_data <= line[95:0];
    fft_index <= line[103:96];
    fft_first <= line[104];
    fft_last <= line[105];

    // A stall from the cycle before the transfer with fft_last starts with the
    // offer of the tone before the last one
    if (offer && packet_open && !before_last_started && !line[105] && tone_file[tone_pointer + 1][105]
        && $signed(plan.stall_offset) < 0) begin
      before_last_started = 1'b1;
      predicted_last = cycle + 2;
      stall_left = int'(plan.stall_length);
      stall_byte_seen = 1'b0;
    end

    // next mac_tready
    if (stall_wait > 0) begin
      stall_wait--;
      if (stall_wait == 0) begin
        stall_left = stall_length;
        stall_byte_seen = 1'b0;
      end
    end
    ready = 1'b1;
    if (stall_left > 0) begin
      ready = 1'b0;
      stall_byte_seen |= mac_tvalid;
      stall_left--;
      if (stall_left == 0) begin
        stalls_done++;
        stalls_with_bytes += int'(stall_byte_seen);
      end
    end
    mac_tready <= ready;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin : run_sequence
    string       case_dir;
    logic [15:0] value;

    case_dir = "build/sequence/cases/";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    load_case({case_dir, test_name});
    partial_open = partial_count > 0;

    // clocks, asynchronous to each other
    fork
      forever begin
        #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) * 1ps) clk_core = 1'b1;
        #((CORE_PERIOD_PS / 2) * 1ps) clk_core = 1'b0;
      end
      begin
        #(RING_PHASE_PS * 1ps);
        forever begin
          #(RING_HALF_PS * 1ps) clk_ring = 1'b1;
          #(RING_HALF_PS * 1ps) clk_ring = 1'b0;
        end
      end
    join_none

    // both resets, then traffic from the first cycle out of reset
    repeat (6) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);
    running = 1'b1;

    while (tone_pointer < tone_count || byte_pointer < byte_count || partial_open) begin
      @(negedge clk_core);
    end
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    while (ring_requests.size() > 0 || ring_replies < ring_sent) begin
      @(negedge clk_ring);
    end

    if (frames_out != frames_expected) begin
      fail($sformatf("%0d packets ended with mac_tlast, %0d expected", frames_out, frames_expected));
    end
    if (packet_index + 1 != plan_count) begin
      fail($sformatf("%0d packets sent, the plan has %0d", packet_index + 1, plan_count));
    end
    // flags_hold moves the last symbol against the decoder's output, so only
    // some of its stalls find a byte waiting
    if (test_name == "flags_hold" ? stalls_with_bytes == 0 : stalls_done != stalls_with_bytes) begin
      fail($sformatf("bytes waited in %0d of %0d MAC stalls", stalls_with_bytes, stalls_done));
    end
    if (aligned_stalls > 0 && holds_from_next == 0) begin
      fail($sformatf("no byte waited at T-1 in %0d packets, so no hold started at T+1", aligned_stalls));
    end

    repeat (STATUS_SETTLE) @(negedge clk_ring);
    for (int i = 0; i < STATUS_WORDS; i++) begin
      ring_read(REG_STATUS + 8'(i), value);
      if (value !== status_file[i][15:0]) begin
        fail($sformatf("status register %02h reads %04h, expected %04h", REG_STATUS + 8'(i), value,
                       status_file[i][15:0]));
      end
    end

    $display("sequence: %s: %0d packets with %0d restarts, %0d bytes in %0d packets, status as expected", test_name,
             plan_count, restarts, byte_count, frames_out);
    if (partial_count > 0) begin
      $display("sequence: %s: the given-up packet left %0d bytes, the last with mac_tlast", test_name, partial_taken);
    end
    if (drained_tones + stray_tones > 0) begin
      $display("sequence: %s: %0d drained and %0d stray tones taken", test_name, drained_tones, stray_tones);
    end
    if (accepted_ended > 0) begin
      $display("sequence: %s: last bytes at most %0d cycles after the transfer with fft_last, against %0d",
               test_name, last_byte_worst, LAST_BYTE_BOUND);
    end
    if (stalls_done > 0) begin
      $display("sequence: %s: bytes waiting in %0d of %0d MAC stalls, hold from T+1 in %0d of %0d packets", test_name,
               stalls_with_bytes, stalls_done, holds_from_next, aligned_stalls);
    end
    $display("SEQUENCE PASS %s", test_name);
    $finish;
  end

endmodule
