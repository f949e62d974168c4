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

  logic signed [XY_W-1:0] x;
  logic signed [XY_W-1:0] y;
  logic [2:0]             pair;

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
  // Shifts and angles of the current pair
  // ---------------------------------------------------------------------------
  logic [4:0]  shift_first;
  logic [4:0]  shift_second;
  logic [4:0]  shift_cross;
  logic [17:0] atan_first;
  logic [17:0] atan_second;

  always_comb begin
    case (pair)
      3'd1:    begin atan_first = 18'd19344; atan_second = 18'd10221; end
      3'd2:    begin atan_first = 18'd5188;  atan_second = 18'd2604;  end
      3'd3:    begin atan_first = 18'd1303;  atan_second = 18'd652;   end
      3'd4:    begin atan_first = 18'd326;   atan_second = 18'd163;   end
      3'd5:    begin atan_first = 18'd81;    atan_second = 18'd41;    end
      3'd6:    begin atan_first = 18'd20;    atan_second = 18'd10;    end
      default: begin atan_first = 18'd5;     atan_second = 18'd3;     end
    endcase
  end

  assign shift_first = {pair, 1'b0} - 5'd1;
  assign shift_second = {1'b0, pair, 1'b0};
  assign shift_cross = {pair, 2'b00} - 5'd1;

  logic signed [XY_W-1:0] x_first;
  logic signed [XY_W-1:0] y_first;
  logic signed [XY_W-1:0] x_second;
  logic signed [XY_W-1:0] y_second;
  logic signed [XY_W-1:0] x_cross;
  logic signed [XY_W-1:0] y_cross;

  assign x_first = x >>> shift_first;
  assign y_first = y >>> shift_first;
  assign x_second = x >>> shift_second;
  assign y_second = y >>> shift_second;
  assign x_cross = x >>> shift_cross;
  assign y_cross = y >>> shift_cross;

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
  logic [17:0]            angle_base;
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

  assign adjust = (pair == 3'(SUBTRACT_PAIR)) ? angle_subtract : 18'd0;
  assign angle_base = angle + (up ? atan_first : -atan_first) - adjust;
  assign angle_up = angle_base + atan_second;
  assign angle_down = angle_base - atan_second;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      pair <= 3'd1;
    end else if (!hold) begin
      done <= busy && pair == 3'(LAST_PAIR);
      if (start) begin
        busy <= 1'b1;
        pair <= 3'd1;
      end else if (busy) begin
        busy <= pair != 3'(LAST_PAIR);
        pair <= pair + 3'd1;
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
