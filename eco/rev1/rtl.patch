--- a/rtl/fdi_regs.sv
+++ b/rtl/fdi_regs.sv
@@ -1,4 +1,6 @@
 // Core register file that answers the APB handshake on clk.
+// Revision 1: ID[15:12] is 1, writes to FRAME and ID complete without an
+// error, and CTRL[8] is saturation_mask.
 module fdi_regs (
   input  logic        clk,
   input  logic        core_rst_n,
@@ -54,6 +56,7 @@
   logic [6:0] status;
   logic [7:0] frame_tag;
   logic frame_valid;
+  logic saturation_mask;
 
   logic perform;
   logic is_ctrl;
@@ -97,8 +100,8 @@
   // OFFSET holds 0 to 30, so 31 is the only value above the range.
   assign offset_high = req_wdata[4:0] == 5'd31;
 
+  // A write to FRAME or ID has no effect and completes without an error.
   assign decode_error = !(is_ctrl || is_status || is_frame || is_id || is_offset || is_map)
-                     || (req_write && (is_frame || is_id))
                      || (req_write && is_offset && offset_high);
 
   // READ DATA
@@ -114,7 +117,7 @@
   always_comb begin
     read_value = 11'd0;
     if (is_ctrl) begin
-      read_value = {3'd0, stream_enable, 3'd0, enable};
+      read_value = {2'd0, saturation_mask, stream_enable, 3'd0, enable};
     end
     if (is_status) begin
       read_value = {3'd0, status[6:3], 1'b0, status[2:0]};
@@ -192,7 +195,9 @@
     end
   end
 
-  assign rsp_rdata = {21'd0, response};
+  // ID[12], the metal revision, is set only with ID[10]: an ID read is the
+  // only access that sets response[10].
+  assign rsp_rdata = {19'd0, response[10], 1'b0, response};
 
   // MAP ACCESS
   // One index register serves the write and the read port.
@@ -210,6 +215,7 @@
     if (!core_rst_n) begin
       enable <= 1'b0;
       stream_enable <= 4'd0;
+      saturation_mask <= 1'b0;
       offset0 <= 5'd0;
       offset1 <= 5'd0;
       offset2 <= 5'd0;
@@ -218,6 +224,7 @@
       if (is_ctrl) begin
         enable <= req_wdata[0];
         stream_enable <= req_wdata[7:4];
+        saturation_mask <= req_wdata[8];
       end
       if (is_offset && req_addr[1:0] == 2'd0) begin
         offset0 <= req_wdata[4:0];
@@ -239,7 +246,8 @@
   // applied after the clear.
   assign clear_status = perform && req_write && is_status;
 
-  assign status_events = {overflow, |conflict, saturation, cadence_error};
+  // While saturation_mask is set, saturation does not set its status bit.
+  assign status_events = {overflow, |conflict, saturation && !saturation_mask, cadence_error};
 
   assign status_clear = clear_status ? {req_wdata[7:4], req_wdata[2:0]} : 7'd0;
 
