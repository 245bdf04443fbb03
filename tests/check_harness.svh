// Check bench harness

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

  // Release every reset at once
  task automatic release_resets();
    rst_core_n = 1'b1;
    rst_fh_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask
