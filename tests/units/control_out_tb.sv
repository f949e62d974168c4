// ============================================================================
// control_out_tb.sv
// Unit test of out_stream and hold_ctrl against the reference model
// ============================================================================
`timescale 1ns/1ps

module control_out_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_BYTES = 16384;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic       dec_valid = 1'b0;
  logic       dec_bit = 1'b0;
  logic       dec_first = 1'b0;
  logic       dec_last = 1'b0;
  logic       dec_siga = 1'b0;
  logic [7:0] mac_tdata;
  logic       mac_tvalid;
  logic       mac_tready = 1'b0;
  logic       mac_tlast;
  logic       back_wait;
  logic       front_wait = 1'b0;
  logic       hold;

  out_stream dut (
    .clk        (clk),
    .rst        (rst),
    .hold       (hold),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_siga   (dec_siga),
    .mac_tdata  (mac_tdata),
    .mac_tvalid (mac_tvalid),
    .mac_tready (mac_tready),
    .mac_tlast  (mac_tlast),
    .back_wait  (back_wait)
  );

  hold_ctrl u_hold_ctrl (
    .clk        (clk),
    .rst        (rst),
    .front_wait (front_wait),
    .back_wait  (back_wait),
    .hold       (hold)
  );

  always #0.5 clk = !clk;

  logic [3:0] beats [0:MAX_BEATS-1];
  logic [11:0] expected [0:MAX_BYTES-1];
  int errors = 0;
  int received = 0;
  int ready_percent = 70;
  int front_percent = 10;
  int gap_percent = 30;
  int stall_cycles = 0;

  // ---------------------------------------------------------------------------
  // MAC side
  // ---------------------------------------------------------------------------
  logic       was_stalled = 1'b0;
  logic [8:0] stalled_beat;

  always @(posedge clk) begin
    if (rst && mac_tvalid) begin
      $display("FAIL: mac_tvalid high in reset");
      errors++;
    end
    if (!rst) begin
      if (was_stalled && (!mac_tvalid || {mac_tlast, mac_tdata} !== stalled_beat)) begin
        $display("FAIL: byte %0d changed or withdrawn before it was taken", received);
        errors++;
      end
      if (mac_tvalid && mac_tready) begin
        if (expected[received] === 12'hfff) begin
          $display("FAIL: byte %0d beyond the expected stream", received);
          errors++;
        end else if ({3'd0, mac_tlast, mac_tdata} !== expected[received]) begin
          $display("FAIL: byte %0d is %h last %b, expected %h", received, mac_tdata, mac_tlast, expected[received]);
          errors++;
        end
        received++;
      end
      was_stalled  <= mac_tvalid && !mac_tready;
      stalled_beat <= {mac_tlast, mac_tdata};
    end
  end

  // Ready runs of 1 to 8 low cycles mixed with random drops
  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      if (stall_cycles > 0) begin
        stall_cycles--;
        mac_tready = 1'b0;
      end else if ($urandom_range(99) < 5) begin
        stall_cycles = $urandom_range(8, 1);
        mac_tready = 1'b0;
      end else begin
        mac_tready = $urandom_range(99) < ready_percent;
      end
      front_wait = $urandom_range(99) < front_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder side
  // ---------------------------------------------------------------------------
  // The bit inputs behave like the decoder's output register: they keep
  // their values in the cycle after a held cycle
  initial begin
    int index;
    string path;
    int waited;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = ".";
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("front=%d", front_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    $readmemh({path, "/out_beats.hex"}, beats);
    $readmemh({path, "/out_bytes.hex"}, expected);

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    index = 0;
    while (beats[index] != 4'hf) begin
      @(posedge clk);
      #0.1;
      if (!hold) begin
        if ($urandom_range(99) < gap_percent) begin
          dec_valid = 1'b0;
        end else begin
          dec_valid = 1'b1;
          dec_siga  = beats[index][3];
          dec_first = beats[index][2];
          dec_last  = beats[index][1];
          dec_bit   = beats[index][0];
          index++;
        end
      end
    end
    @(posedge clk);
    #0.1;
    while (hold) begin
      @(posedge clk);
      #0.1;
    end
    dec_valid = 1'b0;

    waited = 0;
    while (expected[received] !== 12'hfff && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (expected[received] !== 12'hfff) begin
      $display("FAIL: %0d bytes received, more expected", received);
      errors++;
    end
    $display("out_stream: %0d bytes, %0d errors", received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
