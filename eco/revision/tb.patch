--- a/model/dprx_model.py
+++ b/model/dprx_model.py
@@ -87,6 +87,7 @@
     "IP_CFG": (0x003C, "RW", 0x0000FFFF, 0x0040),
     "RTP_CFG": (0x0040, "RW", 0x0000007F, 96),
     "RTP_SSRC": (0x0044, "RW", 0xFFFFFFFF, 0),
+    "REVISION": (0x0048, "RO", 0x0000FFFF, 0x0104),
     "LINK_STATUS": (0x0080, "RO", 0x000001FF, 0),
     "ATTR_SIZE": (0x0084, "RO", 0xFFFFFFFF, 0),
     "ATTR_MVID": (0x0088, "RO", 0x00FFFFFF, 0),
--- a/tb/dprx_tb.sv
+++ b/tb/dprx_tb.sv
@@ -134,7 +134,7 @@
 
     initial begin
         rw_count = 15;
-        ro_count = 17;
+        ro_count = 18;
         unmapped_count = 9;
     end
 
@@ -734,16 +734,16 @@
 
     task automatic run_regs();
         logic [15:0] rw [0:14];
-        logic [15:0] ro [0:16];
+        logic [15:0] ro [0:17];
         logic [15:0] unmapped [0:8];
         h.watchdog_ns = 60000.0;
         h.load_case("short");
         h.power_up(order);
         rw = '{16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0020, 16'h0024, 16'h0028, 16'h002C,
                16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044};
-        ro = '{16'h0000, 16'h0080, 16'h0084, 16'h0088, 16'h008C, 16'h0090, 16'h0094, 16'h0098, 16'h00A0,
-               16'h00A4, 16'h00A8, 16'h00AC, 16'h00B0, 16'h00B4, 16'h00B8, 16'h00BC, 16'h00C0};
-        unmapped = '{16'h0018, 16'h001C, 16'h0048, 16'h007C, 16'h009C, 16'h00C4, 16'h0100, 16'h1000, 16'hFFFC};
+        ro = '{16'h0000, 16'h0048, 16'h0080, 16'h0084, 16'h0088, 16'h008C, 16'h0090, 16'h0094, 16'h0098,
+               16'h00A0, 16'h00A4, 16'h00A8, 16'h00AC, 16'h00B0, 16'h00B4, 16'h00B8, 16'h00BC, 16'h00C0};
+        unmapped = '{16'h0018, 16'h001C, 16'h004C, 16'h007C, 16'h009C, 16'h00C4, 16'h0100, 16'h1000, 16'hFFFC};
 
         // Reset values
         h.note("reset values");
--- a/tb/dprx_tb_harness.sv
+++ b/tb/dprx_tb_harness.sv
@@ -49,6 +49,7 @@
     localparam logic [15:0] IP_CFG            = 16'h003C;
     localparam logic [15:0] RTP_CFG           = 16'h0040;
     localparam logic [15:0] RTP_SSRC          = 16'h0044;
+    localparam logic [15:0] REVISION          = 16'h0048;
     localparam logic [15:0] LINK_STATUS       = 16'h0080;
     localparam logic [15:0] ATTR_SIZE         = 16'h0084;
     localparam logic [15:0] ATTR_MVID         = 16'h0088;
@@ -354,6 +355,7 @@
             SEG_CFG:  return 32'd20;
             IP_CFG:   return 32'h0040;
             RTP_CFG:  return 32'd96;
+            REVISION: return 32'h0000_0104;
             default:  return 32'h0;
         endcase
     endfunction
--- a/tests/unit/dprx_regs_tb.sv
+++ b/tests/unit/dprx_regs_tb.sv
@@ -297,24 +297,27 @@
     endtask
 
     // Register map
-    localparam int REGISTERS = 32;
+    localparam int REGISTERS = 33;
     logic [15:0] map_address [REGISTERS] = '{
         16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014,
         16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044,
         16'h0080, 16'h0084, 16'h0088, 16'h008C, 16'h0090, 16'h0094, 16'h0098,
-        16'h00A0, 16'h00A4, 16'h00A8, 16'h00AC, 16'h00B0, 16'h00B4, 16'h00B8, 16'h00BC, 16'h00C0};
+        16'h00A0, 16'h00A4, 16'h00A8, 16'h00AC, 16'h00B0, 16'h00B4, 16'h00B8, 16'h00BC, 16'h00C0,
+        16'h0048};
     logic [31:0] map_reset [REGISTERS] = '{
         32'h44505258, 32'h0, 32'h0, 32'h00003F01, 32'd20, 32'h0,
         32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h00000040, 32'd96, 32'h0,
         32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
-        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
+        32'h00000104};
     // Writable bits of the plain RW registers, 0 for CLK_CTRL, SEG_CFG and the RO and WO registers
     logic [31:0] map_writable [REGISTERS] = '{
         32'h0, 32'h00000001, 32'h0, 32'h00003F3F, 32'h0, 32'h817F07FF,
         32'h0000FFFF, 32'hFFFFFFFF, 32'h0000FFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
         32'h0000FFFF, 32'h0000007F, 32'hFFFFFFFF,
         32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
-        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
+        32'h0};
     logic [31:0] model [REGISTERS];
 
     task automatic check_all(input string what);
