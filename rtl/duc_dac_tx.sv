// DAC transmit stage
module duc_dac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic        settings_valid,
  input  logic [7:0]  fifo_threshold,
  input  logic [7:0]  read_level,
  input  logic [63:0] read_data,
  output logic        read_enable,
  output logic [63:0] dac_data,
  output logic        dac_valid,
  input  logic        dac_ready,
  output logic        fifo_underflow,
  output logic [15:0] underflow_count,
  output logic        stream_running
);

  logic flush;
  logic open;

  assign flush = ~rst_n | core_reset;
  assign open = ~flush & settings_valid;

  // Clamp the start threshold to 1..128
  logic [7:0] threshold;

  always_ff @(posedge clk) begin
    if (fifo_threshold == 8'd0) begin
      threshold <= 8'd1;
    end else if (fifo_threshold > 8'd128) begin
      threshold <= 8'd128;
    end else begin
      threshold <= fifo_threshold;
    end
  end

  // Macro output (fetched) feeds the output register (loaded)
  logic fetched;
  logic loaded;
  logic presented;
  logic take;
  logic load;
  logic fetch;

  assign dac_valid = presented & rst_n & ~core_reset & settings_valid;
  assign take = dac_valid & dac_ready;
  assign load = fetched & (~loaded | take);
  assign fetch = open & (~fetched | load) & (read_level != 8'd0);
  assign read_enable = fetch;

  logic fetched_next;
  logic loaded_next;

  assign fetched_next = ~flush & (fetch | (fetched & ~load));
  assign loaded_next = ~flush & (load | (loaded & ~take));

  always_ff @(posedge clk) begin
    fetched <= fetched_next;
    loaded <= loaded_next;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dac_data <= read_data;
    end
  end

  // Start once the threshold is reached with a word in the output register
  logic [7:0] level;
  logic start;
  logic underflow;
  logic running_next;

  assign level = read_level + 8'(fetched) + 8'(loaded);
  assign start = loaded & (level >= threshold);
  assign underflow = stream_running & open & dac_ready & ~presented;
  assign running_next = open & ~underflow & (stream_running | start);

  always_ff @(posedge clk) begin
    stream_running <= running_next;
    presented <= running_next & loaded_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_underflow <= 1'b0;
      underflow_count <= '0;
    end else if (underflow) begin
      fifo_underflow <= 1'b1;
      underflow_count <= underflow_count + 16'd1;
    end
  end

endmodule
