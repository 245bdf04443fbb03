// Late-sample draws for the synchronizer models
`timescale 1ns/1ps

package duc_late_sample;

  // The window stays under the shortest period (clk_core), so only a bit
  // that changed at the source's last edge can be late, and a Gray pointer
  // is taken as its old or its new value.
  localparam realtime ShortestPeriod = 0.941176;
  localparam int DefaultWindowPs = 800;

  function automatic realtime window(input string path);
    int window_ps;

    if (!$value$plusargs("late_window_ps=%d", window_ps)) begin
      window_ps = DefaultWindowPs;
    end
    if (window_ps / 1000.0 >= ShortestPeriod) begin
      $fatal(1, "%s: late-sample window of %0d ps is not under the shortest period", path, window_ps);
    end
    return window_ps / 1000.0;
  endfunction

  // Give each instance its own stream, from the run's seed and its path
  function automatic int unsigned first_state(input string path);
    int unsigned seed;
    int unsigned state;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h811c9dc5 ^ (seed * 32'h9e3779b9);
    for (int index = 0; index < path.len(); index++) begin
      state = (state ^ path[index]) * 32'h01000193;
    end
    return state == 0 ? 32'h1 : state;
  endfunction

  function automatic bit late(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[16];
  endfunction

endpackage
