// ============================================================================
// cordic_vector.sv
// Iterative vectoring CORDIC for the pilot angle
// ============================================================================
module cordic_vector (
  input  logic               clk,
  input  logic               rst,
  input  logic               hold,
  input  logic               start,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic        [17:0] angle_init,
  input  logic        [17:0] angle_subtract,
  output logic               busy,
  output logic               done,
  output logic        [17:0] angle
);

  localparam int XY_W = 20;
  localparam int LAST_PAIR = 7;
  localparam int SUBTRACT_PAIR = 3;

  // atan(2^-i) in 2^-18 turn, i = 0..14
  localparam int ATAN [15] = '{
    32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3
  };

  logic signed [XY_W-1:0] x;
  logic signed [XY_W-1:0] y;
  logic [LAST_PAIR:1]     pair_hot;

  // ---------------------------------------------------------------------------
  // Load: right half plane and the 45 degree step in one sum per axis
  // ---------------------------------------------------------------------------
  logic signed [XY_W-1:0] x_wide;
  logic signed [XY_W-1:0] y_wide;
  logic                   fold;
  logic                   first_up;
  logic                   cross_neg;
  logic signed [XY_W-1:0] x_load;
  logic signed [XY_W-1:0] y_load;
  logic [17:0]            angle_load;

  assign x_wide = XY_W'(x_in) <<< 2;
  assign y_wide = XY_W'(y_in) <<< 2;
  assign fold = x_in[15];
  assign first_up = fold ? (y_in[15] || y_in == 16'sd0) : !y_in[15];
  assign cross_neg = fold ^ !first_up;

  assign x_load = (x_wide ^ {XY_W{fold}}) + XY_W'(fold) + (y_wide ^ {XY_W{cross_neg}}) + XY_W'(cross_neg);
  assign y_load = (y_wide ^ {XY_W{fold}}) + XY_W'(fold) + (x_wide ^ {XY_W{!cross_neg}}) + XY_W'(!cross_neg);
  assign angle_load = angle_init + {fold, 17'd0} + (first_up ? 18'd32768 : 18'd229376);

  // ---------------------------------------------------------------------------
  // Shifted terms and angles of the current pair
  // ---------------------------------------------------------------------------
  // The pair is held one-hot, so every shifted term is an AND-OR of fixed
  // shifts rather than a barrel shifter behind a shift-amount subtraction.
  // Each shifted term has its own copy of the one-hot register to keep the
  // select fanout at one word; keep stops synthesis from merging the copies.
  localparam int TERMS = 6;

  (* keep *) logic [LAST_PAIR:1] term_hot [TERMS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int term = 0; term < TERMS; term++) begin
        term_hot[term] <= '0;
      end
    end else if (!hold) begin
      for (int term = 0; term < TERMS; term++) begin
        term_hot[term] <= start ? LAST_PAIR'(1) : term_hot[term] << 1;
      end
    end
  end

  logic [17:0]            atan_first;
  logic [17:0]            atan_second;
  logic signed [XY_W-1:0] x_first;
  logic signed [XY_W-1:0] y_first;
  logic signed [XY_W-1:0] x_second;
  logic signed [XY_W-1:0] y_second;
  logic signed [XY_W-1:0] x_cross;
  logic signed [XY_W-1:0] y_cross;

  always_comb begin
    atan_first = '0;
    atan_second = '0;
    x_first = '0;
    y_first = '0;
    x_second = '0;
    y_second = '0;
    x_cross = '0;
    y_cross = '0;
    for (int step = 1; step <= LAST_PAIR; step++) begin
      if (pair_hot[step]) begin
        atan_first = atan_first | 18'(ATAN[2 * step - 1]);
        atan_second = atan_second | 18'(ATAN[2 * step]);
      end
      if (term_hot[0][step]) begin
        x_first = x_first | (x >>> (2 * step - 1));
      end
      if (term_hot[1][step]) begin
        y_first = y_first | (y >>> (2 * step - 1));
      end
      if (term_hot[2][step]) begin
        x_second = x_second | (x >>> (2 * step));
      end
      if (term_hot[3][step]) begin
        y_second = y_second | (y >>> (2 * step));
      end
      if (term_hot[4][step]) begin
        x_cross = x_cross | (x >>> (4 * step - 1));
      end
      if (term_hot[5][step]) begin
        y_cross = y_cross | (y >>> (4 * step - 1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Two micro-rotations per cycle, both signs of the second one computed
  // ---------------------------------------------------------------------------
  logic                   up;
  logic                   down;
  logic signed [XY_W:0]   y_half;
  logic                   second_up;
  logic [XY_W-1:0]        x_term;
  logic [XY_W-1:0]        y_term;
  logic [XY_W-1:0]        x_cross_term;
  logic [XY_W-1:0]        y_cross_term;
  logic signed [XY_W-1:0] x_up;
  logic signed [XY_W-1:0] x_down;
  logic signed [XY_W-1:0] y_up;
  logic signed [XY_W-1:0] y_down;
  logic [17:0]            angle_first;
  logic [17:0]            adjust;
  logic [17:0]            angle_up;
  logic [17:0]            angle_down;

  assign up = !y[XY_W-1];
  assign down = !up;

  assign y_half = (XY_W+1)'(y) + (XY_W+1)'(up ? -x_first : x_first);
  assign second_up = !y_half[XY_W];

  // Terms whose sign follows the first direction
  assign x_term = (y_first ^ {XY_W{down}});
  assign y_term = (x_first ^ {XY_W{up}});
  assign x_cross_term = (x_cross ^ {XY_W{down}});
  assign y_cross_term = (y_cross ^ {XY_W{down}});

  assign x_up = x + x_term + XY_W'(down) + y_second + (x_cross_term ^ {XY_W{1'b1}}) + XY_W'(up);
  assign x_down = x + x_term + XY_W'(down) + (y_second ^ {XY_W{1'b1}}) + XY_W'(1) + x_cross_term + XY_W'(down);
  assign y_up = y + y_term + XY_W'(up) + (x_second ^ {XY_W{1'b1}}) + XY_W'(1) + (y_cross_term ^ {XY_W{1'b1}}) + XY_W'(up);
  assign y_down = y + y_term + XY_W'(up) + x_second + y_cross_term + XY_W'(down);

  assign adjust = pair_hot[SUBTRACT_PAIR] ? angle_subtract : 18'd0;
  assign angle_first = up ? atan_first : -atan_first;
  assign angle_up = angle + angle_first - adjust + atan_second;
  assign angle_down = angle + angle_first - adjust - atan_second;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  assign busy = |pair_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      pair_hot <= '0;
    end else if (!hold) begin
      done <= pair_hot[LAST_PAIR];
      if (start) begin
        pair_hot <= LAST_PAIR'(1);
      end else begin
        pair_hot <= pair_hot << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (start) begin
        x <= x_load;
        y <= y_load;
        angle <= angle_load;
      end else if (busy) begin
        x <= second_up ? x_up : x_down;
        y <= second_up ? y_up : y_down;
        angle <= second_up ? angle_up : angle_down;
      end
    end
  end

endmodule
