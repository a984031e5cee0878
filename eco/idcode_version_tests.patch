The testbench, the BIST bench and the reset bench expect the IDCODE of release 1.2

--- a/tb/alnwick_demod_tb.sv
+++ b/tb/alnwick_demod_tb.sv
@@ -36,7 +36,7 @@
   localparam bit [7:0] LAST_REGISTER   = 8'h1A;
 
   localparam bit [31:0] ID_VALUE       = 32'h414C_4E01;
-  localparam bit [31:0] IDCODE_VALUE   = 32'h0A1D_0001;
+  localparam bit [31:0] IDCODE_VALUE   = 32'h1A1D_0001;
 
   localparam bit [3:0]  IR_IDCODE       = 4'b0001;
   localparam bit [3:0]  IR_MBIST_CTRL   = 4'b1000;
--- a/scripts/bist_tb.sv
+++ b/scripts/bist_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
-  localparam logic [31:0] IDCODE          = 32'h0A1D_0001;
+  localparam logic [31:0] IDCODE          = 32'h1A1D_0001;
   localparam int          IDCODE_LENGTH   = 32;
   localparam int          CTRL_LENGTH     = 1;
   localparam int          STATUS_LENGTH   = 16;
--- a/scripts/reset_known_tb.sv
+++ b/scripts/reset_known_tb.sv
@@ -13,7 +13,7 @@
   localparam int      RESET_CYCLES    = 8;
   localparam int      SETTLE_CYCLES   = 16;
   localparam int      CHECKED_CYCLES  = 512;
-  localparam logic [31:0] IDCODE      = 32'h0A1D_0001;
+  localparam logic [31:0] IDCODE      = 32'h1A1D_0001;
 
   // ---------------------------------------------------------------------------
   // Chip
