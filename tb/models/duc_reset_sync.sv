// Reset synchronizer with a late release
`timescale 1ns/1ps

module duc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  string path;
  realtime window;
  int unsigned state;
  int unsigned in_window = 0;
  int unsigned late = 0;
  realtime released_at = -1.0e9;
  realtime late_at = -1.0e9;

  logic [1:0] sync_release;

  initial begin
    path = $sformatf("%m");
    window = duc_late_sample::window(path);
    state = duc_late_sample::first_state(path);
  end

  always @(posedge rst_n_in) begin
    released_at = $realtime;
  end

  // Assert at once, and take a release inside the window at this edge or the next
  always @(posedge clk or negedge rst_n_in) begin
    logic first;

    if (!rst_n_in) begin
      sync_release <= 2'b00;
    end else begin
      first = 1'b1;
      if (!sync_release[0] && $realtime - released_at < window) begin
        in_window++;
        if (duc_late_sample::late(state)) begin
          first = 1'b0;
          late++;
          late_at = $realtime;
          duc_late_sample::record(path, 0, released_at, $realtime);
        end
      end
      sync_release <= {sync_release[0], first};
    end
  end

  assign rst_n_out = sync_release[1] | test_mode;

  final begin
    $display("LATE_SAMPLES %m release %0d late of %0d in the window", late, in_window);
  end

endmodule
