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

  import ersu_pkg::cordic_atan;

  localparam int XY_W = 20;
  localparam int LAST_PAIR = 7;
  localparam int SUBTRACT_PAIR = 3;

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
  logic [17:0]            atan_first_negative;
  logic [17:0]            atan_second_negative;
  logic signed [XY_W-1:0] x_first;
  logic signed [XY_W-1:0] y_first;
  logic signed [XY_W-1:0] x_second;
  logic signed [XY_W-1:0] y_second;
  logic signed [XY_W-1:0] x_cross;
  logic signed [XY_W-1:0] y_cross;

  always_comb begin
    atan_first = '0;
    atan_second = '0;
    atan_first_negative = '0;
    atan_second_negative = '0;
    x_first = '0;
    y_first = '0;
    x_second = '0;
    y_second = '0;
    x_cross = '0;
    y_cross = '0;
    for (int step = 1; step <= LAST_PAIR; step++) begin
      if (pair_hot[step]) begin
        atan_first = atan_first | 18'(cordic_atan(2 * step - 1));
        atan_second = atan_second | 18'(cordic_atan(2 * step));
        atan_first_negative = atan_first_negative | 18'(-cordic_atan(2 * step - 1));
        atan_second_negative = atan_second_negative | 18'(-cordic_atan(2 * step));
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
  // Every negated term is an inverse plus one. The ones fill the free low bit
  // of each carry row and the carry-in, taken as a low bit of the final adder,
  // so no sum needs an extra row.
  function automatic logic [XY_W-1:0] sum_four(
    input logic [XY_W-1:0] a,
    input logic [XY_W-1:0] b,
    input logic [XY_W-1:0] c,
    input logic [XY_W-1:0] d,
    input logic            one_first,
    input logic            one_second,
    input logic            one_last
  );
    logic [XY_W-1:0] sum_first;
    logic [XY_W-2:0] majority_first;
    logic [XY_W-1:0] carry_first;
    logic [XY_W-1:0] sum_second;
    logic [XY_W-2:0] majority_second;
    logic [XY_W-1:0] carry_second;
    sum_first = a ^ b ^ c;
    majority_first = (a[XY_W-2:0] & b[XY_W-2:0]) | (a[XY_W-2:0] & c[XY_W-2:0]) | (b[XY_W-2:0] & c[XY_W-2:0]);
    carry_first = {majority_first, one_first};
    sum_second = sum_first ^ carry_first ^ d;
    majority_second = (sum_first[XY_W-2:0] & carry_first[XY_W-2:0]) | (sum_first[XY_W-2:0] & d[XY_W-2:0])
                    | (carry_first[XY_W-2:0] & d[XY_W-2:0]);
    carry_second = {majority_second, one_second};
    return XY_W'(({sum_second, 1'b1} + {carry_second, one_last}) >> 1);
  endfunction

  logic                   up;
  logic                   down;
  logic [XY_W+1:0]        y_half_total;
  logic                   second_up;
  logic [XY_W-1:0]        x_term;
  logic [XY_W-1:0]        y_term;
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

  // Sign of Y - d0 (X >>> i), with the carry-in as a low bit
  assign y_term = x_first ^ {XY_W{up}};
  assign y_half_total = {y[XY_W-1], y, 1'b1} + {y_term[XY_W-1], y_term, up};
  assign second_up = !y_half_total[XY_W+1];

  assign x_term = y_first ^ {XY_W{down}};

  assign x_up = sum_four(x, x_term, y_second, x_cross ^ {XY_W{up}}, 1'b1, 1'b0, 1'b0);
  assign x_down = sum_four(x, x_term, ~y_second, x_cross ^ {XY_W{down}}, 1'b1, down, down);
  assign y_up = sum_four(y, y_term, ~x_second, y_cross ^ {XY_W{up}}, 1'b1, up, up);
  assign y_down = sum_four(y, y_term, x_second, y_cross ^ {XY_W{down}}, 1'b1, 1'b0, 1'b0);

  assign adjust = pair_hot[SUBTRACT_PAIR] ? angle_subtract : 18'd0;
  assign angle_first = up ? atan_first : atan_first_negative;
  assign angle_up = angle + angle_first - adjust + atan_second;
  assign angle_down = angle + angle_first - adjust + atan_second_negative;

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
