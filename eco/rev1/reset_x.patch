--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] ADDRESS_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_FRAME = 12'h008;
   localparam logic [11:0] ADDRESS_ID = 12'h00c;
-  localparam logic [31:0] ID_VALUE = 32'h0000_0440;
+  localparam logic [31:0] ID_VALUE = 32'h0000_1440;
 
   // PORTS
   logic               clk;
