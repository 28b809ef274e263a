--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -28,7 +28,7 @@
   input  logic        event_redirect
 );
 
-  localparam logic [31:0] IDENTITY = 32'h52454E01;
+  localparam logic [31:0] IDENTITY = 32'h52454E02;
 
   // apb domain
   logic        request;
@@ -211,7 +211,11 @@
   // apb response
   assign apb_pready = !apb_reset && access && (quick || finished);
   assign apb_pslverr = access && ((quick && !(read_id || read_control || write_control)) || (finished && finish_failed));
-  assign apb_prdata = ({32{read_id}} & IDENTITY) | ({32{read_control}} & {25'd0, cluster_width_copy, 1'b0, group_width_copy}) | ({32{finished}} & read_data);
+  // the core still waits for its control values
+  logic control_wait;
+
+  assign control_wait = !control_valid_sync;
+  assign apb_prdata = ({32{read_id}} & IDENTITY) | ({32{read_control}} & {23'd0, control_wait, 1'b0, cluster_width_copy, 1'b0, group_width_copy}) | ({32{finished}} & read_data);
 
   // core side of the handshake
   always_ff @(posedge clk) begin
