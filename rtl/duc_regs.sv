// Register file and settings transfer

module duc_regs (
  input  logic        clk_cfg,
  input  logic        clk_fh,
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        cfg_rst_n,
  input  logic        fh_rst_n,
  input  logic        core_rst_n,
  input  logic        smp_rst_n,
  input  logic        cfg_fh_reset,
  input  logic        cfg_core_reset,
  input  logic        cfg_smp_reset,
  input  logic        fh_cfg_reset,
  input  logic        core_cfg_reset,
  input  logic        smp_cfg_reset,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        fh_settings_valid,
  output logic [8:0]  prb_count,
  output logic [15:0] eaxc_c0,
  output logic [15:0] eaxc_c1,
  output logic [15:0] eaxc_mask,

  output logic        core_settings_valid,
  output logic [1:0]  carrier_enable,
  output logic [3:0]  renorm_ref_c0,
  output logic [3:0]  renorm_ref_c1,
  output logic [31:0] nco_freq_c0,
  output logic [31:0] nco_freq_c1,
  output logic [31:0] nco_phase_c0,
  output logic [31:0] nco_phase_c1,

  output logic        smp_settings_valid,
  output logic [7:0]  fifo_threshold,

  input  logic [15:0] prb_written_count,
  input  logic [15:0] prb_dropped_count,
  input  logic [15:0] prb_discarded_count,
  input  logic [15:0] packet_dropped_count,
  input  logic [15:0] entry_sent_count,
  input  logic        fifo_overflow,
  input  logic        fifo_underflow,
  input  logic [15:0] underflow_count,
  input  logic        stream_running
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PRB_COUNT = 8'h02;
  localparam logic [7:0] ADDR_EAXC_MAP = 8'h03;
  localparam logic [7:0] ADDR_EAXC_MASK = 8'h04;
  localparam logic [7:0] ADDR_RENORM_REF = 8'h05;
  localparam logic [7:0] ADDR_NCO_FREQ_C0 = 8'h06;
  localparam logic [7:0] ADDR_NCO_FREQ_C1 = 8'h07;
  localparam logic [7:0] ADDR_NCO_PHASE_C0 = 8'h08;
  localparam logic [7:0] ADDR_NCO_PHASE_C1 = 8'h09;
  localparam logic [7:0] ADDR_FIFO_THRESHOLD = 8'h0A;
  localparam logic [7:0] ADDR_SETTINGS_STATUS = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;
  localparam logic [7:0] ADDR_PRB_WRITTEN = 8'h12;
  localparam logic [7:0] ADDR_PRB_DROPPED = 8'h13;
  localparam logic [7:0] ADDR_PRB_DISCARDED = 8'h14;
  localparam logic [7:0] ADDR_PACKET_DROPPED = 8'h15;
  localparam logic [7:0] ADDR_UNDERFLOW_COUNT = 8'h16;
  localparam logic [7:0] ADDR_ENTRY_SENT = 8'h17;

  localparam logic [31:0] ID_VALUE = 32'h0D0C_0001;

  localparam int FH_WIDTH = 57;
  localparam int CORE_WIDTH = 138;
  localparam int SMP_WIDTH = 8;
  localparam int FH_STATUS_WIDTH = 64;
  localparam int CORE_STATUS_WIDTH = 17;
  localparam int SMP_STATUS_WIDTH = 18;

  localparam logic [8:0] PRB_COUNT_DEFAULT = 9'd273;
  localparam logic [15:0] EAXC_C0_DEFAULT = 16'h0000;
  localparam logic [15:0] EAXC_C1_DEFAULT = 16'h0001;
  localparam logic [15:0] EAXC_MASK_DEFAULT = 16'hFFFF;
  localparam logic [7:0] FIFO_THRESHOLD_DEFAULT = 8'd32;

  localparam logic [FH_WIDTH-1:0] FH_DEFAULTS =
    {EAXC_MASK_DEFAULT, EAXC_C1_DEFAULT, EAXC_C0_DEFAULT, PRB_COUNT_DEFAULT};
  localparam logic [CORE_WIDTH-1:0] CORE_DEFAULTS = '0;
  localparam logic [SMP_WIDTH-1:0] SMP_DEFAULTS = FIFO_THRESHOLD_DEFAULT;

  // Register port
  logic ack_q;
  logic access;
  logic write_access;
  logic read_access;
  logic [31:0] read_value;

  assign access = cfg_req && !ack_q;
  assign write_access = access && cfg_write;
  assign read_access = access && !cfg_write;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= cfg_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else if (read_access) begin
      cfg_rdata <= read_value;
    end
  end

  // Close the port at once when the clk_cfg reset asserts
  assign cfg_ack = ack_q && cfg_rst_n;

  // Register file
  logic [1:0] reg_control;
  logic [8:0] reg_prb_count;
  logic [15:0] reg_eaxc_c0;
  logic [15:0] reg_eaxc_c1;
  logic [15:0] reg_eaxc_mask;
  logic [3:0] reg_renorm_ref_c0;
  logic [3:0] reg_renorm_ref_c1;
  logic [31:0] reg_nco_freq_c0;
  logic [31:0] reg_nco_freq_c1;
  logic [31:0] reg_nco_phase_c0;
  logic [31:0] reg_nco_phase_c1;
  logic [7:0] reg_fifo_threshold;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      reg_control <= '0;
      reg_prb_count <= PRB_COUNT_DEFAULT;
      reg_eaxc_c0 <= EAXC_C0_DEFAULT;
      reg_eaxc_c1 <= EAXC_C1_DEFAULT;
      reg_eaxc_mask <= EAXC_MASK_DEFAULT;
      reg_renorm_ref_c0 <= '0;
      reg_renorm_ref_c1 <= '0;
      reg_nco_freq_c0 <= '0;
      reg_nco_freq_c1 <= '0;
      reg_nco_phase_c0 <= '0;
      reg_nco_phase_c1 <= '0;
      reg_fifo_threshold <= FIFO_THRESHOLD_DEFAULT;
    end else if (write_access) begin
      case (cfg_addr)
        ADDR_CONTROL: begin
          reg_control <= cfg_wdata[1:0];
        end
        ADDR_PRB_COUNT: begin
          reg_prb_count <= cfg_wdata[8:0];
        end
        ADDR_EAXC_MAP: begin
          reg_eaxc_c0 <= cfg_wdata[15:0];
          reg_eaxc_c1 <= cfg_wdata[31:16];
        end
        ADDR_EAXC_MASK: begin
          reg_eaxc_mask <= cfg_wdata[15:0];
        end
        ADDR_RENORM_REF: begin
          reg_renorm_ref_c0 <= cfg_wdata[3:0];
          reg_renorm_ref_c1 <= cfg_wdata[11:8];
        end
        ADDR_NCO_FREQ_C0: begin
          reg_nco_freq_c0 <= cfg_wdata;
        end
        ADDR_NCO_FREQ_C1: begin
          reg_nco_freq_c1 <= cfg_wdata;
        end
        ADDR_NCO_PHASE_C0: begin
          reg_nco_phase_c0 <= cfg_wdata;
        end
        ADDR_NCO_PHASE_C1: begin
          reg_nco_phase_c1 <= cfg_wdata;
        end
        ADDR_FIFO_THRESHOLD: begin
          reg_fifo_threshold <= cfg_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Mark the domain whose register was written
  logic fh_mark;
  logic core_mark;
  logic smp_mark;

  assign fh_mark = write_access && (cfg_addr == ADDR_PRB_COUNT || cfg_addr == ADDR_EAXC_MAP || cfg_addr == ADDR_EAXC_MASK);
  assign core_mark = write_access && (cfg_addr == ADDR_CONTROL || (cfg_addr >= ADDR_RENORM_REF && cfg_addr <= ADDR_NCO_PHASE_C1));
  assign smp_mark = write_access && cfg_addr == ADDR_FIFO_THRESHOLD;

  // Settings to clk_fh
  logic fh_req;
  logic fh_ack;
  logic fh_landed;
  logic [FH_WIDTH-1:0] fh_held;

  duc_settings_tx #(
    .WIDTH (FH_WIDTH)
  ) u_fh_settings_tx (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .far_reset (cfg_fh_reset),
    .mark      (fh_mark),
    .settings  ({reg_eaxc_mask, reg_eaxc_c1, reg_eaxc_c0, reg_prb_count}),
    .ack       (fh_ack),
    .req       (fh_req),
    .held      (fh_held),
    .landed    (fh_landed)
  );

  duc_settings_rx #(
    .WIDTH    (FH_WIDTH),
    .DEFAULTS (FH_DEFAULTS)
  ) u_fh_settings_rx (
    .clk            (clk_fh),
    .rst_n          (fh_rst_n),
    .far_reset      (fh_cfg_reset),
    .req            (fh_req),
    .held           (fh_held),
    .ack            (fh_ack),
    .settings       ({eaxc_mask, eaxc_c1, eaxc_c0, prb_count}),
    .settings_valid (fh_settings_valid)
  );

  // Settings to clk_core
  logic core_req;
  logic core_ack;
  logic core_landed;
  logic [CORE_WIDTH-1:0] core_held;

  duc_settings_tx #(
    .WIDTH (CORE_WIDTH)
  ) u_core_settings_tx (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .far_reset (cfg_core_reset),
    .mark      (core_mark),
    .settings  ({reg_nco_phase_c1, reg_nco_phase_c0, reg_nco_freq_c1, reg_nco_freq_c0,
                 reg_renorm_ref_c1, reg_renorm_ref_c0, reg_control}),
    .ack       (core_ack),
    .req       (core_req),
    .held      (core_held),
    .landed    (core_landed)
  );

  duc_settings_rx #(
    .WIDTH    (CORE_WIDTH),
    .DEFAULTS (CORE_DEFAULTS)
  ) u_core_settings_rx (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .far_reset      (core_cfg_reset),
    .req            (core_req),
    .held           (core_held),
    .ack            (core_ack),
    .settings       ({nco_phase_c1, nco_phase_c0, nco_freq_c1, nco_freq_c0,
                      renorm_ref_c1, renorm_ref_c0, carrier_enable}),
    .settings_valid (core_settings_valid)
  );

  // Settings to clk_smp
  logic smp_req;
  logic smp_ack;
  logic smp_landed;
  logic [SMP_WIDTH-1:0] smp_held;

  duc_settings_tx #(
    .WIDTH (SMP_WIDTH)
  ) u_smp_settings_tx (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .far_reset (cfg_smp_reset),
    .mark      (smp_mark),
    .settings  (reg_fifo_threshold),
    .ack       (smp_ack),
    .req       (smp_req),
    .held      (smp_held),
    .landed    (smp_landed)
  );

  duc_settings_rx #(
    .WIDTH    (SMP_WIDTH),
    .DEFAULTS (SMP_DEFAULTS)
  ) u_smp_settings_rx (
    .clk            (clk_smp),
    .rst_n          (smp_rst_n),
    .far_reset      (smp_cfg_reset),
    .req            (smp_req),
    .held           (smp_held),
    .ack            (smp_ack),
    .settings       (fifo_threshold),
    .settings_valid (smp_settings_valid)
  );

  // Status from clk_fh
  logic fh_status_req;
  logic fh_status_ack;
  logic [FH_STATUS_WIDTH-1:0] fh_status_held;
  logic [15:0] seen_prb_written;
  logic [15:0] seen_prb_dropped;
  logic [15:0] seen_prb_discarded;
  logic [15:0] seen_packet_dropped;

  duc_status_tx #(
    .WIDTH (FH_STATUS_WIDTH)
  ) u_fh_status_tx (
    .clk       (clk_fh),
    .rst_n     (fh_rst_n),
    .far_reset (fh_cfg_reset),
    .status    ({packet_dropped_count, prb_discarded_count, prb_dropped_count, prb_written_count}),
    .ack       (fh_status_ack),
    .req       (fh_status_req),
    .held      (fh_status_held)
  );

  duc_status_rx #(
    .WIDTH (FH_STATUS_WIDTH)
  ) u_fh_status_rx (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .far_reset (cfg_fh_reset),
    .req       (fh_status_req),
    .held      (fh_status_held),
    .ack       (fh_status_ack),
    .status    ({seen_packet_dropped, seen_prb_discarded, seen_prb_dropped, seen_prb_written})
  );

  // Status from clk_core
  logic core_status_req;
  logic core_status_ack;
  logic [CORE_STATUS_WIDTH-1:0] core_status_held;
  logic [15:0] seen_entry_sent;
  logic seen_overflow;

  duc_status_tx #(
    .WIDTH (CORE_STATUS_WIDTH)
  ) u_core_status_tx (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .far_reset (core_cfg_reset),
    .status    ({fifo_overflow, entry_sent_count}),
    .ack       (core_status_ack),
    .req       (core_status_req),
    .held      (core_status_held)
  );

  duc_status_rx #(
    .WIDTH (CORE_STATUS_WIDTH)
  ) u_core_status_rx (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .far_reset (cfg_core_reset),
    .req       (core_status_req),
    .held      (core_status_held),
    .ack       (core_status_ack),
    .status    ({seen_overflow, seen_entry_sent})
  );

  // Status from clk_smp
  logic smp_status_req;
  logic smp_status_ack;
  logic [SMP_STATUS_WIDTH-1:0] smp_status_held;
  logic [15:0] seen_underflow_count;
  logic seen_underflow;
  logic seen_running;

  duc_status_tx #(
    .WIDTH (SMP_STATUS_WIDTH)
  ) u_smp_status_tx (
    .clk       (clk_smp),
    .rst_n     (smp_rst_n),
    .far_reset (smp_cfg_reset),
    .status    ({stream_running, fifo_underflow, underflow_count}),
    .ack       (smp_status_ack),
    .req       (smp_status_req),
    .held      (smp_status_held)
  );

  duc_status_rx #(
    .WIDTH (SMP_STATUS_WIDTH)
  ) u_smp_status_rx (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .far_reset (cfg_smp_reset),
    .req       (smp_status_req),
    .held      (smp_status_held),
    .ack       (smp_status_ack),
    .status    ({seen_running, seen_underflow, seen_underflow_count})
  );

  // Read multiplexer
  always_comb begin
    case (cfg_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_value = {30'd0, reg_control};
      end
      ADDR_PRB_COUNT: begin
        read_value = {23'd0, reg_prb_count};
      end
      ADDR_EAXC_MAP: begin
        read_value = {reg_eaxc_c1, reg_eaxc_c0};
      end
      ADDR_EAXC_MASK: begin
        read_value = {16'd0, reg_eaxc_mask};
      end
      ADDR_RENORM_REF: begin
        read_value = {20'd0, reg_renorm_ref_c1, 4'd0, reg_renorm_ref_c0};
      end
      ADDR_NCO_FREQ_C0: begin
        read_value = reg_nco_freq_c0;
      end
      ADDR_NCO_FREQ_C1: begin
        read_value = reg_nco_freq_c1;
      end
      ADDR_NCO_PHASE_C0: begin
        read_value = reg_nco_phase_c0;
      end
      ADDR_NCO_PHASE_C1: begin
        read_value = reg_nco_phase_c1;
      end
      ADDR_FIFO_THRESHOLD: begin
        read_value = {24'd0, reg_fifo_threshold};
      end
      ADDR_SETTINGS_STATUS: begin
        read_value = {29'd0, smp_landed, core_landed, fh_landed};
      end
      ADDR_STATUS: begin
        read_value = {29'd0, seen_running, seen_overflow, seen_underflow};
      end
      ADDR_PRB_WRITTEN: begin
        read_value = {16'd0, seen_prb_written};
      end
      ADDR_PRB_DROPPED: begin
        read_value = {16'd0, seen_prb_dropped};
      end
      ADDR_PRB_DISCARDED: begin
        read_value = {16'd0, seen_prb_discarded};
      end
      ADDR_PACKET_DROPPED: begin
        read_value = {16'd0, seen_packet_dropped};
      end
      ADDR_UNDERFLOW_COUNT: begin
        read_value = {16'd0, seen_underflow_count};
      end
      ADDR_ENTRY_SENT: begin
        read_value = {16'd0, seen_entry_sent};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

endmodule
