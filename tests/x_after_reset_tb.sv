// Control outputs after reset

`timescale 1ns/1ps

module tb_x_after_reset;

  localparam int Controls = 13;
  localparam realtime ResetLength = 100ns;
  localparam realtime Grid = 0.1ns;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fh = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;

  always #(0.941176ns / 2) clk_core = ~clk_core;
  always #(2.56ns / 2) clk_fh = ~clk_fh;
  always #(2.034505ns / 2) clk_smp = ~clk_smp;
  always #(10ns / 2) clk_cfg = ~clk_cfg;

  // Ports
  logic         rst_core_n = 1'b0;
  logic         rst_fh_n = 1'b0;
  logic         rst_smp_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [63:0]  fh_tdata = '0;
  logic [7:0]   fh_tkeep = '0;
  logic         fh_tvalid = 1'b0;
  logic         fh_tlast = 1'b0;
  logic         fh_tuser = 1'b0;
  wire          fh_tready;
  wire  [127:0] ifft_tx_data;
  wire          ifft_tx_carrier;
  wire  [8:0]   ifft_tx_prb;
  wire  [1:0]   ifft_tx_group;
  wire          ifft_tx_sos;
  wire          ifft_tx_valid;
  logic         ifft_tx_ready = 1'b1;
  logic [31:0]  ifft_rx_c0_data = '0;
  logic [31:0]  ifft_rx_c1_data = '0;
  logic [3:0]   ifft_rx_c0_exp = '0;
  logic [3:0]   ifft_rx_c1_exp = '0;
  logic         ifft_rx_sos = 1'b0;
  logic         ifft_rx_valid = 1'b0;
  wire          ifft_rx_ready;
  wire  [63:0]  dac_data;
  wire          dac_valid;
  logic         dac_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  blowhole_duc dut (.*);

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

  // Register access, four-phase
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
    end
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
    end
  endtask

  initial begin
    // Hold every reset for the minimum length and a margin
    #(ResetLength);
    rst_core_n = 1'b1;
    rst_fh_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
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
