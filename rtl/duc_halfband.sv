// Half-band interpolator
module duc_halfband
  import duc_halfband_coefficients::*;
#(
  parameter int TAPS = 31
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        keep,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  output logic        out_next,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  localparam int K = (TAPS - 3) / 4;
  localparam int PHASE = 2 * K + 2;
  localparam int PAIRS = K + 1;
  localparam int WIDTH = 34;
  localparam int DIGITS = 18;

  // Non-adjacent form digit of a coefficient
  function automatic int csd_digit(input int coefficient, input int position);
    longint rest;
    int digit;
    rest = longint'(coefficient);
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      if (rest[0]) begin
        digit = 2 - int'(rest[1:0]);
        rest = rest - longint'(digit);
      end else begin
        digit = 0;
      end
      rest = rest >>> 1;
    end
    return digit;
  endfunction

  // Coefficient of a term list entry: pairs 0..PAIRS-1, then the centre
  function automatic int list_coefficient(input int entry);
    int value;
    if (entry < PAIRS) begin
      value = odd_phase_coefficient(TAPS, entry);
    end else begin
      value = CENTRE;
    end
    return value;
  endfunction

  function automatic int term_count(input int first_entry, input int last_entry);
    int count;
    count = 0;
    for (int entry = first_entry; entry <= last_entry; entry++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (csd_digit(list_coefficient(entry), position) != 0) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // Field of a term: 0 entry, 1 shift, 2 negative
  function automatic int term_field(input int first_entry, input int last_entry, input int term, input int field);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int entry = first_entry; entry <= last_entry; entry++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (csd_digit(list_coefficient(entry), position) != 0) begin
          if (count == term) begin
            case (field)
              0: result = entry;
              1: result = position;
              default: result = csd_digit(list_coefficient(entry), position) < 0 ? 1 : 0;
            endcase
          end
          count = count + 1;
        end
      end
    end
    return result;
  endfunction

  // Sum of the sign corrections of all terms, plus the rounding half
  function automatic logic [WIDTH-1:0] term_constant(input int first_entry, input int last_entry, input int operand_width);
    longint total;
    int digit;
    total = longint'(1) <<< 15;
    for (int entry = first_entry; entry <= last_entry; entry++) begin
      for (int position = 0; position < DIGITS; position++) begin
        digit = csd_digit(list_coefficient(entry), position);
        if (digit != 0) begin
          total = total - (longint'(1) <<< (operand_width - 1 + position));
        end
        if (digit < 0) begin
          total = total + (longint'(1) <<< position);
        end
      end
    end
    return total[WIDTH-1:0];
  endfunction

  function automatic int levels_to_two(input int count);
    int value;
    int levels;
    value = count;
    levels = 0;
    while (value > 2) begin
      value = value - value / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int reduced_count(input int count, input int levels);
    int value;
    value = count;
    for (int level = 0; level < levels; level++) begin
      value = value - value / 3;
    end
    return value;
  endfunction

  localparam int FIRST_TERMS = term_count(0, PAIRS - 1) + 1;
  localparam int SECOND_TERMS = term_count(PAIRS, PAIRS) + 1;
  localparam logic [WIDTH-1:0] FIRST_CONSTANT = term_constant(0, PAIRS - 1, 17);
  localparam logic [WIDTH-1:0] SECOND_CONSTANT = term_constant(PAIRS, PAIRS, 16);

  localparam int FIRST_LEVELS = levels_to_two(FIRST_TERMS);
  localparam int FIRST_LEVELS_A = (FIRST_LEVELS + 2) / 3;
  localparam int FIRST_LEVELS_B = (FIRST_LEVELS - FIRST_LEVELS_A + 1) / 2;
  localparam int FIRST_LEVELS_C = FIRST_LEVELS - FIRST_LEVELS_A - FIRST_LEVELS_B;
  localparam int FIRST_COUNT_A = reduced_count(FIRST_TERMS, FIRST_LEVELS_A);
  localparam int FIRST_COUNT_B = reduced_count(FIRST_COUNT_A, FIRST_LEVELS_B);

  localparam int SECOND_LEVELS = levels_to_two(SECOND_TERMS);
  localparam int SECOND_LEVELS_A = (SECOND_LEVELS + 2) / 3;
  localparam int SECOND_LEVELS_B = (SECOND_LEVELS - SECOND_LEVELS_A + 1) / 2;
  localparam int SECOND_LEVELS_C = SECOND_LEVELS - SECOND_LEVELS_A - SECOND_LEVELS_B;
  localparam int SECOND_COUNT_A = reduced_count(SECOND_TERMS, SECOND_LEVELS_A);
  localparam int SECOND_COUNT_B = reduced_count(SECOND_COUNT_A, SECOND_LEVELS_B);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    logic [15:0] result;
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      result = value[15:0];
    end else if (value[17]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
    return result;
  endfunction

  // Stage valids: pre-add, three tree stages, carry-propagate add, second sample pending
  logic [5:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid & keep;
    for (int stage = 1; stage < 6; stage++) begin
      stage_valid[stage] <= stage_valid[stage - 1] & keep;
    end
  end

  assign out_next = (stage_valid[4] | stage_valid[5]) & keep;

  always_ff @(posedge clk) begin
    out_valid <= out_next;
  end

  // Gate the delay line clock to transfers and the clear on enable
  logic line_enable;
  logic line_clk;

  assign line_enable = (in_valid & keep) | clear;

  duc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  logic [PHASE-2:0][31:0] line;

  always_ff @(posedge line_clk) begin
    if (clear) begin
      line <= '0;
    end else begin
      line <= {line[PHASE-3:0], in_sample};
    end
  end

  logic [PHASE-1:0][31:0] taps;

  assign taps = {line, in_sample};

  logic [1:0][15:0] first_sample;
  logic [1:0][15:0] second_sample;

  for (genvar channel = 0; channel < 2; channel++) begin : path
    // Pre-add symmetric taps
    logic [PAIRS-1:0][16:0] pair_sum;
    logic [15:0] centre;

    always_ff @(posedge clk) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum[pair] <= 17'(signed'(taps[pair][16 * channel +: 16]))
                        + 17'(signed'(taps[PHASE - 1 - pair][16 * channel +: 16]));
      end
      centre <= taps[K][16 * channel +: 16];
    end

    // Form the CSD partial products with sign-extension constants
    logic [FIRST_TERMS-1:0][WIDTH-1:0] first_terms;
    logic [SECOND_TERMS-1:0][WIDTH-1:0] second_terms;

    for (genvar term = 0; term < FIRST_TERMS - 1; term++) begin : first_term
      localparam int PAIR = term_field(0, PAIRS - 1, term, 0);
      localparam int SHIFT = term_field(0, PAIRS - 1, term, 1);
      localparam bit NEGATIVE = term_field(0, PAIRS - 1, term, 2) != 0;
      logic [16:0] operand;

      assign operand = NEGATIVE ? ~pair_sum[PAIR] : pair_sum[PAIR];
      assign first_terms[term] = WIDTH'({~operand[16], operand[15:0]}) << SHIFT;
    end

    assign first_terms[FIRST_TERMS - 1] = FIRST_CONSTANT;

    for (genvar term = 0; term < SECOND_TERMS - 1; term++) begin : second_term
      localparam int SHIFT = term_field(PAIRS, PAIRS, term, 1);
      localparam bit NEGATIVE = term_field(PAIRS, PAIRS, term, 2) != 0;
      logic [15:0] operand;

      assign operand = NEGATIVE ? ~centre : centre;
      assign second_terms[term] = WIDTH'({~operand[15], operand[14:0]}) << SHIFT;
    end

    assign second_terms[SECOND_TERMS - 1] = SECOND_CONSTANT;

    // Reduce the odd-phase terms over three stages
    logic [FIRST_COUNT_A-1:0][WIDTH-1:0] first_a;
    logic [FIRST_COUNT_A-1:0][WIDTH-1:0] first_a_q;
    logic [FIRST_COUNT_B-1:0][WIDTH-1:0] first_b;
    logic [FIRST_COUNT_B-1:0][WIDTH-1:0] first_b_q;
    logic [1:0][WIDTH-1:0] first_c;
    logic [1:0][WIDTH-1:0] first_c_q;

    duc_csa_reduce #(.WIDTH(WIDTH), .INPUTS(FIRST_TERMS), .LEVELS(FIRST_LEVELS_A)) u_first_a (
      .operands (first_terms),
      .results  (first_a)
    );

    duc_csa_reduce #(.WIDTH(WIDTH), .INPUTS(FIRST_COUNT_A), .LEVELS(FIRST_LEVELS_B)) u_first_b (
      .operands (first_a_q),
      .results  (first_b)
    );

    duc_csa_reduce #(.WIDTH(WIDTH), .INPUTS(FIRST_COUNT_B), .LEVELS(FIRST_LEVELS_C)) u_first_c (
      .operands (first_b_q),
      .results  (first_c)
    );

    // Reduce the centre terms alongside
    logic [SECOND_COUNT_A-1:0][WIDTH-1:0] second_a;
    logic [SECOND_COUNT_A-1:0][WIDTH-1:0] second_a_q;
    logic [SECOND_COUNT_B-1:0][WIDTH-1:0] second_b;
    logic [SECOND_COUNT_B-1:0][WIDTH-1:0] second_b_q;
    logic [1:0][WIDTH-1:0] second_c;
    logic [1:0][WIDTH-1:0] second_c_q;

    duc_csa_reduce #(.WIDTH(WIDTH), .INPUTS(SECOND_TERMS), .LEVELS(SECOND_LEVELS_A)) u_second_a (
      .operands (second_terms),
      .results  (second_a)
    );

    duc_csa_reduce #(.WIDTH(WIDTH), .INPUTS(SECOND_COUNT_A), .LEVELS(SECOND_LEVELS_B)) u_second_b (
      .operands (second_a_q),
      .results  (second_b)
    );

    duc_csa_reduce #(.WIDTH(WIDTH), .INPUTS(SECOND_COUNT_B), .LEVELS(SECOND_LEVELS_C)) u_second_c (
      .operands (second_b_q),
      .results  (second_c)
    );

    always_ff @(posedge clk) begin
      first_a_q <= first_a;
      first_b_q <= first_b;
      first_c_q <= first_c;
      second_a_q <= second_a;
      second_b_q <= second_b;
      second_c_q <= second_c;
    end

    // Add carry and sum, keep the bits above the rounding point
    logic [17:0] first_rounded;
    logic [17:0] second_rounded;

    always_ff @(posedge clk) begin
      first_rounded <= 18'((first_c_q[0] + first_c_q[1]) >> 16);
      second_rounded <= 18'((second_c_q[0] + second_c_q[1]) >> 16);
    end

    // Saturate; the centre output waits one cycle behind the odd phase
    logic [15:0] second_hold;

    always_ff @(posedge clk) begin
      second_hold <= saturate(second_rounded);
    end

    assign first_sample[channel] = saturate(first_rounded);
    assign second_sample[channel] = second_hold;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      out_sample <= first_sample;
    end else begin
      out_sample <= second_sample;
    end
  end

endmodule
