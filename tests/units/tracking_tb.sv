// ============================================================================
// tracking_tb.sv
// Pilot tracking and rotator against the reference model
// ============================================================================
`timescale 1ns / 1ps

module tracking_tb;
  import ersu_pkg::*;

  localparam int MAX_SLOTS = 50000;
  localparam int MAX_UPDATES = 400;
  localparam int MAX_OUTPUTS = 40000;
  localparam int LATENCY_LIMIT = 15;
  localparam int ROTATOR_LATENCY = 23;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b0;

  always #0.4705 clk = !clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [95:0] slots   [MAX_SLOTS];
  logic [39:0] updates [MAX_UPDATES];
  logic [83:0] outputs [MAX_OUTPUTS];
  int          slot_count;
  int          update_count;
  int          output_count;
  string       folder;

  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    file = $fopen({folder, "/counts.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no counts.txt in %s", folder);
    end
    if ($fscanf(file, "%d %d %d", slot_count, update_count, output_count) != 3) begin
      $fatal(1, "bad counts.txt");
    end
    $fclose(file);
    $readmemh({folder, "/slots.hex"}, slots, 0, slot_count - 1);
    $readmemh({folder, "/updates.hex"}, updates, 0, update_count - 1);
    $readmemh({folder, "/outputs.hex"}, outputs, 0, output_count - 1);
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  cfg_t        cfg;
  fmt_t        fmt;
  logic        comb_valid;
  tone_info_t  comb_info;
  iq16_t       comb_z;
  logic [15:0] comb_gain;
  logic [15:0] phase_theta;
  logic [23:0] phase_slope;
  logic        phase_update;
  logic        rot_valid;
  tone_info_t  rot_info;
  iq16_t       rot_z;
  logic [15:0] rot_gain;

  pilot_track u_pilot_track (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .cfg          (cfg),
    .fmt          (fmt),
    .comb_valid   (comb_valid),
    .comb_info    (comb_info),
    .comb_z       (comb_z),
    .phase_theta  (phase_theta),
    .phase_slope  (phase_slope),
    .phase_update (phase_update)
  );

  rotator u_rotator (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .comb_valid   (comb_valid),
    .comb_info    (comb_info),
    .comb_z       (comb_z),
    .comb_gain    (comb_gain),
    .phase_theta  (phase_theta),
    .phase_slope  (phase_slope),
    .phase_update (phase_update),
    .rot_valid    (rot_valid),
    .rot_info     (rot_info),
    .rot_z        (rot_z),
    .rot_gain     (rot_gain)
  );

  // ---------------------------------------------------------------------------
  // Stimulus: one slot per unheld cycle, hold at random
  // ---------------------------------------------------------------------------
  int          slot;
  int          hold_percent;
  logic [95:0] word;

  assign word = (slot < slot_count) ? slots[slot] : 96'd0;

  always_comb begin
    cfg = CFG_DEFAULT;
    cfg.theta_kp = word[94:92];
    cfg.theta_ki = word[91:89];
    cfg.slope_kp = word[88:86];
    cfg.slope_ki = word[85:83];
    fmt = '0;
    fmt.ru106 = word[82];
    comb_valid = word[81];
    comb_info = word[80:48];
    comb_z.q = word[47:32];
    comb_z.i = word[31:16];
    comb_gain = word[15:0];
  end

  int reset_cycles = 0;

  initial begin
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 30;
    end
  end

  always @(posedge clk) begin
    if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
      slot <= 0;
    end else begin
      rst <= 1'b0;
      if (!hold && !rst) begin
        slot <= slot + 1;
      end
      hold <= ($urandom_range(99) < hold_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int update_index = 0;
  int output_index = 0;
  int errors = 0;
  int unheld = 0;
  int since_pilot = -1;
  int worst_latency = 0;

  logic [ROTATOR_LATENCY-1:0] valid_history;

  always @(posedge clk) begin
    if (rst) begin
      valid_history <= '0;
    end else if (!hold) begin
      valid_history <= {valid_history[ROTATOR_LATENCY-2:0], comb_valid};
    end
  end

  always @(posedge clk) begin
    if (!rst && !hold) begin
      unheld <= unheld + 1;

      if (rot_valid !== valid_history[ROTATOR_LATENCY-1]) begin
        if (errors < 10) begin
          $display("BENCH FAIL rot_valid %b, expected %0d unheld cycles after comb_valid", rot_valid,
                   ROTATOR_LATENCY);
        end
        errors <= errors + 1;
      end

      if (since_pilot >= 0) begin
        since_pilot <= since_pilot + 1;
      end
      if (comb_valid && comb_info.pilot && comb_info.index == 8'sd116 && comb_info.kind == KIND_DATA) begin
        since_pilot <= 1;
      end
      if (comb_valid && comb_info.pilot && comb_info.index == 8'sd21 && comb_info.kind == KIND_SIGA) begin
        since_pilot <= 1;
      end

      if (phase_update) begin
        if (since_pilot > worst_latency) begin
          worst_latency <= since_pilot;
        end
        if (since_pilot > LATENCY_LIMIT) begin
          $display("BENCH FAIL update %0d unheld cycles after the last pilot", since_pilot);
          errors <= errors + 1;
        end
        if (update_index >= update_count) begin
          $display("BENCH FAIL extra update");
          errors <= errors + 1;
        end else if ({phase_theta, phase_slope} !== updates[update_index]) begin
          $display("BENCH FAIL update %0d: theta %h slope %h, model %h", update_index, phase_theta, phase_slope,
                   updates[update_index]);
          errors <= errors + 1;
        end
        update_index <= update_index + 1;
      end

      if (rot_valid) begin
        if (output_index >= output_count) begin
          $display("BENCH FAIL extra tone");
          errors <= errors + 1;
        end else if ({3'b000, rot_info, rot_z.q, rot_z.i, rot_gain} !== outputs[output_index]) begin
          if (errors < 10) begin
            $display("BENCH FAIL tone %0d: %h %h %h, model %h", output_index, rot_info, rot_z, rot_gain,
                     outputs[output_index]);
          end
          errors <= errors + 1;
        end
        output_index <= output_index + 1;
      end
    end
  end

  initial begin
    wait (!rst);
    wait (slot >= slot_count);
    repeat (200) @(posedge clk);
    $display("FIGURE tracking_latency_cycles %0d", worst_latency);
    $display("FIGURE tracking_updates %0d of %0d", update_index, update_count);
    $display("FIGURE tracking_tones %0d of %0d", output_index, output_count);
    if (errors == 0 && update_index == update_count && output_index == output_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #(2000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
