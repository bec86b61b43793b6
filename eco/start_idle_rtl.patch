diff -ruN a/rtl/tmvp.sv b/rtl/tmvp.sv
--- a/rtl/tmvp.sv
+++ b/rtl/tmvp.sv
@@ -230,6 +230,7 @@
   logic         packer_idle;
   logic         lookup_enable;
   logic         writeback_enable;
+  logic         start_closing;
   logic         picture_start;
   logic [13:0]  pic_width;
   logic [13:0]  pic_height;
@@ -268,6 +269,7 @@
     .lookup_enable     (lookup_enable),
     .writeback_enable  (writeback_enable),
     .picture_start     (picture_start),
+    .start_closing     (start_closing),
     .pic_width         (pic_width),
     .pic_height        (pic_height),
     .col_base          (col_base),
@@ -333,6 +335,7 @@
     .rst_n              (rst_core_sync_n),
     .lookup_enable      (lookup_enable),
     .picture_start      (picture_start),
+    .start_closing      (start_closing),
     .pic_width          (pic_width),
     .pic_height         (pic_height),
     .lookups_idle       (lookups_idle),
diff -ruN a/rtl/tmvp_ctrl.sv b/rtl/tmvp_ctrl.sv
--- a/rtl/tmvp_ctrl.sv
+++ b/rtl/tmvp_ctrl.sv
@@ -27,6 +27,7 @@
   output logic         lookup_enable,
   output logic         writeback_enable,
   output logic         picture_start,
+  output logic         start_closing,
 
   // Picture registers of the running picture
   output logic [13:0]  pic_width,
@@ -71,6 +72,10 @@
   assign all_idle   = lookups_idle & writeback_idle & packer_idle;
   assign start_done = halting & start_request & all_idle & (idle_count == 2'd3);
 
+  // The engine takes no queued refill request from the cycle in which the
+  // start can complete until the picture start, which drops the request
+  assign start_closing = idle_count == 2'd3;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       halting       <= 1'b0;
diff -ruN a/rtl/tmvp_router.sv b/rtl/tmvp_router.sv
--- a/rtl/tmvp_router.sv
+++ b/rtl/tmvp_router.sv
@@ -11,6 +11,7 @@
   // Picture control
   input  logic                          lookup_enable,
   input  logic                          picture_start,
+  input  logic                          start_closing,
   input  logic [13:0]                   pic_width,
   input  logic [13:0]                   pic_height,
   output logic                          lookups_idle,
@@ -249,7 +250,7 @@
     .release_slot       (release_slot),
     .change_wanted      (change_wanted),
     .fetch_valid        (fetch_valid_q),
-    .fetch_ready        (fetch_ready),
+    .fetch_ready        (fetch_ready && !start_closing),
     .fetch_slot         (fetch_slot),
     .fetch_ctu_x        (fetch_ctu_x),
     .fetch_ctu_y        (fetch_ctu_y),
@@ -416,7 +417,7 @@
   // Ready and valid are low from the first cycle of a reset
   assign lk_req_ready = req_ready & {LANES{rst_n}};
   assign lk_rsp_valid = rsp_valid & {LANES{rst_n}};
-  assign fetch_valid = fetch_valid_q && rst_n;
+  assign fetch_valid = fetch_valid_q && rst_n && !start_closing;
 
   // ==========================================================================
   // Status to the top
@@ -428,12 +429,12 @@
   assign lane_miss = s2_valid & ~s2_null & s2_miss;
   assign inflight = (bank_busy != '0) || resp_partial || (second_busy != '0);
 
-  // Idle also covers the input registers, a ready port and a refill request
-  // not yet taken, so that a picture start never meets one of them
+  // Idle also covers the input registers and a ready port, so that a
+  // picture start never meets one of them. A refill request that the engine
+  // has not taken does not hold the start, which drops it.
   assign lookups_idle = !inflight
                      && (lane_busy == '0)
-                     && (req_ready == '0)
-                     && !fetch_valid_q;
+                     && (req_ready == '0);
 
   // A lookup at its window check without a hit, not a miss, stalls
   logic [LANES-1:0] lane_stall;
diff -ruN a/rtl/tmvp_window.sv b/rtl/tmvp_window.sv
--- a/rtl/tmvp_window.sv
+++ b/rtl/tmvp_window.sv
@@ -384,8 +384,9 @@
   // Refill request
   // ==========================================================================
 
+  // A picture start drops a request that the engine has not taken
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || picture_start) begin
       fetch_valid_q <= 1'b0;
     end else if (fetch_start) begin
       fetch_valid_q <= 1'b1;
