--- a/rtl/mre_merger.sv
+++ b/rtl/mre_merger.sv
@@ -302,6 +302,11 @@
   end
 
   // The stored response arrived first, so its failure is reported first.
+  // Each leg reports the status byte of a TARGET end only: an FCP_RSP with
+  // a format error ends with PROTOCOL and may carry any status byte, which
+  // the completion gives as 0 (ECO 4). The sense key, ASC and ASCQ of an
+  // end that is not TARGET are 0 already, since the parser clears them on
+  // a format error and the sequencer's other ends carry none.
   assign first_bad  = !s3_first_q.good;
   assign second_bad = !s3_rsp_q.good;
 
@@ -314,14 +319,14 @@
     end else if (first_bad) begin
       completion.code        = s3_first_q.code;
       completion.port        = !s3_port_q;
-      completion.scsi_status = s3_first_q.scsi_status;
+      completion.scsi_status = (s3_first_q.code == CODE_TARGET) ? s3_first_q.scsi_status : 8'd0;
       completion.sense_key   = s3_first_q.sense_key;
       completion.asc         = s3_first_q.asc;
       completion.ascq        = s3_first_q.ascq;
     end else if (second_bad) begin
       completion.code        = s3_rsp_q.code;
       completion.port        = s3_port_q;
-      completion.scsi_status = s3_rsp_q.scsi_status;
+      completion.scsi_status = (s3_rsp_q.code == CODE_TARGET) ? s3_rsp_q.scsi_status : 8'd0;
       completion.sense_key   = s3_rsp_q.sense_key;
       completion.asc         = s3_rsp_q.asc;
       completion.ascq        = s3_rsp_q.ascq;
--- a/rtl/mre_pkg.sv
+++ b/rtl/mre_pkg.sv
@@ -39,7 +39,7 @@
 
   // --------------------------------------------------------------- register ring
   localparam logic [3:0]  RING_NODE       = 4'h2;
-  localparam logic [31:0] ID_VALUE        = 32'h4D52_4502;
+  localparam logic [31:0] ID_VALUE        = 32'h4D52_4503;
   localparam logic [15:0] TIMEOUT_RESET   = 16'h0400;
   localparam int          TIMEOUT_UNIT    = 4096;
 
