// Fronthaul entry buffer

module duc_entry_buffer (
  input  logic         clk_fh,
  input  logic         fh_rst_n,
  input  logic         fh_core_reset,
  input  logic         write_valid,
  input  logic         write_carrier,
  input  logic [255:0] write_entry,
  output logic [1:0]   write_full,

  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_fh_reset,
  input  logic [1:0]   read_enable,
  output logic [1:0]   read_available,
  output logic [255:0] read_data
);

  localparam int HoldCycles = 16;

  // Convert a Gray pointer to binary
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [1:0]   write_enable_q;
  logic [255:0] write_data_q;
  logic [7:0]   write_pointer [2];
  logic [7:0]   write_gray [2];
  logic [7:0]   read_gray_fh [2];
  logic [HoldCycles-1:0] fh_hold_shift;
  logic         fh_hold_done;
  logic [1:0]   write_now;
  logic [7:0]   read_pointer [2];
  logic [7:0]   read_gray_core [2];
  logic [7:0]   write_gray_core [2];
  logic [HoldCycles-1:0] core_hold_shift;
  logic         core_hold_done;
  logic         read_carrier_q;
  logic [255:0] macro_read_data [2];

  // Split the write by carrier
  assign write_now[0] = write_valid & ~write_carrier;
  assign write_now[1] = write_valid & write_carrier;

  // Register the write next to the macros
  always_ff @(posedge clk_fh) begin
    if (!fh_rst_n || fh_core_reset) begin
      write_enable_q <= 2'b00;
    end else begin
      write_enable_q <= write_now;
    end
  end

  always_ff @(posedge clk_fh) begin
    write_data_q <= write_entry;
  end

  // Count own reset cycles. The pointers stay put for 16 cycles after reset
  // asserts, so the core side has seen the notice before the pointer moves.
  // A shift register is used because it settles from any start state.
  always_ff @(posedge clk_fh) begin
    if (fh_rst_n) begin
      fh_hold_shift <= '0;
    end else begin
      fh_hold_shift <= {fh_hold_shift[HoldCycles-2:0], 1'b1};
    end
  end

  assign fh_hold_done = fh_hold_shift[HoldCycles-1];

  // Advance write pointers after each macro write
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_write_pointer
    logic [7:0] next_pointer;

    assign next_pointer = write_pointer[carrier] + 8'd1;

    always_ff @(posedge clk_fh) begin
      if (fh_core_reset || (!fh_rst_n && fh_hold_done)) begin
        write_pointer[carrier] <= '0;
        write_gray[carrier] <= '0;
      end else if (fh_rst_n && write_enable_q[carrier]) begin
        write_pointer[carrier] <= next_pointer;
        write_gray[carrier] <= next_pointer ^ (next_pointer >> 1);
      end
    end
  end

  duc_sync #(
    .WIDTH (16)
  ) u_read_pointer_sync (
    .clk (clk_fh),
    .d   ({read_gray_core[1], read_gray_core[0]}),
    .q   ({read_gray_fh[1], read_gray_fh[0]})
  );

  // Judge fullness with the write decided in this cycle included
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_full
    logic [7:0] used;

    assign used = write_pointer[carrier]
                - gray_to_binary(read_gray_fh[carrier])
                + 8'(write_enable_q[carrier])
                + 8'(write_now[carrier]);

    always_ff @(posedge clk_fh) begin
      if (!fh_rst_n || fh_core_reset) begin
        write_full[carrier] <= 1'b0;
      end else begin
        write_full[carrier] <= (used >= 8'd128);
      end
    end
  end

  // Count own reset cycles, as on the write side
  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      core_hold_shift <= '0;
    end else begin
      core_hold_shift <= {core_hold_shift[HoldCycles-2:0], 1'b1};
    end
  end

  assign core_hold_done = core_hold_shift[HoldCycles-1];

  // Advance read pointers on each macro read
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_read_pointer
    logic [7:0] next_pointer;

    assign next_pointer = read_pointer[carrier] + 8'd1;

    always_ff @(posedge clk_core) begin
      if (core_fh_reset || (!core_rst_n && core_hold_done)) begin
        read_pointer[carrier] <= '0;
        read_gray_core[carrier] <= '0;
      end else if (core_rst_n && read_enable[carrier]) begin
        read_pointer[carrier] <= next_pointer;
        read_gray_core[carrier] <= next_pointer ^ (next_pointer >> 1);
      end
    end
  end

  duc_sync #(
    .WIDTH (16)
  ) u_write_pointer_sync (
    .clk (clk_core),
    .d   ({write_gray[1], write_gray[0]}),
    .q   ({write_gray_core[1], write_gray_core[0]})
  );

  // Flag carriers with entries waiting
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_available
    always_ff @(posedge clk_core) begin
      if (!core_rst_n || core_fh_reset) begin
        read_available[carrier] <= 1'b0;
      end else begin
        read_available[carrier] <= (read_gray_core[carrier] != write_gray_core[carrier]);
      end
    end
  end

  // Remember which carrier the macro outputs belong to
  always_ff @(posedge clk_core) begin
    if (read_enable[0] || read_enable[1]) begin
      read_carrier_q <= read_enable[1];
    end
  end

  assign read_data = read_carrier_q ? macro_read_data[1] : macro_read_data[0];

  // Macros, four per carrier, slice m holding entry bits [64m+63:64m]
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_carrier
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      duc_sram_128x64 u_sram (
        .wclk  (clk_fh),
        .wen   (write_enable_q[carrier]),
        .waddr (write_pointer[carrier][6:0]),
        .wdata (write_data_q[64 * slice +: 64]),
        .rclk  (clk_core),
        .ren   (read_enable[carrier]),
        .raddr (read_pointer[carrier][6:0]),
        .rdata (macro_read_data[carrier][64 * slice +: 64])
      );
    end
  end

endmodule
