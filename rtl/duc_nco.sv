// Numerically controlled oscillator
module duc_nco (
  input  logic        clk,
  input  logic        clear,
  input  logic        step,
  input  logic [31:0] frequency,
  input  logic [31:0] phase_offset,
  output logic [17:0] angle
);

  logic [31:0] phase;

  // Advance once per output sample, restart on enable
  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= '0;
    end else if (step) begin
      phase <= phase + frequency;
    end
  end

  always_ff @(posedge clk) begin
    angle <= 18'((phase + phase_offset) >> 14);
  end

endmodule
