// Carrier chain
module duc_carrier #(
  parameter int TAPS = 31
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [3:0]  renorm_ref,
  input  logic [31:0] nco_freq,
  input  logic [31:0] nco_phase,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic [3:0]  in_exponent,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // Track enable to find its rising edge
  logic enabled;

  always_ff @(posedge clk) begin
    enabled <= rst_n & enable;
  end

  // Clear on the first enabled cycle, pass valids only once enabled
  logic clear;
  logic keep;

  assign clear = enable & ~enabled;
  assign keep = enable & enabled;

  // Stop the clock of an idle carrier one cycle after enable falls, so the valids are cleared first
  logic carrier_clk;

  duc_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (enable | enabled),
    .test_enable (test_enable),
    .gated_clk   (carrier_clk)
  );

  logic renorm_valid;
  logic [31:0] renorm_sample;

  duc_renorm u_renorm (
    .clk        (carrier_clk),
    .keep       (keep),
    .in_valid   (in_valid),
    .in_sample  (in_sample),
    .exponent   (in_exponent),
    .reference  (renorm_ref),
    .out_valid  (renorm_valid),
    .out_sample (renorm_sample)
  );

  logic sample_next;
  logic sample_valid;
  logic [31:0] sample;

  duc_halfband #(
    .TAPS (TAPS)
  ) u_halfband (
    .clk         (carrier_clk),
    .test_enable (test_enable),
    .keep        (keep),
    .clear       (clear),
    .in_valid    (renorm_valid),
    .in_sample   (renorm_sample),
    .out_next    (sample_next),
    .out_valid   (sample_valid),
    .out_sample  (sample)
  );

  logic [17:0] angle;

  duc_nco u_nco (
    .clk          (carrier_clk),
    .clear        (clear),
    .step         (sample_next),
    .frequency    (nco_freq),
    .phase_offset (nco_phase),
    .angle        (angle)
  );

  logic cordic_valid;

  duc_cordic u_cordic (
    .clk       (carrier_clk),
    .keep      (keep),
    .in_valid  (sample_valid),
    .in_i      (sample[15:0]),
    .in_q      (sample[31:16]),
    .angle     (angle),
    .out_valid (cordic_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Pass the output valid only after the clear cycle. A core reset stops the
  // gated clock in the same edge as enable falls, and power-up leaves it
  // stopped, so the valids hold stale values until the first clear.
  assign out_valid = cordic_valid & keep;

endmodule
