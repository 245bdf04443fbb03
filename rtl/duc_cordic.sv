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
  logic [1:0] direction_stage [1:8];

  // Run the angle two iterations ahead to give the direction bits a stage of their own
  logic signed [ANGLE_WIDTH-1:0] residue;
  logic signed [ANGLE_WIDTH-1:0] angle_1;
  logic signed [ANGLE_WIDTH-1:0] angle_2;
  logic signed [ANGLE_WIDTH-1:0] angle_3;

  assign residue = ANGLE_WIDTH'(signed'(angle[15:0]));
  assign angle_1 = first_direction ? residue - arctangent(0) : residue + arctangent(0);
  assign angle_2 = angle_1 >= 0 ? angle_1 - arctangent(1) : angle_1 + arctangent(1);
  assign angle_3 = angle_2 >= 0 ? angle_2 - arctangent(2) : angle_2 + arctangent(2);

  always_ff @(posedge clk) begin
    x_stage[1] <= WIDTH'(signed'({first_x, 2'b00}));
    y_stage[1] <= WIDTH'(signed'({first_y, 2'b00}));
    direction_stage[1] <= {angle_1 >= 0, angle_2 >= 0};
    z_stage[1] <= angle_3;
  end

  // Double iterations 1-2 through 13-14
  for (genvar stage = 2; stage <= 8; stage++) begin : double_iteration
    localparam int FIRST = 2 * stage - 3;
    localparam int SECOND = 2 * stage - 2;
    localparam int CROSS = (FIRST + SECOND < WIDTH) ? FIRST + SECOND : WIDTH - 1;
    logic signed [WIDTH-1:0] x_prior;
    logic signed [WIDTH-1:0] y_prior;
    logic first_up;
    logic second_up;

    assign x_prior = x_stage[stage - 1];
    assign y_prior = y_stage[stage - 1];
    logic first_down;
    logic second_down;
    logic x_correction;
    logic y_correction;

    assign first_up = direction_stage[stage - 1][1];
    assign second_up = direction_stage[stage - 1][0];
    assign first_down = ~first_up;
    assign second_down = ~second_up;

    // Keep the first iteration as addends: x1 = x + x_addend + first_up, y1 = y + y_addend + !first_up
    logic [WIDTH-1:0] x_addend;
    logic [WIDTH-1:0] y_addend;

    assign x_addend = first_up ? ~(y_prior >>> FIRST) : (y_prior >>> FIRST);
    assign y_addend = first_up ? (x_prior >>> FIRST) : ~(x_prior >>> FIRST);

    // Find the carry out of the bits that the second shift drops, so the floor stays exact
    logic x_low_carry;
    logic y_low_carry;

    assign x_low_carry = 1'(({1'b0, x_prior[SECOND-1:0]} + {1'b0, x_addend[SECOND-1:0]} + (SECOND + 1)'(first_up)) >> SECOND);
    assign y_low_carry = 1'(({1'b0, y_prior[SECOND-1:0]} + {1'b0, y_addend[SECOND-1:0]} + (SECOND + 1)'(first_down)) >> SECOND);

    // Add both iterations in one carry-propagate adder
    logic [WIDTH-1:0] x_second_shift;
    logic [WIDTH-1:0] x_cross_shift;
    logic [WIDTH-1:0] y_second_shift;
    logic [WIDTH-1:0] y_cross_shift;
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;

    assign x_second_shift = second_up ? ~(y_prior >>> SECOND) : (y_prior >>> SECOND);
    assign x_cross_shift = (first_up == second_up) ? ~(x_prior >>> CROSS) : (x_prior >>> CROSS);
    assign y_second_shift = second_up ? (x_prior >>> SECOND) : ~(x_prior >>> SECOND);
    assign y_cross_shift = (first_up == second_up) ? ~(y_prior >>> CROSS) : (y_prior >>> CROSS);
    assign x_correction = second_up ^ y_low_carry;
    assign y_correction = second_down ^ x_low_carry;
    assign x_next = x_prior + x_addend + x_second_shift + x_cross_shift
                  + WIDTH'(first_up) + WIDTH'(second_up) + WIDTH'(x_correction);
    assign y_next = y_prior + y_addend + y_second_shift + y_cross_shift
                  + WIDTH'(first_down) + WIDTH'(second_down) + WIDTH'(y_correction);

    always_ff @(posedge clk) begin
      x_stage[stage] <= x_next;
      y_stage[stage] <= y_next;
    end

    // Direction bits for the next stage
    if (stage < 8) begin : angle_ahead
      logic signed [ANGLE_WIDTH-1:0] angle_middle;
      logic signed [ANGLE_WIDTH-1:0] angle_next;

      assign angle_middle = z_stage[stage - 1] >= 0 ? z_stage[stage - 1] - arctangent(2 * stage - 1)
                                                    : z_stage[stage - 1] + arctangent(2 * stage - 1);
      assign angle_next = angle_middle >= 0 ? angle_middle - arctangent(2 * stage)
                                            : angle_middle + arctangent(2 * stage);

      always_ff @(posedge clk) begin
        direction_stage[stage] <= {z_stage[stage - 1] >= 0, angle_middle >= 0};
        z_stage[stage] <= angle_next;
      end
    end else begin : angle_last
      always_ff @(posedge clk) begin
        direction_stage[stage] <= {z_stage[stage - 1] >= 0, 1'b0};
      end
    end
  end

  // Last iteration with the rounding half added
  always_ff @(posedge clk) begin
    if (direction_stage[8][1]) begin
      x_stage[9] <= x_stage[8] - (y_stage[8] >>> 15) + WIDTH'(2);
      y_stage[9] <= y_stage[8] + (x_stage[8] >>> 15) + WIDTH'(2);
    end else begin
      x_stage[9] <= x_stage[8] + (y_stage[8] >>> 15) + WIDTH'(2);
      y_stage[9] <= y_stage[8] - (x_stage[8] >>> 15) + WIDTH'(2);
    end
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
