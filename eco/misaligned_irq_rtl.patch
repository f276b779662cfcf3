diff -ruN a/rtl/top/fraser_rqd.sv b/rtl/top/fraser_rqd.sv
--- a/rtl/top/fraser_rqd.sv
+++ b/rtl/top/fraser_rqd.sv
@@ -314,7 +314,7 @@
     logic [31:0] access_wdata;
     logic [31:0] access_rdata;
     logic        fabric_enable;
-    logic [2:0]  irq_request;
+    logic [3:0]  irq_request;
 
     logic        command_push;
     logic        command_space;
diff -ruN a/rtl/top/rqd_ctl_bridge.sv b/rtl/top/rqd_ctl_bridge.sv
--- a/rtl/top/rqd_ctl_bridge.sv
+++ b/rtl/top/rqd_ctl_bridge.sv
@@ -31,7 +31,7 @@
     input  logic            dispatch_misaligned,
 
     // IRQ_STATUS events, to clk_fabric
-    output logic [2:0]      irq_request,
+    output logic [3:0]      irq_request,
 
     // engine control ports
     output logic [5:0]      ctl_valid,
@@ -334,11 +334,12 @@
     // so that clk_fabric sees every rise and every fall. Events that come
     // while a line is busy are sent with its next rise. Events during a
     // fabric reset are not sent.
-    logic [2:0] irq_event;
+    logic [3:0] irq_event;
 
-    assign irq_event = {|drop_late, drop_no_engine, block_failed};
+    // A cycle may drop two misaligned beats, which are one event here.
+    assign irq_event = {ingress_misaligned | dispatch_misaligned, |drop_late, drop_no_engine, block_failed};
 
-    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_irq_line
+    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_irq_line
         logic       pending;
         logic [1:0] hold;
 
diff -ruN a/rtl/top/rqd_regs.sv b/rtl/top/rqd_regs.sv
--- a/rtl/top/rqd_regs.sv
+++ b/rtl/top/rqd_regs.sv
@@ -23,7 +23,7 @@
     output logic [31:0] access_rdata,
 
     // core events, one line per IRQ_STATUS bit, from clk_core
-    input  logic [2:0]  irq_request,
+    input  logic [3:0]  irq_request,
 
     output logic        dispatch_enable,
     output logic        ahb_irq
@@ -64,15 +64,15 @@
     // =======================================================================
 
     logic       enable_q;
-    logic [2:0] irq_status;
-    logic [2:0] irq_enable;
-    logic [2:0] request_seen;
-    logic [2:0] request_last;
-    logic [2:0] irq_set;
-    logic [2:0] irq_clear;
+    logic [3:0] irq_status;
+    logic [3:0] irq_enable;
+    logic [3:0] request_seen;
+    logic [3:0] request_last;
+    logic [3:0] irq_set;
+    logic [3:0] irq_clear;
 
     rqd_sync2 #(
-        .WIDTH(3)
+        .WIDTH(4)
     ) u_request_sync (
         .clk  (clk_fabric),
         .rst_n(ahb_hresetn),
@@ -83,7 +83,7 @@
     // Each core event is a pulse of several core cycles, so a rising edge
     // here marks one or more events.
     assign irq_set   = request_seen & ~request_last;
-    assign irq_clear = (access_write && access_word == WORD_IRQ_STATUS) ? access_wdata[2:0] : 3'b000;
+    assign irq_clear = (access_write && access_word == WORD_IRQ_STATUS) ? access_wdata[3:0] : 4'b0000;
 
     always_ff @(posedge clk_fabric) begin
         if (!ahb_hresetn) begin
@@ -101,7 +101,7 @@
                 enable_q <= access_wdata[0];
             end
             if (access_write && access_word == WORD_IRQ_ENABLE) begin
-                irq_enable <= access_wdata[2:0];
+                irq_enable <= access_wdata[3:0];
             end
         end
     end
@@ -120,8 +120,8 @@
             WORD_ID:         access_rdata = IDENTITY;
             WORD_CTRL:       access_rdata = {31'd0, enable_q};
             WORD_STATUS:     access_rdata = {30'd0, command_pending, core_in_reset};
-            WORD_IRQ_STATUS: access_rdata = {29'd0, irq_status};
-            WORD_IRQ_ENABLE: access_rdata = {29'd0, irq_enable};
+            WORD_IRQ_STATUS: access_rdata = {28'd0, irq_status};
+            WORD_IRQ_ENABLE: access_rdata = {28'd0, irq_enable};
             default:         access_rdata = '0;
         endcase
     end
