// Status channel, register side

module duc_status_rx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             far_reset,
  input  logic             req,
  input  logic [WIDTH-1:0] held,
  output logic             ack,
  output logic [WIDTH-1:0] status
);

  logic req_seen;

  duc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // Take a snapshot once per request. The snapshot is kept through a reset
  // of the far domain, so that a read then returns the last count from
  // before it, and no capture is made while the far side is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || far_reset) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (req_seen && !ack && !far_reset) begin
      status <= held;
    end
  end

endmodule
