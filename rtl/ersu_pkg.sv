// ============================================================================
// ersu_pkg.sv
// Shared parameters, types and narrowing function
// ============================================================================
package ersu_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  parameter int ACS_UNITS   = 32;
  parameter int PHASE_W     = 16;
  parameter int LLR_W       = 6;
  parameter int TB_DEPTH    = 48;
  parameter int TB_BLOCK    = 64;
  parameter int TB_LAG      = 65;
  parameter int PILOT_GAP   = 18;
  parameter int ADMIT_GAP   = 18;

  // ---------------------------------------------------------------------------
  // Symbol kinds
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    KIND_LLTF  = 3'd0,
    KIND_LSIG  = 3'd1,
    KIND_RLSIG = 3'd2,
    KIND_SIGA  = 3'd3,
    KIND_HELTF = 3'd4,
    KIND_DATA  = 3'd5
  } kind_t;

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic signed [11:0] q;
    logic signed [11:0] i;
  } iq12_t;

  typedef struct packed {
    logic signed [15:0] q;
    logic signed [15:0] i;
  } iq16_t;

  // ---------------------------------------------------------------------------
  // Tone descriptor, made by tone_in and carried down the pipeline
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic              first;
    logic              last;
    logic              pkt_last;
    kind_t             kind;
    logic [1:0]        siga;
    logic              pilot;
    logic              pilot_neg;
    logic [7:0]        data_tone;
    logic [6:0]        sym;
    logic signed [7:0] index;
  } tone_info_t;

  // ---------------------------------------------------------------------------
  // Packet format, valid from the SIG-A decision to the end of the packet
  // ---------------------------------------------------------------------------
  // pad_factor is the SIG-A2 pre-FEC padding field, in which 0 stands for 4
  typedef struct packed {
    logic [1:0] pad_factor;
    logic       ru106;
    logic       dcm;
    logic [1:0] mcs;
    logic [1:0] gi_ltf;
  } fmt_t;

  // ---------------------------------------------------------------------------
  // Configuration, applied at a packet boundary
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        enable;
    logic [3:0]  llr_shift;
    logic [15:0] gain_floor;
    logic [2:0]  theta_kp;
    logic [2:0]  theta_ki;
    logic [2:0]  slope_kp;
    logic [2:0]  slope_ki;
  } cfg_t;

  // enable, llr_shift, gain_floor, theta_kp, theta_ki, slope_kp, slope_ki
  parameter cfg_t CFG_DEFAULT = {1'b1, 4'd8, 16'd0, 3'd1, 3'd3, 3'd1, 3'd3};

  // ---------------------------------------------------------------------------
  // Status, sent to the ring after every packet
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] pkt_ok;
    logic [15:0] pkt_not_ersu;
    logic [15:0] pkt_crc_fail;
    logic [15:0] pkt_unsupported;
    logic [25:0] siga1;
    logic [25:0] siga2;
    logic [7:0]  data_symbols;
  } status_t;

  // ---------------------------------------------------------------------------
  // Narrowing: shift right with rounding half away from zero, then
  // saturate symmetrically to +/-(2^(width-1) - 1)
  // ---------------------------------------------------------------------------
  function automatic logic signed [47:0] round_sat(
    input logic signed [47:0] value,
    input int                 shift,
    input int                 width
  );
    logic signed [47:0] biased;
    logic signed [47:0] rounded;
    logic signed [47:0] limit;
    if (shift > 0) begin
      biased = value + (48'sd1 <<< (shift - 1)) - (value < 0 ? 48'sd1 : 48'sd0);
      rounded = biased >>> shift;
    end else begin
      rounded = value;
    end
    limit = (48'sd1 <<< (width - 1)) - 48'sd1;
    if (rounded > limit) begin
      rounded = limit;
    end else if (rounded < -limit) begin
      rounded = -limit;
    end
    round_sat = rounded;
  endfunction

  // ---------------------------------------------------------------------------
  // CORDIC micro-rotation angles, atan(2^-step) in 2^-18 turn
  // ---------------------------------------------------------------------------
  function automatic int cordic_atan(input int step);
    case (step)
      0:       cordic_atan = 32768;
      1:       cordic_atan = 19344;
      2:       cordic_atan = 10221;
      3:       cordic_atan = 5188;
      4:       cordic_atan = 2604;
      5:       cordic_atan = 1303;
      6:       cordic_atan = 652;
      7:       cordic_atan = 326;
      8:       cordic_atan = 163;
      9:       cordic_atan = 81;
      10:      cordic_atan = 41;
      11:      cordic_atan = 20;
      12:      cordic_atan = 10;
      13:      cordic_atan = 5;
      14:      cordic_atan = 3;
      default: cordic_atan = 0;
    endcase
  endfunction

endpackage
