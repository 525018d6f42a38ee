--- a/rtl/cfg_decoder.v
+++ b/rtl/cfg_decoder.v
@@ -5,7 +5,7 @@
 module cfg_decoder (
     input          clk,
     input          rst,
-    input          test_mode,
+    input          scan_en,
 
     input          beat_taken,
     input          fab_in_ready,
@@ -87,7 +87,7 @@
     clock_gate u_capture_gate (
         .clk     (clk),
         .en      (fab_in_ready),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (capture_clk)
     );
 
@@ -158,7 +158,7 @@
     clock_gate u_decode_gate (
         .clk     (clk),
         .en      (config_valid),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (decode_clk)
     );
 
@@ -182,28 +182,28 @@
     clock_gate u_train_gate (
         .clk     (clk),
         .en      (train_write_q | gate_rst),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (train_clk)
     );
 
     clock_gate u_flit_gate (
         .clk     (clk),
         .en      (flit_write_q | gate_rst),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (flit_clk)
     );
 
     clock_gate u_busy_gate (
         .clk     (clk),
         .en      (busy_write_q | gate_rst),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (busy_clk)
     );
 
     clock_gate u_retry_gate (
         .clk     (clk),
         .en      (retry_write_q | gate_rst),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (retry_clk)
     );
 
@@ -287,7 +287,7 @@
             clock_gate u_gate (
                 .clk     (clk),
                 .en      ((group_write_q & (group_index_q == INDEX)) | gate_rst),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (gclk)
             );
 
--- a/rtl/d2d_module.v
+++ b/rtl/d2d_module.v
@@ -37,11 +37,9 @@
     input          phy_rx_clk,
     input          phy_rx_rst_n,
 
-    // Scan chains are stitched after placement, so scan_en and scan_in have
-    // no load in the RTL.
-    /* verilator lint_off UNUSEDSIGNAL */
+    // Scan chains are stitched after placement, so scan_in has no load in
+    // the RTL. scan_en holds the clock gates open while shifting.
     input          scan_en,
-    /* verilator lint_on UNUSEDSIGNAL */
     input          test_mode,
     /* verilator lint_off UNUSEDSIGNAL */
     input  [5:0]   scan_in,
@@ -72,7 +70,7 @@
     clock_gate u_settings_gate (
         .clk     (core_clk),
         .en      (~ctl_active),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (settings_clk)
     );
 
@@ -114,7 +112,7 @@
     tx_flit u_tx_flit (
         .core_clk      (core_clk),
         .core_rst      (core_rst),
-        .test_mode     (test_mode),
+        .scan_en       (scan_en),
         .active        (active_q),
         .tx_flit_valid (tx_flit_valid),
         .tx_flit_data  (tx_flit_data),
@@ -135,7 +133,7 @@
     replay_ctl u_replay_ctl (
         .core_clk       (core_clk),
         .core_rst       (core_rst),
-        .test_mode      (test_mode),
+        .scan_en        (scan_en),
         .active         (active_q),
         .replay_timeout (replay_timeout_q),
         .retry_limit    (retry_limit_q),
@@ -176,6 +174,7 @@
         .core_clk     (core_clk),
         .core_rst     (core_rst),
         .test_mode    (test_mode),
+        .scan_en      (scan_en),
         .fifo_start   (fifo_start_q),
         .offset       (offset_q),
         .fifo_word    (fifo_word),
@@ -187,7 +186,7 @@
     rx_align u_rx_align (
         .core_clk       (core_clk),
         .core_rst       (core_rst),
-        .test_mode      (test_mode),
+        .scan_en        (scan_en),
         .active         (active_q),
         .fifo_word      (fifo_word),
         .fifo_valid     (fifo_valid),
--- a/rtl/pibgorn_d2d.v
+++ b/rtl/pibgorn_d2d.v
@@ -174,7 +174,7 @@
     cfg_decoder u_cfg_decoder (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .beat_taken         (beat_taken),
         .fab_in_ready       (fab_in_ready),
         .lane_type          (fab_in_data[223:220]),
@@ -206,7 +206,7 @@
     top_egress u_egress (
         .clk            (core_clk),
         .rst            (rst),
-        .test_mode      (test_mode),
+        .scan_en        (scan_en),
         .rx_flit_valid  (rx_flit_valid),
         .rx_flit_data   (rx_flit_data),
         .rx_flit_accept (rx_flit_accept),
@@ -222,7 +222,7 @@
     top_lane u_lane0 (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .link_state         (link_state),
         .marker_ready       (marker_ready),
         .marker_ack_next    (marker_ack_next),
@@ -268,7 +268,7 @@
     top_lane u_lane1 (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .link_state         (link_state),
         .marker_ready       (marker_ready),
         .marker_ack_next    (marker_ack_next),
@@ -314,7 +314,7 @@
     top_lane u_lane2 (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .link_state         (link_state),
         .marker_ready       (marker_ready),
         .marker_ack_next    (marker_ack_next),
@@ -360,7 +360,7 @@
     top_lane u_lane3 (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .link_state         (link_state),
         .marker_ready       (marker_ready),
         .marker_ack_next    (marker_ack_next),
@@ -406,7 +406,7 @@
     top_lane u_lane4 (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .link_state         (link_state),
         .marker_ready       (marker_ready),
         .marker_ack_next    (marker_ack_next),
@@ -452,7 +452,7 @@
     top_lane u_lane5 (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .link_state         (link_state),
         .marker_ready       (marker_ready),
         .marker_ack_next    (marker_ack_next),
@@ -498,7 +498,7 @@
     top_lane u_lane6 (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .link_state         (link_state),
         .marker_ready       (marker_ready),
         .marker_ack_next    (marker_ack_next),
@@ -544,7 +544,7 @@
     top_lane u_lane7 (
         .clk                (core_clk),
         .rst                (rst),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .link_state         (link_state),
         .marker_ready       (marker_ready),
         .marker_ack_next    (marker_ack_next),
--- a/rtl/replay_ctl.v
+++ b/rtl/replay_ctl.v
@@ -5,7 +5,7 @@
 module replay_ctl (
     input          core_clk,
     input          core_rst,
-    input          test_mode,
+    input          scan_en,
     input          active,
     input  [7:0]   replay_timeout,
     input  [3:0]   retry_limit,
@@ -202,7 +202,7 @@
             clock_gate u_gate (
                 .clk     (core_clk),
                 .en      (read_issued_q),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (read_clk)
             );
 
--- a/rtl/rx_align.v
+++ b/rtl/rx_align.v
@@ -5,7 +5,7 @@
 module rx_align (
     input          core_clk,
     input          core_rst,
-    input          test_mode,
+    input          scan_en,
     input          active,
     input  [255:0] fifo_word,
     input          fifo_valid,
@@ -90,7 +90,7 @@
             clock_gate u_gate (
                 .clk     (core_clk),
                 .en      (fifo_valid),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (group_clk)
             );
 
@@ -139,7 +139,7 @@
             clock_gate u_gate (
                 .clk     (core_clk),
                 .en      (align_valid),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (group_clk)
             );
 
@@ -211,7 +211,7 @@
             clock_gate u_gate (
                 .clk     (core_clk),
                 .en      (decode_valid),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (group_clk)
             );
 
@@ -299,14 +299,14 @@
             clock_gate u_head_gate (
                 .clk     (core_clk),
                 .en      (head_enable),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (head_clk)
             );
 
             clock_gate u_tail_gate (
                 .clk     (core_clk),
                 .en      (tail_enable),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (tail_clk)
             );
 
--- a/rtl/rx_frontend.v
+++ b/rtl/rx_frontend.v
@@ -11,6 +11,7 @@
     input          core_clk,
     input          core_rst,
     input          test_mode,
+    input          scan_en,
     input          fifo_start,
     input  [11:0]  offset,
     output [255:0] fifo_word,
@@ -152,7 +153,7 @@
                 clock_gate u_gate (
                     .clk     (phy_rx_clk),
                     .en      (write_enable[e]),
-                    .test_en (test_mode),
+                    .test_en (scan_en),
                     .gclk    (entry_clk)
                 );
 
@@ -266,7 +267,7 @@
             clock_gate u_gate (
                 .clk     (core_clk),
                 .en      (reading),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (read_clk)
             );
 
--- a/rtl/top_egress.v
+++ b/rtl/top_egress.v
@@ -5,7 +5,7 @@
 module top_egress (
     input           clk,
     input           rst,
-    input           test_mode,
+    input           scan_en,
 
     input  [7:0]    rx_flit_valid,
     input  [2047:0] rx_flit_data,
@@ -107,14 +107,14 @@
                 clock_gate u_entry0_gate (
                     .clk     (clk),
                     .en      (load_lane & ~write_q),
-                    .test_en (test_mode),
+                    .test_en (scan_en),
                     .gclk    (entry0_clk)
                 );
 
                 clock_gate u_entry1_gate (
                     .clk     (clk),
                     .en      (load_lane & write_q),
-                    .test_en (test_mode),
+                    .test_en (scan_en),
                     .gclk    (entry1_clk)
                 );
 
--- a/rtl/top_lane.v
+++ b/rtl/top_lane.v
@@ -5,7 +5,7 @@
 module top_lane (
     input          clk,
     input          rst,
-    input          test_mode,
+    input          scan_en,
 
     input  [1:0]   link_state,
     input          marker_ready,
@@ -103,7 +103,7 @@
     clock_gate u_settings_gate (
         .clk     (clk),
         .en      (settings_load),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (settings_clk)
     );
 
@@ -149,7 +149,7 @@
     clock_gate u_count_gate (
         .clk     (clk),
         .en      (~active_q | gate_rst),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (count_clk)
     );
 
@@ -353,7 +353,7 @@
     clock_gate u_check_gate (
         .clk     (clk),
         .en      (sts_raw_valid),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (check_clk)
     );
 
@@ -412,7 +412,7 @@
     clock_gate u_expect_gate (
         .clk     (clk),
         .en      (field_valid_q | active_q | gate_rst),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (expect_clk)
     );
 
@@ -460,7 +460,7 @@
     clock_gate u_lock_gate (
         .clk     (clk),
         .en      (good_valid_q | active_q | gate_rst),
-        .test_en (test_mode),
+        .test_en (scan_en),
         .gclk    (lock_clk)
     );
 
--- a/rtl/tx_flit.v
+++ b/rtl/tx_flit.v
@@ -5,7 +5,7 @@
 module tx_flit (
     input          core_clk,
     input          core_rst,
-    input          test_mode,
+    input          scan_en,
     input          active,
 
     input          tx_flit_valid,
@@ -64,7 +64,7 @@
                 clock_gate u_gate (
                     .clk     (core_clk),
                     .en      (entry_load[e]),
-                    .test_en (test_mode),
+                    .test_en (scan_en),
                     .gclk    (entry_clk)
                 );
 
@@ -159,7 +159,7 @@
             clock_gate u_gate (
                 .clk     (core_clk),
                 .en      (fill_load),
-                .test_en (test_mode),
+                .test_en (scan_en),
                 .gclk    (fill_clk)
             );
 
