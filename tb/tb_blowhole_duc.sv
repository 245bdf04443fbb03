// Blowhole-DUC top-level testbench
`timescale 1ns/1ps

module tb_blowhole_duc;

  // Register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] PRB_COUNT = 8'h02;
  localparam logic [7:0] EAXC_MAP = 8'h03;
  localparam logic [7:0] EAXC_MASK = 8'h04;
  localparam logic [7:0] RENORM_REF = 8'h05;
  localparam logic [7:0] NCO_FREQ_C0 = 8'h06;
  localparam logic [7:0] NCO_PHASE_C0 = 8'h08;
  localparam logic [7:0] FIFO_THRESHOLD = 8'h0A;
  localparam logic [7:0] SETTINGS_STATUS = 8'h10;
  localparam logic [7:0] STATUS = 8'h11;
  localparam logic [7:0] PRB_WRITTEN = 8'h12;
  localparam logic [7:0] PRB_DROPPED = 8'h13;
  localparam logic [7:0] PRB_DISCARDED = 8'h14;
  localparam logic [7:0] PACKET_DROPPED = 8'h15;
  localparam logic [7:0] UNDERFLOW_COUNT = 8'h16;
  localparam logic [7:0] ENTRY_SENT = 8'h17;

  localparam int DEPTH = 8192;
  localparam real RESET_NS = 80.0;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_fh = 0;
  logic clk_smp = 0;
  logic clk_cfg = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic rst_core_n = 1;
  logic rst_fh_n = 1;
  logic rst_smp_n = 1;
  logic rst_cfg_n = 1;

  // Design ports
  logic [63:0] fh_tdata = 0;
  logic [7:0] fh_tkeep = 0;
  logic fh_tvalid = 0;
  logic fh_tlast = 0;
  logic fh_tuser = 0;
  logic fh_tready;
  logic [127:0] ifft_tx_data;
  logic ifft_tx_carrier;
  logic [8:0] ifft_tx_prb;
  logic [1:0] ifft_tx_group;
  logic ifft_tx_sos;
  logic ifft_tx_valid;
  logic ifft_tx_ready = 0;
  logic [31:0] ifft_rx_c0_data = 0;
  logic [31:0] ifft_rx_c1_data = 0;
  logic [3:0] ifft_rx_c0_exp = 0;
  logic [3:0] ifft_rx_c1_exp = 0;
  logic ifft_rx_sos = 0;
  logic ifft_rx_valid = 0;
  logic ifft_rx_ready;
  logic [63:0] dac_data;
  logic dac_valid;
  logic dac_ready = 0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  blowhole_duc dut (
    .fh_tdata(fh_tdata), .fh_tkeep(fh_tkeep), .fh_tvalid(fh_tvalid), .fh_tlast(fh_tlast),
    .fh_tuser(fh_tuser), .fh_tready(fh_tready),
    .ifft_tx_data(ifft_tx_data), .ifft_tx_carrier(ifft_tx_carrier), .ifft_tx_prb(ifft_tx_prb),
    .ifft_tx_group(ifft_tx_group), .ifft_tx_sos(ifft_tx_sos), .ifft_tx_valid(ifft_tx_valid),
    .ifft_tx_ready(ifft_tx_ready),
    .ifft_rx_c0_data(ifft_rx_c0_data), .ifft_rx_c1_data(ifft_rx_c1_data),
    .ifft_rx_c0_exp(ifft_rx_c0_exp), .ifft_rx_c1_exp(ifft_rx_c1_exp), .ifft_rx_sos(ifft_rx_sos),
    .ifft_rx_valid(ifft_rx_valid), .ifft_rx_ready(ifft_rx_ready),
    .dac_data(dac_data), .dac_valid(dac_valid), .dac_ready(dac_ready),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .clk_core(clk_core), .clk_fh(clk_fh), .clk_smp(clk_smp), .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n), .rst_fh_n(rst_fh_n), .rst_smp_n(rst_smp_n), .rst_cfg_n(rst_cfg_n),
    .scan_clk(scan_clk), .scan_en(1'b0), .test_mode(test_mode), .scan_in(8'h00), .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string vector_dir;
  int seed;
  int errors = 0;
  int flip = 0;
  real core_period;
  real fh_period;
  real smp_period;
  real cfg_period;
  real watchdog_ns;
  bit guards_on = 0;
  bit finished = 0;

  // Port guards for the reset checks
  int guard_errors [5];

  // A far notice closes a port at the third edge after the pin falls, the fourth with a late first sample.
  // Earliest opening: a far notice ends after two flops, ifft_rx_ready takes one edge more, and
  // clk_cfg must see a release and raise the settings request on its third edge. far_low gives the pins
  // in the bit order of the port's far-notice synchronizer.
  tb_port_guard #(.NAME("fh_tready"), .FAR_SYNC("u_fh_far_reset")) fh_guard (
    .clk(clk_fh), .cfg_clk(clk_cfg), .enable(guards_on), .window(2), .open_edges(3), .settle_edges(3),
    .port_out(fh_tready), .own_rst_n(rst_fh_n), .far_rst_n(rst_core_n && rst_cfg_n),
    .far_low({1'b0, !rst_cfg_n, !rst_core_n}), .cfg_rst_n(rst_cfg_n), .errors(guard_errors[0]));
  tb_port_guard #(.NAME("ifft_tx_valid"), .FAR_SYNC("u_core_far_reset")) tx_guard (
    .clk(clk_core), .cfg_clk(clk_cfg), .enable(guards_on), .window(2), .open_edges(3), .settle_edges(3),
    .port_out(ifft_tx_valid), .own_rst_n(rst_core_n), .far_rst_n(rst_cfg_n), .far_low({!rst_cfg_n, 2'b00}),
    .cfg_rst_n(rst_cfg_n), .errors(guard_errors[1]));
  tb_port_guard #(.NAME("ifft_rx_ready"), .FAR_SYNC("u_core_far_reset")) rx_guard (
    .clk(clk_core), .cfg_clk(clk_cfg), .enable(guards_on), .window(2), .open_edges(flip == 16 ? 40 : 4),
    .settle_edges(3), .port_out(ifft_rx_ready), .own_rst_n(rst_core_n), .far_rst_n(rst_smp_n && rst_cfg_n),
    .far_low({!rst_cfg_n, !rst_smp_n, 1'b0}), .cfg_rst_n(rst_cfg_n), .errors(guard_errors[2]));
  tb_port_guard #(.NAME("dac_valid"), .FAR_SYNC("u_smp_far_reset")) dac_guard (
    .clk(clk_smp), .cfg_clk(clk_cfg), .enable(guards_on), .window(2), .open_edges(3),
    .settle_edges(flip == 17 ? 30 : 3), .port_out(dac_valid), .own_rst_n(flip == 4 ? 1'b0 : rst_smp_n),
    .far_rst_n(rst_core_n && rst_cfg_n), .far_low({1'b0, !rst_cfg_n, !rst_core_n}), .cfg_rst_n(rst_cfg_n),
    .errors(guard_errors[3]));
  tb_port_guard #(.NAME("cfg_ack")) cfg_guard (
    .clk(clk_cfg), .cfg_clk(clk_cfg), .enable(guards_on), .window(3), .open_edges(0), .settle_edges(0),
    .port_out(cfg_ack), .own_rst_n(rst_cfg_n), .far_rst_n(1'b1), .far_low(3'b000), .cfg_rst_n(rst_cfg_n),
    .errors(guard_errors[4]));

  // Grant a bound one more edge where the synchronizer on its path took the relevant change late. Only the
  // late-sample model of the synchronizers can take a change late, so without it no bound moves.
  function automatic bit late_allowed(input string check, input string sync, input int bit_index,
                                      input real changed_from, input real changed_to);
`ifdef LATE_SAMPLE_MODEL
    return duc_late_sample::allow(check, sync, bit_index, changed_from, changed_to);
`else
    return 0;
`endif
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
    if (errors >= 30) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    int total;
    if (finished) begin
      return;
    end
    finished = 1;
    total = errors;
    foreach (guard_errors[i]) begin
      total += guard_errors[i];
    end
    $display("%0t ns: %s done, %0d errors", $realtime, test_name, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks. With the synchronizer models in, each seed gives other phases, so that every crossing meets
  // changes close to its sampling edges.
  function automatic int clock_phase(input int clock_index, input int range_ps);
`ifdef LATE_SAMPLE_MODEL
    int unsigned run_seed;
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    return $urandom(run_seed * 4 + clock_index) % (range_ps + 1);
`else
    return $urandom_range(range_ps);
`endif
  endfunction

  initial begin
    #(clock_phase(0, 900) / 1000.0);
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #(clock_phase(1, 2500) / 1000.0);
    forever #(fh_period / 2) clk_fh = ~clk_fh;
  end

  initial begin
    #(clock_phase(2, 2000) / 1000.0);
    forever #(smp_period / 2) clk_smp = ~clk_smp;
  end

  initial begin
    #(clock_phase(3, 9000) / 1000.0);
    forever #(cfg_period / 2) clk_cfg = ~clk_cfg;
  end

  // scan_clk runs in step with clk_cfg, so the register port master serves in test mode too
  always @(clk_cfg) begin
    if (test_mode && flip != 18) begin
      scan_clk = clk_cfg;
    end
  end

  // Vectors
  logic [79:0] fh_mem [0:DEPTH];
  logic [159:0] tx_mem [0:DEPTH];
  logic [63:0] counter_mem [0:15];
  logic [39:0] fh_cfg_mem [0:15];
  logic [39:0] rx_cfg_mem [0:15];
  logic [79:0] rx_mem [0:DEPTH];
  logic [127:0] dac_mem [0:DEPTH];
  logic [31:0] check_mem [0:8];
  string fh_set;
  string rx_set;

  // Register port master, four-phase
  bit cfg_busy = 0;
  int cfg_requests = 0;
  int cfg_acks = 0;

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int hold = 0);
    int wait_count;
    while (cfg_busy) begin
      @(posedge clk_cfg);
    end
    cfg_busy = 1;
    @(posedge clk_cfg);
    #0.1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1;
    cfg_requests++;
    wait_count = 0;
    do begin
      @(posedge clk_cfg);
      #0.1;
      wait_count++;
    end while (!cfg_ack && wait_count < 200 && rst_cfg_n);
    if (!rst_cfg_n) begin
      cfg_req = 0;
      wait (rst_cfg_n);
      cfg_busy = 0;
      return;
    end
    if (!cfg_ack) begin
      fail($sformatf("register access to 0x%02x not acknowledged", addr));
    end
    rdata = cfg_rdata;
    repeat (hold) @(posedge clk_cfg);
    #0.1;
    cfg_req = 0;
    cfg_write = $urandom_range(1);
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    wait_count = 0;
    do begin
      @(posedge clk_cfg);
      #0.1;
      wait_count++;
    end while (cfg_ack && wait_count < 200);
    cfg_busy = 0;
  endtask

  task automatic cfg_write_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1, addr, value, unused);
  endtask

  task automatic cfg_read_register(input logic [7:0] addr, output logic [31:0] value);
    cfg_access(0, addr, 0, value);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] seen;
    cfg_read_register(addr, seen);
    if (seen !== value) begin
      fail($sformatf("register 0x%02x read 0x%08x, expected 0x%08x", addr, seen, value));
    end
  endtask

  task automatic wait_settings(input logic [2:0] domains);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      cfg_read_register(SETTINGS_STATUS, value);
      polls++;
    end while ((value[2:0] & domains) != domains && polls < 100);
    if ((value[2:0] & domains) != domains) begin
      fail($sformatf("SETTINGS_STATUS stuck at 0x%0x", value));
    end
  endtask

  task automatic apply_cfg(input logic [39:0] writes [0:15]);
    for (int i = 1; i <= int'(writes[0]); i++) begin
      cfg_write_register(writes[i][39:32], writes[i][31:0]);
    end
  endtask

  // Acknowledge edge of the last access, from which a status snapshot's age counts
  real cfg_ack_time = 0;

  always @(posedge cfg_ack) begin
    cfg_ack_time = $realtime;
  end

  // Register port protocol monitor
  logic cfg_req_seen = 0;
  logic cfg_ack_seen = 0;
  logic cfg_write_seen = 0;
  logic [31:0] cfg_rdata_held = 0;
  bit cfg_rdata_valid = 0;

  always @(posedge clk_cfg) begin
    if (rst_cfg_n && guards_on) begin
      if (cfg_ack && !cfg_ack_seen && !cfg_req_seen) begin
        fail("cfg_ack rose without a request");
      end
      if (!cfg_ack && cfg_ack_seen && cfg_req_seen) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_ack && !cfg_ack_seen) begin
        cfg_acks++;
        if (!cfg_write_seen) begin
          cfg_rdata_held = flip == 5 ? ~cfg_rdata : cfg_rdata;
          cfg_rdata_valid = 1;
        end
      end else if (cfg_rdata_valid && cfg_rdata !== cfg_rdata_held) begin
        fail($sformatf("cfg_rdata changed from 0x%08x to 0x%08x between reads", cfg_rdata_held,
                       cfg_rdata));
      end
    end else begin
      cfg_rdata_valid = 0;
    end
    cfg_req_seen = cfg_req;
    cfg_ack_seen = cfg_ack;
    cfg_write_seen = cfg_write;
  end

  // Fronthaul driver
  int fh_total = 0;
  int fh_next = 0;
  int fh_gap_percent = 0;
  bit fh_enable = 0;
  int fh_marker_cleared = 0;
  real fh_accept_time [0:DEPTH];
  int fh_tlast_after_reset = 0;
  bit fh_reset_seen = 0;

  task automatic fh_reset_driver();
    fh_total = int'(fh_mem[0]);
    fh_next = 0;
    fh_marker_cleared = -1;
    fh_tlast_after_reset = -1;
  endtask

  function automatic logic [79:0] beat(input int index);
    return fh_mem[index + 1];
  endfunction

  always @(posedge clk_fh) begin
    logic [79:0] word;
    logic present;
    if (fh_tvalid && fh_tready) begin
      fh_accept_time[fh_next] = $realtime;
      if (fh_reset_seen && fh_tlast) begin
        fh_tlast_after_reset = fh_next;
        fh_reset_seen = 0;
      end
      fh_next++;
      present = 0;
    end else begin
      present = fh_tvalid;
    end
    if (!present && fh_enable && fh_next < fh_total) begin
      word = beat(fh_next);
      present = (!word[74] || fh_marker_cleared == fh_next) && $urandom_range(99) >= fh_gap_percent;
    end
    if (present) begin
      word = beat(fh_next);
      fh_tdata <= word[63:0];
      fh_tkeep <= word[71:64];
      fh_tlast <= word[72];
      fh_tuser <= word[73];
    end else begin
      fh_tdata <= {$urandom, $urandom};
      fh_tkeep <= $urandom;
      fh_tlast <= $urandom;
      fh_tuser <= $urandom;
    end
    fh_tvalid <= present;
  end

  always @(negedge rst_fh_n) begin
    fh_reset_seen = 1;
    fh_tlast_after_reset = -1;
  end

  // IFFT engine: checks ifft_tx against the expected entries
  int tx_total = 0;
  real tx_skip_until = 0;
  int tx_queue [2][$];
  int tx_pointer [2] = '{0, 0};
  int tx_seen = 0;
  int tx_groups_seen = 0;
  int tx_ready_percent = 0;
  int tx_stall_cycles = 0;
  bit tx_force_sos [2] = '{0, 0};
  int tx_resync [2] = '{0, 0};
  real core_rise_time = 0;
  real core_fall_time = 0;
  int fh_beats_before_reset = 0;
  int tx_fh_edges = 0;
  real fh_fall_time = 0;
  int tx_fh_late_starts = 0;
  real tx_last_time = 0;
  real tx_entry_start [$];
  real tx_entry_end [$];
  bit tx_fh_new_seen = 0;
  logic [1:0] tx_last_group = 0;
  logic tx_last_carrier = 0;
  logic [8:0] tx_last_prb = 0;
  logic tx_held = 0;
  logic [140:0] tx_held_word = 0;
  int tx_carrier_order [$];
  int tx_lose_below [2] = '{0, 0};
  int tx_keep_limit [2] = '{0, 0};

  localparam int RESYNC_NONE = 0;
  localparam int RESYNC_FH = 1;
  localparam int RESYNC_CORE = 2;
  localparam int RESYNC_SKIP = 3;

  task automatic tx_reset_checker();
    tx_total = int'(tx_mem[0]);
    tx_queue[0].delete();
    tx_queue[1].delete();
    for (int i = 1; i <= tx_total; i++) begin
      tx_queue[tx_mem[i][140]].push_back(i);
    end
    tx_pointer[0] = 0;
    tx_pointer[1] = 0;
    tx_seen = 0;
    tx_last_group = 2;
    tx_force_sos[0] = 0;
    tx_force_sos[1] = 0;
    tx_resync[0] = RESYNC_NONE;
    tx_resync[1] = RESYNC_NONE;
    tx_carrier_order.delete();
  endtask

  function automatic bit tx_matches(input int index, input bit any_sos);
    logic [159:0] expected;
    expected = tx_mem[index];
    return ifft_tx_data == expected[127:0] && ifft_tx_prb == expected[136:128]
      && ifft_tx_group == expected[138:137] && (any_sos || ifft_tx_sos == expected[139]);
  endfunction

  function automatic string tx_describe(input int index);
    logic [159:0] expected;
    expected = tx_mem[index];
    return $sformatf("seen carrier %0d prb %0d group %0d sos %0d data %032x, expected prb %0d group %0d sos %0d data %032x",
                     ifft_tx_carrier, ifft_tx_prb, ifft_tx_group, ifft_tx_sos, ifft_tx_data,
                     expected[136:128], expected[138:137], expected[139], expected[127:0]);
  endfunction

  // Find where a carrier's stream continues after a reset
  function automatic int tx_find_resync(input int carrier);
    int kind;
    kind = tx_resync[carrier];
    for (int p = tx_pointer[carrier]; p < tx_queue[carrier].size(); p++) begin
      logic [159:0] expected;
      int beat_index;
      expected = tx_mem[tx_queue[carrier][p]];
      beat_index = int'(expected[159:144]);
      if (expected[138:137] != 0) begin
        continue;
      end
      if (kind == RESYNC_FH && fh_tlast_after_reset >= 0 && beat_index > fh_tlast_after_reset) begin
        return p;
      end
      // A core reset takes the entries written before it and nothing else. Entries from a beat taken
      // after the release, or beyond the room of the entry buffer, were not written and must follow.
      if (kind == RESYNC_CORE) begin
        if (p / 3 < tx_lose_below[carrier]) begin
          continue;
        end
        if (tx_matches(tx_queue[carrier][p], 1) || p / 3 >= tx_keep_limit[carrier]
            || (beat_index < fh_next && fh_accept_time[beat_index] > core_rise_time)) begin
          return p;
        end
      end
      if (kind == RESYNC_SKIP && tx_matches(tx_queue[carrier][p], 1)) begin
        return p;
      end
    end
    return -1;
  endfunction

  function automatic int tx_find_match(input int carrier);
    for (int p = tx_pointer[carrier]; p < tx_queue[carrier].size(); p++) begin
      if (tx_mem[tx_queue[carrier][p]][138:137] == 0 && tx_matches(tx_queue[carrier][p], 1)) begin
        return p;
      end
    end
    return -1;
  endfunction

  task automatic tx_check();
    int carrier;
    int index;
    bit any_sos;
    any_sos = 0;
    carrier = ifft_tx_carrier;
    tx_groups_seen++;
    if (tx_last_group != 2 && (ifft_tx_carrier != tx_last_carrier || ifft_tx_prb != tx_last_prb
                               || ifft_tx_group != tx_last_group + 1)) begin
      fail($sformatf("IFFT transfer interleaved: carrier %0d prb %0d group %0d after carrier %0d prb %0d group %0d",
                     ifft_tx_carrier, ifft_tx_prb, ifft_tx_group, tx_last_carrier, tx_last_prb,
                     tx_last_group));
    end
    if (tx_last_group == 2 && ifft_tx_group != 0) begin
      fail($sformatf("IFFT entry starts with group %0d", ifft_tx_group));
    end
    tx_last_group = ifft_tx_group;
    tx_last_carrier = ifft_tx_carrier;
    tx_last_prb = ifft_tx_prb;
    if (ifft_tx_group == 0) begin
      tx_carrier_order.push_back(flip == 10 ? 0 : carrier);
    end

    // Continue an entry of the old stream, or find where the stream picks up
    if (tx_resync[carrier] != RESYNC_NONE) begin
      bit continues;
      continues = 0;
      if (tx_resync[carrier] == RESYNC_FH && tx_pointer[carrier] < tx_queue[carrier].size()) begin
        index = tx_queue[carrier][tx_pointer[carrier]];
        continues = tx_matches(index, 0) && int'(tx_mem[index][159:144]) < fh_beats_before_reset;
      end

      // Entries read before the fronthaul notice go out whole, at most three after the window
      if (continues && ifft_tx_group == 0) begin
        if (tx_fh_new_seen) begin
          fail($sformatf("IFFT entry carrier %0d prb %0d from before rst_fh_n starts after new entries",
                         carrier, ifft_tx_prb));
        end
        if (tx_fh_edges > 3 && !(tx_fh_edges == 4 && late_allowed("entry start 4 core edges after rst_fh_n fell",
                                                                "u_core_far_reset", 0, fh_fall_time, fh_fall_time))) begin
          tx_fh_late_starts++;
          $display("%0t ns: carrier %0d entry prb %0d read before rst_fh_n starts %0d core edges after the pin fell",
                   $realtime, carrier, ifft_tx_prb, tx_fh_edges);
          if (tx_fh_late_starts > (flip == 3 ? 0 : 3)) begin
            fail($sformatf("%0d entries started on ifft_tx more than 3 core edges after rst_fh_n fell",
                           tx_fh_late_starts));
          end
        end
      end
      if (!continues) begin
        int position;
        position = tx_find_resync(carrier);
        if (position < 0) begin
          fail($sformatf("IFFT transfer after a reset fits no expected entry: carrier %0d prb %0d group %0d sos %0d, next expected prb %0d",
                         ifft_tx_carrier, ifft_tx_prb, ifft_tx_group, ifft_tx_sos,
                         tx_mem[tx_queue[carrier][tx_pointer[carrier]]][136:128]));
          for (int p = tx_pointer[carrier]; p < tx_pointer[carrier] + 30 && p < tx_queue[carrier].size(); p += 3) begin
            int beat_index;
            beat_index = int'(tx_mem[tx_queue[carrier][p]][159:144]);
            $display("    entry prb %0d beat %0d taken at %0t ns%s", tx_mem[tx_queue[carrier][p]][136:128],
                     beat_index, beat_index < fh_next ? fh_accept_time[beat_index] : -1.0,
                     tx_matches(tx_queue[carrier][p], 1) ? " matches" : "");
          end
          tx_seen++;
          return;
        end

        // Report a core reset that took too much or too little, then pick up the stream where it goes on
        if (tx_resync[carrier] == RESYNC_CORE && !tx_matches(tx_queue[carrier][position], 1)) begin
          int found;
          found = tx_find_match(carrier);
          if (found >= 0 && found / 3 < tx_lose_below[carrier]) begin
            fail($sformatf("IFFT carrier %0d after rst_core_n sends prb %0d (entry %0d), which was written before the reset and must be lost with the entry buffer",
                           carrier, ifft_tx_prb, found / 3));
          end else begin
            fail($sformatf("IFFT carrier %0d after rst_core_n starts with prb %0d, expected prb %0d (entry %0d): only entries %0d to %0d can have been in the entry buffer or after it",
                           carrier, ifft_tx_prb, tx_mem[tx_queue[carrier][position]][136:128], position / 3,
                           (tx_pointer[carrier] + 2) / 3, position / 3 - 1));
          end
          if (found < 0) begin
            tx_seen++;
            return;
          end
          position = found;
        end
        begin
          int beat_index;
          beat_index = int'(tx_mem[tx_queue[carrier][position]][159:144]);
          $display("%0t ns: carrier %0d resumes at prb %0d (entry %0d, beat %0d taken at %0t ns), skipping %0d entries",
                   $realtime, carrier, tx_mem[tx_queue[carrier][position]][136:128], position / 3,
                   beat_index, fh_accept_time[beat_index], (position - tx_pointer[carrier]) / 3);
        end
        tx_pointer[carrier] = position;
        if (tx_resync[carrier] == RESYNC_FH) begin
          tx_fh_new_seen = 1;
        end
        tx_force_sos[carrier] = tx_resync[carrier] != RESYNC_SKIP;
        tx_resync[carrier] = RESYNC_NONE;
        if (!tx_force_sos[carrier]) begin
          any_sos = 1;
        end
      end
    end

    // While the eAxC map is at its defaults whole packets may go missing
    if (tx_resync[carrier] == RESYNC_NONE && $realtime < tx_skip_until && ifft_tx_group == 0
        && (tx_pointer[carrier] >= tx_queue[carrier].size() || !tx_matches(tx_queue[carrier][tx_pointer[carrier]], 1))) begin
      int position;
      tx_resync[carrier] = RESYNC_SKIP;
      position = tx_find_resync(carrier);
      tx_resync[carrier] = RESYNC_NONE;
      if (position >= 0) begin
        $display("%0t ns: carrier %0d skips to prb %0d, %0d entries lost while the map was at defaults",
                 $realtime, carrier, tx_mem[tx_queue[carrier][position]][136:128],
                 (position - tx_pointer[carrier]) / 3);
        tx_pointer[carrier] = position;
        any_sos = 1;
      end
    end

    if (tx_pointer[carrier] >= tx_queue[carrier].size()) begin
      fail($sformatf("unexpected IFFT transfer: carrier %0d prb %0d group %0d", ifft_tx_carrier,
                     ifft_tx_prb, ifft_tx_group));
      return;
    end
    index = tx_queue[carrier][tx_pointer[carrier]];
    if (!tx_matches(index, 1) || (!any_sos && ifft_tx_sos != (tx_mem[index][139] | tx_force_sos[carrier]))) begin
      fail($sformatf("IFFT transfer %0d of carrier %0d: %s%s", tx_pointer[carrier], carrier,
                     tx_describe(index), tx_force_sos[carrier] ? " (sos 1 after reset)" : ""));
    end
    if (ifft_tx_group == 2) begin
      tx_force_sos[carrier] = 0;
    end
    tx_pointer[carrier]++;
    tx_seen++;
  endtask


  always @(negedge rst_fh_n) begin
    fh_fall_time = $realtime;
    tx_fh_edges = 0;
    tx_fh_late_starts = 0;
    tx_fh_new_seen = 0;
  end

  always @(posedge clk_core) begin
    if (tx_fh_edges < 1000000) begin
      tx_fh_edges++;
    end
    if (ifft_tx_valid && ifft_tx_ready && rst_core_n && guards_on) begin
      tx_check();
    end
    if (ifft_tx_valid && ifft_tx_ready) begin
      tx_last_time = $realtime;
      if (ifft_tx_group == 0) begin
        tx_entry_start.push_back($realtime);
      end else if (ifft_tx_group == 2) begin
        tx_entry_end.push_back($realtime);
      end
    end

    // Valid and its data must hold until taken, through a fronthaul reset too
    if (tx_held && rst_core_n && rst_cfg_n) begin
      if (!ifft_tx_valid) begin
        fail("ifft_tx_valid fell before the transfer was taken");
      end else if ({ifft_tx_carrier, ifft_tx_sos, ifft_tx_group, ifft_tx_prb, ifft_tx_data} !== tx_held_word) begin
        fail("ifft_tx data changed before the transfer was taken");
      end
    end
    tx_held = ifft_tx_valid && !ifft_tx_ready && rst_core_n && rst_cfg_n && guards_on;
    tx_held_word = {ifft_tx_carrier, ifft_tx_sos, ifft_tx_group, ifft_tx_prb, ifft_tx_data};

    // Ready pattern, with optional long stalls
    if (tx_stall_cycles > 0) begin
      tx_stall_cycles--;
      ifft_tx_ready <= 0;
    end else begin
      ifft_tx_ready <= $urandom_range(99) < tx_ready_percent;
    end
  end

  // DAC sink state
  int dac_total = 0;
  int dac_pointer = 0;
  int dac_seen = 0;
  int dac_ready_percent = 0;
  int dac_stall_cycles = 0;
  bit dac_gap_check = 0;
  bit dac_started = 0;
  bit dac_switched = 0;
  int dac_alt_from = 0;
  bit dac_wait_smp = 0;
  bit dac_zero_mode = 0;
  bit dac_zeroed = 0;
  bit dac_restart = 0;
  bit dac_check_on = 0;
  bit dac_steady_mode = 0;
  bit dac_step_mode = 0;
  int dac_step_seen = 0;
  int dac_step_zeros = 0;
  logic [63:0] dac_steady_word = 0;
  int dac_steady_seen = 0;
  logic dac_held = 0;
  logic [63:0] dac_held_word = 0;
  int dac_threshold = 0;
  int rx_at_segment = 0;
  bit dac_first_pending = 0;
  logic [63:0] dac_words [0:DEPTH];
  bit settings_mode = 0;
  bit dac_drop_at_end = 0;

  // IFFT engine: return transfers
  int rx_total = 0;
  int rx_next = 0;
  int rx_accepted = 0;
  bit rx_enable = 0;
  bit rx_pause = 0;
  bit rx_loop = 0;
  bit rx_force_sos = 0;
  int rx_gap_percent;
  int rx_action_done = 0;
  bit rx_taken_last = 0;
  bit rx_wait_after_smp = 0;
  int rx_budget = -1;
  real rx_accept_time = 0;
  int rx_index_of [0:DEPTH];
  longint core_cycles = 0;

  function automatic logic [79:0] rx_word(input int index);
    return rx_mem[index + 1];
  endfunction

  always @(posedge clk_core) begin
    logic [79:0] word;
    logic present;
    core_cycles++;
    if (rx_taken_last && ifft_rx_ready && guards_on) begin
      fail("ifft_rx_ready high in the cycle after an accepted transfer");
    end
    rx_taken_last = ifft_rx_valid && ifft_rx_ready;
    if (ifft_rx_valid && ifft_rx_ready) begin
      if (rx_wait_after_smp && rst_smp_n) begin
        dac_pointer = rx_next;
        rx_wait_after_smp = 0;
        dac_wait_smp = 0;
      end
      rx_accepted++;
      rx_accept_time = $realtime;
      if (rx_budget > 0) begin
        rx_budget--;
      end
      rx_next++;
      if (rx_loop && rx_next >= rx_total) begin
        rx_next = 0;
      end
      present = 0;
    end else begin
      present = ifft_rx_valid;
    end
    if (!present && rx_enable && !rx_pause && rx_budget != 0 && rx_next < rx_total) begin
      word = rx_word(rx_next);
      present = (word[75:73] != 2 || rx_action_done >= rx_next) && $urandom_range(99) >= rx_gap_percent;
    end
    if (present) begin
      word = rx_word(rx_next);
      ifft_rx_c0_data <= word[31:0];
      ifft_rx_c1_data <= word[63:32];
      ifft_rx_c0_exp <= word[67:64];
      ifft_rx_c1_exp <= word[71:68];
      ifft_rx_sos <= word[72] | rx_force_sos;
    end else begin
      ifft_rx_c0_data <= $urandom;
      ifft_rx_c1_data <= $urandom;
      ifft_rx_c0_exp <= $urandom;
      ifft_rx_c1_exp <= $urandom;
      ifft_rx_sos <= $urandom;
    end
    ifft_rx_valid <= present;
  end

  // DAC sink: checks words against the model

  task automatic dac_check(input logic [63:0] word);
    logic [127:0] expected;
    logic [63:0] primary;
    logic [63:0] alternative;

    if (settings_mode) begin
      settings_word(word);
      return;
    end

    // Zero words until a carrier starts in mid-traffic, then its response from a cleared start
    if (dac_step_mode) begin
      if (dac_step_seen == 0 && word == 0) begin
        dac_step_zeros++;
        return;
      end
      expected = dac_mem[dac_step_seen < dac_total ? dac_step_seen + 1 : dac_total];
      if (word !== expected[63:0]) begin
        fail($sformatf("DAC word %0d of the carrier start: seen %016x, expected %016x", dac_step_seen,
                       word, expected[63:0]));
        dac_step_mode = 0;
      end
      dac_step_seen++;
      return;
    end
    if (dac_steady_mode) begin
      if (dac_check_on) begin
        dac_steady_seen++;
        if (word !== dac_steady_word) begin
          fail($sformatf("DAC word %016x, expected steady %016x", word, dac_steady_word));
        end
      end
      return;
    end
    if (dac_wait_smp) begin
      fail($sformatf("DAC word %016x before any transfer was accepted after rst_smp_n", word));
      return;
    end
    if (dac_zero_mode && word == 0) begin
      dac_zeroed = 1;
      return;
    end
    if (dac_restart) begin
      if (word == 0) begin
        return;
      end
      dac_restart = 0;
      dac_zero_mode = 0;
      dac_pointer = 0;
    end else if (dac_zero_mode && dac_zeroed) begin
      fail($sformatf("DAC word %016x after the carriers were disabled", word));
      return;
    end
    if (dac_pointer >= dac_total) begin
      fail($sformatf("unexpected DAC word %016x", word));
      return;
    end
    expected = dac_mem[dac_pointer + 1];
    primary = expected[63:0];
    alternative = expected[127:64];
    if (word === primary && !dac_switched && dac_pointer < dac_alt_from) begin
      // expected value
    end else if (word === alternative) begin
      if (alternative !== primary) begin
        dac_switched = 1;
      end
    end else begin
      fail($sformatf("DAC word %0d: seen %016x, expected %016x%s", dac_pointer, word, primary,
                     alternative !== primary ? $sformatf(" or %016x", alternative) : ""));
    end
    dac_words[dac_pointer] = word;
    dac_pointer++;
  endtask

  always @(posedge clk_smp) begin
    if (dac_valid && dac_ready && guards_on && rst_smp_n) begin
      if (dac_first_pending) begin
        dac_first_pending = 0;
        // Words in flight and the pointer crossing allow at most 24 more
        if (rx_accepted - rx_at_segment < dac_threshold || rx_accepted - rx_at_segment > dac_threshold + 24) begin
          fail($sformatf("DAC stream started after %0d transfers, threshold %0d",
                         rx_accepted - rx_at_segment, dac_threshold));
        end else begin
          $display("%0t ns: DAC stream started after %0d transfers, threshold %0d", $realtime,
                   rx_accepted - rx_at_segment, dac_threshold);
        end
      end
      dac_started = 1;
      dac_seen++;
      dac_check(dac_data);
    end
    if (dac_gap_check && dac_started && dac_ready && !dac_valid && dac_pointer < dac_total) begin
      fail($sformatf("gap in the DAC stream after word %0d", dac_pointer));
    end
    if (dac_held && rst_smp_n && rst_core_n && rst_cfg_n) begin
      if (!dac_valid) begin
        fail("dac_valid fell before the word was taken");
      end else if (dac_data !== dac_held_word) begin
        fail("dac_data changed before the word was taken");
      end
    end
    dac_held = dac_valid && !dac_ready && rst_smp_n && rst_core_n && rst_cfg_n && guards_on;
    dac_held_word = dac_data;
    if (dac_drop_at_end && dac_pointer >= dac_total) begin
      dac_ready <= 0;
    end else if (dac_stall_cycles > 0) begin
      dac_stall_cycles--;
      dac_ready <= 0;
    end else begin
      dac_ready <= $urandom_range(99) < dac_ready_percent;
    end
  end

  // Vector sets
  task automatic load_fh_set(input string name, input bit skip_flush = 0);
    fh_set = name;
    fh_enable = 0;
    $readmemh({vector_dir, name, "_fh.hex"}, fh_mem);
    $readmemh({vector_dir, name, "_tx.hex"}, tx_mem);
    $readmemh({vector_dir, name, "_counters.hex"}, counter_mem);
    if (flip == 8) begin
      counter_mem[1][32] = ~counter_mem[1][32];
    end
    $readmemh({vector_dir, name, "_cfg.hex"}, fh_cfg_mem);
    if (flip == 1) begin
      tx_mem[5][7] = ~tx_mem[5][7];
    end
    fh_reset_driver();
    tx_reset_checker();

    // The leading tlast beat only serves an ingress that has just left reset
    if (skip_flush) begin
      fh_next = 1;
    end
    if ($isunknown(fh_mem[0]) || $isunknown(tx_mem[0]) || fh_total == 0 || tx_total == 0) begin
      fail($sformatf("fronthaul set %s: vectors missing or empty in %s", name, vector_dir));
      finish_bench();
    end
    $display("%0t ns: fronthaul set %s, %0d beats, %0d transfers", $realtime, name,
             fh_total, tx_total);
  endtask

  task automatic load_rx_set(input string name);
    rx_set = name;
    $readmemh({vector_dir, name, "_rx.hex"}, rx_mem);
    $readmemh({vector_dir, name, "_dac.hex"}, dac_mem);
    $readmemh({vector_dir, name, "_cfg.hex"}, rx_cfg_mem);
    $readmemh({vector_dir, name, "_check.hex"}, check_mem);
    if (flip == 2) begin
      dac_mem[40][3] = ~dac_mem[40][3];
      dac_mem[40][67] = ~dac_mem[40][67];
    end
    rx_total = int'(rx_mem[0]);
    dac_total = int'(dac_mem[0]) + (flip == 9 ? 5 : 0);

    // Stop on a missing or empty file, which would otherwise leave nothing to compare
    if ($isunknown(rx_mem[0]) || $isunknown(dac_mem[0]) || rx_total == 0 || dac_total == 0) begin
      fail($sformatf("return set %s: vectors missing or empty in %s", name, vector_dir));
      finish_bench();
    end
    $display("%0t ns: return set %s, %0d transfers", $realtime, name, rx_total);
  endtask

  // Resets
  task automatic pulse_reset(input logic [3:0] which, input real length);
    if (which[0]) rst_fh_n = 0;
    if (which[1]) rst_core_n = 0;
    if (which[2]) rst_smp_n = 0;
    if (which[3]) rst_cfg_n = 0;
    #(length);
    if (which[0]) rst_fh_n = 1;
    if (which[1]) rst_core_n = 1;
    if (which[2]) rst_smp_n = 1;
    if (which[3]) rst_cfg_n = 1;
  endtask

  // Start the return path on a set: carriers off, settings, carriers on
  task automatic start_rx_set(input string name, input int threshold = -1);
    rx_pause = 1;
    cfg_write_register(CONTROL, 0);
    wait_settings(3'b111);
    load_rx_set(name);
    rx_next = 0;
    rx_action_done = -1;
    dac_pointer = 0;
    dac_switched = 0;
    dac_alt_from = 1 << 30;
    apply_cfg(rx_cfg_mem);
    dac_threshold = 32;
    for (int i = 1; i <= int'(rx_cfg_mem[0]); i++) begin
      if (rx_cfg_mem[i][39:32] == FIFO_THRESHOLD) begin
        dac_threshold = rx_cfg_mem[i][7:0];
      end
    end
    if (threshold >= 0) begin
      cfg_write_register(FIFO_THRESHOLD, threshold);
      dac_threshold = threshold;
    end
    dac_threshold = dac_threshold == 0 ? 1 : (dac_threshold > 128 ? 128 : dac_threshold);
    wait_settings(3'b111);
    rx_at_segment = rx_accepted;
    if (flip == 11) begin
      dac_threshold += 30;
    end
    dac_first_pending = 1;
    rx_enable = 1;
    rx_pause = 0;
  endtask

  // Carry out the actions marked in the return set
  task automatic rx_actions();
    for (int i = 0; i < rx_total; i++) begin
      logic [2:0] action;
      action = rx_word(i)[75:73];
      if (action == 1) begin
        wait (rx_next >= i);
        $display("%0t ns: carrier 1 disabled in mid-traffic at transfer %0d", $realtime, rx_next);
        cfg_write_register(CONTROL, 1);
        wait_settings(3'b010);
        dac_alt_from = flip == 12 ? 0 : rx_next;
        $display("%0t ns: carrier 1 disable seen landed by transfer %0d", $realtime, rx_next);
      end else if (action == 2) begin
        wait (rx_next >= i);
        repeat (40) @(posedge clk_core);
        cfg_write_register(CONTROL, 3);
        wait_settings(3'b010);
        $display("%0t ns: carrier 1 enabled again before transfer %0d", $realtime, rx_next);
        rx_action_done = i;
      end
    end
  endtask

  task automatic wait_rx_words(input real limit_ns);
    real start;
    start = $realtime;
    while (dac_pointer < dac_total && $realtime - start < limit_ns) begin
      @(posedge clk_smp);
    end
    if (dac_pointer < dac_total) begin
      fail($sformatf("return set %s: %0d of %0d words seen", rx_set, dac_pointer, dac_total));
    end
  endtask

  function automatic bit tx_done();
    return tx_pointer[0] >= tx_queue[0].size() && tx_pointer[1] >= tx_queue[1].size();
  endfunction

  task automatic wait_tx_done(input real limit_ns);
    real start;
    start = $realtime;
    while (!tx_done() && $realtime - start < limit_ns) begin
      @(posedge clk_core);
    end
    if (!tx_done()) begin
      fail($sformatf("fronthaul set %s: IFFT streams stopped at %0d of %0d and %0d of %0d transfers",
                     fh_set, tx_pointer[0], tx_queue[0].size(), tx_pointer[1], tx_queue[1].size()));
    end
  endtask

  // Counters run on from earlier sets unless their domain was reset
  logic [15:0] counter_base [4] = '{0, 0, 0, 0};
  logic [15:0] entry_sent_base = 0;

  task automatic snapshot_counters();
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      cfg_read_register(PRB_WRITTEN + c, value);
      counter_base[c] = value[15:0];
    end
    cfg_read_register(ENTRY_SENT, value);
    entry_sent_base = value[15:0];
  endtask

  task automatic check_counters(input int checkpoint);
    logic [63:0] expected;
    expected = counter_mem[checkpoint + 1];
    for (int c = 0; c < 4; c++) begin
      logic [15:0] sum;
      sum = counter_base[c] + expected[16 * c +: 16];
      expect_register(PRB_WRITTEN + c, {16'h0, sum});
    end
  endtask

  task automatic check_entry_sent();
    logic [15:0] sum;
    sum = entry_sent_base + 16'(tx_total / 3);
    expect_register(ENTRY_SENT, {16'h0, sum});
  endtask

  // Drive the fronthaul set, pulsing rst_fh_n where it is marked
  task automatic run_fh_set();
    int checkpoint;
    checkpoint = 0;
    fh_enable = 1;
    for (int i = 0; i < fh_total; i++) begin
      if (beat(i)[74]) begin
        int entries_before;
        entries_before = 0;
        for (int t = 1; t <= tx_total; t++) begin
          if (int'(tx_mem[t][159:144]) < i) begin
            entries_before++;
          end
        end
        wait (fh_next >= i);
        while (tx_seen < entries_before) begin
          @(posedge clk_core);
        end
        #500;
        check_counters(checkpoint);
        checkpoint++;
        counter_base = '{0, 0, 0, 0};
        fh_beats_before_reset = fh_next;
        $display("%0t ns: rst_fh_n pulsed before beat %0d, mid-packet", $realtime, i);
        @(posedge clk_fh);
        #($urandom_range(2500) / 1000.0);
        fh_marker_cleared = i;
        pulse_reset(4'b0001, RESET_NS);
      end
    end
    wait (fh_next >= fh_total);
  endtask

  task automatic bring_up(input bit long_reset = 1);
    guards_on = 0;
    #(20 + $urandom_range(20));
    pulse_reset(4'b1111, long_reset ? 200.0 : RESET_NS);
    guards_on = 1;
    wait_settings(3'b111);
  endtask

  task automatic program_fh();
    apply_cfg(fh_cfg_mem);
    wait_settings(3'b001);
  endtask

  // Checks that need the whole run at the end
  task automatic check_no_underflow();
    logic [31:0] value;
    cfg_read_register(UNDERFLOW_COUNT, value);
    if (value != 0) begin
      fail($sformatf("UNDERFLOW_COUNT %0d", value));
    end
    cfg_read_register(STATUS, value);
    if (value[1:0] != 0) begin
      fail($sformatf("STATUS 0x%0x shows underflow or overflow", value));
    end
  endtask

  // Runs
  task automatic test_workload();
    bring_up();
    load_fh_set("traffic");
    program_fh();
    start_rx_set("mix");
    tx_ready_percent = 100;
    dac_ready_percent = 100;
    dac_gap_check = 1;
    dac_drop_at_end = 1;
    fork
      run_fh_set();
    join_none
    wait_tx_done(40000);
    wait_rx_words(40000);
    #200;
    check_no_underflow();
    check_counters(0);
    check_entry_sent();
  endtask

  task automatic test_capacity();
    longint start_cycles;
    int start_accepted;
    int start_words;
    real start_time;
    real figure;
    real dac_figure;
    bring_up();
    start_rx_set("mix", 1);
    dac_ready_percent = 100;
    wait (rx_accepted - rx_at_segment >= 1000);
    start_cycles = core_cycles;
    start_accepted = rx_accepted;
    start_words = dac_seen;
    start_time = $realtime;
    wait (rx_accepted - rx_at_segment >= 4000);
    figure = real'(core_cycles - start_cycles) / (2.0 * real'(rx_accepted - start_accepted));
    dac_figure = ($realtime - start_time) / core_period / (2.0 * real'(dac_seen - start_words));
    $display("%0t ns: %0d transfers in %0d core cycles, DAC side %.4f cycles a sample",
             $realtime, rx_accepted - start_accepted, core_cycles - start_cycles, dac_figure);
    $display("FIGURE core_cycles_per_sample %.4f", figure);
    if (dac_figure > figure * 1.02 || dac_figure < figure * 0.98) begin
      fail("DAC side rate differs from the return port rate");
    end
    wait_rx_words(20000);
  endtask

  task automatic test_formats();
    bring_up();
    load_fh_set("formats");
    program_fh();
    tx_ready_percent = 70;
    run_fh_set();
    wait_tx_done(20000);
    #300;
    check_counters(0);
    check_entry_sent();
  endtask

  task automatic test_malformed();
    bring_up();
    load_fh_set("malformed");
    program_fh();
    tx_ready_percent = 100;
    fh_gap_percent = 20;
    run_fh_set();
    wait_tx_done(20000);
    #500;
    check_counters(int'(counter_mem[0]) - 1);
  endtask

  // Round robin: entries written before a long stall must come out alternating
  task automatic check_round_robin(input real release_time);
    int available [2];
    int limit;
    available[0] = 0;
    available[1] = 0;
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < tx_queue[c].size(); p++) begin
        int beat_index;
        beat_index = int'(tx_mem[tx_queue[c][p]][159:144]);
        if (tx_mem[tx_queue[c][p]][138:137] == 0 && beat_index < fh_next
            && fh_accept_time[beat_index] < release_time - 200) begin
          available[c]++;
        end
      end
    end
    limit = 2 * (available[0] < available[1] ? available[0] : available[1]);
    $display("%0t ns: %0d and %0d entries waiting after the stall, checking %0d for round robin",
             $realtime, available[0], available[1], limit);
    if (limit < 20) begin
      fail("stall too short to check round robin");
    end
    wait (tx_carrier_order.size() >= limit);
    $display("%0t ns: carriers of the first entries after the stall: %p", $realtime, tx_carrier_order[0:11]);

    // The first few entries may have been read ahead before both buffers held data
    for (int i = 5; i < limit; i++) begin
      if (tx_carrier_order[i] == tx_carrier_order[i - 1]) begin
        fail($sformatf("entry %0d after the stall repeats carrier %0d with both buffers full", i,
                       tx_carrier_order[i]));
        break;
      end
    end
  endtask

  task automatic test_backpressure();
    real release_time;
    bring_up();
    load_fh_set("traffic");
    program_fh();
    start_rx_set("mix");
    tx_ready_percent = 0;
    dac_ready_percent = 40;
    fork
      run_fh_set();
    join_none

    // Hold the IFFT side off until both buffers hold many entries
    #3000;
    release_time = $realtime;
    tx_ready_percent = 60;
    check_round_robin(release_time);
    repeat (8) begin
      #($urandom_range(1500) + 200);
      tx_stall_cycles = $urandom_range(400);
      dac_stall_cycles = $urandom_range(300);
    end
    tx_ready_percent = 90;
    dac_ready_percent = 70;
    wait_tx_done(60000);
    wait_rx_words(60000);
    #200;
    check_counters(0);
    begin
      logic [31:0] value;
      cfg_read_register(STATUS, value);
      if (value[1]) begin
        fail("STATUS shows an output FIFO overflow");
      end
    end
  endtask

  // Return path sets with their own checks
  task automatic image_check();
    int skip;
    real omega;
    real desired_re, desired_im, image_re, image_im;
    real level;
    real limit;
    int count;
    skip = int'(check_mem[7]);
    omega = 2.0 * 3.14159265358979 * real'(check_mem[2]) / 4294967296.0;
    limit = real'($signed(check_mem[3])) / 100.0 - (flip == 6 ? 200.0 : 0.0);
    desired_re = 0;
    desired_im = 0;
    image_re = 0;
    image_im = 0;
    count = 2 * (dac_total - skip);
    for (int n = skip; n < dac_total; n++) begin
      for (int half = 0; half < 2; half++) begin
        real i_value, q_value, weight, phase;
        int t;
        t = 2 * (n - skip) + half;
        i_value = real'($signed(dac_words[n][32 * half +: 16]));
        q_value = real'($signed(dac_words[n][32 * half + 16 +: 16]));
        weight = 0.5 - 0.5 * $cos(2.0 * 3.14159265358979 * (real'(t) + 0.5) / real'(count));
        phase = omega * real'(t);
        desired_re += weight * (i_value * $cos(phase) + q_value * $sin(phase));
        desired_im += weight * (q_value * $cos(phase) - i_value * $sin(phase));
        phase = phase + 3.14159265358979 * real'(t);
        image_re += weight * (i_value * $cos(phase) + q_value * $sin(phase));
        image_im += weight * (q_value * $cos(phase) - i_value * $sin(phase));
      end
    end
    level = 10.0 * $log10((image_re * image_re + image_im * image_im + 1e-9)
                          / (desired_re * desired_re + desired_im * desired_im + 1e-9));
    $display("%0t ns: %s image at fs/2 from the carrier: %.1f dB, stopband level %.1f dB",
             $realtime, rx_set, level, limit);
    if (level > limit) begin
      fail($sformatf("%s image at fs/2 %.1f dB above the stopband level %.1f dB", rx_set, level, limit));
    end
  endtask

  task automatic unity_check();
    int skip;
    int ideal_i, ideal_q, tolerance;
    skip = int'(check_mem[7]);
    ideal_i = $signed(check_mem[4]);
    ideal_q = $signed(check_mem[5]);
    tolerance = flip == 7 ? -1 : int'(check_mem[6]);
    for (int n = skip; n < dac_total; n++) begin
      for (int half = 0; half < 2; half++) begin
        int i_value, q_value;
        i_value = $signed(dac_words[n][32 * half +: 16]);
        q_value = $signed(dac_words[n][32 * half + 16 +: 16]);
        if (i_value - ideal_i > tolerance || ideal_i - i_value > tolerance
            || q_value - ideal_q > tolerance || ideal_q - q_value > tolerance) begin
          fail($sformatf("%s gain: sample (%0d, %0d), ideal (%0d, %0d)", rx_set, i_value, q_value,
                         ideal_i, ideal_q));
          return;
        end
      end
    end
    $display("%0t ns: %s unity gain within %0d LSB of (%0d, %0d)", $realtime, rx_set, tolerance,
             ideal_i, ideal_q);
  endtask

  task automatic run_rx_check_set(input string name);
    $display("%0t ns: set %s", $realtime, name);
    start_rx_set(name);
    fork
      rx_actions();
    join_none
    wait_rx_words(30000);
    if (check_mem[1] == 1) begin
      image_check();
    end else if (check_mem[1] == 2) begin
      unity_check();
    end
  endtask

  // Underflow seen from the pins: a running stream, dac_ready high and dac_valid low
  bit uf_model_on = 0;
  bit uf_running = 0;
  int uf_expected = 0;
  real dac_rise_time = 0;

  always @(posedge dac_valid) begin
    dac_rise_time = $realtime;
  end

  always @(posedge clk_smp) begin
    if (uf_model_on) begin
      if (dac_valid) begin
        uf_running = 1;
      end else if (uf_running && dac_ready) begin
        uf_running = 0;
        uf_expected++;
      end
    end
  end

  task automatic expect_status_counter(input logic [7:0] addr, input logic [15:0] value, input string what);
    logic [31:0] seen;
    int polls;
    polls = 0;
    do begin
      #50;
      cfg_read_register(addr, seen);
      polls++;
    end while (seen[15:0] !== value && polls < 8);
    if (seen !== {16'h0, value}) begin
      fail($sformatf("%s read 0x%0x, expected 0x%0x", what, seen, value));
    end
  endtask

  // Offer a burst of return transfers and time the stream start from the first acceptance
  task automatic offer_burst(input int count, output real accept_time);
    int accepted_before;
    accepted_before = rx_accepted;
    rx_budget = count;
    wait (rx_accepted > accepted_before);
    accept_time = rx_accept_time;
    wait (rx_budget == 0);
  endtask

  task automatic wait_stream_idle();
    real start;
    start = $realtime;
    while ((uf_running || dac_valid) && $realtime - start < 3000) begin
      @(posedge clk_smp);
    end
    #(20 + $urandom_range(40));
  endtask

  // Give a stream start one more clk_smp edge where the read side took the write pointer's change late for the
  // word that met the threshold. That word is written 22 core cycles after its acceptance (the specification,
  // Latency), and the pointer changes in one bit then.
  function automatic real start_allowance(input real accepted, input string check);
    real written;
    written = accepted + 22.0 * core_period;
    if (late_allowed(check, "u_output_fifo.u_write_pointer_sync", -1, written - core_period / 2.0,
                     written + core_period / 2.0)) begin
      return smp_period;
    end
    return 0.0;
  endfunction

  task automatic test_underflow_latency();
    logic [31:0] value;
    logic [15:0] base;
    real bound;
    real delay [$];
    real shortest;
    real longest;
    int trials;
    bound = 26.0 * core_period + 6.0 * smp_period;

    $display("%0t ns: DAC starvation, threshold and return latency", $realtime);
    rx_budget = 0;
    start_rx_set("mix", 1);
    #300;
    cfg_read_register(UNDERFLOW_COUNT, value);
    base = value[15:0];
    uf_expected = flip == 19 ? 1 : 0;
    uf_running = 0;
    uf_model_on = 1;

    // Threshold 1: each burst starts the stream, which underflows once it has drained
    trials = 24;
    for (int trial = 0; trial < trials; trial++) begin
      real accepted;
      real seen;
      real late;
      dac_ready_percent = trial % 3 == 2 ? 60 : 100;
      offer_burst(1 + $urandom_range(3), accepted);
      wait (dac_rise_time > accepted || $realtime - accepted > bound + smp_period + 50.0);
      seen = dac_rise_time - accepted + (flip == 15 && trial % 2 == 1 ? core_period : 0.0);
      late = start_allowance(accepted, $sformatf("stream start of burst %0d", trial));
      if (dac_rise_time <= accepted || seen > bound + late) begin
        fail($sformatf("DAC stream not started %.3f ns after the acceptance, bound %.3f ns", seen, bound + late));
      end

      // Count a start behind a late pointer sample one edge earlier, so that it shows the latency alone
      delay.push_back(seen - late);
      dac_ready_percent = 100;
      wait_stream_idle();
    end

    // A fixed write latency leaves only the clk_smp phase: every start lies within one period
    shortest = delay.min()[0];
    longest = delay.max()[0];
    $display("%0t ns: stream start %.3f to %.3f ns after acceptance over %0d bursts", $realtime, shortest,
             longest, trials);
    if (longest - shortest >= smp_period) begin
      fail($sformatf("stream start spread %.3f ns exceeds one clk_smp period: return latency not fixed",
                     longest - shortest));
    end
    for (int latency = 1; latency <= 26; latency++) begin
      for (int edges = 0; edges <= 6; edges++) begin
        real low;
        low = real'(latency) * core_period + real'(edges) * smp_period;
        if (shortest > low && longest <= low + smp_period) begin
          $display("%0t ns: starts fit a latency of %0d core cycles and %0d more clk_smp edges", $realtime,
                   latency, edges);
        end
      end
    end

    // Below the threshold the stream must stay idle
    for (int threshold = 3; threshold <= 6; threshold += 3) begin
      real accepted;
      real last;
      cfg_write_register(FIFO_THRESHOLD, threshold);
      wait_settings(3'b100);
      offer_burst(threshold - 1, accepted);
      #(bound + 100.0);
      if (dac_rise_time > accepted) begin
        fail($sformatf("DAC stream started with %0d words, threshold %0d", threshold - 1, threshold));
      end
      offer_burst(1, last);
      wait (dac_rise_time > last || $realtime - last > bound + smp_period + 50.0);
      if (dac_rise_time <= last || dac_rise_time - last > bound
          && dac_rise_time - last > bound + start_allowance(last, $sformatf("stream start at threshold %0d", threshold))) begin
        fail($sformatf("DAC stream not started at threshold %0d", threshold));
      end
      wait_stream_idle();
    end
    expect_status_counter(UNDERFLOW_COUNT, base + 16'(uf_expected), "UNDERFLOW_COUNT");
    #150;
    expect_register(STATUS, 32'h1);

    // A sustained stream runs without underflow, and shows as running
    cfg_write_register(FIFO_THRESHOLD, 16);
    wait_settings(3'b100);
    rx_budget = -1;
    #1500;
    cfg_read_register(STATUS, value);
    if (value[2:0] !== 3'b101) begin
      fail($sformatf("STATUS 0x%0x while the stream runs, expected 0x5", value));
    end
    rx_pause = 1;
    wait_stream_idle();
    expect_status_counter(UNDERFLOW_COUNT, base + 16'(uf_expected), "UNDERFLOW_COUNT after the sustained stream");
    $display("%0t ns: %0d underflows counted", $realtime, uf_expected);
    uf_model_on = 0;

    // rst_smp_n clears the count and the flag
    reset_smp_alone();
    wait_settings(3'b111);
    expect_status_counter(UNDERFLOW_COUNT, 0, "UNDERFLOW_COUNT after rst_smp_n");
    expect_register(STATUS, 0);
    rx_pause = 0;
    wait_rx_words(20000);
  endtask

  task automatic test_carrier();
    bring_up();
    dac_ready_percent = 100;
    run_rx_check_set("dc");
    run_rx_check_set("tone");
    run_rx_check_set("unity0");
    run_rx_check_set("unity90");
    run_rx_check_set("toggle");
    if (!dac_switched) begin
      fail("carrier 1 disable never showed in the DAC words");
    end
    run_rx_check_set("boundary");
    run_rx_check_set("overload");
    test_underflow_latency();
  endtask

  // A status read returns a count held no more than 120 ns before its acknowledge edge (interface
  // specification, Status). That figure already allows a late first sample at each crossing into clk_cfg,
  // so it takes no further allowance.
  localparam real SNAPSHOT_AGE = 120.0;

  // Entries certainly written, or certainly counted in ENTRY_SENT, by a time: their first or last IFFT
  // transfer had completed
  function automatic int entries_before(ref real times [$], input int first, input real limit);
    int count;
    count = 0;
    while (first + count < times.size() && times[first + count] <= limit) begin
      count++;
    end
    return count;
  endfunction

  // Read a counter whose last change is known, with the acknowledge no sooner than the snapshot age after it
  task automatic expect_settled(input logic [7:0] addr, input logic [15:0] expected, input real settled,
                                input string name);
    logic [31:0] seen;
    if ($realtime < settled + SNAPSHOT_AGE - cfg_period) begin
      #(settled + SNAPSHOT_AGE - cfg_period - $realtime);
    end
    cfg_read_register(addr, seen);
    if (seen !== {16'h0, expected}
        && cfg_ack_time - settled < SNAPSHOT_AGE) begin
      cfg_read_register(addr, seen);
    end
    if (seen !== {16'h0, expected}) begin
      fail($sformatf("%s read %0d at %.1f ns after its last change, expected %0d", name, seen,
                     cfg_ack_time - settled, expected));
    end
  endtask

  // Registers: reset values, masks, read-only, unmapped, protocol, counters in flight
  task automatic test_registers();
    logic [31:0] reset_value [0:10];
    logic [31:0] mask [0:10];
    logic [31:0] value;
    logic [31:0] last_written;
    logic [31:0] last_entry_sent;
    logic [31:0] unmapped [$];
    int first_start;
    int first_end;
    reset_value = '{32'h0D0C_0001, 0, 273, 32'h0001_0000, 32'h0000_FFFF, 0, 0, 0, 0, 0, 32};
    mask = '{0, 32'h3, 32'h1FF, 32'hFFFF_FFFF, 32'hFFFF, 32'hF0F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
             32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF};
    bring_up();

    $display("%0t ns: reset values and status after reset", $realtime);
    for (int a = 0; a <= 10; a++) begin
      expect_register(a[7:0], reset_value[a]);
    end
    expect_register(SETTINGS_STATUS, 7);
    for (int a = 8'h12; a <= 8'h17; a++) begin
      expect_register(a[7:0], 0);
    end

    $display("%0t ns: write and read back every register", $realtime);
    for (int a = 1; a <= 10; a++) begin
      logic [31:0] pattern [4];
      pattern = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, $urandom};
      foreach (pattern[p]) begin
        cfg_write_register(a[7:0], pattern[p]);
        expect_register(a[7:0], pattern[p] & mask[a]);
      end
      cfg_write_register(a[7:0], reset_value[a]);
    end
    wait_settings(3'b111);

    $display("%0t ns: read-only and unmapped addresses", $realtime);
    unmapped = '{8'h0B, 8'h0C, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h41, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    foreach (unmapped[u]) begin
      cfg_write_register(unmapped[u][7:0], 32'hFFFF_FFFF);
      expect_register(unmapped[u][7:0], 0);
    end
    for (int a = 8'h10; a <= 8'h17; a++) begin
      cfg_write_register(a[7:0], 32'hFFFF_FFFF);
    end
    cfg_write_register(ID, 0);
    for (int a = 0; a <= 10; a++) begin
      expect_register(a[7:0], reset_value[a]);
    end
    expect_register(SETTINGS_STATUS, 7);
    expect_register(PRB_WRITTEN, 0);

    $display("%0t ns: request held long after acknowledge", $realtime);
    cfg_access(1, RENORM_REF, 32'h0000_0305, value, 7);
    cfg_access(0, RENORM_REF, 0, value, 5);
    if (value != 32'h0305) begin
      fail($sformatf("RENORM_REF read 0x%0x after a long request", value));
    end
    cfg_write_register(RENORM_REF, 0);

    // A write during a transfer: only the last value may land
    $display("%0t ns: writes during a settings transfer", $realtime);
    snapshot_counters();
    load_fh_set("lastwrite");
    cfg_write_register(PRB_COUNT, 100);
    apply_cfg(fh_cfg_mem);
    wait_settings(3'b001);
    tx_ready_percent = 100;
    run_fh_set();
    wait_tx_done(20000);
    expect_settled(PRB_WRITTEN, counter_base[0] + counter_mem[1][15:0], tx_entry_start[$], "PRB_WRITTEN");

    // The dropped PRBs behind the last entry settle at an ingress latency that no pin shows
    #300;
    check_counters(0);

    // The core's last write must land: NCO phase decides the unity words
    cfg_write_register(NCO_PHASE_C0, 32'h4000_0000);
    cfg_write_register(NCO_PHASE_C0, 32'h2000_0000);
    dac_ready_percent = 100;
    run_rx_check_set("unity0");

    $display("%0t ns: counters read while counting", $realtime);
    snapshot_counters();
    first_start = tx_entry_start.size();
    first_end = tx_entry_end.size();
    load_fh_set("traffic", 1);
    program_fh();
    start_rx_set("mix");
    tx_ready_percent = 90;
    fork
      run_fh_set();
    join_none
    last_written = 0;
    last_entry_sent = 0;
    repeat (25) begin
      int low_written;
      int low_sent;
      int high_written;
      int high_sent;
      cfg_read_register(PRB_WRITTEN, value);
      value = 32'(16'(value - counter_base[0]));
      low_written = entries_before(tx_entry_start, first_start, cfg_ack_time - SNAPSHOT_AGE);
      high_written = entries_written_before($realtime);
      if (value < last_written || value < low_written || value > high_written) begin
        fail($sformatf("PRB_WRITTEN read %0d, previous %0d, expected %0d to %0d", value,
                       last_written, low_written, high_written));
      end
      last_written = value;
      cfg_read_register(ENTRY_SENT, value);
      value = 32'(16'(value - entry_sent_base));
      low_sent = entries_before(tx_entry_end, first_end, cfg_ack_time - SNAPSHOT_AGE);
      high_sent = (tx_seen + 2) / 3;
      if (value < last_entry_sent || value > high_sent || int'(value) < low_sent) begin
        fail($sformatf("ENTRY_SENT read %0d, previous %0d, expected %0d to %0d", value, last_entry_sent,
                       low_sent, high_sent));
      end
      last_entry_sent = value;
      #($urandom_range(300));
    end
    wait_tx_done(40000);
    wait_rx_words(40000);
    expect_settled(PRB_WRITTEN, counter_base[0] + counter_mem[1][15:0], tx_entry_start[$], "PRB_WRITTEN");
    expect_settled(ENTRY_SENT, entry_sent_base + 16'(tx_total / 3), tx_entry_end[$], "ENTRY_SENT");
    check_counters(0);
    check_entry_sent();
    if (cfg_acks != cfg_requests) begin
      fail($sformatf("%0d requests, %0d acknowledges", cfg_requests, cfg_acks));
    end

    // In test mode scan_clk clocks every domain: each settings transfer must land
    $display("%0t ns: test mode, settings to every domain on scan_clk", $realtime);
    guards_on = 0;
    rx_pause = 1;
    fh_enable = 0;
    #500;
    @(negedge clk_cfg);
    test_mode = 1;
    cfg_write_register(PRB_COUNT, 200);
    cfg_write_register(CONTROL, 2);
    cfg_write_register(FIFO_THRESHOLD, 20);
    wait_settings(3'b111);
    expect_register(PRB_COUNT, 200);
    expect_register(FIFO_THRESHOLD, 20);
  endtask

  function automatic int entries_written_before(input real limit);
    int count;
    count = 0;
    for (int t = 1; t <= tx_total; t += 3) begin
      int beat_index;
      beat_index = int'(tx_mem[t][159:144]);
      if (beat_index < fh_next && fh_accept_time[beat_index] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // Resets in mid-traffic
  task automatic reset_fh_alone();
    fh_beats_before_reset = flip == 14 ? 0 : fh_next;
    tx_resync[0] = RESYNC_FH;
    tx_resync[1] = RESYNC_FH;
    pulse_reset(4'b0001, RESET_NS);
  endtask

  // Beats taken behind a PRB's last beat that prove it has left the ingress. While the PRB waits, the ingress
  // holds at most seven beats behind its last byte: four full beats and a short tlast beat in the 40-byte
  // window, and one beat in each of the input and skid registers, where a new packet waits until the last one
  // has left the window (interface specification, Fronthaul input).
  localparam int INGRESS_BEATS = 8;

  // An error beat lets the rest of its packet go by without taking room, so it proves nothing
  function automatic bit prb_left_ingress(input int beat_index);
    if (beat_index + INGRESS_BEATS >= fh_next) begin
      return 0;
    end
    for (int i = beat_index + 1; i <= beat_index + INGRESS_BEATS; i++) begin
      if (beat(i)[73]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Bound what a core reset may take from each carrier's stream, at the fall of rst_core_n
  task automatic core_reset_bounds();
    int started [2];
    int written [2];
    bit fresh [2];
    for (int c = 0; c < 2; c++) begin
      fresh[c] = 0;
      started[c] = (tx_pointer[c] + 2) / 3;
      if (tx_resync[c] == RESYNC_CORE) begin
        tx_keep_limit[c] += 3 + 128;
      end else if (tx_resync[c] != RESYNC_NONE || $realtime < tx_skip_until) begin
        tx_lose_below[c] = 0;
        tx_keep_limit[c] = 1 << 30;
      end else begin
        // Read ahead by at most three entries, and at most 128 in the buffer
        fresh[c] = 1;
        tx_keep_limit[c] = started[c] + 3 + 128;
      end
    end

    // Walk in write order while each entry has certainly been written. A PRB that waits for room holds back
    // the beats behind it, so the walk needs no room count.
    written = '{0, 0};
    for (int t = 1; t <= tx_total && fresh[0] && fresh[1]; t += 3) begin
      if (!prb_left_ingress(int'(tx_mem[t][159:144]))) begin
        break;
      end
      written[tx_mem[t][140]]++;
    end
    for (int c = 0; c < 2; c++) begin
      if (fresh[c]) begin
        tx_lose_below[c] = written[c] > started[c] ? written[c] : started[c];
        $display("%0t ns: carrier %0d sent %0d entries, and goes on after rst_core_n at entry %0d to %0d", $realtime,
                 c, started[c], tx_lose_below[c], tx_keep_limit[c]);
      end
    end
  endtask

  task automatic reset_core_alone(input real length = RESET_NS);
    core_reset_bounds();
    rst_core_n = 0;
    core_fall_time = $realtime;
    tx_resync[0] = RESYNC_CORE;
    tx_resync[1] = RESYNC_CORE;
    tx_last_group = 2;
    tx_force_sos[0] = 0;
    tx_force_sos[1] = 0;
    fork
      begin
        repeat (3) @(posedge clk_smp);
        #0.01;
        dac_pointer = 0;
        dac_switched = 0;
      end
    join_none
    rx_next = 0;
    #(length);
    rst_core_n = 1;
    core_rise_time = $realtime;
    dac_first_pending = 0;
  endtask

  task automatic reset_smp_alone();
    dac_wait_smp = 1;
    rx_wait_after_smp = 1;
    rst_smp_n = 0;
    #(RESET_NS);
    rst_smp_n = 1;
  endtask

  task automatic reset_cfg_alone();
    logic [31:0] value;
    dac_zero_mode = 1;
    dac_zeroed = 0;
    tx_skip_until = 1.0e9;
    pulse_reset(4'b1000, RESET_NS);

    // Register file and every domain at defaults
    expect_register(CONTROL, 0);
    expect_register(EAXC_MAP, 32'h0001_0000);
    expect_register(NCO_FREQ_C0, 0);
    expect_register(FIFO_THRESHOLD, 32);
    wait_settings(3'b111);
    #400;
    if (!dac_zeroed) begin
      fail("carriers still on after rst_cfg_n");
    end

    // Program again and restart the return stream
    program_fh();
    tx_skip_until = $realtime + 1000.0;
    rx_pause = 1;
    repeat (40) @(posedge clk_core);
    dac_restart = 1;
    apply_cfg(rx_cfg_mem);
    wait_settings(3'b111);
    rx_next = 0;
    rx_pause = 0;
  endtask

  task automatic reset_at_random_phase(input int which);
    real period;
    case (which)
      0: begin
        @(posedge clk_fh);
        period = fh_period;
      end
      1: begin
        @(posedge clk_core);
        period = core_period;
      end
      2: begin
        @(posedge clk_smp);
        period = smp_period;
      end
      default: begin
        @(posedge clk_cfg);
        period = cfg_period;
      end
    endcase
    #(period * real'($urandom_range(999) + 1) / 1000.0);
    case (which)
      0: reset_fh_alone();
      1: reset_core_alone();
      2: reset_smp_alone();
      default: reset_cfg_alone();
    endcase
  endtask

  task automatic test_reset_alone();
    int order [$];
    string names [4];
    names = '{"rst_fh_n", "rst_core_n", "rst_smp_n", "rst_cfg_n"};
    order = '{0, 1, 2, 3};
    order.shuffle();
    bring_up();
    load_fh_set("traffic");
    program_fh();
    start_rx_set("mix");
    tx_ready_percent = 95;
    dac_ready_percent = 100;
    fork
      run_fh_set();
    join_none
    foreach (order[i]) begin
      #(1000 + $urandom_range(1000));
      $display("%0t ns: %s alone in mid-traffic, %0d ns", $realtime, names[order[i]], int'(RESET_NS));
      reset_at_random_phase(order[i]);
    end
    wait_tx_done(60000);
    wait_rx_words(60000);
  endtask

  // All four resets at the minimum length, from whatever state the design starts in
  task automatic test_reset_together();
    guards_on = 0;
    #(300 + $urandom_range(200));
    $display("%0t ns: all four resets together at %0d ns, first time since start", $realtime,
             int'(RESET_NS));
    fork
      begin #($urandom_range(3000) / 1000.0); rst_fh_n = 0; end
      begin #($urandom_range(3000) / 1000.0); rst_core_n = 0; end
      begin #($urandom_range(3000) / 1000.0); rst_smp_n = 0; end
      begin #($urandom_range(3000) / 1000.0); rst_cfg_n = 0; end
    join
    guards_on = 1;
    #(RESET_NS);
    rst_fh_n = 1;
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_cfg_n = 1;
    wait_settings(3'b111);
    expect_register(CONTROL, 0);
    expect_register(PRB_WRITTEN, 0);
    expect_register(UNDERFLOW_COUNT, 0);
    load_fh_set("formats");
    program_fh();
    start_rx_set("unity90");
    tx_ready_percent = 80;
    dac_ready_percent = 100;
    run_fh_set();

    // Again in mid-traffic, all together, data offered on the first cycle after release
    #($urandom_range(300));
    $display("%0t ns: all four resets together in mid-traffic", $realtime);
    guards_on = 1;
    tx_resync[0] = RESYNC_SKIP;
    tx_resync[1] = RESYNC_SKIP;
    rx_pause = 1;
    pulse_reset(4'b1111, RESET_NS);
    wait_settings(3'b111);
    for (int a = 8'h12; a <= 8'h17; a++) begin
      expect_register(a[7:0], 0);
    end
    load_fh_set("formats");
    program_fh();
    start_rx_set("mix");
    run_fh_set();
    wait_tx_done(20000);
    wait_rx_words(30000);
    #300;
    check_counters(0);
  endtask

  // One-sided resets of the two-clock stores, swept over the far clock's phase
  localparam int SWEEP_PHASES = 8;

  task automatic wait_far_phase(input int far, input int step);
    real period;
    case (far)
      0: begin
        @(posedge clk_fh);
        period = fh_period;
      end
      1: begin
        @(posedge clk_core);
        period = core_period;
      end
      default: begin
        @(posedge clk_smp);
        period = smp_period;
      end
    endcase
    #(period * (real'(step) + 0.37) / real'(SWEEP_PHASES));
  endtask

  task automatic wait_tx_quiet(input real quiet_ns);
    real start;
    start = $realtime;
    while ($realtime - tx_last_time < quiet_ns && $realtime - start < 20000) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_dac_quiet(input real quiet_ns);
    real start;
    real last;
    start = $realtime;
    last = $realtime;
    while ($realtime - last < quiet_ns && $realtime - start < 20000) begin
      @(posedge clk_smp);
      if (dac_valid) begin
        last = $realtime;
      end
    end
  endtask

  // Stop the source of a store and let it drain
  task automatic empty_entry_buffer();
    fh_enable = 0;
    tx_ready_percent = 100;
    wait (!fh_tvalid);
    wait_tx_quiet(150);
  endtask

  task automatic empty_output_fifo();
    rx_pause = 1;
    dac_ready_percent = 100;
    wait (!ifft_rx_valid);
    wait_dac_quiet(150);
  endtask

  // Stall the sink of a store until it holds many words
  task automatic fill_entry_buffer();
    fh_enable = 1;
    tx_ready_percent = 0;
    #(400 + $urandom_range(300));
  endtask

  task automatic fill_output_fifo();
    rx_pause = 0;
    dac_ready_percent = 0;
    #(400 + $urandom_range(100));
  endtask

  // Offer data again shortly before the reset pin rises, so it is there at the first edge after
  task automatic offer_before_release(input real fall_time);
    #(RESET_NS - 4.0 - ($realtime - fall_time));
    fh_enable = 1;
    rx_pause = 0;
    tx_ready_percent = 100;
    dac_ready_percent = 100;
  endtask

  function automatic string fill_state(input bit full);
    string state;
    state = "empty";
    if (full) begin
      state = "holding data";
    end
    return state;
  endfunction

  task automatic sweep_fh_reset(input int step, input int state);
    real fall_time;
    string what [3];
    what = '{"empty", "draining", "stalled"};
    if (state == 0) begin
      empty_entry_buffer();
      load_fh_set("traffic");
    end else begin
      fill_entry_buffer();
      if (state == 1) begin
        tx_ready_percent = 100;
        #($urandom_range(20));
      end
    end
    wait_far_phase(1, step);
    $display("%0t ns: rst_fh_n at core phase %0d/%0d, entry buffer %s", $realtime, step, SWEEP_PHASES,
             what[state]);
    fall_time = $realtime;
    fork
      reset_fh_alone();
      begin
        if (state == 2) begin
          tx_ready_percent = 0;
        end
        offer_before_release(fall_time);
        if (state == 2) begin
          tx_ready_percent = 0;
          #(100 + $urandom_range(100));
          tx_ready_percent = 100;
        end
      end
    join
  endtask

  task automatic sweep_core_reset(input int step, input int store, input bit full);
    real fall_time;
    if (!full) begin
      if (store == 0) begin
        empty_entry_buffer();
      end else begin
        empty_output_fifo();
      end
    end else if (store == 0) begin
      fill_entry_buffer();
      tx_ready_percent = step % 2 == 0 ? 100 : 0;
    end else begin
      fill_output_fifo();
      dac_ready_percent = step % 2 == 0 ? 100 : 0;
    end
    wait_far_phase(store == 0 ? 0 : 2, step);
    if (store == 0) begin
      $display("%0t ns: rst_core_n at fh phase %0d/%0d, entry buffer %s", $realtime, step, SWEEP_PHASES,
               fill_state(full));
    end else begin
      $display("%0t ns: rst_core_n at smp phase %0d/%0d, output FIFO %s", $realtime, step, SWEEP_PHASES,
               fill_state(full));
    end
    fall_time = $realtime;
    fork
      reset_core_alone();
      offer_before_release(fall_time);
    join
  endtask

  task automatic sweep_smp_reset(input int step, input bit full);
    real fall_time;
    if (!full) begin
      empty_output_fifo();
    end else begin
      fill_output_fifo();
      dac_ready_percent = step % 2 == 0 ? 100 : 0;
    end
    wait_far_phase(1, step);
    $display("%0t ns: rst_smp_n at core phase %0d/%0d, output FIFO %s", $realtime, step, SWEEP_PHASES,
             fill_state(full));
    fall_time = $realtime;
    fork
      reset_smp_alone();
      offer_before_release(fall_time);
    join
  endtask

  task automatic test_reset_sweep();
    bring_up();
    load_fh_set("traffic");
    program_fh();
    start_rx_set("mix");
    tx_ready_percent = 100;
    dac_ready_percent = 100;
    fh_enable = 1;
    #500;
    for (int step = 0; step < SWEEP_PHASES; step++) begin
      for (int state = 0; state < 3; state++) begin
        sweep_fh_reset(step, state);
        wait_settings(3'b111);
        #300;
      end
      for (int store = 0; store < 2; store++) begin
        for (int full = 0; full < 2; full++) begin
          sweep_core_reset(step, store, full);
          wait_settings(3'b111);
          #300;
        end
      end
      for (int full = 0; full < 2; full++) begin
        sweep_smp_reset(step, full);
        wait_settings(3'b111);
        #300;
      end
    end

    // Both streams must run to the end after the last reset
    fh_enable = 1;
    rx_pause = 0;
    tx_ready_percent = 100;
    dac_ready_percent = 100;
    wait_tx_done(60000);
    wait_rx_words(60000);
    $display("%0t ns: %0d IFFT transfers and %0d DAC words checked", $realtime, tx_seen, dac_seen);
  endtask

  // Resets during a settings transfer, at every offset
  function automatic int rx_cfg_mem_threshold();
    for (int i = 1; i <= int'(rx_cfg_mem[0]); i++) begin
      if (rx_cfg_mem[i][39:32] == FIFO_THRESHOLD) begin
        return int'(rx_cfg_mem[i][7:0]);
      end
    end
    return 32;
  endfunction

  task automatic steady_window(input logic [63:0] word, input string what);
    dac_steady_word = word ^ 64'(flip == 13);
    #600;
    dac_steady_seen = 0;
    dac_check_on = 1;
    #100;
    dac_check_on = 0;
    if (dac_steady_seen < 20) begin
      fail($sformatf("%s: only %0d DAC words in the window", what, dac_steady_seen));
    end
  endtask

  // Program the loaded settings and loop the return set at full rate
  task automatic start_steady_traffic();
    apply_cfg(rx_cfg_mem);
    wait_settings(3'b111);
    dac_steady_mode = 1;
    dac_ready_percent = 100;
    rx_loop = 1;
    rx_force_sos = 1;
    rx_next = 0;
    rx_enable = 1;
    rx_pause = 0;
  endtask

  // Check that the last PRB_COUNT write (50) applies once the settings have landed
  task automatic expect_last_write();
    wait_settings(3'b111);
    expect_register(PRB_COUNT, 50);
    load_fh_set("lastwrite");
    counter_base = '{0, 0, 0, 0};
    run_fh_set();
    wait_tx_done(5000);
    #300;
  endtask

  task automatic test_reset_transfer();
    logic [63:0] steady [2];
    logic [31:0] phase [2];
    bring_up();
    load_rx_set("unity90");
    steady[1] = dac_mem[dac_total][63:0];
    load_rx_set("unity0");
    steady[0] = dac_mem[dac_total][63:0];
    phase = '{32'h0000_0000, 32'h4000_0000};
    start_steady_traffic();
    steady_window(steady[0], "start");

    // rst_core_n and rst_cfg_n swept across a core settings transfer
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset < 16; offset++) begin
        int pick;
        pick = (offset + which) % 2;
        fork
          cfg_write_register(NCO_PHASE_C0, phase[pick]);
          begin
            @(posedge cfg_req);
            #(5.0 * real'(offset) + real'($urandom_range(999)) / 1000.0);
            pulse_reset(which == 0 ? 4'b0010 : 4'b1000, RESET_NS);
          end
        join
        if (which == 1) begin
          expect_register(NCO_PHASE_C0, 0);
          expect_register(CONTROL, 0);
          wait_settings(3'b111);
          steady_window(0, "after rst_cfg_n");
          apply_cfg(rx_cfg_mem);
          cfg_write_register(NCO_PHASE_C0, phase[pick]);
        end
        wait_settings(3'b111);
        expect_register(NCO_PHASE_C0, phase[pick]);
        steady_window(steady[pick], $sformatf("%s %0d ns into a transfer",
                                              which == 0 ? "rst_core_n" : "rst_cfg_n", 5 * offset));
      end
    end

    // rst_smp_n swept across a threshold transfer; the stream restarts on the last threshold written
    for (int offset = 0; offset < 16; offset++) begin
      int threshold;
      threshold = offset % 2 == 0 ? 100 : 4;
      fork
        cfg_write_register(FIFO_THRESHOLD, threshold);
        begin
          @(posedge cfg_req);
          #(5.0 * real'(offset) + real'($urandom_range(999)) / 1000.0);
          pulse_reset(4'b0100, RESET_NS);
          rx_at_segment = rx_accepted;
          dac_threshold = threshold;
          dac_first_pending = 1;
        end
      join
      wait_settings(3'b111);
      expect_register(FIFO_THRESHOLD, threshold);
      steady_window(steady[0], $sformatf("rst_smp_n %0d ns into a transfer", 5 * offset));
    end
    cfg_write_register(FIFO_THRESHOLD, rx_cfg_mem_threshold());

    // rst_fh_n swept across a fronthaul transfer; the last PRB_COUNT written decides what is dropped
    load_fh_set("lastwrite");
    program_fh();
    tx_ready_percent = 100;
    for (int offset = 0; offset < 16; offset++) begin
      cfg_write_register(PRB_COUNT, 100);
      wait_settings(3'b001);
      fork
        cfg_write_register(PRB_COUNT, 50);
        begin
          @(posedge cfg_req);
          #(5.0 * real'(offset) + real'($urandom_range(999)) / 1000.0);
          pulse_reset(4'b0001, RESET_NS);
        end
      join
      expect_last_write();
      $display("%0t ns: rst_fh_n %0d ns into a transfer, %0d IFFT transfers", $realtime, 5 * offset, tx_seen);
      check_counters(0);
    end

    // Pull rst_fh_n 0.4 ns after a PRB_COUNT write that follows another by 3 to 8 edges.
    // No request passes the clk_fh synchronizer that fast, so the write never reached the
    // fh side, and SETTINGS_STATUS.fh must read 0 for as long as the pin is low.
    for (int gap = 3; gap <= 8; gap++) begin
      logic [31:0] value;
      wait_settings(3'b111);
      cfg_access(1, PRB_COUNT, 100, value, gap - 3);
      fork
        begin
          cfg_write_register(PRB_COUNT, 50);
          repeat (2) begin
            cfg_read_register(SETTINGS_STATUS, value);
            if (rst_fh_n) begin
              fail("SETTINGS_STATUS read after rst_fh_n rose, too late to check");
            end else if (value[0]) begin
              fail($sformatf("SETTINGS_STATUS 0x%0x during rst_fh_n, although PRB_COUNT was written %0d edges after the previous write and never reached clk_fh",
                             value, gap));
            end
          end
        end
        begin
          @(posedge cfg_ack);
          #0.4;
          pulse_reset(4'b0001, RESET_NS);
        end
      join
      expect_last_write();
      $display("%0t ns: rst_fh_n after a PRB_COUNT write %0d edges behind another, %0d IFFT transfers", $realtime,
               gap, tx_seen);
      check_counters(0);
    end

    // rst_cfg_n, readback, then rst_core_n: applied must stay equal to readback
    $display("%0t ns: rst_cfg_n, readback, rst_core_n", $realtime);
    cfg_write_register(NCO_PHASE_C0, phase[1]);
    wait_settings(3'b111);
    steady_window(steady[1], "before rst_cfg_n");
    pulse_reset(4'b1000, RESET_NS);
    expect_register(NCO_PHASE_C0, 0);
    expect_register(CONTROL, 0);
    expect_register(RENORM_REF, 0);
    wait_settings(3'b111);
    steady_window(0, "after rst_cfg_n");
    pulse_reset(4'b0010, RESET_NS);
    wait_settings(3'b111);
    expect_register(CONTROL, 0);
    steady_window(0, "after rst_cfg_n then rst_core_n");
    apply_cfg(rx_cfg_mem);
    wait_settings(3'b111);
    steady_window(steady[0], "programmed again");
  endtask

  // Carrier 0 enabled again in mid-traffic after rst_core_n stopped it at full rate
  task automatic test_carrier_reset();
    logic [63:0] steady;
    bring_up();
    load_rx_set("unity0");
    steady = dac_mem[dac_total][63:0];
    start_steady_traffic();
    steady_window(steady, "carrier 0 running");
    for (int trial = 0; trial < 8; trial++) begin
      // Reset the core at full rate and keep carrier 0 off after it
      fork
        pulse_reset(4'b0010, RESET_NS);
        begin
          #5;
          cfg_write_register(CONTROL, 0);
        end
      join
      wait_settings(3'b111);
      #(300 + $urandom_range(100));

      // Enable carrier 0 in mid-traffic: every word before its start must be zero
      dac_step_seen = 0;
      dac_step_mode = 1;
      cfg_write_register(CONTROL, 1);
      wait_settings(3'b010);
      #700;
      $display("%0t ns: carrier 0 started again after rst_core_n, %0d words checked", $realtime, dac_step_seen);
      if (dac_step_seen < 200) begin
        fail($sformatf("only %0d DAC words after carrier 0 started again", dac_step_seen));
      end
      dac_step_mode = 0;
      steady_window(steady, "carrier 0 running again");
    end
  endtask

  // Fronthaul beats built in the bench, for packets that write no entry
  typedef logic [7:0] byte_list [$];

  task automatic start_custom_beats(input string name);
    fh_set = name;
    fh_enable = 0;
    fh_mem[0] = 0;
    tx_mem[0] = 0;
    fh_reset_driver();
    tx_reset_checker();
    fh_enable = 1;
  endtask

  // Append a packet to the beats on offer. The driver stops before beat hold_beat of the packet until
  // fh_marker_cleared names that beat.
  task automatic offer_packet(input byte_list bytes, input int user_beat, input int hold_beat,
                              output int first_beat);
    first_beat = fh_total;
    for (int offset = 0; offset < bytes.size() || offset == 0; offset += 8) begin
      logic [63:0] data;
      logic [7:0] keep;
      logic last;
      data = 0;
      keep = 0;
      for (int b = 0; b < 8 && offset + b < bytes.size(); b++) begin
        data[8 * b +: 8] = bytes[offset + b];
        keep[b] = 1;
      end
      last = offset + 8 >= bytes.size();
      fh_mem[fh_total + 1] = {5'b0, logic'(offset / 8 == hold_beat), logic'(offset / 8 == user_beat), last, keep,
                              data};
      fh_total++;
    end
  endtask

  // Append a packet to the beats on offer and wait until the port has taken it
  task automatic send_packet(input byte_list bytes, input int user_beat = -1);
    int first_beat;
    offer_packet(bytes, user_beat, -1, first_beat);
    wait (fh_next >= fh_total);
  endtask

  function automatic byte_list common_header(input logic [15:0] pcid, input logic [3:0] revision = 1);
    byte_list bytes;
    bytes = '{{revision, 4'h0}, 8'h00, 8'h00, 8'h00, pcid[15:8], pcid[7:0], 8'h00, 8'h00, 8'h90, 8'h00, 8'h00,
              8'h00};
    return bytes;
  endfunction

  // One BFP8 section and the first bytes of its PRBs, 25 bytes each
  function automatic byte_list bfp8_packet(input logic [15:0] pcid, input int start, input int number,
                                           input int prb_bytes, input logic [3:0] revision = 1);
    byte_list bytes;
    logic [31:0] word;
    bytes = common_header(pcid, revision);
    word = (32'(start) << 8) | 32'(number);
    bytes.push_back(word[31:24]);
    bytes.push_back(word[23:16]);
    bytes.push_back(word[15:8]);
    bytes.push_back(word[7:0]);
    bytes.push_back(8'h81);
    bytes.push_back(8'h00);
    for (int i = 0; i < prb_bytes; i++) begin
      bytes.push_back(8'($urandom));
    end
    return bytes;
  endfunction

  // Read the four fronthaul counters once the snapshots have caught up
  task automatic expect_fh_counters(input logic [15:0] expected [4], input string what);
    string names [4];
    names = '{"PRB_WRITTEN", "PRB_DROPPED", "PRB_DISCARDED", "PACKET_DROPPED"};
    #300;
    for (int c = 0; c < 4; c++) begin
      logic [31:0] value;
      cfg_read_register(PRB_WRITTEN + c, value);
      if (value !== {16'h0, expected[c]}) begin
        fail($sformatf("%s read %0d after %s, expected %0d", names[c], value, what, expected[c]));
      end
    end
  endtask

  // Packets cut inside the common header count in nothing, unless tuser marks them
  task automatic test_header_cut();
    byte_list header;
    byte_list flush;
    byte_list empty;
    logic [15:0] expected [4];
    bring_up();
    start_custom_beats("header cuts");
    tx_ready_percent = 100;
    expected = '{0, 0, 0, 0};
    $display("%0t ns: packets cut inside the common header", $realtime);

    // Let the ingress leave its discard after reset
    flush = '{8'hDE, 8'hAD, 8'hBE, 8'hEF};
    send_packet(flush);
    expect_fh_counters(expected, "the discard after reset");

    // Cut at 8, 10, 0, 11 and 1 bytes, each a valid header up to the cut
    header = common_header(16'h0000);
    send_packet(header[0:7]);
    expect_fh_counters(expected, "an 8-byte packet cut inside its common header");
    send_packet(header[0:9]);
    expect_fh_counters(expected, "a 10-byte packet cut inside its common header");
    send_packet(empty);
    expect_fh_counters(expected, "a lone tlast beat with tkeep 0x00");
    send_packet(header[0:10]);
    expect_fh_counters(expected, "an 11-byte packet cut inside its common header");
    send_packet(header[0:0]);
    expect_fh_counters(expected, "a 1-byte packet");

    // A whole packet after the cuts still parses: two PRBs past prb_count
    send_packet(bfp8_packet(16'h0000, 300, 2, 50));
    expected[1] += 2;
    expect_fh_counters(expected, "a packet of two PRBs past prb_count after the cuts");

    // With tuser in the header the packet is dropped and counted
    send_packet(header[0:9], 1);
    expected[3] += 1;
    expect_fh_counters(expected, "a 10-byte packet with tuser on its tlast beat");
    send_packet(header[0:7], 0);
    expected[3] += 1;
    expect_fh_counters(expected, "an 8-byte packet with tuser and tlast on its one beat");
    send_packet(header, 0);
    expected[3] += 1;
    expect_fh_counters(expected, "a 12-byte packet with tuser on its first beat");
    fh_enable = 0;
  endtask

  // PRB_COUNT changed inside a section of numPrbu = 0
  int count_frame = 0;
  int count_free_written = 0;
  int count_free_dropped = 0;

  // BFP8 section header and PRBs, with the upper nibble of udCompParam clear
  function automatic byte_list bfp8_section(input int start, input int number, input int prbs);
    byte_list bytes;
    logic [31:0] word;
    word = (32'(start) << 8) | 32'(number);
    bytes = '{word[31:24], word[23:16], word[15:8], word[7:0], 8'h81, 8'h00};
    for (int i = 0; i < 25 * prbs; i++) begin
      bytes.push_back(i % 25 == 0 ? 8'($urandom_range(15)) : 8'($urandom));
    end
    return bytes;
  endfunction

  // Common header with a frameId of its own, a section of numPrbu = 0 from first up to count, then a
  // section of two PRBs from next
  function automatic byte_list count_packet(input int first, input int count, input int next);
    byte_list bytes;
    count_frame++;
    bytes = common_header(16'h0000);
    bytes[9] = 8'(count_frame);
    bytes = {bytes, bfp8_section(first, 0, count - first), bfp8_section(next, 2, 2)};
    return bytes;
  endfunction

  // Byte offset of PRB k of a count packet whose first section holds prbs PRBs
  function automatic int count_prb_offset(input int k, input int prbs);
    return k < prbs ? 18 + 25 * k : 24 + 25 * k;
  endfunction

  // Queue the three transfers of the entry that a BFP8 PRB gives on carrier 0
  task automatic expect_bfp8_entry(input byte_list bytes, input int offset, input int index, input bit sos);
    logic [3:0] exponent;
    exponent = bytes[offset][3:0];
    for (int group = 0; group < 3; group++) begin
      logic [127:0] data;
      for (int value = 0; value < 8; value++) begin
        int scaled;
        scaled = int'($signed(bytes[offset + 1 + 8 * group + value])) * (1 << exponent);
        scaled = scaled > 32767 ? 32767 : (scaled < -32768 ? -32768 : scaled);
        data[16 * value +: 16] = 16'(scaled);
      end
      tx_total++;
      tx_mem[tx_total] = {16'h0, 3'b0, 1'b0, sos, 2'(group), 9'(index), data};
      tx_queue[0].push_back(tx_total);
    end
  endtask

  // Hold the beats after six PRBs of the section, where a PRB and a beat both end (byte 168, beat 21),
  // change PRB_COUNT while nothing is in progress, and release the rest once the change is applied
  task automatic count_change_held(input int old_count, input int new_count, input int first, input int next,
                                   inout logic [15:0] expected [4]);
    byte_list bytes;
    int prbs;
    int first_beat;
    bit sos;
    cfg_write_register(PRB_COUNT, old_count);
    wait_settings(3'b001);
    prbs = old_count - first;
    bytes = count_packet(first, old_count, next);

    // Predict each PRB: the section ends at the old count, the first six PRBs are checked against it and
    // the rest against the new one (interface specification, Where requests meet)
    sos = 1;
    for (int k = 0; k < prbs + 2; k++) begin
      int index;
      index = k < prbs ? first + k : next + k - prbs;
      if (index < (k < 6 ? old_count : new_count)) begin
        expect_bfp8_entry(bytes, count_prb_offset(k, prbs), index, sos);
        sos = 0;
        expected[0]++;
      end else begin
        expected[1]++;
      end
    end

    // Hold at beat 21 and give the ingress time to take everything before it
    offer_packet(bytes, -1, 21, first_beat);
    wait (fh_next >= first_beat + 21);
    #100;
    $display("%0t ns: section of numPrbu = 0 from prb %0d held after prb %0d, PRB_COUNT %0d to %0d", $realtime,
             first, first + 5, old_count, new_count);
    cfg_write_register(PRB_COUNT, new_count);
    wait_settings(3'b001);
    $display("%0t ns: PRB_COUNT %0d applied, beats released", $realtime, new_count);
    fh_marker_cleared = first_beat + 21;
    wait (fh_next >= fh_total);
    expect_fh_counters(expected, $sformatf("PRB_COUNT %0d to %0d inside a section of numPrbu = 0 from prb %0d",
                                           old_count, new_count, first));
    wait_tx_done(5000);
  endtask

  // Lower PRB_COUNT from 100 to 99 in full flow, with the apply edge aimed at the acceptance of beat target
  // (25 to 27), while prb 99, the last of a section from prb 92, crosses the port in beats 24 to 27. Only
  // prb 99 can go either way.
  task automatic count_change_free(input int target, inout logic [15:0] expected [4]);
    byte_list bytes;
    int first_beat;
    real origin;
    real applied;
    real first_seen;
    real last_seen;
    logic [31:0] written;
    logic [31:0] dropped;
    bit taken;
    cfg_write_register(PRB_COUNT, 100);
    wait_settings(3'b001);
    bytes = count_packet(92, 100, 10);

    // Stall the IFFT port until the outcome is known
    tx_ready_percent = 0;
    fh_gap_percent = 0;
    offer_packet(bytes, -1, 0, first_beat);

    // A write started after clk_cfg edge Q + 50 ns is performed at W = Q + 70 ns, its transfer starts at
    // Q + 80 ns and is applied at the third clk_fh edge after that (interface specification, Settings). Q is
    // taken so that this start comes at least a clk_core period before the next clk_fh edge, which keeps
    // the request out of any late-sample window, so the fourth edge never applies.
    do begin
      @(posedge clk_cfg);
      origin = $realtime;
      @(posedge clk_fh);
      applied = $realtime;
      while (applied <= origin + 8 * cfg_period) begin
        applied += fh_period;
      end
    end while (applied - (origin + 8 * cfg_period) < core_period);
    applied += 2 * fh_period;

    // Release beat 0 so that beat target is taken at the apply edge, the (target + 2)th clk_fh edge after
    #(applied - (target + 2) * fh_period + 0.5 - $realtime);
    fh_marker_cleared = first_beat;
    #(origin + 5 * cfg_period + 0.2 - $realtime);
    cfg_write_register(PRB_COUNT, 99);
    if (cfg_ack_time < origin + 7 * cfg_period || cfg_ack_time >= origin + 7 * cfg_period + 1.0) begin
      fail($sformatf("write of PRB_COUNT acknowledged at %0t ns, expected at the clk_cfg edge at %0t ns",
                     cfg_ack_time, origin + 7 * cfg_period));
    end
    wait (fh_next >= fh_total);
    first_seen = fh_accept_time[first_beat + 24];
    last_seen = fh_accept_time[first_beat + 27];

    // Read the outcome of prb 99
    #300;
    cfg_read_register(PRB_WRITTEN, written);
    cfg_read_register(PRB_DROPPED, dropped);
    taken = written[15:0] == expected[0] + 10 && dropped[15:0] == expected[1];
    if (!taken && !(written[15:0] == expected[0] + 9 && dropped[15:0] == expected[1] + 1)) begin
      fail($sformatf("PRB_WRITTEN %0d and PRB_DROPPED %0d after PRB_COUNT 100 to 99 in flow, expected %0d and %0d with prb 99 written or %0d and %0d with it dropped",
                     written, dropped, expected[0] + 10, expected[1], expected[0] + 9, expected[1] + 1));
    end

    // Judge prb 99 by where the apply edge fell
    $display("%0t ns: PRB_COUNT 99 applied at %0t ns (beat %0d aimed there), prb 99 crossed the port from %0t to %0t ns: %s",
             $realtime, applied, target, first_seen, last_seen, taken ? "written" : "dropped");
    if (applied < first_seen - 0.01) begin
      if (taken) begin
        fail($sformatf("prb 99 written, although it reached the port at %0t ns, after PRB_COUNT 99 was applied at %0t ns",
                       first_seen, applied));
      end
    end else begin
      if (applied < first_seen + 0.01 || applied > last_seen + 0.01) begin
        $display("%0t ns: apply edge missed beats 25 to 27 of the packet, either outcome still taken", $realtime);
      end
      if (taken) begin
        count_free_written++;
      end else begin
        count_free_dropped++;
      end
    end

    // Check the entries and counters of the outcome seen
    for (int k = 0; k < 10; k++) begin
      if (k != 7 || taken) begin
        expect_bfp8_entry(bytes, count_prb_offset(k, 8), k < 8 ? 92 + k : 2 + k, k == 0);
        expected[0]++;
      end else begin
        expected[1]++;
      end
    end
    expect_fh_counters(expected, "PRB_COUNT 100 to 99 in flow");
    tx_ready_percent = 100;
    wait_tx_done(5000);
  endtask

  // Sections of numPrbu = 0 with PRB_COUNT raised and lowered between the section header and the last PRB
  task automatic test_prb_count_change();
    byte_list flush;
    logic [15:0] expected [4];
    bring_up();
    start_custom_beats("PRB_COUNT changes");
    tx_ready_percent = 100;
    fh_gap_percent = 20;
    expected = '{0, 0, 0, 0};
    $display("%0t ns: PRB_COUNT changed inside sections of numPrbu = 0", $realtime);

    // Let the ingress leave its discard after reset
    flush = '{8'hDE, 8'hAD, 8'hBE, 8'hEF};
    send_packet(flush);

    // Raise: the section still ends at 100, the next section is checked against 120
    count_change_held(100, 120, 92, 100, expected);

    // Lower: prbs 96 and 97 were taken before the change, 98 and 99 and the next section are dropped
    count_change_held(100, 96, 92, 96, expected);

    // Apply edge while prb 99 is in progress, with its second, third or last beat taken there
    count_change_free(25, expected);
    count_change_free(26, expected);
    count_change_free(27, expected);
    $display("%0t ns: prb 99 in progress at the apply edge, written %0d times, dropped %0d times", $realtime,
             count_free_written, count_free_dropped);
    #300;
    expect_register(ENTRY_SENT, tx_total / 3);
    fh_enable = 0;
  endtask

  function automatic bit pin_low(input logic [3:0] which);
    return (which[0] && !rst_fh_n) || (which[1] && !rst_core_n) || (which[2] && !rst_smp_n);
  endfunction

  // Hold a reset pin low for 200 ns and read status from the fourth clk_cfg edge after the fall on.
  // SETTINGS_STATUS is read first at that edge itself, where the domain's bit must read 0
  // (interface specification, Settings).
  task automatic read_during_reset(input logic [3:0] which, input string pin, input logic [7:0] address [$],
                                   input string names [$], input logic [31:0] expected [$],
                                   input logic [31:0] mask [$]);
    int reads [$];
    real fall_time;
    foreach (address[i]) begin
      reads.push_back(0);
    end
    fall_time = $realtime;
    fork
      pulse_reset(which, 200.0);
      begin
        logic [31:0] status;
        real first_edge;
        int bound;
        int edge_index;
        @(posedge clk_cfg);
        first_edge = $realtime;
        @(posedge clk_cfg);
        // One edge later where clk_cfg took the reset notice late
        bound = 4;
        for (int notice = 0; notice < 3; notice++) begin
          if (which[notice] && late_allowed($sformatf("status read from the fourth clk_cfg edge after %s fell", pin),
                                            "u_cfg_far_reset", notice, fall_time, fall_time)) begin
            bound = 5;
          end
        end
        if (bound == 5) begin
          @(posedge clk_cfg);
        end
        // The read is performed at the edge after the one at which the request rises
        cfg_read_register(SETTINGS_STATUS, status);
        edge_index = int'((cfg_ack_time - first_edge) / cfg_period) + 1;
        if (edge_index != bound) begin
          fail($sformatf("SETTINGS_STATUS read at clk_cfg edge %0d after %s fell, not at edge %0d", edge_index,
                         pin, bound));
        end else if ((status[2:0] & which[2:0]) != 0) begin
          fail($sformatf("SETTINGS_STATUS 0x%0x at clk_cfg edge %0d after %s fell, expected bit %0d clear",
                         status, edge_index, pin, $clog2(which[2:0])));
        end else begin
          $display("%0t ns: SETTINGS_STATUS 0x%0x at clk_cfg edge %0d after %s fell", $realtime, status,
                   edge_index, pin);
        end
        while (pin_low(which)) begin
          foreach (address[i]) begin
            logic [31:0] value;
            if (pin_low(which)) begin
              cfg_read_register(address[i], value);
              if (pin_low(which)) begin
                reads[i]++;
                if ((value & mask[i]) !== (expected[i] & mask[i])) begin
                  fail($sformatf("%s read 0x%0x while %s was low, expected 0x%0x from the last snapshot before the reset",
                                 names[i], value & mask[i], pin, expected[i] & mask[i]));
                end
              end
            end
          end
        end
      end
    join
    foreach (address[i]) begin
      if (reads[i] == 0) begin
        fail($sformatf("%s was not read while %s was low", names[i], pin));
      end
      $display("%0t ns: %s read %0d times while %s was low", $realtime, names[i], reads[i], pin);
    end
  endtask

  // Counters read during the reset of their domain keep the last value from before it
  task automatic test_counter_reset();
    logic [31:0] value;
    logic [31:0] fh_values [$];
    logic [31:0] status;
    logic [31:0] underflows;
    real accepted;
    logic [7:0] address [$];
    string names [$];
    logic [31:0] expected [$];
    logic [31:0] mask [$];
    test_mode = 0;
    bring_up();
    counter_base = '{0, 0, 0, 0};
    entry_sent_base = 0;
    rx_pause = 1;

    // Fronthaul counters, all four above zero
    $display("%0t ns: fronthaul counters during rst_fh_n", $realtime);
    load_fh_set("lastwrite");
    program_fh();
    tx_ready_percent = 100;
    run_fh_set();
    wait_tx_done(20000);

    // A PRB cut by tlast and a packet of a wrong revision
    send_packet(bfp8_packet(16'h0123, 10, 1, 11));
    send_packet(bfp8_packet(16'h0123, 10, 1, 25, 2));
    for (int c = 0; c < 4; c++) begin
      fh_values.push_back(32'(16'(counter_mem[1][16 * c +: 16] + (c >= 2 ? 1 : 0))));
    end
    #300;
    for (int c = 0; c < 4; c++) begin
      expect_register(PRB_WRITTEN + c, fh_values[c]);
    end
    address = '{PRB_WRITTEN, PRB_DROPPED, PRB_DISCARDED, PACKET_DROPPED};
    names = '{"PRB_WRITTEN", "PRB_DROPPED", "PRB_DISCARDED", "PACKET_DROPPED"};
    mask = '{32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    read_during_reset(4'b0001, "rst_fh_n", address, names, fh_values, mask);
    wait_settings(3'b111);
    for (int c = 0; c < 4; c++) begin
      expect_status_counter(PRB_WRITTEN + c, 0, "fronthaul counter after rst_fh_n");
    end

    // ENTRY_SENT and STATUS.overflow, with the stream idle so that STATUS.running stays 0
    $display("%0t ns: core status during rst_core_n", $realtime);
    check_entry_sent();
    cfg_read_register(STATUS, status);
    address = '{ENTRY_SENT, STATUS};
    names = '{"ENTRY_SENT", "STATUS"};
    expected = '{32'(tx_total / 3), status};
    mask = '{32'hFFFF, 32'h3};
    read_during_reset(4'b0010, "rst_core_n", address, names, expected, mask);
    wait_settings(3'b111);
    expect_status_counter(ENTRY_SENT, 0, "ENTRY_SENT after rst_core_n");

    // One underflow at threshold 1, then a sustained stream that runs into rst_smp_n
    $display("%0t ns: DAC status during rst_smp_n", $realtime);
    rx_budget = 0;
    start_rx_set("mix", 1);
    #300;
    uf_expected = 0;
    uf_running = 0;
    uf_model_on = 1;
    offer_burst(2 + $urandom_range(2), accepted);
    #200;
    wait_stream_idle();
    rx_budget = -1;
    #1500;
    uf_model_on = 0;
    cfg_read_register(UNDERFLOW_COUNT, underflows);
    cfg_read_register(STATUS, status);
    if (underflows != uf_expected || uf_expected == 0 || status[2:0] !== 3'b101) begin
      fail($sformatf("UNDERFLOW_COUNT %0d and STATUS 0x%0x before rst_smp_n, expected %0d underflows and 0x5",
                     underflows, status, uf_expected));
    end
    dac_wait_smp = 1;
    rx_wait_after_smp = 1;
    address = '{UNDERFLOW_COUNT, STATUS};
    names = '{"UNDERFLOW_COUNT", "STATUS"};
    expected = '{underflows, status};
    mask = '{32'hFFFF, 32'h7};
    read_during_reset(4'b0100, "rst_smp_n", address, names, expected, mask);
    wait_settings(3'b111);
    expect_status_counter(UNDERFLOW_COUNT, 0, "UNDERFLOW_COUNT after rst_smp_n");
    for (int polls = 0; polls < 8; polls++) begin
      #50;
      cfg_read_register(STATUS, status);
      if (!status[0]) begin
        break;
      end
    end
    if (status[0]) begin
      fail($sformatf("STATUS 0x%0x after rst_smp_n still shows an underflow", status));
    end
    empty_output_fifo();
  endtask

  // Settings status against a domain reset
  localparam int RACE_PHASES = 8;

  longint race_edge_ps [3] = '{0, 0, 0};
  longint race_period_ps [3] = '{1, 1, 1};
  int race_reads = 0;
  int race_ones = 0;
  int race_fifth = 0;
  int race_late = 0;

  // Note the last rising edge of each domain clock and its period
  always @(posedge clk_fh) begin
    race_period_ps[0] = to_ps($realtime) - race_edge_ps[0];
    race_edge_ps[0] = to_ps($realtime);
  end

  always @(posedge clk_core) begin
    race_period_ps[1] = to_ps($realtime) - race_edge_ps[1];
    race_edge_ps[1] = to_ps($realtime);
  end

  always @(posedge clk_smp) begin
    race_period_ps[2] = to_ps($realtime) - race_edge_ps[2];
    race_edge_ps[2] = to_ps($realtime);
  end

  // First edge of a domain clock after a time, the one at that time itself not counted
  function automatic longint race_edge_after(input int domain, input longint time_ps);
    longint period;
    period = race_period_ps[domain];
    return race_edge_ps[domain] + ((time_ps - race_edge_ps[domain]) / period + 1) * period;
  endfunction

  // Fall of the pin after S, by phase. Phases 3 and 5 fall 0.4 ns before a clk_cfg edge, inside the
  // late-sample window, so that the notice's first sample can be taken late.
  function automatic longint race_fall_offset(input int phase, input longint delay_ps, input longint period_ps);
    longint cfg_ps;
    cfg_ps = to_ps(cfg_period);
    case (phase)
      0: return -cfg_ps / 2;
      1: return delay_ps + period_ps / 2;
      2: return delay_ps + 2 * period_ps + period_ps / 2;
      3: return cfg_ps - 400;
      4: return cfg_ps + cfg_ps / 2;
      5: return 2 * cfg_ps - 400;
      6: return 2 * cfg_ps + cfg_ps / 2;
      default: return 3 * cfg_ps + cfg_ps / 2;
    endcase
  endfunction

  function automatic string race_phase_name(input int phase);
    string names [RACE_PHASES];
    names = '{"before S", "before the domain applies the transfer",
              "after the domain applies it, acknowledge gone before S + 1", "0.4 ns before S + 1",
              "between S + 1 and S + 2", "0.4 ns before S + 2", "between S + 2 and S + 3",
              "between S + 3 and S + 4"};
    return names[phase];
  endfunction

  // One fall: write at W, reset pin at the phase, one status read at clk_cfg edge c1 to c4 (5: the bound)
  task automatic race_trial(input int domain, input int phase, input int read_edge, output string note);
    string pins [3];
    string names [3];
    logic [7:0] address [3];
    logic [31:0] value [3];
    longint lowest [3];
    longint highest [3];
    longint cfg_ps;
    longint period_ps;
    longint delay_ps;
    longint write_ps;
    longint start_ps;
    longint apply_ps;
    longint fall_ps;
    longint drop_ps;
    longint drop_early;
    longint first_ps;
    longint clear_ps;
    longint read_ps;
    real offset;
    logic [31:0] status;
    bit late;
    bit applied;
    bit ack_high;
    bit completes;
    bit expected;
    int searches;
    int edge_index;
    string what;
    pins = '{"rst_fh_n", "rst_core_n", "rst_smp_n"};
    names = '{"fh", "core", "smp"};
    address = '{PRB_COUNT, RENORM_REF, FIFO_THRESHOLD};
    value = '{273, 0, 32};
    cfg_ps = to_ps(cfg_period);
    period_ps = race_period_ps[domain];
    note = "";

    // Take the port, and let the transfer after the last reset finish
    while (cfg_busy) begin
      @(posedge clk_cfg);
    end
    cfg_busy = 1;
    repeat (4) @(posedge clk_cfg);

    // Choose W so that the domain takes the request 0.85 ns or more after S, out of the late-sample
    // window. The upper limits for clk_fh and clk_smp keep their edges in phases 2 and 3 clear of S + 1.
    lowest = '{900, 850, 850};
    highest = '{1200, period_ps - 10, 1300};
    searches = 0;
    do begin
      @(posedge clk_cfg);
      start_ps = to_ps($realtime) + 2 * cfg_ps;
      delay_ps = race_edge_after(domain, start_ps) - start_ps;
      searches++;
    end while ((delay_ps < lowest[domain] || delay_ps > highest[domain]) && searches < 200);
    if (searches >= 200) begin
      fail($sformatf("no clk_cfg edge found that times a %s transfer", names[domain]));
      cfg_busy = 0;
      return;
    end

    // Write at W, so that the transfer starts at S = W + 1
    #0.1;
    cfg_write = 1;
    cfg_addr = address[domain];
    cfg_wdata = value[domain];
    cfg_req = 1;
    cfg_requests++;
    @(posedge clk_cfg);
    write_ps = to_ps($realtime);
    #0.1;
    if (!cfg_ack || to_ps(cfg_ack_time) != write_ps) begin
      fail($sformatf("write to 0x%02x not performed at the first edge", address[domain]));
    end
    cfg_req = 0;
    cfg_write = $urandom_range(1);
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    start_ps = write_ps + cfg_ps;

    // Domain edges at which the transfer is applied and the acknowledge drops
    apply_ps = race_edge_after(domain, start_ps) + 2 * period_ps;
    fall_ps = start_ps + race_fall_offset(phase, delay_ps, period_ps);
    drop_ps = race_edge_after(domain, fall_ps);
    first_ps = write_ps + ((fall_ps - write_ps) / cfg_ps + 1) * cfg_ps;
    offset = (fall_ps - start_ps) / 1000.0;
    what = $sformatf("%s fell %s (S + %.3f ns)", pins[domain], race_phase_name(phase), offset);
    if (offset < 0) begin
      what = $sformatf("%s fell %s (S - %.3f ns)", pins[domain], race_phase_name(phase), -offset);
    end

    // Stay clear of cases that the rules leave open: the acknowledge dropping at the apply edge, or within
    // 941 ps (the widest late-sample window) before S + 1. A fall on a domain edge is taken both ways.
    drop_early = race_edge_after(domain, fall_ps - 1);
    if (drop_ps == apply_ps || drop_early == apply_ps
        || (drop_early <= start_ps + cfg_ps && drop_ps > start_ps + cfg_ps - 941)) begin
      fail($sformatf("%s: the fall is too close to a %s edge that decides the outcome", what, names[domain]));
    end

    fork
      begin
        #((fall_ps - to_ps($realtime)) / 1000.0);
        pulse_reset(4'b0001 << domain, RESET_NS);
      end
      begin
        // Choose the read edge
        late = 0;
        read_ps = first_ps + (read_edge - 1) * cfg_ps;
        if (read_edge > 1) begin
          while (to_ps($realtime) < first_ps) begin
            @(posedge clk_cfg);
          end
          #0.1;
          late = late_allowed($sformatf("SETTINGS_STATUS after %s", what), "u_cfg_far_reset", domain,
                              fall_ps / 1000.0, fall_ps / 1000.0);
          if (read_edge == 5) begin
            read_ps = first_ps + (late ? 4 : 3) * cfg_ps;
          end
        end
        if (read_ps - cfg_ps < write_ps + cfg_ps) begin
          fail($sformatf("%s: no read can be performed at clk_cfg edge %0d", what, read_edge));
        end

        // Read SETTINGS_STATUS performed at the chosen edge
        while (to_ps($realtime) < read_ps - cfg_ps) begin
          @(posedge clk_cfg);
        end
        #0.1;
        cfg_write = 0;
        cfg_addr = SETTINGS_STATUS;
        cfg_req = 1;
        cfg_requests++;
        @(posedge clk_cfg);
        #0.1;
        status = cfg_rdata;
        edge_index = int'((to_ps(cfg_ack_time) - first_ps) / cfg_ps) + 1;
        if (!cfg_ack || to_ps(cfg_ack_time) != read_ps) begin
          fail($sformatf("%s: SETTINGS_STATUS read not performed at clk_cfg edge %0d", what,
                         int'((read_ps - first_ps) / cfg_ps) + 1));
        end
        cfg_req = 0;
        cfg_write = $urandom_range(1);
        cfg_addr = $urandom;
        @(posedge clk_cfg);
        #0.1;
        if (cfg_ack) begin
          fail($sformatf("%s: cfg_ack still high after the read", what));
        end
        cfg_busy = 0;
        if (read_edge == 1) begin
          late = late_allowed($sformatf("SETTINGS_STATUS after %s", what), "u_cfg_far_reset", domain,
                              fall_ps / 1000.0, fall_ps / 1000.0);
        end

        // Check no handshake sample was late
        if (late_allowed($sformatf("%s transfer, request", names[domain]),
                         $sformatf("u_regs.u_%s_settings_rx.u_req_sync", names[domain]), 0,
                         (start_ps - 1) / 1000.0, (start_ps + 1) / 1000.0)
            || late_allowed($sformatf("%s transfer, acknowledge", names[domain]),
                            $sformatf("u_regs.u_%s_settings_tx.u_ack_sync", names[domain]), 0,
                            start_ps / 1000.0, (start_ps + cfg_ps) / 1000.0)) begin
          fail($sformatf("%s: a settings handshake sample was late although timed out of the window", what));
        end

        // Predict bit D. The handshake completes at S + 3 only if the domain applied the transfer before
        // its acknowledge dropped, the acknowledge was still high at S + 1, and S + 3 comes before the clear
        // at c3 (c4 with the notice late). A read returns the bit as it was before its edge (interface
        // specification, Settings).
        clear_ps = first_ps + (late ? 3 : 2) * cfg_ps;
        applied = apply_ps < drop_ps;
        ack_high = drop_ps > start_ps + cfg_ps;
        completes = applied && ack_high && start_ps + 3 * cfg_ps < clear_ps;
        expected = completes && start_ps + 3 * cfg_ps < read_ps && read_ps <= clear_ps;
        race_reads++;
        race_late += late;
        if (late) begin
          what = {what, ", notice taken late"};
        end
        if (status[domain] !== expected) begin
          fail($sformatf("SETTINGS_STATUS bit %0d read %b at clk_cfg edge %0d after %s, expected %0d", domain,
                         status[domain], edge_index, what, expected));
        end
        if (status[domain] === 1'b1 && read_ps < clear_ps + cfg_ps) begin
          race_ones++;
        end
        if (late && read_ps == first_ps + 4 * cfg_ps) begin
          race_fifth++;
        end
        note = $sformatf("c%0d %b", edge_index, status[domain]);
        if (late) begin
          note = {note, " late"};
        end
      end
    join

    // Let the domain take its settings again
    wait_settings(3'b111);
  endtask

  task automatic test_status_race();
    string pins [3];
    int cases;
    test_mode = 0;
    fh_enable = 0;
    rx_pause = 1;
    bring_up();
    pins = '{"rst_fh_n", "rst_core_n", "rst_smp_n"};
    cases = 0;
    race_reads = 0;
    race_ones = 0;
    race_fifth = 0;
    race_late = 0;
    for (int domain = 0; domain < 3; domain++) begin
      $display("%0t ns: SETTINGS_STATUS while %s falls around a settings transfer", $realtime, pins[domain]);
      for (int phase = 0; phase < RACE_PHASES; phase++) begin
        string reads;
        int last_edge;
        reads = "";

        // One fall for each read edge. The write at W holds the port at S, so a fall before S is read from c2.
        last_edge = phase == 3 || phase == 5 ? 5 : 4;
        for (int read_edge = phase == 0 ? 2 : 1; read_edge <= last_edge; read_edge++) begin
          string note;
          race_trial(domain, phase, read_edge, note);
          if (reads.len() > 0) begin
            reads = {reads, ", "};
          end
          reads = {reads, note};
        end
        cases++;
        $display("%0t ns: %s %s: %s", $realtime, pins[domain], race_phase_name(phase), reads);
      end
    end
    $display("%0t ns: status race, %0d cases, %0d reads, %0d notices late, %0d reads of 1 before the bound, %0d fifth-edge bound reads",
             $realtime, cases, race_reads, race_late, race_ones, race_fifth);
  endtask

  // A PRB that waits for room when rst_core_n falls is written after the notice, with sos
  task automatic test_held_prb();
    logic [31:0] value;
    logic [31:0] previous;
    int written;
    int entries;
    int held;
    bring_up();
    rx_pause = 1;
    load_fh_set("traffic");

    // Map carrier 1 to an eAxC that no packet carries, so that carrier 0 fills alone
    tx_queue[1].delete();
    entries = tx_queue[0].size() / 3;
    apply_cfg(fh_cfg_mem);
    cfg_write_register(EAXC_MAP, 32'h0789_0123);
    wait_settings(3'b001);

    // Fill carrier 0 with the IFFT port stalled until the ingress waits for room
    tx_ready_percent = 0;
    fh_enable = 1;
    previous = 0;
    for (int polls = 0; polls < 60; polls++) begin
      #200;
      cfg_read_register(PRB_WRITTEN, value);
      if (value == previous && value >= 128 && !fh_tready) begin
        break;
      end
      previous = value;
    end
    written = value;
    if (value != previous || fh_tready || fh_next >= fh_total) begin
      fail($sformatf("carrier 0 never filled: PRB_WRITTEN %0d, fh_tready %0d, beat %0d of %0d", value,
                     fh_tready, fh_next, fh_total));
      return;
    end
    if (written < 128 || written > 128 + 3) begin
      fail($sformatf("PRB_WRITTEN %0d with the IFFT port stalled, expected 128 entries and at most 3 read ahead",
                     written));
    end
    if (written >= entries) begin
      fail($sformatf("no carrier 0 entry left after %0d written", written));
      return;
    end
    held = tx_mem[tx_queue[0][3 * written]][136:128];
    $display("%0t ns: carrier 0 full at PRB_WRITTEN %0d, prb %0d (entry %0d) waits in the ingress", $realtime,
             written, held, written);

    // Every entry written so far goes with the reset, and the waiting PRB comes first after it
    fork
      reset_core_alone(100.0);
      begin
        #0.01;
        tx_lose_below[0] = written;
        tx_keep_limit[0] = written;
        $display("%0t ns: carrier 0 must go on after rst_core_n at entry %0d, prb %0d with sos 1", $realtime, written,
                 held);
      end
    join
    wait_settings(3'b111);
    tx_ready_percent = 100;
    wait_tx_done(40000);
    #300;
    cfg_read_register(PRB_WRITTEN, value);
    if (value != entries) begin
      fail($sformatf("PRB_WRITTEN read %0d, expected %0d, one for each carrier 0 PRB", value, entries));
    end
    cfg_read_register(ENTRY_SENT, value);
    if (value != entries - written) begin
      fail($sformatf("ENTRY_SENT read %0d after rst_core_n, expected %0d, every carrier 0 entry from the held prb %0d on",
                     value, entries - written, held));
    end
    fh_enable = 0;
  endtask

  // Carrier 0 enabled by the first write after power-up, with both streams running from the start
  task automatic test_power_up();
    guards_on = 0;
    load_fh_set("traffic");
    load_rx_set("unity0");

    // Clear the exponents, because exponent 3 against RENORM_REF 3 equals exponent 0 against the default
    // reference, which leaves CONTROL as the only core setting to write
    for (int i = 1; i <= rx_total; i++) begin
      rx_mem[i][67:64] = 0;
    end
    #(20 + $urandom_range(20));
    $display("%0t ns: power-up, carrier 0 enabled with traffic running", $realtime);
    rst_fh_n = 0;
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_cfg_n = 0;
    guards_on = 1;
    #(RESET_NS);

    // Offer both streams at the release, and enable carrier 0 by the first write
    tx_skip_until = 1.0e9;
    tx_ready_percent = 100;
    dac_ready_percent = 100;
    dac_step_seen = 0;
    dac_step_zeros = 0;
    dac_step_mode = 1;
    rx_next = 0;
    rx_loop = 1;
    rx_force_sos = 1;
    rx_enable = 1;
    rx_pause = 0;
    fh_enable = 1;
    rst_fh_n = 1;
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_cfg_n = 1;

    // Write the enable once the core has its defaults. A write at the release may go with the first
    // transfer, which then opens the return port with the carrier already on.
    wait_settings(3'b010);
    cfg_write_register(CONTROL, 1);
    apply_cfg(fh_cfg_mem);
    wait_settings(3'b111);

    // Packets ahead of the eAxC map may go missing
    tx_skip_until = $realtime + 1000.0;
    wait_tx_done(40000);
    #300;
    expect_register(PRB_WRITTEN, tx_seen / 3);
    expect_register(ENTRY_SENT, tx_seen / 3);
    $display("%0t ns: carrier 0 started after power-up behind %0d zero words, %0d IFFT transfers and %0d DAC words checked",
             $realtime, dac_step_zeros, tx_seen, dac_step_seen);
    if (dac_step_seen < 200) begin
      fail($sformatf("only %0d DAC words after carrier 0 started at power-up", dac_step_seen));
    end

    // Words of transfers from before the enable show that the return traffic was already running
    if (dac_step_zeros == 0) begin
      fail("no zero word ahead of carrier 0, so no return traffic ran before the enable");
    end

    // Stop both streams for the next run
    fh_enable = 0;
    empty_output_fifo();
    dac_step_mode = 0;
    rx_loop = 0;
    rx_force_sos = 0;
    tx_skip_until = 0;
  endtask

  // Core settings changed with traffic. The vectors hold a segment's words for every apply edge E that
  // its writes can have, as a point d = E - A0 from the first acceptance. A segment passes only if its
  // words fit one point for each settings transfer, and that point lies in the window found from the
  // acknowledge edges of the writes.
  localparam int PLAN_DEPTH = 1024;
  localparam int CANDIDATE_DEPTH = 16384;
  localparam int EDGE_RING = 16384;
  localparam int MAX_CANDIDATES = 128;
  localparam int MAX_WRITES = 6;
  localparam logic [7:0] UNCHANGED = 8'hFF;

  logic [63:0] plan_mem [0:PLAN_DEPTH];
  logic [63:0] candidate_mem [0:CANDIDATE_DEPTH];

  // Core edges and acceptances, counted from time zero
  longint edge_count = 0;
  longint edge_ps [EDGE_RING];
  longint segment_accepts [$];

  function automatic longint to_ps(input real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  always @(posedge clk_core) begin
    edge_count++;
    edge_ps[edge_count % EDGE_RING] = to_ps($realtime);
    if (settings_mode && ifft_rx_valid && ifft_rx_ready) begin
      segment_accepts.push_back(edge_count);
    end
  end

  // First core edge after a time, the one at that time itself not counted
  function automatic longint edge_after(input longint time_ps);
    longint index;
    index = edge_count;
    while (index > 0 && edge_ps[index % EDGE_RING] > time_ps) begin
      index--;
    end
    return index + 1;
  endfunction

  // Segment under check
  int segment_index;
  int segment_count;
  int segment_prefix;
  int segment_candidates;
  int segment_target;
  int segment_writes;
  int segment_first;
  int segment_base;
  int segment_words;
  bit segment_broken;
  logic [7:0] segment_key [MAX_CANDIDATES][MAX_WRITES];
  bit segment_alive [MAX_CANDIDATES];
  bit segment_allowed [MAX_CANDIDATES];
  logic [7:0] write_address [MAX_WRITES];
  logic [31:0] write_value [MAX_WRITES];
  bit write_changes [MAX_WRITES];
  longint write_ps [MAX_WRITES];
  string segment_window;

  function automatic logic [63:0] candidate_word(input int candidate, input int word);
    if (word < segment_prefix) begin
      return candidate_mem[1 + segment_base + word];
    end
    return candidate_mem[1 + segment_base + segment_prefix + candidate * (segment_count - segment_prefix)
                         + word - segment_prefix];
  endfunction

  // Apply points of a candidate, as "A0+42 (writes 1 2 3)"
  function automatic string key_text(input logic [7:0] key [MAX_WRITES]);
    string text;
    bit done [MAX_WRITES];
    text = "";
    foreach (done[j]) begin
      done[j] = 0;
    end
    for (int j = 0; j < segment_writes; j++) begin
      if (key[j] != UNCHANGED && !done[j]) begin
        if (text.len() > 0) begin
          text = {text, ", "};
        end
        text = {text, $sformatf("A0+%0d (writes", key[j])};
        for (int i = j; i < segment_writes; i++) begin
          if (key[i] == key[j]) begin
            text = {text, $sformatf(" %0d", i)};
            done[i] = 1;
          end
        end
        text = {text, ")"};
      end
    end
    return text;
  endfunction

  // Keep the candidates that give each word
  task automatic settings_word(input logic [63:0] word);
    bit match [MAX_CANDIDATES];
    int alive;
    string expected;
    if (segment_words >= segment_count) begin
      fail($sformatf("segment %0d: unexpected DAC word %016x", segment_index, word));
      return;
    end
    if (!segment_broken) begin
      alive = 0;
      for (int k = 0; k < segment_candidates; k++) begin
        match[k] = segment_alive[k] && candidate_word(k, segment_words) === word;
        alive += match[k];
      end
      if (alive == 0) begin
        int listed;
        expected = "";
        listed = 0;
        for (int k = 0; k < segment_candidates && listed < 4; k++) begin
          if (segment_alive[k]) begin
            expected = {expected, $sformatf(" %016x (%s)", candidate_word(k, segment_words),
                                            key_text(segment_key[k]))};
            listed++;
          end
        end
        fail($sformatf("segment %0d word %0d: seen %016x, which no apply edge gives; expected%s",
                       segment_index, segment_words, word, expected));
        segment_broken = 1;
      end
      for (int k = 0; k < segment_candidates; k++) begin
        segment_alive[k] = match[k];
      end
    end
    segment_words++;
  endtask

  // Write at the port's fastest rate, one access every other clk_cfg edge, from the next edge on
  task automatic settings_burst();
    cfg_busy = 1;
    for (int j = 0; j < segment_writes; j++) begin
      cfg_write = 1;
      cfg_addr = write_address[j];
      cfg_wdata = write_value[j];
      cfg_req = 1;
      cfg_requests++;
      @(posedge clk_cfg);
      #0.1;
      if (!cfg_ack) begin
        fail($sformatf("segment %0d: write %0d not acknowledged at the first edge", segment_index, j));
      end
      write_ps[j] = to_ps(cfg_ack_time);
      cfg_req = 0;
      cfg_write = $urandom_range(1);
      cfg_addr = $urandom;
      cfg_wdata = $urandom;
      @(posedge clk_cfg);
      #0.1;
      if (cfg_ack) begin
        fail($sformatf("segment %0d: cfg_ack still high after write %0d", segment_index, j));
      end
    end
    cfg_busy = 0;
  endtask

  // Start of the next transfer after one that started at S: S + 6, or S + 7 or S + 8 where the clk_cfg
  // side took the rise or the fall of the acknowledge late
  function automatic int next_start_delays(input longint start_ps, input string what);
    longint period_ps;
    bit rise;
    bit fall;
    period_ps = to_ps(cfg_period);
    rise = late_allowed({what, ", acknowledge rise"}, "u_regs.u_core_settings_tx.u_ack_sync", 0,
                        start_ps / 1000.0, (start_ps + period_ps) / 1000.0);
    fall = late_allowed({what, ", acknowledge fall"}, "u_regs.u_core_settings_tx.u_ack_sync", 0,
                        (start_ps + 2 * period_ps) / 1000.0, (start_ps + 6 * period_ps) / 1000.0);
    return rise && fall ? 2 : (rise || fall ? 1 : 0);
  endfunction

  // Apply edges of a transfer that starts at S: the third clk_core edge after S, or the fourth where
  // the core side took the request late
  function automatic int apply_edges(input longint start_ps, input string what, output longint edges [2]);
    edges[0] = edge_after(start_ps) + 2;
    edges[1] = edges[0] + 1;
    return late_allowed({what, ", request"}, "u_regs.u_core_settings_rx.u_req_sync", 0,
                        (start_ps - 1) / 1000.0, (start_ps + 1) / 1000.0) ? 2 : 1;
  endfunction

  // Mark the candidates whose points the window allows
  task automatic allow_points(input int transfer_of [MAX_WRITES], input longint apply [3], input longint first);
    logic [7:0] key [MAX_WRITES];
    bit found;
    string text;
    found = 0;
    for (int j = 0; j < MAX_WRITES; j++) begin
      key[j] = UNCHANGED;
      if (j < segment_writes && write_changes[j]) begin
        key[j] = 8'(apply[transfer_of[j]] - first);
      end
    end
    for (int k = 0; k < segment_candidates; k++) begin
      bit same;
      same = 1;
      for (int j = 0; j < MAX_WRITES; j++) begin
        same &= segment_key[k][j] == key[j];
      end
      if (same) begin
        segment_allowed[k] = 1;
        found = 1;
      end
    end
    text = key_text(key);
    if (segment_window.len() > 0) begin
      segment_window = {segment_window, "; "};
    end
    segment_window = {segment_window, text};
    if (!found) begin
      fail($sformatf("segment %0d: the window allows %s, which the vectors do not hold", segment_index, text));
    end
  endtask

  // Window of the apply edges from the acknowledge edges of the writes, as points from A0
  task automatic settings_window(input longint first);
    longint period_ps;
    longint start [3];
    longint apply [3];
    int transfer_of [MAX_WRITES];
    int options [3];
    longint edges1 [2];
    longint edges2 [2];
    longint edges3 [2];
    int delays;
    period_ps = to_ps(cfg_period);
    segment_window = "";
    foreach (segment_allowed[k]) begin
      segment_allowed[k] = 0;
    end
    for (int j = 1; j < segment_writes; j++) begin
      if (write_ps[j] - write_ps[0] != 2 * j * period_ps) begin
        fail($sformatf("segment %0d: write %0d acknowledged %0d ps after the first, not at the port's rate",
                       segment_index, j, write_ps[j] - write_ps[0]));
      end
    end
    foreach (transfer_of[j]) begin
      transfer_of[j] = 0;
    end

    // A single write to an idle domain starts its transfer at W + 1
    start[0] = write_ps[0] + period_ps;
    options[0] = apply_edges(start[0], $sformatf("segment %0d transfer 1", segment_index), edges1);
    apply[0] = edges1[0];
    if (segment_writes == 1) begin
      for (int e1 = 0; e1 < options[0]; e1++) begin
        apply[0] = edges1[e1];
        table_check(0, apply[0], 14 + (e1 > 0));
        allow_points(transfer_of, apply, first);
      end
      return;
    end

    // A burst: the first write goes alone, the second transfer starts at S + 6 to S + 8 with the writes
    // acknowledged before it, and a third takes the rest
    delays = next_start_delays(start[0], $sformatf("segment %0d transfer 2", segment_index));
    for (int delay2 = 0; delay2 <= delays; delay2++) begin
      int delays3;
      bit third;
      start[1] = start[0] + (6 + delay2) * period_ps;
      third = 0;
      for (int j = 1; j < segment_writes; j++) begin
        transfer_of[j] = write_ps[j] < start[1] ? 1 : 2;
        third |= transfer_of[j] == 2;
      end
      options[1] = apply_edges(start[1], $sformatf("segment %0d transfer 2", segment_index), edges2);
      delays3 = third ? next_start_delays(start[1], $sformatf("segment %0d transfer 3", segment_index)) : 0;
      for (int e2 = 0; e2 < options[1]; e2++) begin
        apply[1] = edges2[e2];
        transfer_check(transfer_of, 1, apply[1], delay2 + e2 > 0);
        if (!third) begin
          allow_points(transfer_of, apply, first);
          continue;
        end
        for (int delay3 = 0; delay3 <= delays3; delay3++) begin
          start[2] = start[1] + (6 + delay3) * period_ps;
          options[2] = apply_edges(start[2], $sformatf("segment %0d transfer 3", segment_index), edges3);
          for (int e3 = 0; e3 < options[2]; e3++) begin
            apply[2] = edges3[e3];
            transfer_check(transfer_of, 2, apply[2], delay3 + e3 > 0);
            allow_points(transfer_of, apply, first);
          end
        end
      end
    end
  endtask

  // Check an apply edge against the table of edges after the acknowledge, the 13th to the given one
  task automatic table_check(input int write, input longint apply, input int last);
    longint count;
    count = apply - edge_after(write_ps[write]) + 1;
    if (write_changes[write] && (count < 13 || count > last)) begin
      fail($sformatf("segment %0d: apply edge %0d edges after write %0d, outside 13 to %0d", segment_index,
                     count, write, last));
    end
  endtask

  // Check every write of a later transfer against the table's row for a transfer in flight
  task automatic transfer_check(input int transfer_of [MAX_WRITES], input int transfer, input longint apply,
                                input bit late);
    for (int j = 1; j < segment_writes; j++) begin
      if (transfer_of[j] == transfer) begin
        table_check(j, apply, late ? 89 : 67);
      end
    end
  endtask

  // Run a segment from freshly enabled carriers, with the traffic timed so that the nominal apply edge
  // of the first changing transfer falls at the segment's target point
  task automatic settings_segment(inout int line);
    logic [63:0] header;
    logic [63:0] place;
    longint start_ps;
    longint first_ps;
    longint period_ps;
    longint core_ps;
    longint first_edge;
    longint apply_edge;
    longint traffic_edge;
    longint first;
    int lead;
    real wait_start;
    int found;
    string fitting;

    header = plan_mem[1 + line];
    place = plan_mem[2 + line];
    segment_writes = int'(header[63:56]);
    segment_count = int'(header[47:32]);
    segment_candidates = int'(header[31:16]);
    segment_target = int'(header[15:0]);
    segment_prefix = int'(place[63:48]);
    segment_first = int'(place[47:32]);
    segment_base = int'(place[31:0]);
    line += 2;
    if (segment_candidates > MAX_CANDIDATES || segment_writes > MAX_WRITES) begin
      fail($sformatf("segment %0d: %0d candidates and %0d writes do not fit the bench", segment_index,
                     segment_candidates, segment_writes));
      finish_bench();
    end

    // Known state: carriers off, starting settings, carriers on
    cfg_write_register(CONTROL, 0);
    wait_settings(3'b010);
    for (int r = 0; r < 5; r++) begin
      cfg_write_register(plan_mem[1 + line][39:32], plan_mem[1 + line][31:0]);
      line++;
    end
    cfg_write_register(CONTROL, 3);
    wait_settings(3'b010);
    for (int j = 0; j < segment_writes; j++) begin
      write_changes[j] = plan_mem[1 + line][40];
      write_address[j] = plan_mem[1 + line][39:32];
      write_value[j] = plan_mem[1 + line][31:0];
      line++;
    end
    for (int k = 0; k < segment_candidates; k++) begin
      for (int j = 0; j < MAX_WRITES; j++) begin
        segment_key[k][j] = plan_mem[1 + line][8 * j +: 8];
      end
      segment_alive[k] = 1;
      line++;
    end
    segment_words = 0;
    segment_broken = 0;
    segment_accepts.delete();
    repeat (3) @(posedge clk_cfg);

    // Predict the nominal apply edge from the clock phases
    period_ps = to_ps(cfg_period);
    @(posedge clk_cfg);
    start_ps = to_ps($realtime);
    @(posedge clk_core);
    #0.05;
    first_edge = edge_count;
    first_ps = edge_ps[first_edge % EDGE_RING];
    core_ps = first_ps - edge_ps[(first_edge - 1) % EDGE_RING];
    lead = 0;
    do begin
      longint changing_start_ps;
      changing_start_ps = start_ps + (lead + (segment_writes > 1 ? 8 : 2)) * period_ps;
      apply_edge = first_edge + (changing_start_ps - first_ps) / core_ps + 3;
      traffic_edge = apply_edge - segment_target - 2;
      lead++;
    end while (traffic_edge <= first_edge);
    lead--;
    fork
      begin
        while (edge_count < traffic_edge) begin
          @(posedge clk_core);
          #0.05;
        end
        #0.05;
        rx_next = segment_first;
        rx_budget = segment_count;
        rx_enable = 1;
      end
      begin
        repeat (lead) @(posedge clk_cfg);
        #0.1;
        settings_burst();
      end
    join

    // Wait for all words
    wait_start = $realtime;
    while (segment_words < segment_count && $realtime - wait_start < 5000.0) begin
      @(posedge clk_smp);
    end
    rx_enable = 0;
    if (segment_words < segment_count) begin
      fail($sformatf("segment %0d: %0d of %0d words seen", segment_index, segment_words, segment_count));
      return;
    end

    // Require an acceptance every other edge from A0
    first = segment_accepts[0];
    for (int n = 1; n < segment_accepts.size(); n++) begin
      if (segment_accepts[n] != first + 2 * n) begin
        fail($sformatf("segment %0d: transfer %0d accepted %0d edges after A0, not %0d: traffic not gap-free",
                       segment_index, n, segment_accepts[n] - first, 2 * n));
        return;
      end
    end

    // Match the fitting points with the window
    settings_window(first);
    found = 0;
    fitting = "";
    for (int k = 0; k < segment_candidates; k++) begin
      if (segment_alive[k] && segment_allowed[k]) begin
        if (found > 0) begin
          fitting = {fitting, " or "};
        end
        fitting = {fitting, key_text(segment_key[k])};
        found++;
      end
    end
    if (found > 0) begin
      string writes;
      int offset;
      writes = "";
      for (int j = 0; j < segment_writes; j++) begin
        writes = {writes, $sformatf(" 0x%02x", write_address[j])};
      end
      offset = int'(edge_after(write_ps[0]) - 1 - first);
      $display("%0t ns: segment %0d, writes to%s from edge A0%s%0d: words fit %s in the window %s",
               $realtime, segment_index, writes, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
               fitting, segment_window);
    end
    if (found == 0 && !segment_broken) begin
      string fits;
      fits = "";
      for (int k = 0; k < segment_candidates; k++) begin
        if (segment_alive[k]) begin
          if (fits.len() > 0) begin
            fits = {fits, "; "};
          end
          fits = {fits, key_text(segment_key[k])};
        end
      end
      fail($sformatf("segment %0d: words fit %s, outside the window %s", segment_index, fits, segment_window));
    end
  endtask

  task automatic test_settings();
    int line;
    int segments;

    // Stop the traffic of the runs before it, then start from a reset
    rx_enable = 0;
    rx_loop = 0;
    rx_force_sos = 0;
    bring_up();
    $readmemh({vector_dir, "settings_plan.hex"}, plan_mem);
    $readmemh({vector_dir, "settings_rx.hex"}, rx_mem);
    $readmemh({vector_dir, "settings_dac.hex"}, candidate_mem);
    rx_total = int'(rx_mem[0]);
    if ($isunknown(plan_mem[0]) || plan_mem[0] == 0 || $isunknown(candidate_mem[0])) begin
      fail("settings vectors missing");
      finish_bench();
    end
    rx_set = "settings";
    rx_pause = 0;
    rx_budget = 0;

    // Clear the checking modes that the runs before it may leave set
    dac_steady_mode = 0;
    dac_step_mode = 0;
    dac_zero_mode = 0;
    dac_gap_check = 0;
    dac_held = 0;
    dac_first_pending = 0;
    dac_ready_percent = 100;
    cfg_write_register(FIFO_THRESHOLD, 8);
    wait_settings(3'b100);
    wait_dac_quiet(200.0);
    settings_mode = 1;
    line = 0;
    segment_index = 0;
    while (line < int'(plan_mem[0])) begin
      settings_segment(line);
      segment_index++;
    end
    settings_mode = 0;
    $display("%0t ns: %0d segments with settings changed in traffic", $realtime, segment_index);
  endtask

  // FIFO_THRESHOLD changed with words waiting. Each write, and each return transfer whose word must join
  // at a given edge, is timed so that its synchronizer first samples the change more than the late-sample
  // window after it. Each start then has exactly one correct clk_smp edge.
  localparam longint PHASE_MARGIN_PS = 20;

  longint smp_edge_count = 0;
  longint smp_edge_ps [EDGE_RING];
  longint late_window_ps = 800;
  longint rise_mark_ps = 0;
  longint first_rise_ps = 0;
  int words_mark = 0;

  always @(posedge clk_smp) begin
    smp_edge_count++;
    smp_edge_ps[smp_edge_count % EDGE_RING] = to_ps($realtime);
  end

  // First dac_valid rise after the mark
  always @(posedge dac_valid) begin
    if (first_rise_ps <= rise_mark_ps) begin
      first_rise_ps = to_ps($realtime);
    end
  end

  // First clk_smp edge after a time, the one at that time itself not counted
  function automatic longint smp_edge_after(input longint time_ps);
    longint index;
    index = smp_edge_count;
    while (index > 0 && smp_edge_ps[index % EDGE_RING] > time_ps) begin
      index--;
    end
    return index + 1;
  endfunction

  // First edge after a time, from a clock's last edge and period
  function automatic longint next_edge_ps(input longint last_ps, input longint period_ps, input longint time_ps);
    return last_ps + ((time_ps - last_ps) / period_ps + 1) * period_ps;
  endfunction

  function automatic string edge_name(input longint offset);
    return offset < 0 ? $sformatf("E%0d", offset) : $sformatf("E+%0d", offset);
  endfunction

  task automatic mark_threshold_case();
    rise_mark_ps = to_ps($realtime);
    words_mark = dac_seen;
  endtask

  // Offer return transfers and let their words join the occupancy
  task automatic offer_waiting_words(input int count, input int waiting, input int threshold);
    real accepted;
    offer_burst(count, accepted);
    #60;
    if (first_rise_ps > rise_mark_ps) begin
      fail($sformatf("DAC stream started with %0d words waiting at threshold %0d", waiting, threshold));
    end
  endtask

  // Write FIFO_THRESHOLD at a clk_cfg edge W whose transfer start S = W + 1 comes more than the late-sample
  // window before the next clk_smp edge, so that the smp domain applies it at E, the third clk_smp edge
  // after S (interface specification, Settings). With word_join >= 0, one return transfer is accepted at a
  // clk_core edge A whose word, written at C = A + 22 (specification, Latency), joins the occupancy at
  // E + word_join, the third clk_smp edge after C (interface specification, DAC transport).
  task automatic timed_threshold_write(input int value, input int word_join, input string what,
                                       output longint apply_edge);
    longint cfg_ps;
    longint smp_ps;
    longint core_ps;
    longint now_ps;
    longint raise_ps;
    longint start_ps;
    longint first_ps;
    longint write_ps;
    longint trigger_ps;
    longint seen_write_ps;
    longint seen_start_ps;
    longint accept_edge;
    longint write_edge;
    longint join_edge;
    bit found;

    // Let the last smp transfer finish, so that none is in flight at W
    wait_settings(3'b100);
    cfg_busy = 1;
    repeat (8) @(posedge clk_cfg);
    cfg_ps = to_ps($realtime);
    @(posedge clk_cfg);
    now_ps = to_ps($realtime);
    cfg_ps = now_ps - cfg_ps;
    smp_ps = smp_edge_ps[smp_edge_count % EDGE_RING] - smp_edge_ps[(smp_edge_count - 1) % EDGE_RING];
    core_ps = edge_ps[edge_count % EDGE_RING] - edge_ps[(edge_count - 1) % EDGE_RING];

    // Plan W, and the offer of the joining word
    found = 0;
    for (int delay = 1; delay <= 40 && !found; delay++) begin
      raise_ps = now_ps + delay * cfg_ps;
      start_ps = raise_ps + 2 * cfg_ps;
      first_ps = next_edge_ps(smp_edge_ps[smp_edge_count % EDGE_RING], smp_ps, start_ps);
      if (first_ps - start_ps > late_window_ps + PHASE_MARGIN_PS
          && first_ps - start_ps < smp_ps - PHASE_MARGIN_PS) begin
        if (word_join < 0) begin
          found = 1;
        end else begin
          first_ps += word_join * smp_ps;
          write_ps = next_edge_ps(edge_ps[edge_count % EDGE_RING], core_ps, first_ps - smp_ps + PHASE_MARGIN_PS);
          trigger_ps = write_ps - 24 * core_ps;
          found = first_ps - write_ps > late_window_ps + PHASE_MARGIN_PS && trigger_ps > now_ps + PHASE_MARGIN_PS;
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s: no clk_cfg edge in 40 gives a start clear of the late-sample window", what));
      cfg_busy = 0;
      apply_edge = smp_edge_count;
      return;
    end

    // Offer the word two clk_core edges ahead of A, and raise the request one clk_cfg edge ahead of W
    fork
      if (word_join >= 0) begin
        while (to_ps($realtime) < trigger_ps) begin
          @(posedge clk_core);
        end
        #0.1;
        rx_budget = 1;
      end
      begin
        while (to_ps($realtime) < raise_ps) begin
          @(posedge clk_cfg);
        end
        #0.1;
        cfg_write = 1;
        cfg_addr = FIFO_THRESHOLD;
        cfg_wdata = value;
        cfg_req = 1;
        cfg_requests++;
        @(posedge clk_cfg);
        #0.1;
        if (!cfg_ack) begin
          fail($sformatf("%s: write not acknowledged at the first edge", what));
        end
        seen_write_ps = to_ps(cfg_ack_time);
        cfg_req = 0;
        cfg_write = $urandom_range(1);
        cfg_addr = $urandom;
        cfg_wdata = $urandom;
        @(posedge clk_cfg);
        seen_start_ps = to_ps($realtime);
        #0.1;
        if (cfg_ack) begin
          fail($sformatf("%s: cfg_ack still high after the write", what));
        end
      end
    join
    cfg_busy = 0;
    apply_edge = smp_edge_after(seen_start_ps) + 2;
    if (seen_write_ps != raise_ps + cfg_ps) begin
      fail($sformatf("%s: write performed at %.3f ns, planned for %.3f ns", what, seen_write_ps / 1000.0,
                     (raise_ps + cfg_ps) / 1000.0));
    end

    // Find the edge at which the word joins
    if (word_join >= 0) begin
      wait (rx_budget == 0);
      accept_edge = edge_after(to_ps(rx_accept_time) - 1);
      if (accept_edge != edge_after(trigger_ps - 1) + 2) begin
        fail($sformatf("%s: return transfer accepted at %.3f ns, %0d clk_core edges after the offer, not 2",
                       what, rx_accept_time, accept_edge - edge_after(trigger_ps - 1)));
      end
      write_edge = accept_edge + 22;
      wait (edge_count >= write_edge);
      write_ps = edge_ps[write_edge % EDGE_RING];
      join_edge = smp_edge_after(write_ps) + 2;
      wait (smp_edge_count >= join_edge);
      if (join_edge != apply_edge + word_join) begin
        fail($sformatf("%s: word joins at clk_smp edge %s, planned for %s", what,
                       edge_name(join_edge - apply_edge), edge_name(word_join)));
      end
      if (smp_edge_ps[(join_edge - 2) % EDGE_RING] - write_ps <= late_window_ps) begin
        fail($sformatf("%s: word written %.3f ns before the next clk_smp edge, inside the late-sample window",
                       what, (smp_edge_ps[(join_edge - 2) % EDGE_RING] - write_ps) / 1000.0));
      end
      if (late_allowed({what, ", write pointer"}, "u_output_fifo.u_write_pointer_sync", -1,
                       (write_ps - core_ps / 2) / 1000.0, (write_ps + core_ps / 2) / 1000.0)) begin
        fail($sformatf("%s: write pointer taken late, although it changed outside the late-sample window", what));
      end
    end

    // Confirm the request was sampled clear of the window
    wait (smp_edge_count >= apply_edge);
    $display("%0t ns: %s: W at %.3f ns, first clk_smp edge %.3f ns after S%s", $realtime, what,
             seen_write_ps / 1000.0, (smp_edge_ps[(apply_edge - 2) % EDGE_RING] - seen_start_ps) / 1000.0,
             word_join < 0 ? "" : $sformatf(", and %.3f ns after C", (smp_edge_ps[(join_edge - 2) % EDGE_RING]
                                                                       - write_ps) / 1000.0));
    if (smp_edge_ps[(apply_edge - 2) % EDGE_RING] - seen_start_ps <= late_window_ps) begin
      fail($sformatf("%s: transfer started %.3f ns before the next clk_smp edge, inside the late-sample window",
                     what, (smp_edge_ps[(apply_edge - 2) % EDGE_RING] - seen_start_ps) / 1000.0));
    end
    if (late_allowed({what, ", settings request"}, "u_regs.u_smp_settings_rx.u_req_sync", -1,
                     (seen_start_ps - 1) / 1000.0, (seen_start_ps + 1) / 1000.0)) begin
      fail($sformatf("%s: settings request taken late, although it changed outside the late-sample window", what));
    end
  endtask

  // Check the edge of the first start after the mark, relative to E. A negative offset expects none.
  task automatic expect_start_edge(input longint apply_edge, input int offset, input string what);
    longint rise_edge;
    wait (first_rise_ps > rise_mark_ps || smp_edge_count >= apply_edge + 40);
    #0.1;
    if (first_rise_ps <= rise_mark_ps) begin
      if (offset >= 0) begin
        fail($sformatf("%s: DAC stream not started by clk_smp edge E+40, expected %s", what, edge_name(offset)));
      end else begin
        $display("%0t ns: %s: stream idle through clk_smp edge E+40", $realtime, what);
      end
      return;
    end
    rise_edge = smp_edge_after(first_rise_ps - 1);
    if (smp_edge_ps[rise_edge % EDGE_RING] != first_rise_ps) begin
      fail($sformatf("%s: dac_valid rose at %.3f ns, between clk_smp edges", what, first_rise_ps / 1000.0));
    end else if (offset < 0) begin
      fail($sformatf("%s: DAC stream started at clk_smp edge %s, expected none", what,
                     edge_name(rise_edge - apply_edge)));
    end else if (rise_edge - apply_edge != offset) begin
      fail($sformatf("%s: DAC stream started at clk_smp edge %s, expected %s", what,
                     edge_name(rise_edge - apply_edge), edge_name(offset)));
    end else begin
      $display("%0t ns: %s: stream started at clk_smp edge %s", $realtime, what, edge_name(offset));
    end
  endtask

  // Let the stream drain, and check it gave every waiting word
  task automatic drain_waiting_words(input int waiting, input string what);
    wait_stream_idle();
    if (dac_seen - words_mark != waiting) begin
      fail($sformatf("%s: %0d DAC words before the stream stopped, %0d were waiting", what,
                     dac_seen - words_mark, waiting));
    end
  endtask

  task automatic test_threshold_change();
    longint apply_edge;
    int starts;
    string what;

    // Start from a reset with the return set held back
    rx_enable = 0;
    rx_loop = 0;
    rx_force_sos = 0;
    bring_up();
    $display("%0t ns: FIFO_THRESHOLD changed with words waiting", $realtime);
    if (!$value$plusargs("late_window_ps=%d", late_window_ps)) begin
      late_window_ps = 800;
    end
    dac_gap_check = 0;
    dac_drop_at_end = 0;
    dac_ready_percent = 100;
    rx_budget = 0;
    start_rx_set("mix", 6);
    dac_first_pending = 0;
    uf_expected = 0;
    uf_running = 0;
    uf_model_on = 1;
    starts = 0;

    // Raise 6 to 8 over 5 words, then add a sixth
    mark_threshold_case();
    offer_waiting_words(5, 5, 6);
    what = "threshold raised from 6 to 8 with 5 words waiting";
    timed_threshold_write(8, -1, what, apply_edge);
    expect_start_edge(apply_edge, -1, what);
    offer_waiting_words(1, 6, 8);

    // Lower 8 to 7 as a seventh word joins at E. The read side registers the new value at E + 1, so the
    // first start that can use it is at E + 2 (interface specification, DAC transport).
    what = "threshold lowered from 8 to 7 as a seventh word joins at E";
    timed_threshold_write(7, 0, what, apply_edge);
    expect_start_edge(apply_edge, 2, what);
    drain_waiting_words(7, what);
    starts++;

    // Raise 7 to 9 as a seventh word joins at E, which the old value still starts on at E + 1
    mark_threshold_case();
    offer_waiting_words(6, 6, 7);
    what = "threshold raised from 7 to 9 as a seventh word joins at E";
    timed_threshold_write(9, 0, what, apply_edge);
    expect_start_edge(apply_edge, 1, what);
    drain_waiting_words(7, what);
    starts++;

    // Lower 9 to 4 with 5 words waiting
    mark_threshold_case();
    offer_waiting_words(5, 5, 9);
    what = "threshold lowered from 9 to 4 with 5 words waiting";
    timed_threshold_write(4, -1, what, apply_edge);
    expect_start_edge(apply_edge, 2, what);
    drain_waiting_words(5, what);
    starts++;

    // Lower 4 to 0, which is taken as 1, with one word waiting
    mark_threshold_case();
    offer_waiting_words(1, 1, 4);
    what = "threshold lowered from 4 to 0 with 1 word waiting";
    timed_threshold_write(0, -1, what, apply_edge);
    expect_start_edge(apply_edge, 2, what);
    drain_waiting_words(1, what);
    starts++;

    // Count one underflow for each drained start, and no other
    if (uf_expected != starts) begin
      fail($sformatf("%0d underflows seen at the pins after %0d starts", uf_expected, starts));
    end
    expect_status_counter(UNDERFLOW_COUNT, 16'(starts), "UNDERFLOW_COUNT after the threshold changes");
    #150;
    expect_register(STATUS, 32'h1);
    uf_model_on = 0;
    rx_pause = 1;
    rx_budget = -1;
    $display("%0t ns: %0d stream starts after threshold changes, %0d DAC words checked", $realtime, starts,
             dac_pointer);
  endtask

  // Watchdog
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = name == "reset_sweep" ? 400000.0 : 150000.0;
    end
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running", test_name));
    finish_bench();
  end

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tests/cases/vectors/";
    end
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = 0;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941176;
    end
    fh_period = 2.56;
    smp_period = test_name == "capacity" ? 1.6 : 2.034505;
    cfg_period = 10.0;
    $timeformat(-9, 1, "", 8);
    void'($urandom(seed));
    tx_ready_percent = 100;
    dac_ready_percent = 100;
    rx_gap_percent = 0;
    counter_base = '{0, 0, 0, 0};
    entry_sent_base = 0;
    $display("%0t ns: run %s, seed %d, vectors from %s", $realtime, test_name, seed, vector_dir);
    case (test_name)
      "workload": test_workload();
      "capacity": test_capacity();
      "formats": test_formats();
      "backpressure": test_backpressure();
      "malformed": begin
        test_malformed();
        test_header_cut();
        test_prb_count_change();
      end
      "registers": begin
        test_registers();
        test_counter_reset();
        test_status_race();
      end
      "carrier": begin
        test_power_up();
        test_carrier();
        test_threshold_change();
        test_carrier_reset();
        test_settings();
      end
      "reset_alone": begin
        test_reset_alone();
        test_held_prb();
      end
      "reset_sweep": test_reset_sweep();
      "reset_together": test_reset_together();
      "reset_transfer": test_reset_transfer();
      "carrier_reset": test_carrier_reset();
      "header_cut": test_header_cut();
      "prb_count_change": test_prb_count_change();
      "counter_reset": test_counter_reset();
      "status_race": test_status_race();
      "held_prb": test_held_prb();
      "power_up": test_power_up();
      "settings": test_settings();
      "threshold_change": test_threshold_change();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
