// ============================================================================
// control_ring_tb.sv
// Unit test of ring_node, its registers and crossings
// ============================================================================
`timescale 1ns/1ps

module control_ring_tb;
  import ersu_pkg::*;

  localparam int HISTORY = 262144;
  parameter int CORE_PERIOD_PS = 941;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core = 1'b1;
  logic rst_ring = 1'b1;

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       hold = 1'b0;
  logic       pkt_idle = 1'b1;
  cfg_t       cfg;
  logic       cfg_ready;
  status_t    status = '0;
  logic       status_update = 1'b0;

  ring_node dut (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .hold           (hold),
    .pkt_idle       (pkt_idle),
    .cfg            (cfg),
    .cfg_ready      (cfg_ready),
    .status         (status),
    .status_update  (status_update)
  );

  always #(CORE_PERIOD_PS / 2000.0) clk_core = !clk_core;

  initial begin
    #3.3;
    forever #5 clk_ring = !clk_ring;
  end

  int errors = 0;

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------
  logic [15:0] model_ctrl;
  logic [15:0] model_llr;
  logic [15:0] model_gain;
  logic [15:0] model_loop;
  status_t     model_status;

  function automatic void model_reset();
    model_ctrl   = 16'h0001;
    model_llr    = 16'h0008;
    model_gain   = 16'h0000;
    model_loop   = 16'h0659;
    model_status = '0;
  endfunction

  function automatic logic model_saturated();
    return &model_status.pkt_ok | &model_status.pkt_not_ersu | &model_status.pkt_crc_fail
         | &model_status.pkt_unsupported;
  endfunction

  function automatic logic [15:0] model_read(input logic [7:0] address);
    case (address)
      8'h00:   return 16'he502;
      8'h01:   return {model_saturated(), model_ctrl[14:0]};
      8'h02:   return model_llr;
      8'h03:   return model_gain;
      8'h04:   return model_loop;
      8'h10:   return model_status.pkt_ok;
      8'h11:   return model_status.pkt_not_ersu;
      8'h12:   return model_status.pkt_crc_fail;
      8'h13:   return model_status.pkt_unsupported;
      8'h14:   return model_status.siga1[15:0];
      8'h15:   return {6'd0, model_status.siga1[25:16]};
      8'h16:   return model_status.siga2[15:0];
      8'h17:   return {6'd0, model_status.siga2[25:16]};
      8'h18:   return {8'd0, model_status.data_symbols};
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [15:0] data);
    case (address)
      8'h01:   model_ctrl = {15'd0, data[0]};
      8'h02:   model_llr  = {12'd0, data[3:0]};
      8'h03:   model_gain = data;
      8'h04:   model_loop = {4'd0, data[11:0]};
      default: ;
    endcase
  endfunction

  function automatic cfg_t model_cfg();
    cfg_t value;
    value.enable     = model_ctrl[0];
    value.llr_shift  = model_llr[3:0];
    value.gain_floor = model_gain;
    value.theta_kp   = model_loop[2:0];
    value.theta_ki   = model_loop[5:3];
    value.slope_kp   = model_loop[8:6];
    value.slope_ki   = model_loop[11:9];
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring driver and cycle-exact output check
  // ---------------------------------------------------------------------------
  // A beat driven in ring cycle n must leave in cycle n + 2, unless the ring
  // side is in reset in any of those cycles.
  int          ring_cycle = 0;
  logic        expect_valid [0:HISTORY-1];
  logic [7:0]  expect_data  [0:HISTORY-1];
  logic        expect_any   [0:HISTORY-1];
  logic        reset_seen   [0:HISTORY-1];
  logic [7:0]  loose_bytes  [$];

  initial begin
    for (int n = 0; n < HISTORY; n++) begin
      expect_valid[n] = 1'b0;
      expect_any[n]   = 1'b0;
    end
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(posedge clk_ring) begin
    #0.2;
    reset_seen[ring_cycle] = rst_ring;
    if (rst_ring && ring_out_valid) begin
      $display("FAIL: ring_out_valid high in ring reset");
      errors++;
    end
    if (ring_cycle >= 2 && !rst_ring) begin
      automatic logic live = expect_valid[ring_cycle] && !reset_seen[ring_cycle - 2] && !reset_seen[ring_cycle - 1];
      if (ring_out_valid !== live) begin
        $display("FAIL: ring cycle %0d valid %b, expected %b", ring_cycle, ring_out_valid, live);
        errors++;
      end else if (live && expect_any[ring_cycle]) begin
        loose_bytes.push_back(ring_out_data);
      end else if (live && ring_out_data !== expect_data[ring_cycle]) begin
        $display("FAIL: ring cycle %0d data %h, expected %h", ring_cycle, ring_out_data, expect_data[ring_cycle]);
        errors++;
      end
    end
  end

  // A cycle without a driven beat is idle
  always @(posedge clk_ring) begin
    #0.05;
    ring_in_valid = 1'b0;
  end

  logic release_ring_reset = 1'b0;

  task automatic ring_tick();
    @(posedge clk_ring);
    #0.1;
  endtask

  task automatic beat(input logic valid, input logic [7:0] data, input logic [7:0] out_data, input logic any);
    ring_tick();
    if (release_ring_reset) begin
      rst_ring           = 1'b0;
      release_ring_reset = 1'b0;
    end
    ring_in_valid = valid;
    ring_in_data  = data;
    expect_valid[ring_cycle + 2] = valid;
    expect_data[ring_cycle + 2]  = out_data;
    expect_any[ring_cycle + 2]   = any;
  endtask

  task automatic idle_beats(input int count);
    repeat (count) begin
      beat(1'b0, $urandom, 8'd0, 1'b0);
    end
  endtask

  // One frame, optionally cut after a number of beats, with the outcome of
  // the register model
  task automatic frame(input logic [1:0] op, input logic [5:0] hops, input logic [7:0] address,
                       input logic [15:0] data, input int beats = 4, input logic loose = 1'b0);
    logic [7:0] header_out;
    logic [15:0] data_out;
    logic execute;
    execute    = (op == 2'b01 || op == 2'b10) && hops == 6'd0;
    header_out = {op, hops};
    data_out   = data;
    if (op == 2'b01 || op == 2'b10) begin
      header_out = hops == 6'd0 ? 8'hc0 : {op, hops - 6'd1};
    end
    if (execute && op == 2'b10) begin
      data_out = model_read(address);
    end
    beat(1'b1, {op, hops}, header_out, 1'b0);
    if (beats > 1) beat(1'b1, address, address, 1'b0);
    if (beats > 2) beat(1'b1, data[15:8], data_out[15:8], loose && execute);
    if (beats > 3) beat(1'b1, data[7:0], data_out[7:0], loose && execute);
    if (execute && op == 2'b01 && beats == 4) begin
      model_write(address, data);
    end
  endtask

  task automatic read_all();
    logic [7:0] addresses [0:19];
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h0f, 8'h10, 8'h11, 8'h12,
                  8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h20, 8'h80, 8'hff};
    foreach (addresses[n]) begin
      frame(2'b10, 6'd0, addresses[n], $urandom);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  task automatic core_ticks(input int count);
    repeat (count) @(posedge clk_core);
    #0.05;
  endtask

  task automatic expect_cfg(input string label, input int limit);
    int waited;
    waited = 0;
    while (cfg !== model_cfg() && waited < limit) begin
      core_ticks(1);
      waited++;
    end
    if (cfg !== model_cfg()) begin
      $display("FAIL: %s: cfg %h, expected %h", label, cfg, model_cfg());
      errors++;
    end
  endtask

  task automatic send_status(input status_t value);
    core_ticks(1);
    status        = value;
    status_update = 1'b1;
    core_ticks(1);
    status_update = 1'b0;
    model_status  = value;
    idle_beats(12);
  endtask

  function automatic status_t random_status();
    status_t value;
    value.pkt_ok          = $urandom;
    value.pkt_not_ersu    = $urandom;
    value.pkt_crc_fail    = $urandom;
    value.pkt_unsupported = $urandom;
    value.siga1           = $urandom;
    value.siga2           = $urandom;
    value.data_symbols    = $urandom;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset during a status transfer
  // ---------------------------------------------------------------------------
  // request_sampled is set when the first stage of the ring's request
  // synchronizer samples status_request high
  logic request_sampled = 1'b0;
  int   transfers_landed = 0;
  int   transfers_kept = 0;

  always @(posedge clk_ring) begin
    if (dut.status_request) begin
      request_sampled = 1'b1;
    end
  end

  task automatic check_read(input string label, input logic [15:0] expected);
    logic [15:0] value;
    if (loose_bytes.size() < 2) begin
      $display("FAIL: %s: no read value", label);
      errors++;
      return;
    end
    value = {loose_bytes.pop_front(), loose_bytes.pop_front()};
    if (value !== expected) begin
      $display("FAIL: %s reads %h, expected %h", label, value, expected);
      errors++;
    end
  endtask

  // The request rises lead core cycles after a ring edge, and the core reset
  // is asserted offset core cycles after the request
  task automatic core_reset_in_transfer(input int lead, input int offset);
    status_t old_status;
    status_t new_status;
    logic    landed;
    string   label;

    old_status                 = '0;
    old_status.pkt_ok          = 16'hfffe;
    old_status.pkt_not_ersu    = 16'h0123;
    old_status.pkt_crc_fail    = 16'h0045;
    old_status.pkt_unsupported = 16'h0006;
    old_status.data_symbols    = 8'd9;
    new_status                 = old_status;
    new_status.pkt_ok          = 16'hffff;
    send_status(old_status);

    // Status update, then the reset
    ring_tick();
    core_ticks(lead);
    status        = new_status;
    status_update = 1'b1;
    core_ticks(1);
    status_update   = 1'b0;
    request_sampled = 1'b0;
    core_ticks(1 + offset);
    rst_core = 1'b1;
    status   = '0;

    // Reads captured from the fourth ring edge of the reset on
    fork
      begin
        core_ticks(1);
        landed       = request_sampled;
        model_status = landed ? new_status : old_status;
      end
      begin
        frame(2'b10, 6'd0, 8'h10, 16'h0, 4, 1'b1);
        frame(2'b10, 6'd0, 8'h01, 16'h0, 4, 1'b1);
        frame(2'b10, 6'd0, 8'h10, 16'h0, 4, 1'b1);
      end
    join
    idle_beats(3);
    label = $sformatf("lead %0d offset %0d: PKT_OK during the core reset", lead, offset);
    check_read(label, model_status.pkt_ok);
    check_read($sformatf("lead %0d offset %0d: CTRL during the core reset", lead, offset), model_read(8'h01));
    check_read(label, model_status.pkt_ok);
    if (landed) begin
      transfers_landed++;
    end else begin
      transfers_kept++;
    end

    // Status transfer that follows the reset
    core_ticks(1);
    rst_core = 1'b0;
    core_ticks(1);
    status_update = 1'b1;
    core_ticks(1);
    status_update = 1'b0;
    model_status  = '0;
    idle_beats(12);
    frame(2'b10, 6'd0, 8'h10, 16'h0);
    frame(2'b10, 6'd0, 8'h01, 16'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset of the allowed length during a status transfer
  // ---------------------------------------------------------------------------
  int sweep_cases = 0;
  int sweep_failed = 0;
  int sweep_landed = 0;

  // The request rises lead core cycles after a ring edge, and the core reset
  // begins offset core cycles after the request and lasts length core cycles
  task automatic allowed_reset_in_transfer(input int length, input int lead, input int offset);
    status_t     old_status;
    status_t     new_status;
    logic [7:0]  addresses [0:4];
    logic [15:0] value;
    int          errors_before;
    string       label;

    old_status                 = '0;
    old_status.pkt_ok          = 16'hfffe;
    old_status.pkt_not_ersu    = 16'h0123;
    old_status.pkt_crc_fail    = 16'h0045;
    old_status.pkt_unsupported = 16'hffff;
    old_status.data_symbols    = 8'd9;
    new_status                 = old_status;
    new_status.pkt_ok          = 16'hffff;
    new_status.pkt_not_ersu    = 16'h0124;
    new_status.pkt_crc_fail    = 16'h0046;
    new_status.data_symbols    = 8'd10;
    send_status(old_status);
    errors_before = errors;
    label = $sformatf("reset of %0d cycles, lead %0d offset %0d", length, lead, offset);

    // Status update, then the reset
    ring_tick();
    core_ticks(lead);
    status        = new_status;
    status_update = 1'b1;
    core_ticks(1);
    status_update = 1'b0;
    core_ticks(1 + offset);
    rst_core = 1'b1;
    status   = '0;

    // PKT_OK is captured on the fourth ring edge of the reset. The transfer
    // that follows even the shortest reset lands later, so the read sees the
    // copy from before it.
    fork
      begin
        core_ticks(length);
        rst_core = 1'b0;
        core_ticks(1);
        status_update = 1'b1;
        core_ticks(1);
        status_update = 1'b0;
      end
      frame(2'b10, 6'd0, 8'h10, 16'h0, 4, 1'b1);
    join
    model_status = '0;

    // Copy after the transfer that follows the reset
    idle_beats(12);
    addresses = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h01};
    foreach (addresses[n]) begin
      frame(2'b10, 6'd0, addresses[n], 16'h0, 4, 1'b1);
    end
    idle_beats(3);

    // A request that stood over a full ring cycle has been sampled, so its
    // transfer must have landed
    value = {loose_bytes.pop_front(), loose_bytes.pop_front()};
    if (value === new_status.pkt_ok) begin
      sweep_landed++;
    end else if (value !== old_status.pkt_ok || offset > 10) begin
      $display("FAIL: %s: PKT_OK reads %h in the reset, expected %h%s", label, value, new_status.pkt_ok,
               (offset > 10) ? "" : $sformatf(" or %h", old_status.pkt_ok));
      errors++;
    end
    foreach (addresses[n]) begin
      check_read($sformatf("%s: register %h after the transfer that follows the reset", label, addresses[n]),
                 model_read(addresses[n]));
    end

    sweep_cases++;
    if (errors != errors_before) begin
      sweep_failed++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset inside back-to-back frames
  // ---------------------------------------------------------------------------
  // The node's frame position for beats that arrive out of reset, so that the
  // expected output and register writes hold also for a misaligned stream
  int          parse_position = 0;
  logic        parse_execute = 1'b0;
  logic        parse_write = 1'b0;
  logic [7:0]  parse_address;
  logic [7:0]  parse_high;
  logic [15:0] parse_value;

  task automatic parsed_beat(input logic [7:0] data);
    logic [7:0] out_data;
    out_data = data;
    case (parse_position)
      0: begin
        parse_execute = (data[7:6] == 2'b01 || data[7:6] == 2'b10) && data[5:0] == 6'd0;
        parse_write   = data[7:6] == 2'b01;
        if (data[7:6] == 2'b01 || data[7:6] == 2'b10) begin
          out_data = (data[5:0] == 6'd0) ? 8'hc0 : {data[7:6], data[5:0] - 6'd1};
        end
      end
      1: begin
        parse_address = data;
        parse_value   = model_read(data);
      end
      2: begin
        parse_high = data;
        if (parse_execute && !parse_write) out_data = parse_value[15:8];
      end
      default: begin
        if (parse_execute && !parse_write) out_data = parse_value[7:0];
      end
    endcase
    beat(1'b1, data, out_data, 1'b0);
    if (parse_position == 3 && parse_execute && parse_write) begin
      model_write(parse_address, {parse_high, data});
    end
    parse_position = (parse_position + 1) % 4;
  endtask

  // The reset covers the first cut beats of three frames sent back to back:
  // write GAIN_FLOOR 0x4001, read PKT_OK, write LLR 0x0006. With idle_after
  // the master abandons the frame in flight and sends an idle beat before the
  // next whole frame.
  task automatic ring_reset_in_frames(input int cut, input logic idle_after);
    logic [7:0] stream [0:11];
    int         first;

    stream = '{8'h40, 8'h03, 8'h40, 8'h01, 8'h80, 8'h10, 8'h00, 8'h00, 8'h40, 8'h02, 8'h00, 8'h06};
    idle_beats(2);
    rst_ring = 1'b1;
    model_reset();
    parse_position = 0;
    parse_execute  = 1'b0;
    idle_beats(2);

    for (int n = 0; n < cut; n++) begin
      beat(1'b1, stream[n], stream[n], 1'b0);
    end
    release_ring_reset = 1'b1;
    first = cut;
    if (idle_after) begin
      idle_beats(1);
      first = (cut + 3) / 4 * 4;
    end
    for (int n = first; n < 12; n++) begin
      parsed_beat(stream[n]);
    end
    parse_position = 0;
    idle_beats(2);
  endtask

  task automatic expect_registers(input string label, input logic [15:0] ctrl, input logic [15:0] llr,
                                  input logic [15:0] gain);
    if (model_ctrl !== ctrl || model_llr !== llr || model_gain !== gain) begin
      $display("FAIL: %s: CTRL %h LLR %h GAIN_FLOOR %h, expected %h %h %h", label, model_ctrl, model_llr, model_gain,
               ctrl, llr, gain);
      errors++;
    end
    read_all();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    cfg_t held_cfg;
    int   core_reset_ns;
    int   reset_lengths [0:3];
    model_reset();
    repeat (3) @(posedge clk_ring);
    #0.1;
    rst_ring = 1'b0;
    core_ticks(5);
    if (cfg_ready !== 1'b0 || cfg !== CFG_DEFAULT) begin
      $display("FAIL: core reset state");
      errors++;
    end
    rst_core = 1'b0;

    // Defaults and the first transfer after reset
    idle_beats(15);
    if (cfg_ready !== 1'b1) begin
      $display("FAIL: cfg_ready not raised after the first transfer");
      errors++;
    end
    read_all();

    // Writes, read-only writes and reads back to back
    frame(2'b01, 6'd0, 8'h01, 16'hfffe);
    frame(2'b01, 6'd0, 8'h02, 16'h1235);
    frame(2'b01, 6'd0, 8'h03, 16'hbeef);
    frame(2'b01, 6'd0, 8'h04, 16'hffff);
    frame(2'b01, 6'd0, 8'h00, 16'h1111);
    frame(2'b01, 6'd0, 8'h10, 16'h2222);
    frame(2'b01, 6'd0, 8'h40, 16'h3333);
    read_all();

    // Frames for other nodes, responses, reserved frames and cut frames
    for (int n = 0; n < 40; n++) begin
      automatic logic [1:0] op = $urandom_range(3);
      automatic logic [5:0] hops = ($urandom_range(3) == 0) ? 6'd0 : 6'($urandom_range(63, 1));
      automatic int beats = ($urandom_range(4) == 0) ? $urandom_range(3, 1) : 4;
      frame(op, hops, 8'($urandom_range(5)), $urandom, beats);
      idle_beats((beats < 4) ? $urandom_range(2, 1) : $urandom_range(2));
    end
    read_all();

    // Configuration waits for a packet boundary
    pkt_idle = 1'b0;
    held_cfg   = cfg;
    frame(2'b01, 6'd0, 8'h02, 16'h0003);
    frame(2'b01, 6'd0, 8'h01, 16'h0001);
    idle_beats(20);
    if (cfg !== held_cfg) begin
      $display("FAIL: configuration applied inside a packet");
      errors++;
    end
    pkt_idle = 1'b1;
    core_ticks(40);
    if (cfg !== held_cfg) begin
      $display("FAIL: configuration applied before the drain");
      errors++;
    end
    expect_cfg("packet boundary", 100);

    // Held cycles are not counted: a MAC stall at the packet end keeps the
    // configuration back until the pipeline has moved 63 idle cycles
    pkt_idle = 1'b0;
    held_cfg = cfg;
    frame(2'b01, 6'd0, 8'h02, 16'h0009);
    idle_beats(20);
    hold = 1'b1;
    pkt_idle = 1'b1;
    core_ticks(200);
    if (cfg !== held_cfg) begin
      $display("FAIL: configuration applied while the pipeline was held");
      errors++;
    end
    for (int n = 0; n < 100; n++) begin
      hold = n[0];
      core_ticks(1);
    end
    hold = 1'b0;
    core_ticks(10);
    if (cfg !== held_cfg) begin
      $display("FAIL: configuration applied after fewer than 63 unheld idle cycles");
      errors++;
    end
    expect_cfg("packet boundary after a hold", 20);

    // Status transfer and read back
    send_status(random_status());
    read_all();
    send_status(random_status());
    for (int n = 16; n <= 24; n++) begin
      frame(2'b10, 6'd0, 8'(n), 16'h0);
    end

    // CTRL bit 15 with each counter at 0xFFFF, then with none, and writes to it
    for (int n = 0; n < 5; n++) begin
      automatic status_t value = random_status();
      value.pkt_ok          = (n == 0) ? 16'hffff : 16'hfffe;
      value.pkt_not_ersu    = (n == 1) ? 16'hffff : 16'h7fff;
      value.pkt_crc_fail    = (n == 2) ? 16'hffff : 16'hbfff;
      value.pkt_unsupported = (n == 3) ? 16'hffff : 16'h0000;
      send_status(value);
      frame(2'b10, 6'd0, 8'h01, 16'h0);
      frame(2'b01, 6'd0, 8'h01, 16'h8000);
      frame(2'b10, 6'd0, 8'h01, 16'h0);
      frame(2'b01, 6'd0, 8'h01, 16'h8001);
      frame(2'b10, 6'd0, 8'h01, 16'h0);
      frame(2'b01, 6'd0, 8'h01, 16'h0001);
      frame(2'b10, 6'd0, 8'h01, 16'h0);
    end

    // A status read while updates land returns one copy, never a mix
    for (int n = 0; n < 30; n++) begin
      fork
        frame(2'b10, 6'd0, 8'h10, 16'h0, 4, 1'b1);
        begin
          core_ticks($urandom_range(60));
          status.pkt_ok = (n % 2) ? 16'h00ff : 16'hff00;
          status_update = 1'b1;
          core_ticks(1);
          status_update = 1'b0;
        end
      join
      idle_beats(8);
    end
    idle_beats(4);
    while (loose_bytes.size() >= 2) begin
      automatic logic [15:0] value = {loose_bytes.pop_front(), loose_bytes.pop_front()};
      if (value != 16'h00ff && value != 16'hff00 && value != model_status.pkt_ok) begin
        $display("FAIL: status read returned a mixed value %h", value);
        errors++;
      end
    end
    status.pkt_ok = 16'h4321;
    send_status(status);
    frame(2'b10, 6'd0, 8'h10, 16'h0);

    // A CTRL read while bit 15 changes returns the bit of one copy
    for (int n = 0; n < 30; n++) begin
      fork
        frame(2'b10, 6'd0, 8'h01, 16'h0, 4, 1'b1);
        begin
          core_ticks($urandom_range(60));
          status.pkt_crc_fail = (n % 2) ? 16'hffff : 16'hfffe;
          status_update = 1'b1;
          core_ticks(1);
          status_update = 1'b0;
        end
      join
      idle_beats(8);
    end
    idle_beats(4);
    while (loose_bytes.size() >= 2) begin
      automatic logic [15:0] value = {loose_bytes.pop_front(), loose_bytes.pop_front()};
      if (value != {1'b0, model_ctrl[14:0]} && value != {1'b1, model_ctrl[14:0]}) begin
        $display("FAIL: CTRL read returned %h while bit 15 changed", value);
        errors++;
      end
    end

    // The copy before a core reset is saturated, and stays so through it
    status.pkt_crc_fail = 16'hffff;
    send_status(status);
    frame(2'b10, 6'd0, 8'h01, 16'h0);

    // Core reset alone during ring traffic
    frame(2'b01, 6'd0, 8'h01, 16'h0000);
    frame(2'b01, 6'd0, 8'h02, 16'h0005);
    expect_cfg("before core reset", 200);
    pkt_idle = 1'b0;
    fork
      begin
        core_ticks(3);
        rst_core = 1'b1;
        core_ticks(2);
        if (cfg !== CFG_DEFAULT || cfg_ready !== 1'b0) begin
          $display("FAIL: core reset does not restore the defaults");
          errors++;
        end
        core_ticks(40);
        rst_core = 1'b0;
      end
      begin
        read_all();
      end
    join
    idle_beats(12);
    if (cfg_ready !== 1'b1 || cfg !== model_cfg()) begin
      $display("FAIL: first transfer after core reset not applied at once (cfg %h)", cfg);
      errors++;
    end
    read_all();

    // Core reset asserted 0 to 11 core cycles after a status request rises
    for (int offset = 0; offset <= 11; offset++) begin
      for (int lead = 0; lead <= 10; lead++) begin
        core_reset_in_transfer(lead, offset);
      end
    end
    if (transfers_landed == 0 || transfers_kept == 0) begin
      $display("FAIL: %0d transfers landed in the core reset and %0d did not, expected both", transfers_landed,
               transfers_kept);
      errors++;
    end

    // Core resets that begin in each of the first 35 cycles of a status
    // request, at 11 ring phases. A reset input held low for core_reset_ns
    // gives an internal reset of the first length or one cycle more, and the
    // other two lengths are 10 ns and 30 ns longer.
    core_reset_ns = 30;
    void'($value$plusargs("core_reset_ns=%d", core_reset_ns));
    reset_lengths = '{core_reset_ns * 1000 / CORE_PERIOD_PS, core_reset_ns * 1000 / CORE_PERIOD_PS + 1,
                      (core_reset_ns + 10) * 1000 / CORE_PERIOD_PS, (core_reset_ns + 30) * 1000 / CORE_PERIOD_PS};
    foreach (reset_lengths[n]) begin
      sweep_cases  = 0;
      sweep_failed = 0;
      sweep_landed = 0;
      for (int offset = 0; offset <= 34; offset++) begin
        for (int lead = 0; lead <= 10; lead++) begin
          allowed_reset_in_transfer(reset_lengths[n], lead, offset);
        end
      end
      $display("core reset of %0d cycles in a status transfer: %0d cases, %0d failing, %0d with the transfer landed",
               reset_lengths[n], sweep_cases, sweep_failed, sweep_landed);
    end

    // Ring reset alone during traffic, then a frame in the first cycle after it
    held_cfg = cfg;
    for (int n = 0; n < 8; n++) begin
      beat(1'b1, {2'b11, 6'(n)}, {2'b11, 6'(n)}, 1'b0);
      beat(1'b1, 8'(n), 8'(n), 1'b0);
      if (n == 3) begin
        rst_ring = 1'b1;
      end
    end
    release_ring_reset = 1'b1;
    model_reset();
    frame(2'b10, 6'd0, 8'h01, 16'h0);
    read_all();
    idle_beats(10);
    if (cfg !== held_cfg) begin
      $display("FAIL: ring reset changed the core configuration inside a packet");
      errors++;
    end
    pkt_idle = 1'b1;
    expect_cfg("defaults after ring reset", 200);
    status = random_status();
    status.pkt_unsupported = 16'hffff;
    send_status(status);
    read_all();

    // Ring reset ending at each beat of back-to-back frames, with the idle
    // beat after the reset
    for (int cut = 0; cut < 12; cut++) begin
      ring_reset_in_frames(cut, 1'b1);
      expect_registers($sformatf("idle beat after a reset over %0d beats", cut), 16'h0001,
                       (cut <= 8) ? 16'h0006 : 16'h0008, (cut == 0) ? 16'h4001 : 16'h0000);
    end

    // Without the idle beat the node takes the first beat after the reset as
    // a header. Cut after two beats, it writes 0x8010 to CTRL and stays out
    // of step until the next idle beat.
    for (int cut = 0; cut < 12; cut++) begin
      ring_reset_in_frames(cut, 1'b0);
      read_all();
      if (cut == 2) begin
        expect_registers("no idle beat after a reset over 2 beats", 16'h0000, 16'h0008, 16'h0000);
      end
    end
    expect_cfg("after ring resets inside frames", 300);

    idle_beats(5);
    $display("ring_node: %0d ring cycles, %0d errors", ring_cycle, errors);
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
