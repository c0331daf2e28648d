diff -ru a/tb/flrx_tb.sv b/tb/flrx_tb.sv
--- a/tb/flrx_tb.sv	2026-12-23 12:31:38.316850872 +0000
+++ b/tb/flrx_tb.sv	2026-12-23 13:43:23.425512859 +0000
@@ -1867,6 +1867,8 @@
     wait_lock(4 * 16 * frame_slots, "copyout relock");
 
     // rec reset while the next codeword is being copied behind a stalled packet
+    // The first beat of the stalled packet is presented, so that packet is lost
+    // with the one being copied, and LOST rises by two.
     stall_request = 1'b1;
     stall_beat = 0;
     start = core_cycles;
@@ -1886,8 +1888,9 @@
     stalled = 1'b0;
     wait_core(40);
     read_count(ADDR_LOST, new_count);
-    if (new_count != old_count + 1)
-      miss($sformatf("copyout: LOST went from %0d to %0d on a rec reset during copy-out", old_count, new_count));
+    if (new_count != old_count + 2)
+      miss($sformatf("copyout: LOST went from %0d to %0d on a rec reset during copy-out, expected %0d",
+                     old_count, new_count, old_count + 2));
     wait_packets(1, 200000, "after rec reset during copy-out");
 
     check_irq("copyout");
@@ -2169,6 +2172,7 @@
   int     event_held_slot [EVENT_LIMIT];
   real    event_offset [EVENT_LIMIT];
   int     lost_delta [EVENT_LIMIT];
+  int     event_cuts [EVENT_LIMIT];
   int     gaps_expected = 0;
   int     lost_expected = 0;
   realtime last_rise [4];
@@ -2347,8 +2351,8 @@
       miss($sformatf("%s %s: GAPS reads %0d, expected %0d", test, text, gaps, gaps_expected));
     if (event_domain[last_event] == REC) begin
       lost_delta[last_event] = lost - lost_expected;
-      if (lost < lost_expected || lost > lost_expected + 1)
-        miss($sformatf("%s %s: LOST went from %0d to %0d, a rec reset abandons one packet at most",
+      if (lost < lost_expected || lost > lost_expected + 3)
+        miss($sformatf("%s %s: LOST went from %0d to %0d, a rec reset loses three packets at most",
                        test, text, lost_expected, lost));
       lost_expected = lost;
     end
@@ -2434,6 +2438,7 @@
     stop_reset_phase(REC, 20, round, fraction, 1'b1);
     for (int p = 0; p < expected_total; p++)
       cuts_before -= packet_cut[p];
+    event_cuts[index] = -cuts_before;
     if (cut_packet && cuts_before == 0)
       miss($sformatf("stopreset8 rec round %0d: no packet was cut", round + 1));
     end_round_group(index, index, began, $sformatf("rec round %0d", round + 1));
@@ -2665,18 +2670,18 @@
 
     account_packets8("stopreset8", delivered, cut, lost);
 
-    // a packet counted in LOST was being copied when its rec reset fell, so it was lost under that rule
+    // LOST counts the packet cut on the port and every packet that the round lost from the stream FIFO
     for (int e = 0; e < events; e++)
       if (event_domain[e] == REC) begin
         value = 0;
         for (int p = 0; p < expected_total; p++)
           if (!packet_whole[p] && !packet_cut[p] && rule_event(p) == e)
             value++;
-        $display("stopreset8 rec round %0d: LOST rose by %0d, %0d packets lost under its rule", event_round[e] + 1,
-                 lost_delta[e], value);
-        if (lost_delta[e] > value)
-          miss($sformatf("stopreset8 rec round %0d: LOST rose by %0d, but only %0d packets were lost under its rule",
-                         event_round[e] + 1, lost_delta[e], value));
+        $display("stopreset8 rec round %0d: LOST rose by %0d, %0d packets cut and %0d lost under its rule",
+                 event_round[e] + 1, lost_delta[e], event_cuts[e], value);
+        if (lost_delta[e] != event_cuts[e] + value)
+          miss($sformatf("stopreset8 rec round %0d: LOST rose by %0d, but %0d packets were cut and %0d lost under its rule",
+                         event_round[e] + 1, lost_delta[e], event_cuts[e], value));
       end
 
     $display("stopreset8: %0d packets expected, %0d delivered whole and compared with the model, %0d differed, %0d cut, %0d lost",
@@ -3075,6 +3080,454 @@
     check_irq(test);
   endtask
 
+  // rec resets at the eight-channel load of stopreset8, each with LOST checked exactly
+  localparam int REC_LOST_CYCLES = 340000;
+  localparam int REC_LOST_RESETS = 11;
+  localparam int REC_LOST_SETTLE = 600;
+  localparam real REC_LOST_QUIET_NS = 240.0;
+  localparam real PHASE_A_NS = 1.5;
+  localparam real PHASE_B_NS = 10.5;
+
+  localparam int WHOLE_BEHIND = 0;
+  localparam int WHOLE_IDLE = 1;
+  localparam int COPY_BEHIND = 2;
+  localparam int EARLY_CUT = 3;
+  localparam int LAST_BEAT = 4;
+  localparam int TWO_BEHIND = 5;
+
+  // packets started and finished on the port
+  int      lasts_taken = 0;
+  int      packets_started = 0;
+  bit      port_busy = 1'b0;
+  longint  started_cycle = 0;
+  realtime beat_taken_at = 0.0;
+
+  always @(posedge rec_clk) begin
+    if (rec_rst_n !== 1'b1)
+      port_busy = 1'b0;
+    else if (m_axis_tvalid === 1'b1) begin
+      if (!port_busy) begin
+        packets_started++;
+        started_cycle = core_cycles;
+        port_busy = 1'b1;
+      end
+      if (m_axis_tready === 1'b1) begin
+        beat_taken_at = $realtime;
+        if (m_axis_tlast === 1'b1) begin
+          lasts_taken++;
+          port_busy = 1'b0;
+        end
+      end
+    end
+  end
+
+  int     decoded_seen = 0;
+  longint decoded_seen_cycle = 0;
+  longint decoded_rise_earliest = 0;
+  longint decoded_read_start = 0;
+
+  // A rise is seen at the end of the read that returns it, and happened after the start of the
+  // read before, so the two bound it from either side.
+  task automatic read_decoded(output int value);
+    longint start;
+    start = core_cycles;
+    read_count(ADDR_DECODED, value);
+    if (value != decoded_seen) begin
+      decoded_seen = value;
+      decoded_seen_cycle = core_cycles;
+      decoded_rise_earliest = decoded_read_start;
+    end
+    decoded_read_start = start;
+  endtask
+
+  task automatic wait_decoded(input int above, input int limit_cycles, output bit seen);
+    int value;
+    longint start;
+    start = core_cycles;
+    read_decoded(value);
+    while (value <= above && core_cycles - start < limit_cycles)
+      read_decoded(value);
+    seen = value > above;
+  endtask
+
+  function automatic int find_packet(input logic [2:0] chan, input logic [7:0] sequence_low);
+    for (int k = next_packet[chan]; k < channel_expected[chan] && k < CHANNEL_PACKET_LIMIT; k++)
+      if (expected_mem[1 + 14 * channel_packets[chan][k]][23:16] == sequence_low)
+        return channel_packets[chan][k];
+    return -1;
+  endfunction
+
+  string   scenario_name [6];
+  int      resets_done = 0;
+  int      cuts_total = 0;
+  int      flushed_total = 0;
+  int      latency_max = 0;
+  int      latency_count = 0;
+  real     quiet_min_ns = 0.0;
+  real     edge_min_ns = 0.0;
+  longint  settle_min = 0;
+  int      cut_reset [PACKET_LIMIT];
+  int      cut_beats [PACKET_LIMIT];
+  int      resets_exact = 0;
+
+  function automatic bit scenario_reached(input int kind, input bit on_port, input int port_beat, input int waiting,
+                                          input bit stopped);
+    case (kind)
+      WHOLE_BEHIND: return on_port && port_beat >= 10 && waiting == 1 && !stopped;
+      WHOLE_IDLE: return !on_port && waiting == 1 && stopped;
+      COPY_BEHIND: return on_port && port_beat <= 9 && waiting == 1 && !stopped;
+      EARLY_CUT: return on_port && port_beat <= 4 && waiting == 0 && !stopped;
+      LAST_BEAT: return on_port && port_beat == 13 && waiting == 0 && !stopped;
+      default: return on_port && port_beat >= 10 && waiting == 2 && !stopped;
+    endcase
+  endfunction
+
+  // The fall is placed phase_ns after a core_clk edge and at least 1 ns from a rec_clk edge. LOST
+  // is read from the 10th core_clk edge after it, and again once the rec side runs.
+  task automatic rec_lost_reset(input int kind, input string phase, input real phase_ns);
+    int     index;
+    int     lost_before;
+    int     lost_read;
+    int     lost_later;
+    int     decoded_before;
+    int     decoded_after;
+    int     taken;
+    int     lasts;
+    int     port_beat;
+    int     waiting;
+    int     expected;
+    int     packet;
+    bit     on_port;
+    bit     presented;
+    bit     stopped;
+    real    core_offset;
+    real    rec_offset;
+    real    quiet_ns;
+    longint settle;
+    longint fall_cycle;
+    int     fall_slot;
+    string  port;
+    index = resets_done;
+    resets_done++;
+
+    read_count(ADDR_LOST, lost_before);
+    read_decoded(decoded_before);
+    for (int tries = 0; tries < 8; tries++) begin
+      @(posedge core_clk);
+      #(phase_ns);
+      rec_offset = $realtime - last_rise[REC];
+      if (rec_offset >= 1.0 && period_of(REC) - rec_offset >= 1.0)
+        break;
+    end
+    core_offset = $realtime - last_rise[CORE];
+
+    presented = m_axis_tvalid === 1'b1;
+    taken = rx_beat;
+    port_beat = presented ? taken + 1 : taken;
+    on_port = presented || taken > 0;
+    stopped = rec_stop_ack === 1'b1;
+    lasts = lasts_taken;
+    quiet_ns = $realtime - beat_taken_at;
+    settle = core_cycles - decoded_seen_cycle;
+    packet = -1;
+    if (taken > 0)
+      packet = find_packet(rx_tid, rx_words[0][15:8]);
+    else if (presented)
+      packet = find_packet(m_axis_tid, m_axis_tdata[15:8]);
+    rec_rst_n = 1'b0;
+    fall_cycle = core_cycles;
+    fall_slot = slot;
+    stall_request = 1'b0;
+    stalled = 1'b0;
+
+    // a beat presented and none taken is a cut of its own, which score_cut does not see
+    if (on_port && packet < 0)
+      miss($sformatf("rec_lost reset %0d: the packet on the port matches no expected packet", index + 1));
+    else if (on_port) begin
+      cut_reset[packet] = index;
+      cut_beats[packet] = taken;
+      if (taken == 0) begin
+        packet_cut[packet] = 1'b1;
+        if (m_axis_tdata !== expected_mem[2 + 14 * packet])
+          miss($sformatf("rec_lost reset %0d: presented beat %h, expected %h", index + 1, m_axis_tdata,
+                         expected_mem[2 + 14 * packet]));
+      end
+    end
+
+    fork
+      begin
+        wait_cycles(REC, 6);
+        at_phase(REC, 0.5);
+        rec_rst_n = 1'b1;
+      end
+      begin
+        wait_core(10);
+        read_count(ADDR_LOST, lost_read);
+        read_decoded(decoded_after);
+      end
+    join
+    wait_cycles(REC, 40);
+    read_count(ADDR_LOST, lost_later);
+
+    cuts_total += on_port;
+    waiting = decoded_before - lasts - cuts_total - flushed_total;
+    flushed_total += waiting;
+    expected = on_port + waiting;
+    resets_exact += (lost_read - lost_before == expected);
+    if (index == 0 || quiet_ns < quiet_min_ns)
+      quiet_min_ns = quiet_ns;
+    if (index == 0 || rec_offset < edge_min_ns)
+      edge_min_ns = rec_offset;
+    if (period_of(REC) - rec_offset < edge_min_ns)
+      edge_min_ns = period_of(REC) - rec_offset;
+    if (index == 0 || settle < settle_min)
+      settle_min = settle;
+
+    if (!presented && taken == 0)
+      port = "idle";
+    else if (presented)
+      port = $sformatf("beat %0d presented, %0d taken", port_beat, taken);
+    else
+      port = $sformatf("%0d beats taken, none presented", taken);
+    $display("rec_lost reset %0d: %s, phase %s (%.2f ns after core_clk, %.2f ns after rec_clk), port %s, rec %s, DECODED %0d, waiting %0d, LOST expected %0d read %0d",
+             index + 1, scenario_name[kind], phase, core_offset, rec_offset, port, stopped ? "stopped" : "running",
+             decoded_before, waiting, expected, lost_read - lost_before);
+    $display("rec_lost reset %0d: cycle %0d, slot %0d, room for %0d words behind the port, latest beat taken %.0f ns and DECODED last seen rising %0d cycles before the fall",
+             index + 1, fall_cycle, fall_slot, on_port ? 3 + port_beat : 16, quiet_ns, settle);
+
+    if (lost_read - lost_before != expected)
+      miss($sformatf("rec_lost reset %0d (%s, phase %s): LOST rose by %0d, expected %0d", index + 1,
+                     scenario_name[kind], phase, lost_read - lost_before, expected));
+    if (lost_later != lost_read)
+      miss($sformatf("rec_lost reset %0d: LOST read %0d, then %0d once the rec side ran", index + 1, lost_read,
+                     lost_later));
+    if (decoded_after != decoded_before)
+      miss($sformatf("rec_lost reset %0d: DECODED went from %0d to %0d across the fall", index + 1, decoded_before,
+                     decoded_after));
+    if (waiting < 0)
+      miss($sformatf("rec_lost reset %0d: DECODED %0d is below the %0d packets seen or lost", index + 1,
+                     decoded_before, lasts + cuts_total + flushed_total - waiting));
+    if (!scenario_reached(kind, on_port, port_beat, waiting, stopped))
+      miss($sformatf("rec_lost reset %0d: not the case %s (port %s, waiting %0d, rec %s)", index + 1,
+                     scenario_name[kind], port, waiting, stopped ? "stopped" : "running"));
+    if (quiet_ns < REC_LOST_QUIET_NS || settle < REC_LOST_SETTLE)
+      miss($sformatf("rec_lost reset %0d: latest beat taken %.0f ns and DECODED risen %0d cycles before the fall, closer than %.0f ns or %0d cycles",
+                     index + 1, quiet_ns, settle, REC_LOST_QUIET_NS, REC_LOST_SETTLE));
+  endtask
+
+  // The next packet is held with beat stall_at + 1 presented, and the reset waits until the
+  // given number of packets has been decoded behind it.
+  task automatic rec_lost_stalled(input int kind, input int stall_at, input int behind, input string phase,
+                                  input real phase_ns);
+    int decoded;
+    bit seen;
+    longint start;
+    stall_request = 1'b1;
+    stall_beat = stall_at;
+    start = core_cycles;
+    while (!stalled && core_cycles - start < 100000)
+      @(posedge core_clk);
+    if (!stalled)
+      miss($sformatf("rec_lost %s: no packet reached beat %0d in 100000 cycles", scenario_name[kind], stall_at + 1));
+    read_decoded(decoded);
+    if (behind > 0) begin
+      wait_decoded(decoded + behind - 1, 60000, seen);
+      if (!seen)
+        miss($sformatf("rec_lost %s: %0d packets not decoded behind the held one in 60000 cycles", scenario_name[kind],
+                       behind));
+    end
+    wait_core(REC_LOST_SETTLE);
+    rec_lost_reset(kind, phase, phase_ns);
+  endtask
+
+  // rec is stopped with the port idle, and reset while held once the next packet is decoded
+  task automatic rec_lost_stopped(input string phase, input real phase_ns);
+    int decoded;
+    bit seen;
+    at_phase(REC, 0.3);
+    rec_stop_req = 1'b1;
+    wait_ack(REC, 1'b1);
+    read_decoded(decoded);
+    wait_decoded(decoded, 60000, seen);
+    if (!seen)
+      miss("rec_lost: no packet decoded while rec was stopped");
+    wait_core(REC_LOST_SETTLE);
+    rec_lost_reset(WHOLE_IDLE, phase, phase_ns);
+    wait_cycles(REC, 20);
+    at_phase(REC, 0.5);
+    rec_stop_req = 1'b0;
+    wait_ack(REC, 1'b0);
+  endtask
+
+  // Packets decoded with the port idle give the time from the rise of DECODED to the first beat,
+  // which bounds the copy into the stream FIFO, because only a whole packet is presented.
+  task automatic rec_lost_deliver(input int count);
+    for (int n = 0; n < count; n++) begin
+      int decoded;
+      int started;
+      int compared_before;
+      int latency;
+      bit idle;
+      bit seen;
+      longint start;
+      started = packets_started;
+      compared_before = compared;
+      read_decoded(decoded);
+      wait_decoded(decoded, 60000, seen);
+      idle = !port_busy && m_axis_tvalid !== 1'b1;
+      start = core_cycles;
+      while (packets_started == started && core_cycles - start < 4000)
+        @(posedge core_clk);
+      latency = started_cycle - decoded_rise_earliest;
+      if (!seen || packets_started == started)
+        miss("rec_lost: a packet to be delivered was not decoded and presented");
+      else if (idle) begin
+        latency_count++;
+        if (latency > latency_max)
+          latency_max = latency;
+      end
+      while (compared == compared_before && core_cycles - start < 4000)
+        @(posedge core_clk);
+    end
+  endtask
+
+  task automatic run_rec_lost();
+    int delivered;
+    int cut;
+    int flushed;
+    int decoded;
+    int lost;
+    scenario_name[WHOLE_BEHIND] = "whole packet behind the port";
+    scenario_name[WHOLE_IDLE] = "whole packet waiting, port idle";
+    scenario_name[COPY_BEHIND] = "copy in progress behind the port";
+    scenario_name[EARLY_CUT] = "cut at an early beat";
+    scenario_name[LAST_BEAT] = "last beat presented";
+    scenario_name[TWO_BEHIND] = "whole packet and a copy behind the port";
+    loss_allowed = 1'b1;
+    check_cuts = 1'b1;
+    ready_mode = 1;
+    stall_request = 1'b0;
+    stalled = 1'b0;
+    differed = 0;
+    resets_done = 0;
+    resets_exact = 0;
+    cuts_total = 0;
+    flushed_total = 0;
+    lasts_taken = 0;
+    packets_started = 0;
+    decoded_seen = 0;
+    decoded_seen_cycle = 0;
+    for (int p = 0; p < PACKET_LIMIT; p++) begin
+      packet_whole[p] = 1'b0;
+      packet_cut[p] = 1'b0;
+      cut_reset[p] = -1;
+    end
+    read_spans8();
+    print_load8(test);
+    $display("%s: every reset falls at least %0d core cycles after the rise of DECODED and %.0f ns after the latest beat taken",
+             test, REC_LOST_SETTLE, REC_LOST_QUIET_NS);
+
+    start_traffic();
+    reg_write(ADDR_IRQ_ENABLE, 32'hF);
+
+    // In the order of decoding, packets 1 to 7 go to the resets at phase A and packets 9 to 19 but
+    // 14 to those at phase B. Packets 8, 14 and 20 are delivered.
+    rec_lost_stalled(WHOLE_BEHIND, 10, 1, "A", PHASE_A_NS);
+    rec_lost_stopped("A", PHASE_A_NS);
+    rec_lost_stalled(LAST_BEAT, 12, 0, "A", PHASE_A_NS);
+    rec_lost_stalled(EARLY_CUT, 2, 0, "A", PHASE_A_NS);
+    rec_lost_stalled(COPY_BEHIND, 0, 1, "A", PHASE_A_NS);
+    rec_lost_deliver(1);
+    rec_lost_stalled(EARLY_CUT, 1, 0, "B", PHASE_B_NS);
+    rec_lost_stalled(WHOLE_BEHIND, 12, 1, "B", PHASE_B_NS);
+    rec_lost_stalled(COPY_BEHIND, 4, 1, "B", PHASE_B_NS);
+    rec_lost_deliver(1);
+    rec_lost_stopped("B", PHASE_B_NS);
+    rec_lost_stalled(LAST_BEAT, 12, 0, "B", PHASE_B_NS);
+
+    // the most that one reset can lose: the last beat on the port, a whole packet and a copy
+    rec_lost_stalled(TWO_BEHIND, 12, 2, "B", PHASE_B_NS);
+    rec_lost_deliver(1);
+
+    // the output is idle once every packet is delivered, cut or lost in a flush
+    while (compared + cuts_total + flushed_total < expected_total && core_cycles < REC_LOST_CYCLES - 2000)
+      @(posedge core_clk);
+    wait_cycles(REC, 100);
+    check_irq(test);
+    read_decoded(decoded);
+    read_count(ADDR_LOST, lost);
+    expect_count(ADDR_DROPPED, 0, {test, " end"});
+    expect_count(ADDR_GAPS, 1, {test, " end"});
+
+    delivered = 0;
+    cut = 0;
+    flushed = 0;
+    for (int c = 0; c < 8; c++) begin
+      int chan_delivered;
+      int chan_cut;
+      int chan_flushed;
+      chan_delivered = 0;
+      chan_cut = 0;
+      chan_flushed = 0;
+      for (int k = 0; k < channel_expected[c] && k < CHANNEL_PACKET_LIMIT; k++) begin
+        int p;
+        p = channel_packets[c][k];
+        if (packet_whole[p]) begin
+          chan_delivered++;
+          $display("%s channel %0d packet %0d: delivered and equal", test, c, k);
+        end
+        else if (packet_cut[p]) begin
+          chan_cut++;
+          if (cut_reset[p] < 0)
+            miss($sformatf("%s: channel %0d packet %0d was cut outside the resets of the run", test, c, k));
+          else if (cut_beats[p] == 0)
+            $display("%s channel %0d packet %0d: cut by reset %0d with its first beat presented and none taken, beat equal",
+                     test, c, k, cut_reset[p] + 1);
+          else
+            $display("%s channel %0d packet %0d: cut by reset %0d after %0d beats, taken beats equal", test, c, k,
+                     cut_reset[p] + 1, cut_beats[p]);
+        end
+        else begin
+          chan_flushed++;
+          $display("%s channel %0d packet %0d: never presented, lost in a flush of the stream FIFO", test, c, k);
+        end
+      end
+      $display("%s channel %0d: %0d packets, %0d delivered, %0d cut, %0d lost in a flush", test, c,
+               channel_expected[c], chan_delivered, chan_cut, chan_flushed);
+      delivered += chan_delivered;
+      cut += chan_cut;
+      flushed += chan_flushed;
+    end
+
+    $display("%s: %0d packets expected, %0d delivered whole and compared with the model, %0d differed, %0d cut, %0d lost in a flush",
+             test, expected_total, delivered, differed, cut, flushed);
+    $display("%s: DECODED %0d, LOST %0d, delivered whole %0d", test, decoded, lost, delivered);
+    if (decoded != counter_mem[0])
+      miss($sformatf("%s: DECODED reads %0d, the case has %0d codewords", test, decoded, counter_mem[0]));
+    if (decoded != delivered + lost)
+      miss($sformatf("%s: DECODED %0d is not the %0d packets delivered whole plus LOST %0d", test, decoded,
+                     delivered, lost));
+    if (cut != cuts_total || flushed != flushed_total)
+      miss($sformatf("%s: %0d packets cut and %0d never presented, the resets account for %0d and %0d", test, cut,
+                     flushed, cuts_total, flushed_total));
+    $display("%s: LOST rose as expected at %0d of %0d resets", test, resets_exact, resets_done);
+    if (resets_done != REC_LOST_RESETS)
+      miss($sformatf("%s: %0d resets, expected %0d", test, resets_done, REC_LOST_RESETS));
+
+    // the time from DECODED to the first beat bounds the copy that the resets wait for
+    $display("%s: DECODED to the first beat in at most %0d core cycles over %0d packets decoded with the port idle; the resets wait %0d, at least %0d",
+             test, latency_max, latency_count, REC_LOST_SETTLE, settle_min);
+    if (latency_count == 0 || 2 * latency_max > settle_min)
+      miss($sformatf("%s: a copy may take %0d cycles, more than half the %0d that a reset waited", test, latency_max,
+                     settle_min));
+    $display("%s: every fall %.0f ns or more after the latest beat taken and %.2f ns or more from a rec_clk edge", test,
+             quiet_min_ns, edge_min_ns);
+
+    $display("%s: %0d core cycles", test, core_cycles);
+    if (core_cycles > REC_LOST_CYCLES)
+      miss($sformatf("%s: %0d core cycles, more than %0d", test, core_cycles, REC_LOST_CYCLES));
+  endtask
+
   task automatic choose_case();
     case (test)
       "workload": case_name = "workload";
@@ -3089,6 +3542,7 @@
       "stopreset8": case_name = "stopreset8";
       "smp_reset8": case_name = "stopreset8";
       "restart_edge": case_name = "resets";
+      "rec_lost": case_name = "stopreset8";
       default: case_name = "stopreset";
     endcase
   endtask
@@ -3100,6 +3554,7 @@
       "stopreset8": run_stopreset8();
       "smp_reset8": run_smp_reset8();
       "restart_edge": run_restart_edge();
+      "rec_lost": run_rec_lost();
       "reset_alone": run_reset_alone();
       "aligned": run_strict_case();
       "codeword_end": run_strict_case();
