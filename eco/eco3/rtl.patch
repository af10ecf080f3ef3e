--- a/rtl/mre_parser.sv
+++ b/rtl/mre_parser.sv
@@ -88,6 +88,7 @@
   logic        rsp_len_bad;
   logic [1:0]  info_length;
   logic        sense_taken;
+  logic        key_taken;
   logic        sense_beyond;
   logic [9:0]  rsp_need_bytes;
   logic        rsp_code_zero;
@@ -155,6 +156,7 @@
           rsp_len_bad    <= rsp_len_valid & (rsp_len != 32'd0) & (rsp_len != 32'd4) & (rsp_len != 32'd8);
           info_length    <= info_length_now;
           sense_taken    <= sns_len_valid & (sns_len >= 32'd14);
+          key_taken      <= sns_len_valid & (sns_len >= 32'd3);
           sense_beyond   <= sns_len_valid & (sns_len[31:9] != 23'd0);
           rsp_need_bytes <= FCP_RSP_BYTES + {6'd0, info_length_now, 2'b00} + sense_bytes_now;
           rsp_code_zero  <= 1'b1;
@@ -246,10 +248,13 @@
   // event and drop count
   // ==========================================================================
 
-  // response fields stay zero on an XFER_RDY event
+  // response fields stay zero on an XFER_RDY event; the sense key needs
+  // three sense bytes, ASC and ASCQ fourteen
   logic sense_valid;
+  logic key_valid;
 
   assign sense_valid = rctl_rsp & sense_taken & !format_error;
+  assign key_valid   = rctl_rsp & key_taken & !format_error;
 
   always_ff @(posedge gclk) begin
     if (!rst_port_n) begin
@@ -275,7 +280,7 @@
       ev.rsp_good         <= rctl_rsp & rsp_good;
       ev.rsp_format_error <= rctl_rsp & format_error;
       ev.scsi_status      <= scsi_status;
-      ev.sense_key        <= sense_valid ? sense_key : 4'd0;
+      ev.sense_key        <= key_valid ? sense_key : 4'd0;
       ev.asc              <= sense_valid ? asc : 8'd0;
       ev.ascq             <= sense_valid ? ascq : 8'd0;
     end
--- a/rtl/mre_pkg.sv
+++ b/rtl/mre_pkg.sv
@@ -39,7 +39,7 @@
 
   // --------------------------------------------------------------- register ring
   localparam logic [3:0]  RING_NODE       = 4'h2;
-  localparam logic [31:0] ID_VALUE        = 32'h4D52_4501;
+  localparam logic [31:0] ID_VALUE        = 32'h4D52_4502;
   localparam logic [15:0] TIMEOUT_RESET   = 16'h0400;
   localparam int          TIMEOUT_UNIT    = 4096;
 
