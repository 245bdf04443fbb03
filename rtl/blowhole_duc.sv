// Blowhole-DUC top level

module blowhole_duc (
  input  logic [63:0]  fh_tdata,
  input  logic [7:0]   fh_tkeep,
  input  logic         fh_tvalid,
  input  logic         fh_tlast,
  input  logic         fh_tuser,
  output logic         fh_tready,
  output logic [127:0] ifft_tx_data,
  output logic         ifft_tx_carrier,
  output logic [8:0]   ifft_tx_prb,
  output logic [1:0]   ifft_tx_group,
  output logic         ifft_tx_sos,
  output logic         ifft_tx_valid,
  input  logic         ifft_tx_ready,
  input  logic [31:0]  ifft_rx_c0_data,
  input  logic [31:0]  ifft_rx_c1_data,
  input  logic [3:0]   ifft_rx_c0_exp,
  input  logic [3:0]   ifft_rx_c1_exp,
  input  logic         ifft_rx_sos,
  input  logic         ifft_rx_valid,
  output logic         ifft_rx_ready,
  output logic [63:0]  dac_data,
  output logic         dac_valid,
  input  logic         dac_ready,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         clk_core,
  input  logic         clk_fh,
  input  logic         clk_smp,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_fh_n,
  input  logic         rst_smp_n,
  input  logic         rst_cfg_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Half-band length, set by the first synthesis to come nearest the planned size
  localparam int HalfbandTaps = 39;

  // Clock selection
  logic core_clk;
  logic fh_clk;
  logic smp_clk;
  logic cfg_clk;

  duc_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  duc_clock_mux u_fh_clock_mux (
    .clk_func (clk_fh),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (fh_clk)
  );

  duc_clock_mux u_smp_clock_mux (
    .clk_func (clk_smp),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (smp_clk)
  );

  duc_clock_mux u_cfg_clock_mux (
    .clk_func (clk_cfg),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (cfg_clk)
  );

  // Own resets
  logic core_rst_n;
  logic fh_rst_n;
  logic smp_rst_n;
  logic cfg_rst_n;

  duc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  duc_reset_sync u_fh_reset_sync (
    .clk       (fh_clk),
    .rst_n_in  (rst_fh_n),
    .test_mode (test_mode),
    .rst_n_out (fh_rst_n)
  );

  duc_reset_sync u_smp_reset_sync (
    .clk       (smp_clk),
    .rst_n_in  (rst_smp_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  duc_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  // Far reset notices
  // Each notice is the other domain's reset pin taken through two flops, so
  // it asserts and releases on this domain's edges.
  logic fh_core_reset;
  logic fh_cfg_reset;
  logic core_fh_reset;
  logic core_smp_reset;
  logic core_cfg_reset;
  logic smp_core_reset;
  logic smp_cfg_reset;
  logic cfg_fh_reset;
  logic cfg_core_reset;
  logic cfg_smp_reset;

  duc_sync #(
    .WIDTH (2)
  ) u_fh_far_reset (
    .clk (fh_clk),
    .d   ({!rst_cfg_n, !rst_core_n}),
    .q   ({fh_cfg_reset, fh_core_reset})
  );

  duc_sync #(
    .WIDTH (3)
  ) u_core_far_reset (
    .clk (core_clk),
    .d   ({!rst_cfg_n, !rst_smp_n, !rst_fh_n}),
    .q   ({core_cfg_reset, core_smp_reset, core_fh_reset})
  );

  duc_sync #(
    .WIDTH (2)
  ) u_smp_far_reset (
    .clk (smp_clk),
    .d   ({!rst_cfg_n, !rst_core_n}),
    .q   ({smp_cfg_reset, smp_core_reset})
  );

  duc_sync #(
    .WIDTH (3)
  ) u_cfg_far_reset (
    .clk (cfg_clk),
    .d   ({!rst_smp_n, !rst_core_n, !rst_fh_n}),
    .q   ({cfg_smp_reset, cfg_core_reset, cfg_fh_reset})
  );

  // Registers and settings
  logic        fh_settings_valid;
  logic [8:0]  prb_count;
  logic [15:0] eaxc_c0;
  logic [15:0] eaxc_c1;
  logic [15:0] eaxc_mask;
  logic        core_settings_valid;
  logic [1:0]  carrier_enable;
  logic [3:0]  renorm_ref_c0;
  logic [3:0]  renorm_ref_c1;
  logic [31:0] nco_freq_c0;
  logic [31:0] nco_freq_c1;
  logic [31:0] nco_phase_c0;
  logic [31:0] nco_phase_c1;
  logic        smp_settings_valid;
  logic [7:0]  fifo_threshold;
  logic [15:0] prb_written_count;
  logic [15:0] prb_dropped_count;
  logic [15:0] prb_discarded_count;
  logic [15:0] packet_dropped_count;
  logic [15:0] entry_sent_count;
  logic        fifo_overflow;
  logic        fifo_underflow;
  logic [15:0] underflow_count;
  logic        stream_running;

  duc_regs u_regs (
    .clk_cfg              (cfg_clk),
    .clk_fh               (fh_clk),
    .clk_core             (core_clk),
    .clk_smp              (smp_clk),
    .cfg_rst_n            (cfg_rst_n),
    .fh_rst_n             (fh_rst_n),
    .core_rst_n           (core_rst_n),
    .smp_rst_n            (smp_rst_n),
    .cfg_fh_reset         (cfg_fh_reset),
    .cfg_core_reset       (cfg_core_reset),
    .cfg_smp_reset        (cfg_smp_reset),
    .fh_cfg_reset         (fh_cfg_reset),
    .core_cfg_reset       (core_cfg_reset),
    .smp_cfg_reset        (smp_cfg_reset),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .fh_settings_valid    (fh_settings_valid),
    .prb_count            (prb_count),
    .eaxc_c0              (eaxc_c0),
    .eaxc_c1              (eaxc_c1),
    .eaxc_mask            (eaxc_mask),
    .core_settings_valid  (core_settings_valid),
    .carrier_enable       (carrier_enable),
    .renorm_ref_c0        (renorm_ref_c0),
    .renorm_ref_c1        (renorm_ref_c1),
    .nco_freq_c0          (nco_freq_c0),
    .nco_freq_c1          (nco_freq_c1),
    .nco_phase_c0         (nco_phase_c0),
    .nco_phase_c1         (nco_phase_c1),
    .smp_settings_valid   (smp_settings_valid),
    .fifo_threshold       (fifo_threshold),
    .prb_written_count    (prb_written_count),
    .prb_dropped_count    (prb_dropped_count),
    .prb_discarded_count  (prb_discarded_count),
    .packet_dropped_count (packet_dropped_count),
    .entry_sent_count     (entry_sent_count),
    .fifo_overflow        (fifo_overflow),
    .fifo_underflow       (fifo_underflow),
    .underflow_count      (underflow_count),
    .stream_running       (stream_running)
  );

  // Fronthaul ingress
  logic         write_valid;
  logic         write_carrier;
  logic [255:0] write_entry;
  logic [1:0]   write_full;

  duc_ingress u_ingress (
    .clk_fh               (fh_clk),
    .fh_rst_n             (fh_rst_n),
    .fh_core_reset        (fh_core_reset),
    .fh_settings_valid    (fh_settings_valid),
    .prb_count            (prb_count),
    .eaxc_c0              (eaxc_c0),
    .eaxc_c1              (eaxc_c1),
    .eaxc_mask            (eaxc_mask),
    .fh_tdata             (fh_tdata),
    .fh_tkeep             (fh_tkeep),
    .fh_tvalid            (fh_tvalid),
    .fh_tlast             (fh_tlast),
    .fh_tuser             (fh_tuser),
    .fh_tready            (fh_tready),
    .write_valid          (write_valid),
    .write_carrier        (write_carrier),
    .write_entry          (write_entry),
    .write_full           (write_full),
    .prb_written_count    (prb_written_count),
    .prb_dropped_count    (prb_dropped_count),
    .prb_discarded_count  (prb_discarded_count),
    .packet_dropped_count (packet_dropped_count)
  );

  // Entry buffer
  logic [1:0]   read_enable;
  logic [1:0]   read_available;
  logic [255:0] read_data;

  duc_entry_buffer u_entry_buffer (
    .clk_fh         (fh_clk),
    .fh_rst_n       (fh_rst_n),
    .fh_core_reset  (fh_core_reset),
    .write_valid    (write_valid),
    .write_carrier  (write_carrier),
    .write_entry    (write_entry),
    .write_full     (write_full),
    .clk_core       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_fh_reset  (core_fh_reset),
    .read_enable    (read_enable),
    .read_available (read_available),
    .read_data      (read_data)
  );

  // Decompressor and IFFT output
  duc_decompressor u_decompressor (
    .clk_core            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_fh_reset       (core_fh_reset),
    .core_settings_valid (core_settings_valid),
    .scan_en             (scan_en),
    .read_available      (read_available),
    .read_enable         (read_enable),
    .read_data           (read_data),
    .ifft_tx_data        (ifft_tx_data),
    .ifft_tx_carrier     (ifft_tx_carrier),
    .ifft_tx_prb         (ifft_tx_prb),
    .ifft_tx_group       (ifft_tx_group),
    .ifft_tx_sos         (ifft_tx_sos),
    .ifft_tx_valid       (ifft_tx_valid),
    .ifft_tx_ready       (ifft_tx_ready),
    .entry_sent_count    (entry_sent_count)
  );

  // IFFT return port
  logic        word_space;
  logic        word_admit;
  logic        rx_valid;
  logic [31:0] rx_c0_sample;
  logic [31:0] rx_c1_sample;
  logic [3:0]  rx_c0_exponent;
  logic [3:0]  rx_c1_exponent;

  duc_return_port u_return_port (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .smp_reset       (core_smp_reset),
    .settings_valid  (core_settings_valid),
    .ifft_rx_c0_data (ifft_rx_c0_data),
    .ifft_rx_c1_data (ifft_rx_c1_data),
    .ifft_rx_c0_exp  (ifft_rx_c0_exp),
    .ifft_rx_c1_exp  (ifft_rx_c1_exp),
    .ifft_rx_sos     (ifft_rx_sos),
    .ifft_rx_valid   (ifft_rx_valid),
    .ifft_rx_ready   (ifft_rx_ready),
    .word_space      (word_space),
    .word_admit      (word_admit),
    .rx_valid        (rx_valid),
    .rx_c0_sample    (rx_c0_sample),
    .rx_c1_sample    (rx_c1_sample),
    .rx_c0_exponent  (rx_c0_exponent),
    .rx_c1_exponent  (rx_c1_exponent)
  );

  // Carrier chains
  logic        c0_valid;
  logic [15:0] c0_i;
  logic [15:0] c0_q;
  logic        c1_valid;
  logic [15:0] c1_i;
  logic [15:0] c1_q;

  duc_carrier #(
    .TAPS (HalfbandTaps)
  ) u_carrier_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .enable      (carrier_enable[0]),
    .renorm_ref  (renorm_ref_c0),
    .nco_freq    (nco_freq_c0),
    .nco_phase   (nco_phase_c0),
    .in_valid    (rx_valid),
    .in_sample   (rx_c0_sample),
    .in_exponent (rx_c0_exponent),
    .out_valid   (c0_valid),
    .out_i       (c0_i),
    .out_q       (c0_q)
  );

  duc_carrier #(
    .TAPS (HalfbandTaps)
  ) u_carrier_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .enable      (carrier_enable[1]),
    .renorm_ref  (renorm_ref_c1),
    .nco_freq    (nco_freq_c1),
    .nco_phase   (nco_phase_c1),
    .in_valid    (rx_valid),
    .in_sample   (rx_c1_sample),
    .in_exponent (rx_c1_exponent),
    .out_valid   (c1_valid),
    .out_i       (c1_i),
    .out_q       (c1_q)
  );

  // Carrier sum
  logic        word_valid;
  logic [63:0] word_data;

  duc_combiner u_combiner (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .smp_reset      (core_smp_reset),
    .carrier_enable (carrier_enable),
    .rx_valid       (rx_valid),
    .c0_valid       (c0_valid),
    .c0_i           (c0_i),
    .c0_q           (c0_q),
    .c1_valid       (c1_valid),
    .c1_i           (c1_i),
    .c1_q           (c1_q),
    .word_valid     (word_valid),
    .word_data      (word_data)
  );

  // Output FIFO
  logic        fifo_read_enable;
  logic [7:0]  fifo_read_level;
  logic [63:0] fifo_read_data;

  duc_output_fifo u_output_fifo (
    .clk_core       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_smp_reset (core_smp_reset),
    .word_admit     (word_admit),
    .word_space     (word_space),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .fifo_overflow  (fifo_overflow),
    .clk_smp        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .smp_core_reset (smp_core_reset),
    .read_enable    (fifo_read_enable),
    .read_level     (fifo_read_level),
    .read_data      (fifo_read_data)
  );

  // DAC transport
  duc_dac_tx u_dac_tx (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .core_reset      (smp_core_reset),
    .settings_valid  (smp_settings_valid),
    .fifo_threshold  (fifo_threshold),
    .read_level      (fifo_read_level),
    .read_data       (fifo_read_data),
    .read_enable     (fifo_read_enable),
    .dac_data        (dac_data),
    .dac_valid       (dac_valid),
    .dac_ready       (dac_ready),
    .fifo_underflow  (fifo_underflow),
    .underflow_count (underflow_count),
    .stream_running  (stream_running)
  );

  // Scan outputs stay constant until the chains are stitched
  assign scan_out = {8{test_mode}} & 8'h00;

endmodule
