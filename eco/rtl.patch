diff -ruN a/rtl/arl_csr.sv b/rtl/arl_csr.sv
--- a/rtl/arl_csr.sv
+++ b/rtl/arl_csr.sv
@@ -48,7 +48,7 @@
     /* verilator lint_on UNUSEDSIGNAL */
 );
 
-    localparam logic [31:0] IDENTITY = 32'h41524C01;
+    localparam logic [31:0] IDENTITY = 32'h41524C21;
     localparam logic [16:0] LATENESS_RESET = 17'd8192;
     localparam logic [31:0] LATENESS_LIMIT = 32'd65536;
 
