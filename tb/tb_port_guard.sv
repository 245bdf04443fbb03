// Port guard for resets
`timescale 1ns/1ps

module tb_port_guard #(
  parameter string NAME = "port"
) (
  input  logic clk,
  input  logic cfg_clk,
  input  logic enable,
  input  int   window,
  input  int   open_edges,
  input  int   settle_edges,
  input  logic port_out,
  input  logic own_rst_n,
  input  logic far_rst_n,
  input  logic cfg_rst_n,
  output int   errors
);

  int far_edges = 0;
  int far_release_edges = 1000;
  int settle_cfg_edges = 1000;

  initial errors = 0;

  // Count port clock edges since the far reset pin fell, and since it rose
  always @(posedge clk) begin
    if (far_rst_n) begin
      far_edges <= 0;
    end else if (far_edges < 1000) begin
      far_edges <= far_edges + 1;
    end
    if (!far_rst_n) begin
      far_release_edges <= 0;
    end else if (far_release_edges < 1000) begin
      far_release_edges <= far_release_edges + 1;
    end
  end

  // Count clk_cfg edges since the own and clk_cfg pins were both released
  always @(posedge cfg_clk or negedge own_rst_n or negedge cfg_rst_n) begin
    if (!own_rst_n || !cfg_rst_n) begin
      settle_cfg_edges <= 0;
    end else if (settle_cfg_edges < 1000) begin
      settle_cfg_edges <= settle_cfg_edges + 1;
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

    // The far notice passes two flops, so the port cannot open before it has ended
    if (enable && port_out && far_rst_n && far_release_edges + 1 < open_edges) begin
      errors++;
      $display("ERROR %0t ns: %s high at edge %0d after the far reset pin rose, earliest %0d",
               $realtime, NAME, far_release_edges + 1, open_edges);
    end

    // clk_cfg needs two edges to see the release and a third to raise the settings request
    if (enable && port_out && own_rst_n && cfg_rst_n && settle_cfg_edges < settle_edges) begin
      errors++;
      $display("ERROR %0t ns: %s high %0d clk_cfg edges after release, before any settings transfer could land",
               $realtime, NAME, settle_cfg_edges);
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
