diff -ru a/rtl/flrx.sv b/rtl/flrx.sv
--- a/rtl/flrx.sv	2026-12-23 12:15:17.234339620 +0000
+++ b/rtl/flrx.sv	2026-12-23 13:29:24.407522748 +0000
@@ -575,6 +575,7 @@
   logic [40:0] sf_wr_data;
   logic        sf_wr_ready;
   logic        sf_abort;
+  logic        sf_lost;
   logic        ev_uncorrectable;
   logic        ev_dropped;
   logic        ev_lost;
@@ -602,6 +603,7 @@
     .sf_wr_data       (sf_wr_data),
     .sf_wr_ready      (sf_wr_ready),
     .sf_abort         (sf_abort),
+    .sf_lost          (sf_lost),
     .ev_uncorrectable (ev_uncorrectable),
     .ev_dropped       (ev_dropped),
     .ev_lost          (ev_lost),
@@ -631,11 +633,16 @@
     .sf_wr_data  (sf_wr_data),
     .sf_wr_ready (sf_wr_ready),
     .sf_abort    (sf_abort),
+    .sf_lost     (sf_lost),
     .rec_clk     (rec_clk_gated),
     .rec_rst_n   (rec_reset_n),
     .rec_valid   (rec_valid),
     .rec_data    (rec_data),
-    .rec_pop     (rec_pop)
+    .rec_pop     (rec_pop),
+    .rec_clk_free (rec_clk_free),
+    .port_valid  (m_axis_tvalid),
+    .port_ready  (m_axis_tready),
+    .port_last   (m_axis_tlast)
   );
 
   axis_master u_axis (
diff -ru a/rtl/rs_copier.sv b/rtl/rs_copier.sv
--- a/rtl/rs_copier.sv	2026-12-23 12:15:17.234448650 +0000
+++ b/rtl/rs_copier.sv	2026-12-23 12:33:25.544967342 +0000
@@ -17,6 +17,7 @@
   output logic [40:0] sf_wr_data,
   input  logic        sf_wr_ready,
   input  logic        sf_abort,
+  input  logic        sf_lost,
   output logic        ev_lost
 );
 
@@ -62,7 +63,7 @@
       ev_lost <= 1'b0;
     end else begin
       read_pipe <= {read_pipe[1:0], mem_grant};
-      ev_lost <= 1'b0;
+      ev_lost <= sf_lost;
 
       if (sf_abort) begin
         // a packet with beats already in the stream fifo is lost. One not yet begun is read again.
diff -ru a/rtl/rs_decoder.sv b/rtl/rs_decoder.sv
--- a/rtl/rs_decoder.sv	2026-12-23 12:15:17.234460393 +0000
+++ b/rtl/rs_decoder.sv	2026-12-23 12:33:25.545049104 +0000
@@ -25,6 +25,7 @@
   output logic [40:0] sf_wr_data,
   input  logic        sf_wr_ready,
   input  logic        sf_abort,
+  input  logic        sf_lost,
 
   // events
   output logic        ev_uncorrectable,
@@ -136,6 +137,7 @@
     .sf_wr_data  (sf_wr_data),
     .sf_wr_ready (sf_wr_ready),
     .sf_abort    (sf_abort),
+    .sf_lost     (sf_lost),
     .ev_lost     (ev_lost)
   );
 
diff -ru a/rtl/stream_fifo.sv b/rtl/stream_fifo.sv
--- a/rtl/stream_fifo.sv	2026-12-23 12:15:17.234565958 +0000
+++ b/rtl/stream_fifo.sv	2026-12-23 13:36:14.921726312 +0000
@@ -5,11 +5,16 @@
   input  logic [40:0] sf_wr_data,
   output logic        sf_wr_ready,
   output logic        sf_abort,
+  output logic        sf_lost,
   input  logic        rec_clk,
   input  logic        rec_rst_n,
   output logic        rec_valid,
   output logic [40:0] rec_data,
-  input  logic        rec_pop
+  input  logic        rec_pop,
+  input  logic        rec_clk_free,
+  input  logic        port_valid,
+  input  logic        port_ready,
+  input  logic        port_last
 );
 
   logic        core_request;
@@ -31,6 +36,18 @@
   logic [4:0]  rd_gray_sync;
   logic        full;
   logic [40:0] memory [16];
+  logic [1:0]  taken_gray;
+  logic [1:0]  taken_next_bin;
+  logic        taken_clear;
+  logic        packet_taken;
+  logic        beat_held;
+  logic [1:0]  taken_gray_sync;
+  logic [1:0]  taken_sync_bin;
+  logic [1:0]  commit_held;
+  logic [1:0]  unsent_packets;
+  logic [3:0]  core_open_q;
+  logic [1:0]  abort_delay;
+  logic [1:0]  lost_pending;
 
   logic        read;
   logic        last_word;
@@ -81,6 +98,14 @@
     );
   end
 
+  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_taken_sync
+    sync_2ff u_taken_sync (
+      .clk (core_clk),
+      .d   (taken_gray[bit_index]),
+      .q   (taken_gray_sync[bit_index])
+    );
+  end
+
   for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_commit_sync
     fifo_sync_3ff u_commit_sync (
       .clk (rec_clk),
@@ -123,6 +148,38 @@
     end
   end
 
+  // packets lost to a stream side reset
+  // Every packet that the port takes is committed, so the committed packets
+  // not yet taken to their last beat are the one cut off on the port and the
+  // whole ones waiting. The count of packets taken stops at the reset and is
+  // cleared only once the request has ended, so the sample taken two cycles
+  // after sf_abort is final. A rec reset that meets a flush of this side, or
+  // comes within four cycles of its end, counts nothing, because the count of
+  // the other side may not have been cleared yet.
+  assign taken_sync_bin = {taken_gray_sync[1], taken_gray_sync[1] ^ taken_gray_sync[0]};
+  assign unsent_packets = commit_held - taken_sync_bin;
+  assign sf_lost        = lost_pending != 2'd0;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      commit_held  <= 2'd0;
+      core_open_q  <= 4'd0;
+      abort_delay  <= 2'd0;
+      lost_pending <= 2'd0;
+    end else begin
+      if (abort_delay == 2'd0) begin
+        commit_held <= commit_bin;
+      end
+      core_open_q <= {core_open_q[2:0], !core_clear};
+      abort_delay <= {abort_delay[0], sf_abort && (&core_open_q)};
+      if (abort_delay[1]) begin
+        lost_pending <= unsent_packets;
+      end else if (sf_lost) begin
+        lost_pending <= lost_pending - 2'd1;
+      end
+    end
+  end
+
   // stream side
   // A committed packet is whole in the memory, so the write pointer is not
   // needed here. While a core reset is pending only the started packet is
@@ -159,6 +216,22 @@
     end
   end
 
+  // packets taken on the port to their last beat, in Gray code for the core side
+  // A last beat still presented when the count is cleared is counted as -1,
+  // so that the count is 0 once it is taken.
+  assign taken_clear    = rec_clear & ~rec_request;
+  assign packet_taken   = port_valid & port_ready & port_last;
+  assign beat_held      = port_valid & ~port_ready;
+  assign taken_next_bin = {taken_gray[1], taken_gray[1] ^ taken_gray[0]} + 2'd1;
+
+  always_ff @(posedge rec_clk_free) begin
+    if (taken_clear) begin
+      taken_gray <= beat_held ? 2'b10 : 2'b00;
+    end else if (packet_taken) begin
+      taken_gray <= {taken_next_bin[1], taken_next_bin[1] ^ taken_next_bin[0]};
+    end
+  end
+
   // The count runs at most two packets ahead of the stream side, one being
   // sent and one waiting, because a third would not fit in 16 words.
   count_not_behind : assert property (
