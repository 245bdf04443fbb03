// Control outputs after reset

`timescale 1ns/1ps

module tb_x_after_reset;

  localparam int Controls = 13;
  localparam realtime ResetLength = 100ns;
  localparam realtime Grid = 0.1ns;

  // Clocks, ports and register access
  `include "tests/check_harness.svh"

  // Sample the controls on a fine grid once every reset pin is released
  wire [Controls-1:0] controls = {scan_out, cfg_ack, dac_valid, ifft_rx_ready, ifft_tx_valid, fh_tready};
  string names [Controls] = '{"fh_tready", "ifft_tx_valid", "ifft_rx_ready", "dac_valid", "cfg_ack", "scan_out[0]",
    "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  int samples = 0;
  int unknown [Controls];
  int high [Controls];
  realtime first_unknown [Controls];
  logic released = 1'b0;

  initial begin
    foreach (unknown[index]) begin
      unknown[index] = 0;
      high[index] = 0;
      first_unknown[index] = 0;
    end
  end

  always #(Grid) begin
    if (released) begin
      samples++;
      for (int index = 0; index < Controls; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
        if (controls[index] === 1'b1) begin
          high[index]++;
        end
      end
    end
  end

  // Print each control's counts
  task automatic report();
    for (int index = 0; index < Controls; index++) begin
      $display("control %s %0d %0d %0d %0.3f", names[index], unknown[index], high[index], samples,
        first_unknown[index]);
    end
  endtask

  // Traffic case vectors
  logic [39:0] settings [0:63];
  logic [79:0] beats [0:8191];

  initial begin
    // Hold every reset for the minimum length and a margin
    #(ResetLength);
    release_resets();
    released = 1'b1;
    $display("x_after_reset: resets released at %0.1f ns", $realtime);

    // Let the settings land while idle
    #500ns;

    // Apply the traffic case's settings, enable both carriers and read the settings status back
    $readmemh("tests/cases/vectors/traffic_cfg.hex", settings);
    $readmemh("tests/cases/vectors/traffic_fh.hex", beats);
    for (int index = 1; index <= int'(settings[0]); index++) begin
      access(1'b1, settings[index][39:32], settings[index][31:0]);
    end
    access(1'b1, 8'h01, 32'h3);
    access(1'b0, 8'h10, 32'h0);
    $display("x_after_reset: carriers enabled at %0.1f ns", $realtime);

    fork
      // Send the traffic case's fronthaul beats
      begin
        for (int index = 1; index <= int'(beats[0]); index++) begin
          @(negedge clk_fh);
          {fh_tuser, fh_tlast, fh_tkeep, fh_tdata} = beats[index][73:0];
          fh_tvalid = 1'b1;
          @(posedge clk_fh);
          while (fh_tready !== 1'b1) begin
            @(posedge clk_fh);
          end
        end
        @(negedge clk_fh);
        fh_tvalid = 1'b0;
        $display("x_after_reset: %0d fronthaul beats sent by %0.1f ns", int'(beats[0]), $realtime);
      end

      // Offer return transfers with a start of symbol every 64
      begin
        for (int transfer = 0; transfer < 4096; transfer++) begin
          @(negedge clk_core);
          ifft_rx_valid = 1'b1;
          ifft_rx_sos = transfer % 64 == 0;
          ifft_rx_c0_data = {16'(transfer * 3), 16'(transfer * 5)};
          ifft_rx_c1_data = {16'(-transfer * 7), 16'(transfer * 11)};
          ifft_rx_c0_exp = 4'd1;
          ifft_rx_c1_exp = 4'd2;
          @(posedge clk_core);
          while (ifft_rx_ready !== 1'b1) begin
            @(posedge clk_core);
          end
        end
        @(negedge clk_core);
        ifft_rx_valid = 1'b0;
        $display("x_after_reset: 4096 return transfers sent by %0.1f ns", $realtime);
      end
    join

    // Drain and report
    #500ns;
    report();
    $display("bench done");
    $finish;
  end

  // Stop a run whose handshake never completes
  initial begin
    #40us;
    $display("x_after_reset: watchdog expired at %0.1f ns", $realtime);
    report();
    $finish;
  end

endmodule
