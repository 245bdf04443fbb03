// Output FIFO
module duc_output_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_smp_reset,
  input  logic        word_admit,
  output logic        word_space,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        fifo_overflow,
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        smp_core_reset,
  input  logic        read_enable,
  output logic [7:0]  read_level,
  output logic [63:0] read_data
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int index = 6; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  // Core side

  // Hold the write pointer for 16 cycles of own reset, so the read side stops before it sees zero.
  // A filling shift register is used rather than a counter, so the hold also ends from an unknown power-up state.
  logic [15:0] write_hold;
  logic write_clear;

  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      write_hold <= '0;
    end else begin
      write_hold <= {write_hold[14:0], 1'b1};
    end
  end

  assign write_clear = core_smp_reset | (~core_rst_n & write_hold[15]);

  // Bring the read pointer over
  logic [7:0] read_gray;
  logic [7:0] read_gray_core;
  logic [7:0] read_pointer_core;

  duc_sync #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  always_ff @(posedge clk_core) begin
    read_pointer_core <= from_gray(read_gray_core);
  end

  // Write a word unless the store is full or being emptied
  logic [7:0] write_pointer;
  logic [7:0] write_gray;
  logic [7:0] admitted;
  logic full;
  logic write_open;
  logic write;
  logic overflow;

  assign write_open = core_rst_n & ~core_smp_reset;
  assign write = word_valid & ~full & write_open;
  assign overflow = word_valid & full & write_open;

  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 8'd1;
      write_gray <= to_gray(write_pointer + 8'd1);
    end
  end

  // Words stored or in flight; an overflowed word leaves the count. An
  // admission arrives here one cycle after its acceptance, so the free-word
  // check adds the one still on its way.
  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      admitted <= '0;
    end else begin
      admitted <= admitted + 8'(word_admit) - 8'(overflow);
    end
  end

  assign word_space = 8'(admitted + 8'(word_admit) - read_pointer_core) < 8'd128;

  // Words arrive at most every other cycle, so a registered full flag is current
  always_ff @(posedge clk_core) begin
    full <= 8'(write_pointer - read_pointer_core) >= 8'd128;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fifo_overflow <= 1'b0;
    end else if (overflow) begin
      fifo_overflow <= 1'b1;
    end
  end

  // Smp side

  logic [15:0] read_hold;
  logic read_clear;

  always_ff @(posedge clk_smp) begin
    if (smp_rst_n) begin
      read_hold <= '0;
    end else begin
      read_hold <= {read_hold[14:0], 1'b1};
    end
  end

  assign read_clear = smp_core_reset | (~smp_rst_n & read_hold[15]);

  // Bring the write pointer over
  logic [7:0] write_gray_smp;
  logic [7:0] write_pointer_smp;

  duc_sync #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_write_pointer_sync (
    .clk (clk_smp),
    .d   (write_gray),
    .q   (write_gray_smp)
  );

  always_ff @(posedge clk_smp) begin
    write_pointer_smp <= from_gray(write_gray_smp);
  end

  logic [7:0] read_pointer;
  logic read_bank;

  always_ff @(posedge clk_smp) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 8'd1;
      read_gray <= to_gray(read_pointer + 8'd1);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (read_enable) begin
      read_bank <= read_pointer[0];
    end
  end

  assign read_level = write_pointer_smp - read_pointer;

  // Store even words in bank 0 and odd words in bank 1
  logic [1:0][63:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : store
    duc_sram_64x64 u_sram (
      .wclk  (clk_core),
      .wen   (write & (write_pointer[0] == 1'(bank))),
      .waddr (write_pointer[6:1]),
      .wdata (word_data),
      .rclk  (clk_smp),
      .ren   (read_enable & (read_pointer[0] == 1'(bank))),
      .raddr (read_pointer[6:1]),
      .rdata (bank_data[bank])
    );
  end

  assign read_data = bank_data[read_bank];

endmodule
