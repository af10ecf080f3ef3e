# rtl/mre_merger.sv: the status byte cleared on TARGET ends too
s/= (s3_first_q.code == CODE_TARGET) ? s3_first_q.scsi_status : 8'd0;/= 8'd0;/
s/= (s3_rsp_q.code == CODE_TARGET) ? s3_rsp_q.scsi_status : 8'd0;/= 8'd0;/
