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
  logic clear;

  duc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  assign clear = !rst_n || far_reset;

  // Take a snapshot once per request
  always_ff @(posedge clk) begin
    if (clear) begin
      ack <= 1'b0;
      status <= '0;
    end else begin
      ack <= req_seen;
      if (req_seen && !ack) begin
        status <= held;
      end
    end
  end

endmodule
