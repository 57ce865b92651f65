--- a/rtl/clock_controller.v
+++ b/rtl/clock_controller.v
@@ -14,6 +14,7 @@
 );
 
   wire controller_rst_n;
+  wire gate_rst_n;
   wire mode_sync;
   wire shift_sync;
   wire trigger_sync;
@@ -79,9 +80,23 @@
     end else begin
       trigger_last <= trigger_sync;
     end
-    second_pulse <= second_next;
-    func_enable <= enable_next;
-    func_closed <= ~func_enable & ~enable_next;
+  end
+
+  // The controller's reset opens the functional gate at once, so that the domain is
+  // clocked from the first edge whatever state the gate starts in at power-on. In
+  // scan_mode the reset port carries test data and must not move the gates.
+  assign gate_rst_n = controller_rst_n | scan_mode;
+
+  always @(posedge clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
+      second_pulse <= 1'b0;
+      func_enable  <= 1'b1;
+      func_closed  <= 1'b0;
+    end else begin
+      second_pulse <= second_next;
+      func_enable  <= enable_next;
+      func_closed  <= ~func_enable & ~enable_next;
+    end
   end
 
   // The scan gate's enable comes straight from the ports. The test protocol
