// Port guard for resets
`timescale 1ns/1ps

module tb_port_guard #(
  parameter string NAME = "port",
  parameter string FAR_SYNC = ""
) (
  input  logic       clk,
  input  logic       cfg_clk,
  input  logic       enable,
  input  int         window,
  input  int         open_edges,
  input  int         settle_edges,
  input  logic       port_out,
  input  logic       own_rst_n,
  input  logic       far_rst_n,
  input  logic [2:0] far_low,
  input  logic       cfg_rst_n,
  output int         errors
);

  int far_edges = 0;
  int far_release_edges = 1000;
  int settle_cfg_edges = 1000;
  realtime own_fall_time = -1.0e9;
  realtime far_fall_time = -1.0e9;
  realtime pin_fall_time [3] = '{-1.0e9, -1.0e9, -1.0e9};
  logic [2:0] far_low_seen = '0;

  initial errors = 0;

  // Note when the pins fell. Bit i of far_low is the far pin that bit i of the notice synchronizer watches.
  always @(negedge own_rst_n) begin
    own_fall_time = $realtime;
  end

  always @(negedge far_rst_n) begin
    far_fall_time = $realtime;
  end

  always @(far_low) begin
    for (int i = 0; i < 3; i++) begin
      if (far_low[i] === 1'b1 && far_low_seen[i] !== 1'b1) begin
        pin_fall_time[i] = $realtime;
      end
    end
    far_low_seen = far_low;
  end

  // Allow one more edge where every far pin that closed the port took its first notice sample late
  function automatic bit late_notice();
    logic [2:0] closing;
    closing = '0;
`ifdef LATE_SAMPLE_MODEL
    for (int i = 0; i < 3; i++) begin
      if (far_low[i] && pin_fall_time[i] == far_fall_time) begin
        if (duc_late_sample::find_late(FAR_SYNC, i, far_fall_time, far_fall_time) < 0) begin
          return 0;
        end
        closing[i] = 1;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (closing[i]) begin
        void'(duc_late_sample::allow($sformatf("%s window after the far pin fell", NAME), FAR_SYNC, i,
                                     far_fall_time, far_fall_time));
      end
    end
`endif
    return closing != 0;
  endfunction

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
    if (enable && port_out && !far_rst_n && far_edges >= window && !(far_edges == window && late_notice())) begin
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

  // Judge the own reset once the edge's time step is over. A pin that falls at the very instant of an edge
  // may leave the port high at that edge, because the gate acts only after the pin has fallen.
  always @(posedge clk) begin
    logic high_in_reset;
    realtime edge_time;
    high_in_reset = enable && port_out && !own_rst_n;
    edge_time = $realtime;
    #0.001;
    if (high_in_reset && own_fall_time < edge_time) begin
      errors++;
      $display("ERROR %0t ns: %s high at a clock edge while its own reset is asserted", edge_time, NAME);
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
