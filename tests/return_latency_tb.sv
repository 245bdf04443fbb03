// Return port to output FIFO latency

`timescale 1ns/1ps

module tb_return_latency;

  localparam int Transfers = 600;
  localparam int ImpulseC0 = 200;
  localparam int ImpulseC1 = 400;
  localparam logic [15:0] Impulse = 16'd16384;

  // Clocks, ports and register access
  `include "tests/check_harness.svh"

  // Macro writes of the output FIFO, probed inside the design
  wire [1:0] write_enable = {dut.u_output_fifo.store[1].u_sram.u_macro.wen_in,
                             dut.u_output_fifo.store[0].u_sram.u_macro.wen_in};
  wire [63:0] write_data [2] = '{dut.u_output_fifo.store[0].u_sram.u_macro.wdata_in,
                                 dut.u_output_fifo.store[1].u_sram.u_macro.wdata_in};

  // Pair each macro write with the oldest accepted transfer
  int edge_count = 0;
  int accepted [$];
  int marks [$];
  int mark = 0;
  int words = 0;
  int unmatched = 0;
  int shortest = 1 << 30;
  int longest = -1;
  logic [63:0] previous_word = 'x;

  always @(posedge clk_core) begin
    edge_count++;
    if (ifft_rx_valid === 1'b1 && ifft_rx_ready === 1'b1) begin
      accepted.push_back(edge_count);
      marks.push_back(mark);
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (write_enable[bank] === 1'b1) begin
        if (accepted.size() == 0) begin
          unmatched++;
        end else begin
          int latency;
          int tag;
          latency = edge_count - accepted.pop_front();
          tag = marks.pop_front();
          words++;
          shortest = latency < shortest ? latency : shortest;
          longest = latency > longest ? latency : longest;
          if (tag != 0) begin
            $display("impulse %0d %0d %h %h", tag, latency, write_data[bank], previous_word);
          end
        end
        previous_word = write_data[bank];
      end
    end
  end

  // Wait until the core and smp settings are applied
  task automatic settle();
    int status;
    status = 0;
    while ((status & 32'h6) != 32'h6) begin
      access(1'b0, 8'h10, 32'h0);
      status = cfg_rdata;
    end
  endtask

  initial begin
    #100ns;
    release_resets();
    settle();

    // Enable both carriers at their defaults: no shift, no rotation
    access(1'b1, 8'h01, 32'h3);
    settle();
    $display("return_latency: carriers enabled at %0.1f ns", $realtime);

    // Zeros, with one impulse per carrier
    for (int transfer = 0; transfer < Transfers; transfer++) begin
      @(negedge clk_core);
      ifft_rx_valid = 1'b1;
      ifft_rx_c0_data = transfer == ImpulseC0 ? {16'd0, Impulse} : '0;
      ifft_rx_c1_data = transfer == ImpulseC1 ? {16'd0, Impulse} : '0;
      mark = transfer == ImpulseC0 ? 1 : transfer == ImpulseC1 ? 2 : 0;
      @(posedge clk_core);
      while (ifft_rx_ready !== 1'b1) begin
        @(posedge clk_core);
      end
    end
    @(negedge clk_core);
    ifft_rx_valid = 1'b0;
    mark = 0;

    // Drain the pipeline and report
    repeat (100) @(posedge clk_core);
    $display("latency %0d %0d %0d %0d %0d", words, shortest, longest, unmatched, accepted.size());
    $display("bench done");
    $finish;
  end

  // Stop a run whose handshake never completes
  initial begin
    #50us;
    $display("return_latency: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
