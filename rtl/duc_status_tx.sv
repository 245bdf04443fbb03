// Status channel, sending side

module duc_status_tx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             far_reset,
  input  logic [WIDTH-1:0] status,
  input  logic             ack,
  output logic             req,
  output logic [WIDTH-1:0] held
);

  logic ack_seen;
  logic clear;
  logic start;

  duc_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign clear = !rst_n || far_reset;
  assign start = !clear && !req && !ack_seen;

  // Send a fresh snapshot whenever the channel is idle
  always_ff @(posedge clk) begin
    if (clear) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held <= status;
    end
  end

endmodule
