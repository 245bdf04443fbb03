// Synchronizer with a late first sample
`timescale 1ns/1ps

module duc_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  string path;
  realtime window;
  int unsigned state;
  int unsigned in_window = 0;
  int unsigned late = 0;

  // Last change of each input bit, its value before it, and its last late sample
  logic [WIDTH-1:0] d_seen;
  logic [WIDTH-1:0] d_before;
  realtime changed_at [WIDTH];
  realtime late_at [WIDTH];

  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  initial begin
    path = $sformatf("%m");
    window = duc_late_sample::window(path);
    state = duc_late_sample::first_state(path);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      changed_at[bit_index] = -1.0e9;
      late_at[bit_index] = -1.0e9;
    end
    d_seen = d;
    d_before = d;
  end

  // Note each bit's changes
  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== d_seen[bit_index]) begin
        d_before[bit_index] = d_seen[bit_index];
        d_seen[bit_index] = d[bit_index];
        changed_at[bit_index] = $realtime;
      end
    end
  end

  // Take a bit that changed inside the window at this edge or the next
  always @(posedge clk) begin
    logic [WIDTH-1:0] first;

    first = d;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if ($realtime - changed_at[bit_index] < window && !$isunknown(d_before[bit_index])
          && !$isunknown(d[bit_index]) && d_before[bit_index] !== d[bit_index]) begin
        in_window++;
        if (duc_late_sample::late(state)) begin
          first[bit_index] = d_before[bit_index];
          late++;
          late_at[bit_index] = $realtime;
          duc_late_sample::record(path, bit_index, changed_at[bit_index], $realtime);
        end
      end
    end
    sync_stage <= {sync_stage[STAGES-2:0], first};
  end

  assign q = sync_stage[STAGES-1];

  final begin
    $display("LATE_SAMPLES %m data %0d late of %0d in the window", late, in_window);
  end

endmodule
