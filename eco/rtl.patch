--- a/rtl/swf_cfg.sv
+++ b/rtl/swf_cfg.sv
@@ -34,7 +34,11 @@
   input  logic [1:0]  response_code
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5357_4601;
+  // ID holds the block's code above its revision: 0x01 up to release 1.6, 0x02
+  // from 1.7, and one more at each later release that changes a port or register.
+  localparam logic [23:0] BLOCK_NAME = 24'h53_5746;
+  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [31:0] BLOCK_ID = {BLOCK_NAME, REVISION};
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
