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

  // Every late sample of the run, in the order taken, for the testbench's bounds
  string late_path [$];
  int late_bit [$];
  realtime late_changed [$];
  realtime late_taken [$];

  function automatic void record(input string path, input int bit_index, input realtime changed,
                                 input realtime taken);
    late_path.push_back(path);
    late_bit.push_back(bit_index);
    late_changed.push_back(changed);
    late_taken.push_back(taken);
  endfunction

  // Find a late sample of a change from changed_from to changed_to, on one bit or any (-1) of the
  // instance whose path ends in suffix. Return its index, or -1.
  function automatic int find_late(input string suffix, input int bit_index, input realtime changed_from,
                                   input realtime changed_to);
    string tail;

    tail = {".", suffix};
    for (int index = late_taken.size() - 1; index >= 0 && late_taken[index] >= changed_from; index--) begin
      string path;

      path = late_path[index];
      if (late_changed[index] >= changed_from && late_changed[index] <= changed_to
          && (bit_index < 0 || late_bit[index] == bit_index) && path.len() > tail.len()
          && path.substr(path.len() - tail.len(), path.len() - 1) == tail) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Grant a bound one more edge where its synchronizer took the change late, and report it
  function automatic bit allow(input string check, input string suffix, input int bit_index,
                               input realtime changed_from, input realtime changed_to);
    int index;

    index = find_late(suffix, bit_index, changed_from, changed_to);
    if (index < 0) begin
      return 0;
    end
    $display("LATE_ALLOWANCE %.3f ns: %s, one more edge for %s bit %0d, changed at %.3f ns and taken late at %.3f ns",
             $realtime, check, suffix, late_bit[index], late_changed[index], late_taken[index]);
    return 1;
  endfunction

endpackage
