diff -ruN a/tb/arl_model.sv b/tb/arl_model.sv
--- a/tb/arl_model.sv
+++ b/tb/arl_model.sv
@@ -36,7 +36,7 @@
   localparam int AGGS = 1024;
   localparam int TXNS = 16;
   localparam int HISTORY = 256;
-  localparam bit [31:0] ID_VALUE = 32'h41524C01;
+  localparam bit [31:0] ID_VALUE = 32'h41524C21;
   localparam bit [1:0] OKAY = 2'd0;
   localparam bit [1:0] SLVERR = 2'd2;
 
diff -ruN a/tb/arl_tests.svh b/tb/arl_tests.svh
--- a/tb/arl_tests.svh
+++ b/tb/arl_tests.svh
@@ -360,7 +360,7 @@
     bit [1:0] resp_w, resp_r;
     cycle_limit = 250000;
     power_on();
-    csr_check(ID_ADDR, 32'h41524C01);
+    csr_check(ID_ADDR, 32'h41524C21);
     csr_check(CTRL, 32'h0);
     csr_check(LATENESS, 32'd8192);
     csr_check(INIT, 32'h0);
@@ -572,7 +572,7 @@
       ticks(2 * (5 + round));
       cfg_rst_n = 1;
       if (round == 1)
-        csr_check(ID_ADDR, 32'h41524C01);
+        csr_check(ID_ADDR, 32'h41524C21);
       else
         csr_read_expect(NOW, OKAY);
       set_config(950, 16'h0040, 0, 0);
