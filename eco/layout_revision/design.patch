--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -22,7 +22,7 @@
   input  logic [3:0]  core_status        // clk domain, STATUS bits 3:0
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4A48_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4A48_0002;  // low byte is the layout revision
 
   typedef enum logic [1:0] {
     IDLE,
--- a/tb/jinghu_dsp_tb.sv
+++ b/tb/jinghu_dsp_tb.sv
@@ -6,7 +6,7 @@
   localparam int MAX_READBACK = 1024;
   localparam int FRAME_WORDS  = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h4A48_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4A48_0002;
 
   localparam logic [15:0] ADDR_ID             = 16'h0000;
   localparam logic [15:0] ADDR_PORT_STATUS    = 16'h0001;
--- a/model/tile.py
+++ b/model/tile.py
@@ -299,7 +299,7 @@
 
     def reg_read(self, address):
         if address == 0x0000:
-            return 0x4A480001
+            return 0x4A480002
         if address == 0x0012:
             return self.pc_start
         if 0x0014 <= address < 0x0020 and (address - 0x0014) % 4 != 3:
