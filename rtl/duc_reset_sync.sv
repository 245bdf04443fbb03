// Reset synchronizer

module duc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Assert asynchronously and release after two edges. These are the only
  // asynchronous-reset flops of the design and they stay off the scan chains.
  logic [1:0] sync_release;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_release <= 2'b00;
    end else begin
      sync_release <= {sync_release[0], 1'b1};
    end
  end

  // Hold the output released in test mode so that scan controls every flop
  assign rst_n_out = sync_release[1] | test_mode;

endmodule
