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
  localparam int PAIRS = 7;
  localparam int STAGES = PAIRS + 3;
  localparam int GAIN_W = XY_W + 14;

  // atan(2^-i) in 2^-18 turn, i = 0..14
  localparam int ATAN [15] = '{
    32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3
  };

  // Residual width before each pair and after the last. The residual after
  // pair p is within +/-(c(2p+2) + 1), so it is held in fewer bits each stage
  localparam int RESIDUAL_W [PAIRS+1] = '{16, 15, 13, 11, 9, 7, 5, 3};

  // ---------------------------------------------------------------------------
  // Stage registers, index 0 after the quarter-turn stage
  // ---------------------------------------------------------------------------
  logic                   valid_q[STAGES];
  logic [TAG_W-1:0]       tag_q  [STAGES];
  logic signed [XY_W-1:0] x_q    [PAIRS+1];
  logic signed [XY_W-1:0] y_q    [PAIRS+1];
  logic [1:0]             turn_q [PAIRS];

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
  // Quarter turn: nearest multiple of 90 degrees, residual within 45
  // ---------------------------------------------------------------------------
  logic [1:0]                        quarter;
  logic signed [RESIDUAL_W[0]-1:0]   residual_in;
  logic signed [16:0]                x_turn;
  logic signed [16:0]                y_turn;

  assign quarter = in_angle[15:14] + 2'(in_angle[13]);
  assign residual_in = {in_angle[13:0], 2'b00};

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
    end
  end

  // ---------------------------------------------------------------------------
  // Angle path, one pair of directions ahead of the x/y path
  // ---------------------------------------------------------------------------
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_angle
    localparam int IN_W = RESIDUAL_W[pair];
    localparam int OUT_W = RESIDUAL_W[pair+1];
    localparam logic signed [IN_W-1:0] FIRST = IN_W'(ATAN[2 * pair + 1]);

    logic signed [IN_W-1:0] residual;
    logic                   first_up;
    logic                   second_up;
    logic signed [IN_W-1:0] half;

    if (pair == 0) begin : g_load
      assign residual = residual_in;
    end else begin : g_next
      assign residual = g_angle[pair-1].g_rest.residual_q;
    end

    assign first_up = !residual[IN_W-1];
    assign half = first_up ? residual - FIRST : residual + FIRST;
    assign second_up = !half[IN_W-1];

    always_ff @(posedge clk) begin
      if (!hold) begin
        turn_q[pair] <= {first_up, second_up};
      end
    end

    // The next residual fits its narrower width, so it is summed in that width
    if (pair < PAIRS - 1) begin : g_rest
      localparam logic signed [OUT_W-1:0] SECOND_OUT = OUT_W'(ATAN[2 * pair + 2]);

      logic signed [OUT_W-1:0] rest;
      logic signed [OUT_W-1:0] residual_q;

      assign rest = second_up ? OUT_W'(half) - SECOND_OUT : OUT_W'(half) + SECOND_OUT;

      always_ff @(posedge clk) begin
        if (!hold) begin
          residual_q <= rest;
        end
      end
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
