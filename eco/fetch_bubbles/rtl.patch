diff --git a/rtl/ild_regs.sv b/rtl/ild_regs.sv
--- a/rtl/ild_regs.sv
+++ b/rtl/ild_regs.sv
@@ -1,7 +1,7 @@
 // Core side of the register port. The request level from the register clock domain is synchronized
 // here; on its rising edge seen with the acknowledge low, the access is performed once and the
 // acknowledge level rises with the read data held still. The acknowledge falls when the request level
-// is seen low. The four event counters are 48 bits wide, and a low-word read copies bits 47:32 to HOLD.
+// is seen low. The five event counters are 48 bits wide, and a low-word read copies bits 47:32 to HOLD.
 module ild_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -14,6 +14,8 @@ module ild_regs (
   output logic [31:0] read_data,
   output logic        predictor_enable,
   input  logic        stream_active,
+  input  logic        fetch_valid,
+  input  logic        fetch_ready,
   input  logic        pipeline_busy,
   input  logic        block_sent,
   input  logic        mispredict,
@@ -21,7 +23,7 @@ module ild_regs (
   input  logic        backpressure
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h494C_4401;
+  localparam logic [31:0] ID_VALUE = 32'h494C_4402;
 
   localparam logic [5:0] ADDR_ID = 6'h00;
   localparam logic [5:0] ADDR_CONTROL = 6'h01;
@@ -29,19 +31,21 @@ module ild_regs (
   localparam logic [5:0] ADDR_HOLD = 6'h03;
   localparam logic [5:0] ADDR_BLOCKS = 6'h04;
   localparam logic [5:0] ADDR_MISPREDICTS = 6'h06;
-  // 0x08 and 0x09 are not mapped, so that the counters above keep their addresses
+  localparam logic [5:0] ADDR_FETCH_BUBBLES = 6'h08;
   localparam logic [5:0] ADDR_INCOMPLETE = 6'h0A;
   localparam logic [5:0] ADDR_BACKPRESSURE = 6'h0C;
 
-  localparam int COUNTERS = 4;
+  localparam int COUNTERS = 5;
   localparam int COUNT_BLOCKS = 0;
   localparam int COUNT_MISPREDICTS = 1;
   localparam int COUNT_INCOMPLETE = 2;
   localparam int COUNT_BACKPRESSURE = 3;
+  localparam int COUNT_FETCH_BUBBLES = 4;
 
   logic                counters_enable;
   logic                mispredict_seen;
   logic                incomplete_seen;
+  logic                bubble_seen;
   logic                request_seen;
   logic                perform;
   logic [COUNTERS-1:0] events;
@@ -88,13 +92,15 @@ module ild_regs (
     if (!rst_n) begin
       mispredict_seen <= 1'b0;
       incomplete_seen <= 1'b0;
+      bubble_seen <= 1'b0;
     end else begin
       mispredict_seen <= mispredict;
       incomplete_seen <= incomplete;
+      bubble_seen <= fetch_ready && !fetch_valid && stream_active;
     end
   end
 
-  assign events = {backpressure, incomplete_seen, mispredict_seen, block_sent};
+  assign events = {bubble_seen, backpressure, incomplete_seen, mispredict_seen, block_sent};
 
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
     logic        counter_clk;
@@ -126,6 +132,7 @@ module ild_regs (
       ADDR_MISPREDICTS[5:1]: selected_count = count[COUNT_MISPREDICTS];
       ADDR_INCOMPLETE[5:1]: selected_count = count[COUNT_INCOMPLETE];
       ADDR_BACKPRESSURE[5:1]: selected_count = count[COUNT_BACKPRESSURE];
+      ADDR_FETCH_BUBBLES[5:1]: selected_count = count[COUNT_FETCH_BUBBLES];
       default: begin
         selected_count = count[COUNT_BACKPRESSURE];
         count_selected = 1'b0;
diff --git a/rtl/ild_top.sv b/rtl/ild_top.sv
--- a/rtl/ild_top.sv
+++ b/rtl/ild_top.sv
@@ -575,6 +575,8 @@ module ild_top (
     .read_data(core_read_data),
     .predictor_enable(predictor_enable),
     .stream_active(stream_active),
+    .fetch_valid(fetch_valid),
+    .fetch_ready(fetch_ready),
     .pipeline_busy(pipeline_busy),
     .block_sent(block_sent),
     .mispredict(take && mismatch),
