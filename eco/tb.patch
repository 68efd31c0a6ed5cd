--- a/tb/swf_model_pkg.sv
+++ b/tb/swf_model_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] REG_GATE_ENTRY      = 12'h100;
   localparam logic [11:0] REG_COUNTER         = 12'h200;
 
-  localparam logic [31:0] ID_VALUE          = 32'h5357_4601;
+  localparam logic [31:0] ID_VALUE          = 32'h5357_4602;
   localparam logic [31:0] MAX_FRAME_RESET   = 32'h05F2_05F2;
   localparam logic [31:0] PORT_CONFIG_RESET = 32'h00C0_0001;
   localparam logic [31:0] GATE_CONTROL_RESET = 32'h0000_0100;
