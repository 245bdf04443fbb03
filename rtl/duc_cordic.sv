// CORDIC rotator
module duc_cordic (
  input  logic        clk,
  input  logic        keep,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [17:0] angle,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int WIDTH = 22;
  localparam int ANGLE_WIDTH = 19;

  function automatic logic signed [ANGLE_WIDTH-1:0] arctangent(input int iteration);
    logic signed [ANGLE_WIDTH-1:0] value;
    case (iteration)
      0: value = 19'sd32768;
      1: value = 19'sd19344;
      2: value = 19'sd10221;
      3: value = 19'sd5188;
      4: value = 19'sd2604;
      5: value = 19'sd1303;
      6: value = 19'sd652;
      7: value = 19'sd326;
      8: value = 19'sd163;
      9: value = 19'sd81;
      10: value = 19'sd41;
      11: value = 19'sd20;
      12: value = 19'sd10;
      13: value = 19'sd5;
      14: value = 19'sd3;
      default: value = 19'sd1;
    endcase
    return value;
  endfunction

  // Stage valids: quadrant and first iteration, seven double iterations, last iteration, output
  logic [9:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid & keep;
    for (int stage = 1; stage < 10; stage++) begin
      stage_valid[stage] <= stage_valid[stage - 1] & keep;
    end
  end

  assign out_valid = stage_valid[9];

  // Rotate x and y by the quadrant and the first iteration in one step
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic [1:0] quadrant;
  logic first_direction;
  logic signed [17:0] sum_plus_plus;
  logic signed [17:0] sum_plus_minus;
  logic signed [17:0] sum_minus_plus;
  logic signed [17:0] sum_minus_minus;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;

  assign x = signed'(in_i);
  assign y = signed'(in_q);
  assign quadrant = angle[17:16] + 2'(angle[15]);
  assign first_direction = ~angle[15];
  assign sum_plus_plus = 18'(x) + 18'(y);
  assign sum_plus_minus = 18'(x) - 18'(y);
  assign sum_minus_plus = 18'(y) - 18'(x);
  assign sum_minus_minus = -18'(x) - 18'(y);

  always_comb begin
    case ({quadrant, first_direction})
      3'b001: begin
        first_x = sum_plus_minus;
        first_y = sum_plus_plus;
      end
      3'b000: begin
        first_x = sum_plus_plus;
        first_y = sum_minus_plus;
      end
      3'b011: begin
        first_x = sum_minus_minus;
        first_y = sum_plus_minus;
      end
      3'b010: begin
        first_x = sum_plus_minus;
        first_y = sum_plus_plus;
      end
      3'b101: begin
        first_x = sum_minus_plus;
        first_y = sum_minus_minus;
      end
      3'b100: begin
        first_x = sum_minus_minus;
        first_y = sum_plus_minus;
      end
      3'b111: begin
        first_x = sum_plus_plus;
        first_y = sum_minus_plus;
      end
      default: begin
        first_x = sum_minus_plus;
        first_y = sum_minus_minus;
      end
    endcase
  end

  logic signed [WIDTH-1:0] x_stage [1:9];
  logic signed [WIDTH-1:0] y_stage [1:9];
  logic signed [ANGLE_WIDTH-1:0] z_stage [1:7];

  // Directions of a double iteration, with their match. A copy goes to each
  // half of the x and y lanes, so that no direction flop drives more than a
  // dozen gates.
  localparam int HALF = WIDTH / 2;

  typedef struct packed {
    logic first_up;
    logic second_up;
    logic same;
  } turn_t;

  turn_t [1:0] x_turn [1:7];
  turn_t [1:0] y_turn [1:7];
  logic [1:0] x_last_up;
  logic [1:0] y_last_up;

  always_ff @(posedge clk) begin
    x_stage[1] <= WIDTH'(signed'({first_x, 2'b00}));
    y_stage[1] <= WIDTH'(signed'({first_y, 2'b00}));
  end

  // Take iteration 0 (atan 2^15) by flipping bit 15 of the residue
  logic signed [ANGLE_WIDTH-3:0] angle_start;

  assign angle_start = {{2{~angle[15]}}, angle[14:0]};

  // Run the angle one stage ahead of x and y, two iterations a stage. Both
  // outcomes of the second iteration are summed beside the first, so only a
  // select follows the sign of the first. For every input angle the residue
  // entering stage s fits 19 - 2s bits, so each stage sums on that width only
  // and sign-extends its result.
  for (genvar stage = 1; stage <= 7; stage++) begin : angle_pair
    localparam int SPAN = ANGLE_WIDTH - 2 * stage;
    localparam logic signed [SPAN-1:0] FIRST_ANGLE = SPAN'(arctangent(2 * stage - 1));
    localparam logic signed [SPAN-1:0] SECOND_ANGLE = SPAN'(arctangent(2 * stage));
    logic signed [SPAN-1:0] angle_in;
    logic below;
    logic signed [SPAN-1:0] angle_middle;
    logic middle_below;

    // Keep both outcomes as sums of their own. Synthesis would otherwise
    // move the select ahead of one shared adder and chain the two carries.
    (* keep *) logic signed [SPAN-1:0] angle_lower;
    (* keep *) logic signed [SPAN-1:0] angle_upper;

    if (stage == 1) begin : from_start
      assign angle_in = SPAN'(angle_start);
    end else begin : from_stage
      assign angle_in = SPAN'(z_stage[stage - 1]);
    end

    assign below = angle_in[SPAN-1];
    assign angle_middle = angle_in + (below ? FIRST_ANGLE : -FIRST_ANGLE);
    assign angle_lower = angle_in + (below ? FIRST_ANGLE - SECOND_ANGLE : -FIRST_ANGLE - SECOND_ANGLE);
    assign angle_upper = angle_in + (below ? FIRST_ANGLE + SECOND_ANGLE : SECOND_ANGLE - FIRST_ANGLE);
    assign middle_below = angle_middle[SPAN-1];

    turn_t turn;

    assign turn = '{first_up: !below, second_up: !middle_below, same: below == middle_below};

    always_ff @(posedge clk) begin
      x_turn[stage] <= {2{turn}};
      y_turn[stage] <= {2{turn}};
      z_stage[stage] <= ANGLE_WIDTH'(middle_below ? angle_upper : angle_lower);
    end
  end

  always_ff @(posedge clk) begin
    x_last_up <= {2{z_stage[7] >= 0}};
    y_last_up <= {2{z_stage[7] >= 0}};
  end

  // Double iterations 1-2 through 13-14
  for (genvar stage = 2; stage <= 8; stage++) begin : double_iteration
    localparam int FIRST = 2 * stage - 3;
    localparam int SECOND = 2 * stage - 2;
    localparam int CROSS = (FIRST + SECOND < WIDTH) ? FIRST + SECOND : WIDTH - 1;
    logic signed [WIDTH-1:0] x_prior;
    logic signed [WIDTH-1:0] y_prior;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;
    logic signed [WIDTH-1:0] x_first_up;
    logic signed [WIDTH-1:0] x_second_up;
    logic signed [WIDTH-1:0] x_same;
    logic signed [WIDTH-1:0] y_first_up;
    logic signed [WIDTH-1:0] y_second_up;
    logic signed [WIDTH-1:0] y_same;

    assign x_prior = x_stage[stage - 1];
    assign y_prior = y_stage[stage - 1];
    assign x_shifted = x_prior >>> FIRST;
    assign y_shifted = y_prior >>> FIRST;

    // Spread each direction copy over its half of the lane
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : spread
      turn_t x_copy;
      turn_t y_copy;

      assign x_copy = x_turn[stage - 1][bit_index / HALF];
      assign y_copy = y_turn[stage - 1][bit_index / HALF];
      assign x_first_up[bit_index] = x_copy.first_up;
      assign x_second_up[bit_index] = x_copy.second_up;
      assign x_same[bit_index] = x_copy.same;
      assign y_first_up[bit_index] = y_copy.first_up;
      assign y_second_up[bit_index] = y_copy.second_up;
      assign y_same[bit_index] = y_copy.same;
    end

    // Keep the first iteration as addends: x1 = x + x_addend + first_up, y1 = y + y_addend + !first_up
    logic [WIDTH-1:0] x_addend;
    logic [WIDTH-1:0] y_addend;

    assign x_addend = y_shifted ^ x_first_up;
    assign y_addend = x_shifted ^ ~y_first_up;

    // Find the carry out of the bits that the second shift drops, so the floor
    // stays exact. Both directions are summed from the flops and the direction
    // only selects, to keep its fanout off the carry chain.
    logic x_low_carry_up;
    logic x_low_carry_down;
    logic y_low_carry_up;
    logic y_low_carry_down;
    logic x_low_carry;
    logic y_low_carry;

    assign x_low_carry_up = 1'(({1'b0, x_prior[SECOND-1:0]} + {1'b0, ~y_shifted[SECOND-1:0]} + (SECOND + 1)'(1)) >> SECOND);
    assign x_low_carry_down = 1'(({1'b0, x_prior[SECOND-1:0]} + {1'b0, y_shifted[SECOND-1:0]}) >> SECOND);
    assign y_low_carry_up = 1'(({1'b0, y_prior[SECOND-1:0]} + {1'b0, x_shifted[SECOND-1:0]}) >> SECOND);
    assign y_low_carry_down = 1'(({1'b0, y_prior[SECOND-1:0]} + {1'b0, ~x_shifted[SECOND-1:0]} + (SECOND + 1)'(1)) >> SECOND);
    assign x_low_carry = y_first_up[0] ? x_low_carry_up : x_low_carry_down;
    assign y_low_carry = x_first_up[0] ? y_low_carry_up : y_low_carry_down;

    // Add both iterations in one carry-propagate adder
    logic [WIDTH-1:0] x_second_shift;
    logic [WIDTH-1:0] x_cross_shift;
    logic [WIDTH-1:0] y_second_shift;
    logic [WIDTH-1:0] y_cross_shift;
    logic x_correction;
    logic y_correction;
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;

    assign x_second_shift = (y_prior >>> SECOND) ^ x_second_up;
    assign x_cross_shift = (x_prior >>> CROSS) ^ x_same;
    assign y_second_shift = (x_prior >>> SECOND) ^ ~y_second_up;
    assign y_cross_shift = (y_prior >>> CROSS) ^ y_same;
    assign x_correction = x_second_up[0] ^ y_low_carry;
    assign y_correction = !y_second_up[0] ^ x_low_carry;
    assign x_next = x_prior + x_addend + x_second_shift + x_cross_shift
                  + WIDTH'(x_first_up[0]) + WIDTH'(x_second_up[0]) + WIDTH'(x_correction);
    assign y_next = y_prior + y_addend + y_second_shift + y_cross_shift
                  + WIDTH'(!y_first_up[0]) + WIDTH'(!y_second_up[0]) + WIDTH'(y_correction);

    always_ff @(posedge clk) begin
      x_stage[stage] <= x_next;
      y_stage[stage] <= y_next;
    end
  end

  // Last iteration with the rounding half added
  logic signed [WIDTH-1:0] x_last_mask;
  logic signed [WIDTH-1:0] y_last_mask;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : last_spread
    assign x_last_mask[bit_index] = x_last_up[bit_index / HALF];
    assign y_last_mask[bit_index] = !y_last_up[bit_index / HALF];
  end

  logic [WIDTH-1:0] x_last_addend;
  logic [WIDTH-1:0] y_last_addend;

  assign x_last_addend = (y_stage[8] >>> 15) ^ x_last_mask;
  assign y_last_addend = (x_stage[8] >>> 15) ^ y_last_mask;

  always_ff @(posedge clk) begin
    x_stage[9] <= x_stage[8] + x_last_addend + WIDTH'(x_last_up[0]) + WIDTH'(2);
    y_stage[9] <= y_stage[8] + y_last_addend + WIDTH'(!y_last_up[0]) + WIDTH'(2);
  end

  function automatic logic [15:0] saturate(input logic [WIDTH-3:0] value);
    logic [15:0] result;
    if (value[WIDTH-3:15] == '0 || value[WIDTH-3:15] == '1) begin
      result = value[15:0];
    end else if (value[WIDTH-3]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    out_i <= saturate(x_stage[9][WIDTH-1:2]);
    out_q <= saturate(y_stage[9][WIDTH-1:2]);
  end

endmodule
