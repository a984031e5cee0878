IDCODE version field, bits [31:28], from 0x0 to 0x1: the metal revision of release 1.2

--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -27,7 +27,7 @@
   localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
-  localparam logic [31:0] IDCODE          = 32'h0A1D_0001;
+  localparam logic [31:0] IDCODE          = 32'h1A1D_0001;
 
   // ---------------------------------------------------------------------------
   // Controller
