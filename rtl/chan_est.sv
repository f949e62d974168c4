// ============================================================================
// chan_est.sv
// LTF channel estimation and channel memory port
// ============================================================================
module chan_est
  import ersu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,

  input  logic         tone_valid,
  input  tone_info_t   tone_info,
  input  iq12_t [3:0]  tone_data,
  input  fmt_t         fmt,

  output logic         chan_ce,
  output logic         chan_we,
  output logic [7:0]   chan_addr,
  output logic [127:0] chan_wdata,
  input  logic [127:0] chan_rdata
);

  // ---------------------------------------------------------------------------
  // Training signs by channel address (tone index + 128), 1 for a value of -1
  // ---------------------------------------------------------------------------
  localparam logic [255:0] LEGACY_NEG =
    256'h00000000000000000000000008567d4c0a605330000000000000000000000000;
  localparam logic [255:0] HELTF_NEG =
    256'h0322049a7b87f1d8a5f542de72b306d746440934f70fe3b14bea85bce5660d80;

  typedef enum logic [1:0] {
    ODD_NONE    = 2'd0,
    ODD_AVERAGE = 2'd1,
    ODD_COPY    = 2'd2
  } odd_t;

  // ---------------------------------------------------------------------------
  // Measured estimate 4 s y of the tone at the input
  // ---------------------------------------------------------------------------
  logic [7:0]   address;
  logic         sign_neg;
  logic [127:0] measured;
  logic         ltf2x;

  assign address = {~tone_info.index[7], tone_info.index[6:0]};
  assign sign_neg = tone_info.kind == KIND_HELTF ? HELTF_NEG[address] : LEGACY_NEG[address];
  assign ltf2x = fmt.gi_ltf == 2'd1 || fmt.gi_ltf == 2'd2;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      measured[32*a +: 16] = sign_neg ? -(16'(tone_data[a].i) <<< 2) : 16'(tone_data[a].i) <<< 2;
      measured[32*a+16 +: 16] = sign_neg ? -(16'(tone_data[a].q) <<< 2) : 16'(tone_data[a].q) <<< 2;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic tone_write;
  logic tone_read;
  logic rmw_read;
  logic even_write;
  odd_t odd_mode;

  assign tone_write = tone_valid && (tone_info.kind == KIND_LLTF || tone_info.kind == KIND_LSIG
                                     || tone_info.kind == KIND_HELTF);
  assign rmw_read = tone_valid && tone_info.kind == KIND_RLSIG;
  assign tone_read = tone_valid && (tone_info.kind == KIND_SIGA || tone_info.kind == KIND_DATA);
  assign even_write = tone_valid && tone_info.kind == KIND_HELTF && ltf2x;

  // Tone 17 of the upper 106-tone allocation has no lower neighbour and takes
  // the estimate of tone 18. Tones -123 and 1 are outside the allocations.
  always_comb begin
    if (!even_write) begin
      odd_mode = ODD_NONE;
    end else if (tone_info.first) begin
      if (tone_info.index == 8'sd18) begin
        odd_mode = ODD_COPY;
      end else begin
        odd_mode = ODD_NONE;
      end
    end else if (tone_info.index == 8'sd2) begin
      odd_mode = ODD_NONE;
    end else begin
      odd_mode = ODD_AVERAGE;
    end
  end

  // ---------------------------------------------------------------------------
  // Second access: the RL-SIG write two cycles after its read, or the odd
  // tone of a 2x HE-LTF in the cycle after the even one
  // ---------------------------------------------------------------------------
  logic         rmw_capture;
  logic         rmw_write;
  logic         even_written;
  odd_t         odd_pending;
  logic [7:0]   second_addr;
  logic [127:0] measured_q;
  logic [127:0] average_a;
  logic [127:0] average;
  logic         second_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_capture <= 1'b0;
      rmw_write <= 1'b0;
      even_written <= 1'b0;
      odd_pending <= ODD_NONE;
    end else if (!hold) begin
      rmw_capture <= rmw_read;
      rmw_write <= rmw_capture;
      even_written <= even_write;
      odd_pending <= odd_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (tone_valid) begin
        measured_q <= measured;
        second_addr <= rmw_read ? address : address - 8'd1;
      end
    end
  end

  // First operand of the average: the previous even m of a 2x HE-LTF, or the
  // RL-SIG read data. The read data is registered because the macro read and
  // its write setup leave too little of the cycle for the adder.
  always_ff @(posedge clk) begin
    if (!hold) begin
      if (rmw_capture) begin
        average_a <= chan_rdata;
      end else if (even_written) begin
        average_a <= measured_q;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      average[16*c +: 16] = 16'(round_sat(48'(signed'(average_a[16*c +: 16])) + 48'(signed'(measured_q[16*c +: 16])),
                                          1, 16));
    end
  end

  // ---------------------------------------------------------------------------
  // Port, driven from the tone_in output register for the first access
  // ---------------------------------------------------------------------------
  assign second_access = rmw_write || odd_pending != ODD_NONE;

  assign chan_ce = second_access | tone_write | rmw_read | tone_read;
  assign chan_we = second_access | tone_write;
  assign chan_addr = second_access ? second_addr : address;
  assign chan_wdata = !second_access ? measured
                    : odd_pending == ODD_COPY ? measured_q
                    : average;

  // ---------------------------------------------------------------------------
  // A second access or an RL-SIG capture never meets a new tone
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst && tone_valid) begin
      assert (!second_access && !rmw_capture)
        else $error("chan_est: tone arrived during a second channel memory access");
    end
  end

endmodule
