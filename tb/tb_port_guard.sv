// Port guard for resets
`timescale 1ns/1ps

module tb_port_guard #(
  parameter string NAME = "port"
) (
  input  logic clk,
  input  logic enable,
  input  int   window,
  input  logic port_out,
  input  logic own_rst_n,
  input  logic far_rst_n,
  output int   errors
);

  int far_edges;

  initial errors = 0;

  // Count port clock edges since the far reset pin fell
  always @(posedge clk) begin
    if (far_rst_n) begin
      far_edges <= 0;
    end else if (far_edges < 1000) begin
      far_edges <= far_edges + 1;
    end
  end

  // Check the port output at each edge of its own clock
  always @(posedge clk) begin
    if (enable && port_out && !own_rst_n) begin
      errors++;
      $display("ERROR %0t ns: %s high at a clock edge while its own reset is asserted", $realtime, NAME);
    end
    if (enable && port_out && !far_rst_n && far_edges >= window) begin
      errors++;
      $display("ERROR %0t ns: %s high %0d edges after the far reset pin fell (window %0d)",
               $realtime, NAME, far_edges + 1, window);
    end
  end

  // The own reset must close the port without a clock edge
  always @(negedge own_rst_n) begin
    #0.010;
    if (enable && port_out && !own_rst_n) begin
      errors++;
      $display("ERROR %0t ns: %s still high 10 ps after its own reset pin fell", $realtime, NAME);
    end
  end

endmodule
