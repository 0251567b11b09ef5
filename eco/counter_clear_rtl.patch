diff --git a/rtl/frc_apb_regs.sv b/rtl/frc_apb_regs.sv
index cc73e25..56e1636 100644
--- a/rtl/frc_apb_regs.sv
+++ b/rtl/frc_apb_regs.sv
@@ -33,7 +33,8 @@ module frc_apb_regs
   localparam logic [3:0] INDEX_STATUS = 4'd1;
   localparam logic [3:0] INDEX_FLUSH = 4'd2;
   localparam logic [3:0] INDEX_CLEAR_COLOR = 4'd3;
-  localparam logic [3:0] INDEX_LAST = 4'd10;
+  localparam logic [3:0] INDEX_COUNTER_CLEAR = 4'd11;
+  localparam logic [3:0] INDEX_LAST = 4'd11;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -77,7 +78,8 @@ module frc_apb_regs
   assign index = apb_paddr[5:2];
   assign mapped = (apb_paddr[APB_ADDR_W-1:6] == '0) && (apb_paddr[1:0] == 2'd0) && (index <= INDEX_LAST);
   assign core_side = (index >= INDEX_FLUSH);
-  assign writable = (index == INDEX_CTRL) || (index == INDEX_FLUSH) || (index == INDEX_CLEAR_COLOR);
+  assign writable = (index == INDEX_CTRL) || (index == INDEX_FLUSH) || (index == INDEX_CLEAR_COLOR) ||
+                    (index == INDEX_COUNTER_CLEAR);
 
   // ACCESS
   always_ff @(posedge pclk) begin
diff --git a/rtl/frc_core_regs.sv b/rtl/frc_core_regs.sv
index 50176f3..ca2e6fe 100644
--- a/rtl/frc_core_regs.sv
+++ b/rtl/frc_core_regs.sv
@@ -1,4 +1,5 @@
-// Core-side registers: event counters, clear color, flush control and the core end of the APB handshake.
+// Core-side registers: event counters and their clear, clear color, flush control and the core end of
+// the APB handshake.
 module frc_core_regs
   import frc_pkg::*;
 (
@@ -40,6 +41,7 @@ module frc_core_regs
   localparam logic [3:0] INDEX_FLUSH = 4'd2;
   localparam logic [3:0] INDEX_CLEAR_COLOR = 4'd3;
   localparam logic [3:0] INDEX_COUNTER = 4'd4;
+  localparam logic [3:0] INDEX_COUNTER_CLEAR = 4'd11;
 
   typedef enum logic [2:0] {
     FLUSH_IDLE,
@@ -54,6 +56,7 @@ module frc_core_regs
   logic                              request_armed;
   logic                              access;
   logic [APB_DATA_W-1:0]             read_value;
+  logic                              counter_clear;
 
   logic [SLICE_COUNT-1:0]            quad_q;
   logic [SLICE_COUNT-1:0]            hit_q;
@@ -123,6 +126,7 @@ module frc_core_regs
     end
   end
 
+  // COUNTER_CLEAR reads as 0, the default below.
   always_comb begin
     read_value = '0;
     if (request_index == INDEX_FLUSH) begin
@@ -218,6 +222,11 @@ module frc_core_regs
   // COUNTERS
   // Order follows the register map: quads, hits, misses, evictions, fills, expansions, spill stalls.
   // The four slices' events are summed in one cycle and added in the next.
+  // A COUNTER_CLEAR write with bit 0 set zeroes the counters and the two sums on their way to them,
+  // so the counters restart with the events that the slices signal in the cycle of the write.
+  assign counter_clear = access && request_write && (request_index == INDEX_COUNTER_CLEAR) &&
+                         request_wdata[0];
+
   always_comb begin
     event_sum_next = '0;
     expand_sum_next = '0;
@@ -236,6 +245,9 @@ module frc_core_regs
     if (!rst_n) begin
       event_sum <= '0;
       expand_sum <= '0;
+    end else if (counter_clear) begin
+      event_sum <= '0;
+      expand_sum <= '0;
     end else begin
       event_sum <= event_sum_next;
       expand_sum <= expand_sum_next;
@@ -255,6 +267,8 @@ module frc_core_regs
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       counter <= '0;
+    end else if (counter_clear) begin
+      counter <= '0;
     end else begin
       for (int c = 0; c < COUNTERS; c++) begin
         counter[c] <= counter[c] + 32'(increment[c]);
