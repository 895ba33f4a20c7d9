--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -53,7 +53,7 @@
     localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
     localparam logic [1:0] RESPONSE_DECERR = 2'b11;
 
-    localparam logic [31:0] IDENT_VALUE  = 32'h4443_5201;
+    localparam logic [31:0] IDENT_VALUE  = 32'h4443_5202;
     localparam logic [31:0] CONFIG_VALUE = {8'd0, 4'(ISSUE_INTERVAL), 4'(PROFILES), 16'(CHANNELS)};
 
     // Reset value of each profile register, 32 bits per offset
--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -114,7 +114,7 @@
         port_channel   <= rec_data[56:48];
         port_number    <= rec_data[47:32];
         port_timestamp <= rec_data[31:0];
-        port_restart   <= rec_data[57];
+        port_restart   <= rec_data[57] | rec_data[58];
     end
 
     // Command handshake
