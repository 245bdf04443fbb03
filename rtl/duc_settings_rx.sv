// Settings channel, receiving side

module duc_settings_rx #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] DEFAULTS = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             far_reset,
  input  logic             req,
  input  logic [WIDTH-1:0] held,
  output logic             ack,
  output logic [WIDTH-1:0] settings,
  output logic             settings_valid
);

  logic req_seen;
  logic clear;
  logic applied;

  duc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  assign clear = !rst_n || far_reset;

  // Apply the whole set at once on a new request
  always_ff @(posedge clk) begin
    if (clear) begin
      ack <= 1'b0;
      settings <= DEFAULTS;
      applied <= 1'b0;
    end else begin
      ack <= req_seen;
      if (req_seen && !ack) begin
        settings <= held;
        applied <= 1'b1;
      end
    end
  end

  // Close the ports on the clk_cfg reset notice itself, one edge ahead of the
  // cleared flops, so that every far reset closes them after the same delay.
  assign settings_valid = applied && !far_reset;

endmodule
