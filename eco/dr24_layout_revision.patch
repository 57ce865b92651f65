--- a/rtl/host_registers.v
+++ b/rtl/host_registers.v
@@ -55,6 +55,7 @@
   localparam [2:0]  PROC_WAIT    = 3'd6;
 
   localparam [31:0] ID_VALUE     = 32'h4B584345;
+  localparam [3:0]  LAYOUT_REVISION = 4'd1;
   localparam [15:0] STATUS       = 16'h0003;
   localparam [15:0] EDGE_LIMIT   = 16'h0004;
   localparam [15:0] VICTIM       = 16'h0008;
@@ -113,6 +114,7 @@
     end
     if (is_params) begin
       local_rdata = AGGRESSORS;
+      local_rdata[11:8] = LAYOUT_REVISION;
     end
     if (is_edge_limit) begin
       local_rdata[20:0] = cfg_edge_limit;
--- a/model/kluang_xce_model.py
+++ b/model/kluang_xce_model.py
@@ -25,6 +25,8 @@
 ERRORS_BASE = 0x0020
 BIN_BASE = 0x8000
 ID_VALUE = 0x4B584345
+LAYOUT_REVISION = 1
+PARAMS_VALUE = LAYOUT_REVISION << 8 | AGGRESSORS
 
 # STATUS bits
 CLEARING = 1 << 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -216,6 +216,7 @@
         self.assertEqual(registers[xce.SLOT_BASE], 0x2000)
         self.assertEqual(registers[xce.SLOT_BASE + 5], 0x2505)
         self.assertEqual(xce.Config().slot_register(2), 3)
+        self.assertEqual(xce.PARAMS_VALUE, 0x107)
 
 
 if __name__ == "__main__":
--- a/tb/kluang_xce_tb.sv
+++ b/tb/kluang_xce_tb.sv
@@ -50,6 +50,8 @@
   localparam logic [15:0] ERRORS_BASE = 16'h0020;
   localparam logic [15:0] BIN_BASE = 16'h8000;
   localparam logic [31:0] ID_VALUE = 32'h4B584345;
+  localparam logic [31:0] LAYOUT_REVISION = 32'd1;
+  localparam logic [31:0] PARAMS_VALUE = (LAYOUT_REVISION << 8) | AGGRESSORS;
   localparam logic [31:0] EDGE_LIMIT_MAX = 32'h001FFFFF;
 
   // STATUS bits
@@ -1794,7 +1796,7 @@
 
     // reset values
     expect_register(ID, ID_VALUE);
-    expect_register(PARAMS, AGGRESSORS);
+    expect_register(PARAMS, PARAMS_VALUE);
     expect_register(CTRL, 32'h0);
     expect_register(STATUS, CONFIG_READY, 32'hFFFFFFFF, "after power-on");
     expect_register(EDGE_LIMIT, EDGE_LIMIT_MAX);
@@ -1831,7 +1833,7 @@
     write_register(ERRORS_BASE + 16'd3, 32'hFFFFFFFF);
     write_register(STATUS, 32'hFFFFFC00);
     expect_register(ID, ID_VALUE);
-    expect_register(PARAMS, AGGRESSORS);
+    expect_register(PARAMS, PARAMS_VALUE);
     expect_register(EDGE_COUNT, 32'h0);
     expect_register(DROP_COUNT, 32'h0);
     expect_register(LOCK, 32'h0);
--- a/tb/unit/host/host_port_tb.v
+++ b/tb/unit/host/host_port_tb.v
@@ -3,6 +3,8 @@
 module host_port_tb;
 
   localparam AGGRESSORS = 6;
+  localparam LAYOUT_REVISION = 1;
+  localparam PARAMS_VALUE = LAYOUT_REVISION * 256 + AGGRESSORS;
   localparam HOST_HALF_PS = 4000;
   localparam RESET_PS = 32000;
   localparam LOCK_PATTERN = 8'hA5;
@@ -235,7 +237,7 @@
     begin
       local_value = 32'd0;
       if (where == 16'h0000) local_value = 32'h4B584345;
-      if (where == 16'h0001) local_value = AGGRESSORS;
+      if (where == 16'h0001) local_value = PARAMS_VALUE;
       if (where == 16'h0004) local_value = model_limit;
       if (where == 16'h0008) local_value = model_victim;
       if (where == 16'h0009) local_value = model_prbs;
@@ -470,7 +472,7 @@
     begin
       step = 1;
       read_expect(16'h0000, 32'h4B584345, 2);
-      read_expect(16'h0001, AGGRESSORS, 2);
+      read_expect(16'h0001, PARAMS_VALUE, 2);
       read_expect(16'h0004, 32'h001FFFFF, 2);
       read_expect(16'h0008, 32'd0, 2);
       read_expect(16'h0009, 32'd0, 2);
@@ -487,7 +489,7 @@
       access(1'b1, 16'h0000, 32'd0);
       access(1'b1, 16'h0001, 32'd0);
       read_expect(16'h0000, 32'h4B584345, 2);
-      read_expect(16'h0001, AGGRESSORS, 2);
+      read_expect(16'h0001, PARAMS_VALUE, 2);
       check_shadows;
 
       step = 3;
@@ -588,8 +590,8 @@
       wait_host(4);
       if (dut.u_proc_core.arms != count_before + 1) fail("held request taken as new");
       count_before = acks;
-      read_expect(16'h0001, AGGRESSORS, 2);
-      read_expect(16'h0001, AGGRESSORS, 2);
+      read_expect(16'h0001, PARAMS_VALUE, 2);
+      read_expect(16'h0001, PARAMS_VALUE, 2);
       wait_host(4);
       if (acks != count_before + 2) fail("acknowledge count");
     end
