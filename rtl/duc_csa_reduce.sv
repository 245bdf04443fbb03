// Carry-save reduction
module duc_csa_reduce #(
  parameter int WIDTH = 34,
  parameter int INPUTS = 3,
  parameter int LEVELS = 1,
  localparam int OUTPUTS = reduced_count(INPUTS, LEVELS)
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  operands,
  output logic [OUTPUTS-1:0][WIDTH-1:0] results
);

  function automatic int reduced_count(input int count, input int levels);
    int value;
    value = count;
    for (int level = 0; level < levels; level++) begin
      value = value - value / 3;
    end
    return value;
  endfunction

  function automatic int level_base(input int count, input int level);
    int base;
    base = 0;
    for (int index = 0; index < level; index++) begin
      base = base + reduced_count(count, index);
    end
    return base;
  endfunction

  localparam int TOTAL = level_base(INPUTS, LEVELS + 1);

  logic [TOTAL-1:0][WIDTH-1:0] value;

  assign value[INPUTS-1:0] = operands;

  // Compress each group of three into a sum and a carry
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = reduced_count(INPUTS, level);
    localparam int BASE = level_base(INPUTS, level);
    localparam int NEXT = level_base(INPUTS, level + 1);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = value[BASE + 3 * group];
      assign second = value[BASE + 3 * group + 1];
      assign third = value[BASE + 3 * group + 2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                      | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign value[NEXT + 2 * group] = first ^ second ^ third;
      assign value[NEXT + 2 * group + 1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < COUNT - 3 * GROUPS; rest++) begin : pass
      assign value[NEXT + 2 * GROUPS + rest] = value[BASE + 3 * GROUPS + rest];
    end
  end

  assign results = value[TOTAL-1 -: OUTPUTS];

endmodule
