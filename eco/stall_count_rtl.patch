diff -ruN a/rtl/tmvp.sv b/rtl/tmvp.sv
--- a/rtl/tmvp.sv
+++ b/rtl/tmvp.sv
@@ -143,6 +143,7 @@
   logic         status_lost_wb_cfg;
   logic         status_axi_error_cfg;
   logic [9:0]   status_miss_delta_cfg;
+  logic [9:0]   status_stall_delta_cfg;
   logic         start;
   logic [13:0]  cfg_pic_width;
   logic [13:0]  cfg_pic_height;
@@ -172,6 +173,7 @@
     .status_lost_wb    (status_lost_wb_cfg),
     .status_axi_error  (status_axi_error_cfg),
     .status_miss_delta (status_miss_delta_cfg),
+    .status_stall_delta (status_stall_delta_cfg),
     .start             (start),
     .pic_width         (cfg_pic_width),
     .pic_height        (cfg_pic_height),
@@ -191,6 +193,7 @@
   logic       status_lost_wb;
   logic       status_axi_error;
   logic [9:0] status_miss_delta;
+  logic [9:0] status_stall_delta;
   logic       status_taken;
 
   tmvp_cfg_cross u_cfg_cross (
@@ -205,6 +208,7 @@
     .status_lost_wb    (status_lost_wb_cfg),
     .status_axi_error  (status_axi_error_cfg),
     .status_miss_delta (status_miss_delta_cfg),
+    .status_stall_delta (status_stall_delta_cfg),
     .clk_core          (clk_core),
     .rst_core_n        (rst_core_sync_n),
     .start_request     (start_request),
@@ -213,6 +217,7 @@
     .core_lost_wb      (status_lost_wb),
     .core_axi_error    (status_axi_error),
     .core_miss_delta   (status_miss_delta),
+    .core_stall_delta  (status_stall_delta),
     .status_taken      (status_taken)
   );
 
@@ -238,6 +243,7 @@
   logic         pic_no_backward;
   logic         pic_col_from_l0;
   logic [2:0]   miss_count_inc;
+  logic         stall_any;
   logic         lost_wb_set;
   logic         axi_error_set;
 
@@ -274,13 +280,15 @@
     .pic_no_backward   (pic_no_backward),
     .pic_col_from_l0   (pic_col_from_l0),
     .miss_count_inc    (miss_count_inc),
+    .stall_any         (stall_any),
     .lost_wb_set       (lost_wb_set),
     .axi_error_set     (axi_error_set),
     .status_taken      (status_taken),
     .status_ready      (status_ready),
     .status_lost_wb    (status_lost_wb),
     .status_axi_error  (status_axi_error),
-    .status_miss_delta (status_miss_delta)
+    .status_miss_delta (status_miss_delta),
+    .status_stall_delta (status_stall_delta)
   );
 
   // ==========================================================================
@@ -329,6 +337,7 @@
     .pic_height         (pic_height),
     .lookups_idle       (lookups_idle),
     .miss_count_inc     (miss_count_inc),
+    .stall_any          (stall_any),
     .bank_clock_request (lookup_clock_request),
     .lk_req_valid       (lk_req_valid),
     .lk_req_ready       (lk_req_ready),
diff -ruN a/rtl/tmvp_cfg_cross.sv b/rtl/tmvp_cfg_cross.sv
--- a/rtl/tmvp_cfg_cross.sv
+++ b/rtl/tmvp_cfg_cross.sv
@@ -15,6 +15,7 @@
   output logic       status_lost_wb,
   output logic       status_axi_error,
   output logic [9:0] status_miss_delta,
+  output logic [9:0] status_stall_delta,
 
   // Core side
   input  logic       clk_core,
@@ -25,6 +26,7 @@
   input  logic       core_lost_wb,
   input  logic       core_axi_error,
   input  logic [9:0] core_miss_delta,
+  input  logic [9:0] core_stall_delta,
   output logic       status_taken
 );
 
@@ -83,6 +85,7 @@
   logic       snapshot_lost_wb;
   logic       snapshot_axi_error;
   logic [9:0] snapshot_miss_delta;
+  logic [9:0] snapshot_stall_delta;
   logic       snapshot_start;
   logic       start_answered;
   logic       status_valid;
@@ -102,7 +105,8 @@
   // Snapshot fields are held by the core until the echo returns
   assign status_lost_wb    = snapshot_lost_wb;
   assign status_axi_error  = snapshot_axi_error;
-  assign status_miss_delta = snapshot_miss_delta;
+  assign status_miss_delta  = snapshot_miss_delta;
+  assign status_stall_delta = snapshot_stall_delta;
 
   always_ff @(posedge clk_cfg) begin
     if (cfg_clear) begin
@@ -170,6 +174,7 @@
       snapshot_lost_wb    <= core_lost_wb;
       snapshot_axi_error  <= core_axi_error;
       snapshot_miss_delta <= core_miss_delta;
+      snapshot_stall_delta <= core_stall_delta;
       snapshot_start      <= start_seen;
     end
   end
diff -ruN a/rtl/tmvp_ctrl.sv b/rtl/tmvp_ctrl.sv
--- a/rtl/tmvp_ctrl.sv
+++ b/rtl/tmvp_ctrl.sv
@@ -43,13 +43,15 @@
 
   // Status events and snapshots
   input  logic [2:0]   miss_count_inc,
+  input  logic         stall_any,
   input  logic         lost_wb_set,
   input  logic         axi_error_set,
   input  logic         status_taken,
   output logic         status_ready,
   output logic         status_lost_wb,
   output logic         status_axi_error,
-  output logic [9:0]   status_miss_delta
+  output logic [9:0]   status_miss_delta,
+  output logic [9:0]   status_stall_delta
 );
 
   // ==========================================================================
@@ -135,18 +137,22 @@
   // ==========================================================================
 
   logic [10:0] miss_sum;
+  logic [10:0] stall_sum;
 
   assign miss_sum = {1'b0, status_taken ? 10'd0 : status_miss_delta} + {8'd0, miss_count_inc};
+  assign stall_sum = {1'b0, status_taken ? 10'd0 : status_stall_delta} + {10'd0, stall_any};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_lost_wb    <= 1'b0;
       status_axi_error  <= 1'b0;
       status_miss_delta <= '0;
+      status_stall_delta <= '0;
     end else begin
       status_lost_wb    <= (status_lost_wb & ~status_taken) | lost_wb_set;
       status_axi_error  <= (status_axi_error & ~status_taken) | axi_error_set;
       status_miss_delta <= miss_sum[10] ? 10'h3FF : miss_sum[9:0];
+      status_stall_delta <= stall_sum[10] ? 10'h3FF : stall_sum[9:0];
     end
   end
 
diff -ruN a/rtl/tmvp_regfile.sv b/rtl/tmvp_regfile.sv
--- a/rtl/tmvp_regfile.sv
+++ b/rtl/tmvp_regfile.sv
@@ -23,6 +23,7 @@
   input  logic        status_lost_wb,
   input  logic        status_axi_error,
   input  logic [9:0]  status_miss_delta,
+  input  logic [9:0]  status_stall_delta,
   output logic        start,
 
   // Picture registers, held while a start is pending
@@ -51,6 +52,7 @@
   localparam logic [5:0] ADDR_MISS_COUNT = 6'h06;
   localparam logic [5:0] ADDR_CLEAR      = 6'h07;
   localparam logic [5:0] ADDR_ID         = 6'h08;
+  localparam logic [5:0] ADDR_STALL      = 6'h09;
 
   localparam logic [31:0] ID_VALUE = 32'h544D_5650;
 
@@ -134,15 +136,19 @@
   logic [31:0] miss_count;
   logic        clear_write;
   logic [32:0] miss_sum;
+  logic [31:0] stall_count;
+  logic [32:0] stall_sum;
 
   assign clear_write = write & (word == ADDR_CLEAR);
   assign miss_sum    = {1'b0, miss_count} + {23'd0, status_miss_delta};
+  assign stall_sum   = {1'b0, stall_count} + {23'd0, status_stall_delta};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lost_wb    <= 1'b0;
       axi_error  <= 1'b0;
       miss_count <= '0;
+      stall_count <= '0;
     end else begin
       if (clear_write && cfg_wdata[0]) begin
         lost_wb <= 1'b0;
@@ -161,6 +167,12 @@
       end else if (status_load) begin
         miss_count <= miss_sum[32] ? 32'hFFFF_FFFF : miss_sum[31:0];
       end
+
+      if (clear_write && cfg_wdata[3]) begin
+        stall_count <= '0;
+      end else if (status_load) begin
+        stall_count <= stall_sum[32] ? 32'hFFFF_FFFF : stall_sum[31:0];
+      end
     end
   end
 
@@ -179,6 +191,7 @@
       ADDR_PIC_PARAMS: read_value = {12'd0, pic_params};
       ADDR_MISS_COUNT: read_value = miss_count;
       ADDR_ID:         read_value = ID_VALUE;
+      ADDR_STALL:      read_value = stall_count;
       default:         read_value = '0;
     endcase
   end
diff -ruN a/rtl/tmvp_router.sv b/rtl/tmvp_router.sv
--- a/rtl/tmvp_router.sv
+++ b/rtl/tmvp_router.sv
@@ -15,6 +15,7 @@
   input  logic [13:0]                   pic_height,
   output logic                          lookups_idle,
   output logic [2:0]                    miss_count_inc,
+  output logic                          stall_any,
   output logic [BANKS-1:0]              bank_clock_request,
 
   // Lookup requests
@@ -434,6 +435,19 @@
                      && (req_ready == '0)
                      && !fetch_valid_q;
 
+  // A lookup at its window check without a hit, not a miss, stalls
+  logic [LANES-1:0] lane_stall;
+
+  assign lane_stall = s2_valid & ~s2_null & ~s2_hit & ~s2_miss;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_any <= 1'b0;
+    end else begin
+      stall_any <= lane_stall != '0;
+    end
+  end
+
   always_comb begin
     miss_count_inc = '0;
     for (int i = 0; i < LANES; i++) begin
