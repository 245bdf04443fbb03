// Settings channel, register side

module duc_settings_tx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             far_reset,
  input  logic             mark,
  input  logic [WIDTH-1:0] settings,
  input  logic             ack,
  output logic             req,
  output logic [WIDTH-1:0] held,
  output logic             landed
);

  logic ack_seen;
  logic clear;
  logic idle;
  logic start;
  logic dirty;
  logic done;

  duc_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign clear = !rst_n || far_reset;
  assign idle = !req && !ack_seen;
  assign start = idle && dirty;

  // Step the handshake. A reset at either end leaves the settings to send again.
  always_ff @(posedge clk) begin
    if (clear) begin
      req <= 1'b0;
      dirty <= 1'b1;
      done <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (req && ack_seen) begin
        req <= 1'b0;
        done <= 1'b1;
      end
      dirty <= mark || (dirty && !start);
    end
  end

  // Load the held bus only as the request rises, so that it never moves while
  // the far end may still be sampling it.
  always_ff @(posedge clk) begin
    if (start && !clear) begin
      held <= settings;
    end
  end

  assign landed = done && !dirty && !req;

endmodule
