// IFFT return port
module duc_return_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_reset,
  input  logic        settings_valid,
  input  logic [31:0] ifft_rx_c0_data,
  input  logic [31:0] ifft_rx_c1_data,
  input  logic [3:0]  ifft_rx_c0_exp,
  input  logic [3:0]  ifft_rx_c1_exp,
  input  logic        ifft_rx_sos,
  input  logic        ifft_rx_valid,
  output logic        ifft_rx_ready,
  input  logic        word_space,
  output logic        word_admit,
  output logic        rx_valid,
  output logic [31:0] rx_c0_sample,
  output logic [31:0] rx_c1_sample,
  output logic [3:0]  rx_c0_exponent,
  output logic [3:0]  rx_c1_exponent
);

  logic open;
  logic ready;
  logic accept;

  assign open = rst_n & ~smp_reset & settings_valid;
  assign ifft_rx_ready = ready & open;
  assign accept = ifft_rx_valid & ifft_rx_ready;

  // Offer a slot every other cycle while a FIFO word is free
  always_ff @(posedge clk) begin
    ready <= open & ~accept & word_space;
  end

  // Register the transfer
  always_ff @(posedge clk) begin
    rx_valid <= accept;
    rx_c0_sample <= ifft_rx_c0_data;
    rx_c1_sample <= ifft_rx_c1_data;
  end

  // Hand the admission to the FIFO count from the input register, a cycle
  // late, so that ifft_rx_valid drives no adder. The FIFO adds it back into
  // the free-word check in that cycle.
  assign word_admit = rx_valid;

  // Latch the symbol exponents; the new value applies to its own transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_c0_exponent <= '0;
      rx_c1_exponent <= '0;
    end else if (accept && ifft_rx_sos) begin
      rx_c0_exponent <= ifft_rx_c0_exp;
      rx_c1_exponent <= ifft_rx_c1_exp;
    end
  end

endmodule
