// ============================================================================
// cordic_rotate.sv
// Pipelined rotation CORDIC with gain compensation
// ============================================================================
module cordic_rotate #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               hold,
  input  logic               in_valid,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic signed [15:0] in_x,
  input  logic signed [15:0] in_y,
  input  logic        [15:0] in_angle,
  output logic               out_valid,
  output logic [TAG_W-1:0]   out_tag,
  output logic signed [15:0] out_x,
  output logic signed [15:0] out_y
);

  import ersu_pkg::round_sat;

  localparam int XY_W = 19;
  localparam int ANGLE_W = 17;
  localparam int PAIRS = 7;
  localparam int STAGES = PAIRS + 3;
  localparam int GAIN_W = XY_W + 14;

  // atan(2^-i) in 2^-18 turn, i = 0..14
  localparam logic [ANGLE_W-1:0] ATAN [15] = '{
    17'd32768, 17'd19344, 17'd10221, 17'd5188, 17'd2604, 17'd1303, 17'd652, 17'd326,
    17'd163,   17'd81,    17'd41,    17'd20,   17'd10,   17'd5,    17'd3
  };

  // ---------------------------------------------------------------------------
  // Stage registers, index 0 after the quarter-turn stage
  // ---------------------------------------------------------------------------
  logic                      valid_q   [STAGES];
  logic [TAG_W-1:0]          tag_q     [STAGES];
  logic signed [XY_W-1:0]    x_q       [PAIRS+1];
  logic signed [XY_W-1:0]    y_q       [PAIRS+1];
  logic signed [ANGLE_W-1:0] residual_q[PAIRS];
  logic [1:0]                turn_q    [PAIRS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end else if (!hold) begin
      valid_q[0] <= in_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      tag_q[0] <= in_tag;
      for (int stage = 1; stage < STAGES; stage++) begin
        tag_q[stage] <= tag_q[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Angle path, one pair of directions ahead of the x/y path
  // ---------------------------------------------------------------------------
  function automatic logic [ANGLE_W+1:0] angle_pair(
    input logic signed [ANGLE_W-1:0] residual,
    input int                        shift
  );
    logic                      first_up;
    logic signed [ANGLE_W-1:0] half;
    logic signed [ANGLE_W-1:0] next_up;
    logic signed [ANGLE_W-1:0] next_down;
    first_up = !residual[ANGLE_W-1];
    half = first_up ? residual - ATAN[shift] : residual + ATAN[shift];
    next_up = (first_up ? residual - ATAN[shift] : residual + ATAN[shift]) - ATAN[shift+1];
    next_down = (first_up ? residual - ATAN[shift] : residual + ATAN[shift]) + ATAN[shift+1];
    angle_pair = {first_up, !half[ANGLE_W-1], half[ANGLE_W-1] ? next_down : next_up};
  endfunction

  // ---------------------------------------------------------------------------
  // Quarter turn: nearest multiple of 90 degrees, residual within 45
  // ---------------------------------------------------------------------------
  logic [1:0]                quarter;
  logic signed [ANGLE_W-1:0] residual_in;
  logic signed [16:0]        x_turn;
  logic signed [16:0]        y_turn;
  logic [ANGLE_W+1:0]        first_pair;

  assign quarter = in_angle[15:14] + 2'(in_angle[13]);
  assign residual_in = ANGLE_W'($signed(in_angle[13:0])) <<< 2;
  assign first_pair = angle_pair(residual_in, 1);

  always_comb begin
    case (quarter)
      2'd0:    begin x_turn = 17'(in_x);  y_turn = 17'(in_y);  end
      2'd1:    begin x_turn = -17'(in_y); y_turn = 17'(in_x);  end
      2'd2:    begin x_turn = -17'(in_x); y_turn = -17'(in_y); end
      default: begin x_turn = 17'(in_y);  y_turn = -17'(in_x); end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      x_q[0] <= XY_W'(x_turn) <<< 2;
      y_q[0] <= XY_W'(y_turn) <<< 2;
      turn_q[0] <= first_pair[ANGLE_W+1:ANGLE_W];
      residual_q[0] <= first_pair[ANGLE_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Two micro-rotations per stage with known directions, one sum per axis
  // ---------------------------------------------------------------------------
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int SHIFT = 2 * pair + 1;

    logic                   first_up;
    logic                   second_up;
    logic                   cross_up;
    logic signed [XY_W-1:0] x_first;
    logic signed [XY_W-1:0] y_first;
    logic signed [XY_W-1:0] x_second;
    logic signed [XY_W-1:0] y_second;
    logic signed [XY_W-1:0] x_cross;
    logic signed [XY_W-1:0] y_cross;

    assign first_up = turn_q[pair][1];
    assign second_up = turn_q[pair][0];
    assign cross_up = first_up ~^ second_up;

    assign x_first = x_q[pair] >>> SHIFT;
    assign y_first = y_q[pair] >>> SHIFT;
    assign x_second = x_q[pair] >>> (SHIFT + 1);
    assign y_second = y_q[pair] >>> (SHIFT + 1);
    assign x_cross = x_q[pair] >>> (2 * SHIFT + 1);
    assign y_cross = y_q[pair] >>> (2 * SHIFT + 1);

    always_ff @(posedge clk) begin
      if (!hold) begin
        x_q[pair+1] <= x_q[pair]
                     + (y_first ^ {XY_W{first_up}}) + XY_W'(first_up)
                     + (y_second ^ {XY_W{second_up}}) + XY_W'(second_up)
                     + (x_cross ^ {XY_W{cross_up}}) + XY_W'(cross_up);
        y_q[pair+1] <= y_q[pair]
                     + (x_first ^ {XY_W{!first_up}}) + XY_W'(!first_up)
                     + (x_second ^ {XY_W{!second_up}}) + XY_W'(!second_up)
                     + (y_cross ^ {XY_W{cross_up}}) + XY_W'(cross_up);
      end
    end

    if (pair < PAIRS - 1) begin : g_angle
      logic [ANGLE_W+1:0] next_pair;

      assign next_pair = angle_pair(residual_q[pair], SHIFT + 2);

      always_ff @(posedge clk) begin
        if (!hold) begin
          turn_q[pair+1] <= next_pair[ANGLE_W+1:ANGLE_W];
          residual_q[pair+1] <= next_pair[ANGLE_W-1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gain compensation by 14070 / 2^14, then narrowing
  // ---------------------------------------------------------------------------
  logic signed [GAIN_W-1:0] x_gain;
  logic signed [GAIN_W-1:0] y_gain;
  logic signed [GAIN_W-1:0] x_wide;
  logic signed [GAIN_W-1:0] y_wide;

  assign x_wide = GAIN_W'(x_q[PAIRS]);
  assign y_wide = GAIN_W'(y_q[PAIRS]);

  always_ff @(posedge clk) begin
    if (!hold) begin
      x_gain <= (x_wide <<< 14) - (x_wide <<< 11) - (x_wide <<< 8) - (x_wide <<< 3) - (x_wide <<< 1);
      y_gain <= (y_wide <<< 14) - (y_wide <<< 11) - (y_wide <<< 8) - (y_wide <<< 3) - (y_wide <<< 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_x <= 16'(round_sat(48'(x_gain), 16, 16));
      out_y <= 16'(round_sat(48'(y_gain), 16, 16));
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];

endmodule
