// Carrier combiner
module duc_combiner #(
  parameter int LATENCY = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_reset,
  input  logic [1:0]  carrier_enable,
  input  logic        rx_valid,
  input  logic        c0_valid,
  input  logic [15:0] c0_i,
  input  logic [15:0] c0_q,
  input  logic        c1_valid,
  input  logic [15:0] c1_i,
  input  logic [15:0] c1_q,
  output logic        word_valid,
  output logic [63:0] word_data
);

  // Follow each transfer to its second output sample; a FIFO reset notice drops it
  logic flush;
  logic [LATENCY-1:0] pending;

  assign flush = ~rst_n | smp_reset;

  always_ff @(posedge clk) begin
    if (flush) begin
      pending <= '0;
    end else begin
      pending <= {pending[LATENCY-2:0], rx_valid};
    end
  end

  // Hold the first sample of each carrier
  logic [15:0] c0_first_i;
  logic [15:0] c0_first_q;
  logic [15:0] c1_first_i;
  logic [15:0] c1_first_q;

  always_ff @(posedge clk) begin
    c0_first_i <= c0_i;
    c0_first_q <= c0_q;
    c1_first_i <= c1_i;
    c1_first_q <= c1_q;
  end

  // Add only carriers enabled since the transfer was accepted
  logic c0_adds;
  logic c1_adds;

  assign c0_adds = c0_valid & carrier_enable[0];
  assign c1_adds = c1_valid & carrier_enable[1];

  function automatic logic [15:0] combine(input logic [15:0] first, input logic [15:0] second,
                                          input logic first_adds, input logic second_adds);
    logic [16:0] total;
    logic [15:0] result;
    total = (first_adds ? 17'(signed'(first)) : 17'd0) + (second_adds ? 17'(signed'(second)) : 17'd0);
    if (total[16] == total[15]) begin
      result = total[15:0];
    end else if (total[16]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    word_data[15:0] <= combine(c0_first_i, c1_first_i, c0_adds, c1_adds);
    word_data[31:16] <= combine(c0_first_q, c1_first_q, c0_adds, c1_adds);
    word_data[47:32] <= combine(c0_i, c1_i, c0_adds, c1_adds);
    word_data[63:48] <= combine(c0_q, c1_q, c0_adds, c1_adds);
  end

  always_ff @(posedge clk) begin
    word_valid <= pending[LATENCY-1] & ~flush;
  end

endmodule
