--- a/rtl/dprx_regs.v
+++ b/rtl/dprx_regs.v
@@ -62,6 +62,7 @@
 );
 
     localparam [31:0] ID_VALUE = 32'h44505258;
+    localparam [31:0] REVISION_VALUE = 32'h00000104;
 
     localparam [5:0] WORD_ID                = 6'h00;
     localparam [5:0] WORD_CTRL              = 6'h01;
@@ -79,6 +80,7 @@
     localparam [5:0] WORD_IP_CFG            = 6'h0F;
     localparam [5:0] WORD_RTP_CFG           = 6'h10;
     localparam [5:0] WORD_RTP_SSRC          = 6'h11;
+    localparam [5:0] WORD_REVISION          = 6'h12;
     localparam [5:0] WORD_LINK_STATUS       = 6'h20;
     localparam [5:0] WORD_ATTR_SIZE         = 6'h21;
     localparam [5:0] WORD_ATTR_MVID         = 6'h22;
@@ -121,6 +123,7 @@
     reg  select_ip_cfg;
     reg  select_rtp_cfg;
     reg  select_rtp_ssrc;
+    reg  select_revision;
     reg  select_link_status;
     reg  select_attr_size;
     reg  select_attr_mvid;
@@ -203,6 +206,7 @@
         select_ip_cfg <= in_map & (address[7:2] == WORD_IP_CFG);
         select_rtp_cfg <= in_map & (address[7:2] == WORD_RTP_CFG);
         select_rtp_ssrc <= in_map & (address[7:2] == WORD_RTP_SSRC);
+        select_revision <= in_map & (address[7:2] == WORD_REVISION);
         select_link_status <= in_map & (address[7:2] == WORD_LINK_STATUS);
         select_attr_size <= in_map & (address[7:2] == WORD_ATTR_SIZE);
         select_attr_mvid <= in_map & (address[7:2] == WORD_ATTR_MVID);
@@ -571,6 +575,7 @@
         | ({32{select_ip_cfg}} & {16'd0, ip_cfg_value})
         | ({32{select_rtp_cfg}} & {25'd0, rtp_pt})
         | ({32{select_rtp_ssrc}} & rtp_ssrc)
+        | ({32{select_revision}} & REVISION_VALUE)
         | ({32{select_link_status}} & {23'd0, link_status})
         | ({32{select_attr_size}} & {attr_vheight, attr_hwidth})
         | ({32{select_attr_mvid}} & {8'd0, attr_mvid})
