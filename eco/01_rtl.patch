--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -10,6 +10,7 @@
 
   output logic pixel_buffer,
   output logic pixel_bypass,
+  output logic bypass_active,
   output logic rebuild_start,
 
   output logic active_buf,
@@ -33,6 +34,7 @@
   // frame_bypass alone would be clear before the first frame start
   assign pixel_buffer = next_active_buf;
   assign pixel_bypass = frame_start ? bypass | ~next_table_valid : frame_bypass | ~table_valid;
+  assign bypass_active = frame_bypass | ~table_valid;
   assign rebuild_start = frame_start & commit_pending & ~rebuild_busy;
 
   // frame start: swap, then bypass, then commit
--- a/rtl/olivenite_lut.sv
+++ b/rtl/olivenite_lut.sv
@@ -56,6 +56,7 @@
   logic [PIXEL_W-1:0]           in_rgb;
   logic                         pixel_buffer;
   logic                         pixel_bypass;
+  logic                         bypass_active;
   logic                         sort_lookup;
   logic [3:0]                   lkp_valid;
   logic [3:0]                   lkp_buffer;
@@ -104,6 +105,7 @@
     .rebuild_done   (rebuild_done),
     .pixel_buffer   (pixel_buffer),
     .pixel_bypass   (pixel_bypass),
+    .bypass_active  (bypass_active),
     .rebuild_start  (rebuild_start),
     .active_buf     (active_buf),
     .table_valid    (table_valid),
@@ -285,6 +287,7 @@
     .swap_pending       (swap_pending),
     .table_valid        (table_valid),
     .active_buf         (active_buf),
+    .bypass_active      (bypass_active),
     .bypass             (bypass),
     .commit_request     (commit_request),
     .copy_enables       (copy_enables),
--- a/rtl/register_core.sv
+++ b/rtl/register_core.sv
@@ -17,6 +17,7 @@
   input  logic                  swap_pending,
   input  logic                  table_valid,
   input  logic                  active_buf,
+  input  logic                  bypass_active,
   output logic                  bypass,
   output logic                  commit_request,
 
@@ -140,7 +141,7 @@
       register_value[0] = bypass;
     end
     if (is_status) begin
-      register_value[5:0] = {stage_error, active_buf, table_valid, swap_pending, rebuild_busy, commit_pending};
+      register_value[6:0] = {bypass_active, stage_error, active_buf, table_valid, swap_pending, rebuild_busy, commit_pending};
     end
     if (is_ident) begin
       register_value = IDENT_VALUE;
