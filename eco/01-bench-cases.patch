Release 1.1, bench. Four cases written from the documents, each also a run of
its own: test=counter_reset (in test=registers), test=header_cut (in
test=malformed), test=held_prb (in both test=reset_alone runs) and
test=power_up (in test=carrier). The check after a core reset is narrowed to
the entries that the reset may take.

diff --git a/tb/tb_blowhole_duc.sv b/tb/tb_blowhole_duc.sv
index b29bd65..a750cc8 100644
--- a/tb/tb_blowhole_duc.sv
+++ b/tb/tb_blowhole_duc.sv
@@ -395,6 +395,9 @@ module tb_blowhole_duc;
   logic tx_held = 0;
   logic [140:0] tx_held_word = 0;
   int tx_carrier_order [$];
+  real tx_entry_start [2][0:DEPTH / 3];
+  int tx_lose_below [2] = '{0, 0};
+  int tx_keep_limit [2] = '{0, 0};
 
   localparam int RESYNC_NONE = 0;
   localparam int RESYNC_FH = 1;
@@ -449,10 +452,16 @@ module tb_blowhole_duc;
       if (kind == RESYNC_FH && fh_tlast_after_reset >= 0 && beat_index > fh_tlast_after_reset) begin
         return p;
       end
-      // Entries from beats taken in the closing window may be kept or lost
-      if (kind == RESYNC_CORE && beat_index < fh_next && fh_accept_time[beat_index] > core_fall_time
-          && (fh_accept_time[beat_index] > core_rise_time || tx_matches(tx_queue[carrier][p], 1))) begin
-        return p;
+      // A core reset takes the entries written before it and nothing else. Entries from a beat taken
+      // after the release, or beyond the room of the entry buffer, were not written and must follow.
+      if (kind == RESYNC_CORE) begin
+        if (p / 3 < tx_lose_below[carrier]) begin
+          continue;
+        end
+        if (tx_matches(tx_queue[carrier][p], 1) || p / 3 >= tx_keep_limit[carrier]
+            || (beat_index < fh_next && fh_accept_time[beat_index] > core_rise_time)) begin
+          return p;
+        end
       end
       if (kind == RESYNC_SKIP && tx_matches(tx_queue[carrier][p], 1)) begin
         return p;
@@ -461,6 +470,23 @@ module tb_blowhole_duc;
     return -1;
   endfunction
 
+  function automatic int tx_find_match(input int carrier);
+    for (int p = tx_pointer[carrier]; p < tx_queue[carrier].size(); p++) begin
+      if (tx_mem[tx_queue[carrier][p]][138:137] == 0 && tx_matches(tx_queue[carrier][p], 1)) begin
+        return p;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Move a carrier's pointer past entries that will not come, which leave the entry buffer now
+  task automatic tx_move_pointer(input int carrier, input int position);
+    for (int entry = (tx_pointer[carrier] + 2) / 3; entry < position / 3; entry++) begin
+      tx_entry_start[carrier][entry] = $realtime;
+    end
+    tx_pointer[carrier] = position;
+  endtask
+
   task automatic tx_check();
     int carrier;
     int index;
@@ -526,6 +552,25 @@ module tb_blowhole_duc;
           tx_seen++;
           return;
         end
+
+        // Report a core reset that took too much or too little, then pick up the stream where it goes on
+        if (tx_resync[carrier] == RESYNC_CORE && !tx_matches(tx_queue[carrier][position], 1)) begin
+          int found;
+          found = tx_find_match(carrier);
+          if (found >= 0 && found / 3 < tx_lose_below[carrier]) begin
+            fail($sformatf("IFFT carrier %0d after rst_core_n sends prb %0d (entry %0d), which was written before the reset and must be lost with the entry buffer",
+                           carrier, ifft_tx_prb, found / 3));
+          end else begin
+            fail($sformatf("IFFT carrier %0d after rst_core_n starts with prb %0d, expected prb %0d (entry %0d): only entries %0d to %0d can have been in the entry buffer or after it",
+                           carrier, ifft_tx_prb, tx_mem[tx_queue[carrier][position]][136:128], position / 3,
+                           (tx_pointer[carrier] + 2) / 3, position / 3 - 1));
+          end
+          if (found < 0) begin
+            tx_seen++;
+            return;
+          end
+          position = found;
+        end
         begin
           int beat_index;
           beat_index = int'(tx_mem[tx_queue[carrier][position]][159:144]);
@@ -533,7 +578,7 @@ module tb_blowhole_duc;
                    $realtime, carrier, tx_mem[tx_queue[carrier][position]][136:128], position / 3,
                    beat_index, fh_accept_time[beat_index], (position - tx_pointer[carrier]) / 3);
         end
-        tx_pointer[carrier] = position;
+        tx_move_pointer(carrier, position);
         if (tx_resync[carrier] == RESYNC_FH) begin
           tx_fh_new_seen = 1;
         end
@@ -556,7 +601,7 @@ module tb_blowhole_duc;
         $display("%0t ns: carrier %0d skips to prb %0d, %0d entries lost while the map was at defaults",
                  $realtime, carrier, tx_mem[tx_queue[carrier][position]][136:128],
                  (position - tx_pointer[carrier]) / 3);
-        tx_pointer[carrier] = position;
+        tx_move_pointer(carrier, position);
         any_sos = 1;
       end
     end
@@ -571,6 +616,9 @@ module tb_blowhole_duc;
       fail($sformatf("IFFT transfer %0d of carrier %0d: %s%s", tx_pointer[carrier], carrier,
                      tx_describe(index), tx_force_sos[carrier] ? " (sos 1 after reset)" : ""));
     end
+    if (ifft_tx_group == 0) begin
+      tx_entry_start[carrier][tx_pointer[carrier] / 3] = $realtime;
+    end
     if (ifft_tx_group == 2) begin
       tx_force_sos[carrier] = 0;
     end
@@ -634,6 +682,7 @@ module tb_blowhole_duc;
   bit dac_steady_mode = 0;
   bit dac_step_mode = 0;
   int dac_step_seen = 0;
+  int dac_step_zeros = 0;
   logic [63:0] dac_steady_word = 0;
   int dac_steady_seen = 0;
   logic dac_held = 0;
@@ -723,6 +772,7 @@ module tb_blowhole_duc;
     // Zero words until a carrier starts in mid-traffic, then its response from a cleared start
     if (dac_step_mode) begin
       if (dac_step_seen == 0 && word == 0) begin
+        dac_step_zeros++;
         return;
       end
       expected = dac_mem[dac_step_seen < dac_total ? dac_step_seen + 1 : dac_total];
@@ -1604,7 +1654,60 @@ module tb_blowhole_duc;
     pulse_reset(4'b0001, RESET_NS);
   endtask
 
-  task automatic reset_core_alone();
+  // Bound what a core reset may take from each carrier's stream, at the fall of rst_core_n
+  task automatic core_reset_bounds();
+    real early;
+    int started [2];
+    int gone [2];
+    int written [2];
+    bit fresh [2];
+
+    // Take a PRB whose bytes and room were there 20 clk_fh cycles before the fall as written. The ingress
+    // latency is not specified, and 20 cycles leave a wide margin over the few that the pipeline needs.
+    early = $realtime - 20.0 * fh_period;
+    for (int c = 0; c < 2; c++) begin
+      fresh[c] = 0;
+      started[c] = (tx_pointer[c] + 2) / 3;
+      if (tx_resync[c] == RESYNC_CORE) begin
+        tx_keep_limit[c] += 3 + 128;
+      end else if (tx_resync[c] != RESYNC_NONE || $realtime < tx_skip_until) begin
+        tx_lose_below[c] = 0;
+        tx_keep_limit[c] = 1 << 30;
+      end else begin
+        // Read ahead by at most three entries, and at most 128 in the buffer
+        fresh[c] = 1;
+        tx_keep_limit[c] = started[c] + 3 + 128;
+        gone[c] = started[c];
+        while (gone[c] > 0 && tx_entry_start[c][gone[c] - 1] > early) begin
+          gone[c]--;
+        end
+      end
+    end
+
+    // Walk in write order while each entry was certainly written. A full carrier stalls both, so the
+    // walk needs the room of both.
+    written = '{0, 0};
+    for (int t = 1; t <= tx_total && fresh[0] && fresh[1]; t += 3) begin
+      int carrier;
+      int beat_index;
+      carrier = tx_mem[t][140];
+      beat_index = int'(tx_mem[t][159:144]);
+      if (beat_index >= fh_next || fh_accept_time[beat_index] > early || written[carrier] >= gone[carrier] + 128) begin
+        break;
+      end
+      written[carrier]++;
+    end
+    for (int c = 0; c < 2; c++) begin
+      if (fresh[c]) begin
+        tx_lose_below[c] = written[c] > started[c] ? written[c] : started[c];
+        $display("%0t ns: carrier %0d sent %0d entries, and goes on after rst_core_n at entry %0d to %0d", $realtime,
+                 c, started[c], tx_lose_below[c], tx_keep_limit[c]);
+      end
+    end
+  endtask
+
+  task automatic reset_core_alone(input real length = RESET_NS);
+    core_reset_bounds();
     rst_core_n = 0;
     core_fall_time = $realtime;
     tx_resync[0] = RESYNC_CORE;
@@ -1621,7 +1724,7 @@ module tb_blowhole_duc;
       end
     join_none
     rx_next = 0;
-    #(RESET_NS);
+    #(length);
     rst_core_n = 1;
     core_rise_time = $realtime;
     dac_first_pending = 0;
@@ -2193,6 +2296,407 @@ module tb_blowhole_duc;
     end
   endtask
 
+  // Fronthaul beats built in the bench, for packets that write no entry
+  typedef logic [7:0] byte_list [$];
+
+  task automatic start_custom_beats(input string name);
+    fh_set = name;
+    fh_enable = 0;
+    fh_mem[0] = 0;
+    tx_mem[0] = 0;
+    fh_reset_driver();
+    tx_reset_checker();
+    fh_enable = 1;
+  endtask
+
+  // Append a packet to the beats on offer and wait until the port has taken it
+  task automatic send_packet(input byte_list bytes, input int user_beat = -1);
+    for (int offset = 0; offset < bytes.size() || offset == 0; offset += 8) begin
+      logic [63:0] data;
+      logic [7:0] keep;
+      logic last;
+      data = 0;
+      keep = 0;
+      for (int b = 0; b < 8 && offset + b < bytes.size(); b++) begin
+        data[8 * b +: 8] = bytes[offset + b];
+        keep[b] = 1;
+      end
+      last = offset + 8 >= bytes.size();
+      fh_mem[fh_total + 1] = {6'b0, logic'(offset / 8 == user_beat), last, keep, data};
+      fh_total++;
+    end
+    wait (fh_next >= fh_total);
+  endtask
+
+  function automatic byte_list common_header(input logic [15:0] pcid, input logic [3:0] revision = 1);
+    byte_list bytes;
+    bytes = '{{revision, 4'h0}, 8'h00, 8'h00, 8'h00, pcid[15:8], pcid[7:0], 8'h00, 8'h00, 8'h90, 8'h00, 8'h00,
+              8'h00};
+    return bytes;
+  endfunction
+
+  // One BFP8 section and the first bytes of its PRBs, 25 bytes each
+  function automatic byte_list bfp8_packet(input logic [15:0] pcid, input int start, input int number,
+                                           input int prb_bytes, input logic [3:0] revision = 1);
+    byte_list bytes;
+    logic [31:0] word;
+    bytes = common_header(pcid, revision);
+    word = (32'(start) << 8) | 32'(number);
+    bytes.push_back(word[31:24]);
+    bytes.push_back(word[23:16]);
+    bytes.push_back(word[15:8]);
+    bytes.push_back(word[7:0]);
+    bytes.push_back(8'h81);
+    bytes.push_back(8'h00);
+    for (int i = 0; i < prb_bytes; i++) begin
+      bytes.push_back(8'($urandom));
+    end
+    return bytes;
+  endfunction
+
+  // Read the four fronthaul counters once the snapshots have caught up
+  task automatic expect_fh_counters(input logic [15:0] expected [4], input string what);
+    string names [4];
+    names = '{"PRB_WRITTEN", "PRB_DROPPED", "PRB_DISCARDED", "PACKET_DROPPED"};
+    #300;
+    for (int c = 0; c < 4; c++) begin
+      logic [31:0] value;
+      cfg_read_register(PRB_WRITTEN + c, value);
+      if (value !== {16'h0, expected[c]}) begin
+        fail($sformatf("%s read %0d after %s, expected %0d", names[c], value, what, expected[c]));
+      end
+    end
+  endtask
+
+  // Packets cut inside the common header count in nothing, unless tuser marks them
+  task automatic test_header_cut();
+    byte_list header;
+    byte_list flush;
+    byte_list empty;
+    logic [15:0] expected [4];
+    bring_up();
+    start_custom_beats("header cuts");
+    tx_ready_percent = 100;
+    expected = '{0, 0, 0, 0};
+    $display("%0t ns: packets cut inside the common header", $realtime);
+
+    // Let the ingress leave its discard after reset
+    flush = '{8'hDE, 8'hAD, 8'hBE, 8'hEF};
+    send_packet(flush);
+    expect_fh_counters(expected, "the discard after reset");
+
+    // Cut at 8, 10, 0, 11 and 1 bytes, each a valid header up to the cut
+    header = common_header(16'h0000);
+    send_packet(header[0:7]);
+    expect_fh_counters(expected, "an 8-byte packet cut inside its common header");
+    send_packet(header[0:9]);
+    expect_fh_counters(expected, "a 10-byte packet cut inside its common header");
+    send_packet(empty);
+    expect_fh_counters(expected, "a lone tlast beat with tkeep 0x00");
+    send_packet(header[0:10]);
+    expect_fh_counters(expected, "an 11-byte packet cut inside its common header");
+    send_packet(header[0:0]);
+    expect_fh_counters(expected, "a 1-byte packet");
+
+    // A whole packet after the cuts still parses: two PRBs past prb_count
+    send_packet(bfp8_packet(16'h0000, 300, 2, 50));
+    expected[1] += 2;
+    expect_fh_counters(expected, "a packet of two PRBs past prb_count after the cuts");
+
+    // With tuser in the header the packet is dropped and counted
+    send_packet(header[0:9], 1);
+    expected[3] += 1;
+    expect_fh_counters(expected, "a 10-byte packet with tuser on its tlast beat");
+    send_packet(header[0:7], 0);
+    expected[3] += 1;
+    expect_fh_counters(expected, "an 8-byte packet with tuser and tlast on its one beat");
+    send_packet(header, 0);
+    expected[3] += 1;
+    expect_fh_counters(expected, "a 12-byte packet with tuser on its first beat");
+    fh_enable = 0;
+  endtask
+
+  function automatic bit pin_low(input logic [3:0] which);
+    return (which[0] && !rst_fh_n) || (which[1] && !rst_core_n) || (which[2] && !rst_smp_n);
+  endfunction
+
+  // Hold a reset pin low for 200 ns and read status from the fourth clk_cfg edge after the fall on
+  task automatic read_during_reset(input logic [3:0] which, input string pin, input logic [7:0] address [$],
+                                   input string names [$], input logic [31:0] expected [$],
+                                   input logic [31:0] mask [$]);
+    int reads [$];
+    foreach (address[i]) begin
+      reads.push_back(0);
+    end
+    fork
+      pulse_reset(which, 200.0);
+      begin
+        repeat (4) @(posedge clk_cfg);
+        while (pin_low(which)) begin
+          foreach (address[i]) begin
+            logic [31:0] value;
+            if (pin_low(which)) begin
+              cfg_read_register(address[i], value);
+              if (pin_low(which)) begin
+                reads[i]++;
+                if ((value & mask[i]) !== (expected[i] & mask[i])) begin
+                  fail($sformatf("%s read 0x%0x while %s was low, expected 0x%0x from the last snapshot before the reset",
+                                 names[i], value & mask[i], pin, expected[i] & mask[i]));
+                end
+              end
+            end
+          end
+        end
+      end
+    join
+    foreach (address[i]) begin
+      if (reads[i] == 0) begin
+        fail($sformatf("%s was not read while %s was low", names[i], pin));
+      end
+      $display("%0t ns: %s read %0d times while %s was low", $realtime, names[i], reads[i], pin);
+    end
+  endtask
+
+  // Counters read during the reset of their domain keep the last value from before it
+  task automatic test_counter_reset();
+    logic [31:0] value;
+    logic [31:0] fh_values [$];
+    logic [31:0] status;
+    logic [31:0] underflows;
+    real accepted;
+    logic [7:0] address [$];
+    string names [$];
+    logic [31:0] expected [$];
+    logic [31:0] mask [$];
+    test_mode = 0;
+    bring_up();
+    counter_base = '{0, 0, 0, 0};
+    entry_sent_base = 0;
+    rx_pause = 1;
+
+    // Fronthaul counters, all four above zero
+    $display("%0t ns: fronthaul counters during rst_fh_n", $realtime);
+    load_fh_set("lastwrite");
+    program_fh();
+    tx_ready_percent = 100;
+    run_fh_set();
+    wait_tx_done(20000);
+
+    // A PRB cut by tlast and a packet of a wrong revision
+    send_packet(bfp8_packet(16'h0123, 10, 1, 11));
+    send_packet(bfp8_packet(16'h0123, 10, 1, 25, 2));
+    for (int c = 0; c < 4; c++) begin
+      fh_values.push_back(32'(16'(counter_mem[1][16 * c +: 16] + (c >= 2 ? 1 : 0))));
+    end
+    #300;
+    for (int c = 0; c < 4; c++) begin
+      expect_register(PRB_WRITTEN + c, fh_values[c]);
+    end
+    address = '{PRB_WRITTEN, PRB_DROPPED, PRB_DISCARDED, PACKET_DROPPED};
+    names = '{"PRB_WRITTEN", "PRB_DROPPED", "PRB_DISCARDED", "PACKET_DROPPED"};
+    mask = '{32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
+    read_during_reset(4'b0001, "rst_fh_n", address, names, fh_values, mask);
+    wait_settings(3'b111);
+    for (int c = 0; c < 4; c++) begin
+      expect_status_counter(PRB_WRITTEN + c, 0, "fronthaul counter after rst_fh_n");
+    end
+
+    // ENTRY_SENT and STATUS.overflow, with the stream idle so that STATUS.running stays 0
+    $display("%0t ns: core status during rst_core_n", $realtime);
+    check_entry_sent();
+    cfg_read_register(STATUS, status);
+    address = '{ENTRY_SENT, STATUS};
+    names = '{"ENTRY_SENT", "STATUS"};
+    expected = '{32'(tx_total / 3), status};
+    mask = '{32'hFFFF, 32'h3};
+    read_during_reset(4'b0010, "rst_core_n", address, names, expected, mask);
+    wait_settings(3'b111);
+    expect_status_counter(ENTRY_SENT, 0, "ENTRY_SENT after rst_core_n");
+
+    // One underflow at threshold 1, then a sustained stream that runs into rst_smp_n
+    $display("%0t ns: DAC status during rst_smp_n", $realtime);
+    rx_budget = 0;
+    start_rx_set("mix", 1);
+    #300;
+    uf_expected = 0;
+    uf_running = 0;
+    uf_model_on = 1;
+    offer_burst(2 + $urandom_range(2), accepted);
+    #200;
+    wait_stream_idle();
+    rx_budget = -1;
+    #1500;
+    uf_model_on = 0;
+    cfg_read_register(UNDERFLOW_COUNT, underflows);
+    cfg_read_register(STATUS, status);
+    if (underflows != uf_expected || uf_expected == 0 || status[2:0] !== 3'b101) begin
+      fail($sformatf("UNDERFLOW_COUNT %0d and STATUS 0x%0x before rst_smp_n, expected %0d underflows and 0x5",
+                     underflows, status, uf_expected));
+    end
+    dac_wait_smp = 1;
+    rx_wait_after_smp = 1;
+    address = '{UNDERFLOW_COUNT, STATUS};
+    names = '{"UNDERFLOW_COUNT", "STATUS"};
+    expected = '{underflows, status};
+    mask = '{32'hFFFF, 32'h7};
+    read_during_reset(4'b0100, "rst_smp_n", address, names, expected, mask);
+    wait_settings(3'b111);
+    expect_status_counter(UNDERFLOW_COUNT, 0, "UNDERFLOW_COUNT after rst_smp_n");
+    for (int polls = 0; polls < 8; polls++) begin
+      #50;
+      cfg_read_register(STATUS, status);
+      if (!status[0]) begin
+        break;
+      end
+    end
+    if (status[0]) begin
+      fail($sformatf("STATUS 0x%0x after rst_smp_n still shows an underflow", status));
+    end
+    empty_output_fifo();
+  endtask
+
+  // A PRB that waits for room when rst_core_n falls is written after the notice, with sos
+  task automatic test_held_prb();
+    logic [31:0] value;
+    logic [31:0] previous;
+    int written;
+    int entries;
+    int held;
+    bring_up();
+    rx_pause = 1;
+    load_fh_set("traffic");
+
+    // Map carrier 1 to an eAxC that no packet carries, so that carrier 0 fills alone
+    tx_queue[1].delete();
+    entries = tx_queue[0].size() / 3;
+    apply_cfg(fh_cfg_mem);
+    cfg_write_register(EAXC_MAP, 32'h0789_0123);
+    wait_settings(3'b001);
+
+    // Fill carrier 0 with the IFFT port stalled until the ingress waits for room
+    tx_ready_percent = 0;
+    fh_enable = 1;
+    previous = 0;
+    for (int polls = 0; polls < 60; polls++) begin
+      #200;
+      cfg_read_register(PRB_WRITTEN, value);
+      if (value == previous && value >= 128 && !fh_tready) begin
+        break;
+      end
+      previous = value;
+    end
+    written = value;
+    if (value != previous || fh_tready || fh_next >= fh_total) begin
+      fail($sformatf("carrier 0 never filled: PRB_WRITTEN %0d, fh_tready %0d, beat %0d of %0d", value,
+                     fh_tready, fh_next, fh_total));
+      return;
+    end
+    if (written < 128 || written > 128 + 3) begin
+      fail($sformatf("PRB_WRITTEN %0d with the IFFT port stalled, expected 128 entries and at most 3 read ahead",
+                     written));
+    end
+    if (written >= entries) begin
+      fail($sformatf("no carrier 0 entry left after %0d written", written));
+      return;
+    end
+    held = tx_mem[tx_queue[0][3 * written]][136:128];
+    $display("%0t ns: carrier 0 full at PRB_WRITTEN %0d, prb %0d (entry %0d) waits in the ingress", $realtime,
+             written, held, written);
+
+    // Every entry written so far goes with the reset, and the waiting PRB comes first after it
+    fork
+      reset_core_alone(100.0);
+      begin
+        #0.01;
+        tx_lose_below[0] = written;
+        tx_keep_limit[0] = written;
+        $display("%0t ns: carrier 0 must go on after rst_core_n at entry %0d, prb %0d with sos 1", $realtime, written,
+                 held);
+      end
+    join
+    wait_settings(3'b111);
+    tx_ready_percent = 100;
+    wait_tx_done(40000);
+    #300;
+    cfg_read_register(PRB_WRITTEN, value);
+    if (value != entries) begin
+      fail($sformatf("PRB_WRITTEN read %0d, expected %0d, one for each carrier 0 PRB", value, entries));
+    end
+    cfg_read_register(ENTRY_SENT, value);
+    if (value != entries - written) begin
+      fail($sformatf("ENTRY_SENT read %0d after rst_core_n, expected %0d, every carrier 0 entry from the held prb %0d on",
+                     value, entries - written, held));
+    end
+    fh_enable = 0;
+  endtask
+
+  // Carrier 0 enabled by the first settings after power-up, with both streams running from the start
+  task automatic test_power_up();
+    guards_on = 0;
+    load_fh_set("traffic");
+    load_rx_set("unity0");
+
+    // Clear the exponents, because exponent 3 against RENORM_REF 3 equals exponent 0 against the default
+    // reference, which leaves CONTROL as the only core setting to write
+    for (int i = 1; i <= rx_total; i++) begin
+      rx_mem[i][67:64] = 0;
+    end
+    #(20 + $urandom_range(20));
+    $display("%0t ns: power-up, carrier 0 enabled with traffic running", $realtime);
+    rst_fh_n = 0;
+    rst_core_n = 0;
+    rst_smp_n = 0;
+    rst_cfg_n = 0;
+    guards_on = 1;
+    #(RESET_NS);
+
+    // Offer both streams at the release, and enable carrier 0 by the first write
+    tx_skip_until = 1.0e9;
+    tx_ready_percent = 100;
+    dac_ready_percent = 100;
+    dac_step_seen = 0;
+    dac_step_zeros = 0;
+    dac_step_mode = 1;
+    rx_next = 0;
+    rx_loop = 1;
+    rx_force_sos = 1;
+    rx_enable = 1;
+    rx_pause = 0;
+    fh_enable = 1;
+    rst_fh_n = 1;
+    rst_core_n = 1;
+    rst_smp_n = 1;
+    rst_cfg_n = 1;
+    cfg_write_register(CONTROL, 1);
+    apply_cfg(fh_cfg_mem);
+    wait_settings(3'b111);
+
+    // Packets ahead of the eAxC map may go missing
+    tx_skip_until = $realtime + 1000.0;
+    wait_tx_done(40000);
+    #300;
+    expect_register(PRB_WRITTEN, tx_seen / 3);
+    expect_register(ENTRY_SENT, tx_seen / 3);
+    $display("%0t ns: carrier 0 started after power-up behind %0d zero words, %0d IFFT transfers and %0d DAC words checked",
+             $realtime, dac_step_zeros, tx_seen, dac_step_seen);
+    if (dac_step_seen < 200) begin
+      fail($sformatf("only %0d DAC words after carrier 0 started at power-up", dac_step_seen));
+    end
+
+    // Words of transfers from before the enable show that the return traffic was already running
+    if (dac_step_zeros == 0) begin
+      fail("no zero word ahead of carrier 0, so no return traffic ran before the enable");
+    end
+
+    // Stop both streams for the next run
+    fh_enable = 0;
+    empty_output_fifo();
+    dac_step_mode = 0;
+    rx_loop = 0;
+    rx_force_sos = 0;
+    tx_skip_until = 0;
+  endtask
+
   // Watchdog
   initial begin
     string name;
@@ -2240,17 +2744,31 @@ module tb_blowhole_duc;
       "capacity": test_capacity();
       "formats": test_formats();
       "backpressure": test_backpressure();
-      "malformed": test_malformed();
-      "registers": test_registers();
+      "malformed": begin
+        test_malformed();
+        test_header_cut();
+      end
+      "registers": begin
+        test_registers();
+        test_counter_reset();
+      end
       "carrier": begin
+        test_power_up();
         test_carrier();
         test_carrier_reset();
       end
-      "reset_alone": test_reset_alone();
+      "reset_alone": begin
+        test_reset_alone();
+        test_held_prb();
+      end
       "reset_sweep": test_reset_sweep();
       "reset_together": test_reset_together();
       "reset_transfer": test_reset_transfer();
       "carrier_reset": test_carrier_reset();
+      "header_cut": test_header_cut();
+      "counter_reset": test_counter_reset();
+      "held_prb": test_held_prb();
+      "power_up": test_power_up();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_bench();
