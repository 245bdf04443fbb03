// Exponent renormalizer
module duc_renorm (
  input  logic        clk,
  input  logic        keep,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic [3:0]  exponent,
  input  logic [3:0]  reference,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  logic [1:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid & keep;
    stage_valid[1] <= stage_valid[0] & keep;
    out_valid <= stage_valid[1] & keep;
  end

  // Turn the exponent difference into a right shift of x * 2^16 (0 to 30)
  logic [4:0] shift;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    shift <= 5'd15 + 5'(reference) - 5'(exponent);
    sample <= in_sample;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : path
    logic signed [31:0] shifted;
    logic [17:0] clamped;

    assign shifted = $signed({sample[16 * channel +: 16], 16'h0000}) >>> shift;

    // Clamp to 18 bits, which keeps every saturating case saturating
    always_ff @(posedge clk) begin
      if (shifted[31:17] == '0 || shifted[31:17] == '1) begin
        clamped <= shifted[17:0];
      end else if (shifted[31]) begin
        clamped <= 18'h20000;
      end else begin
        clamped <= 18'h1ffff;
      end
    end

    // Round half up and saturate
    logic [17:0] rounded;

    assign rounded = {clamped[17], clamped[17:1]} + 18'(clamped[0]);

    always_ff @(posedge clk) begin
      if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
        out_sample[16 * channel +: 16] <= rounded[15:0];
      end else if (rounded[17]) begin
        out_sample[16 * channel +: 16] <= 16'h8000;
      end else begin
        out_sample[16 * channel +: 16] <= 16'h7fff;
      end
    end
  end

endmodule
