# rtl/mre_merger.sv: both legs without the fix, as in release 1.3
s/= (s3_first_q.code == CODE_TARGET) ? s3_first_q.scsi_status : 8'd0;/= s3_first_q.scsi_status;/
s/= (s3_rsp_q.code == CODE_TARGET) ? s3_rsp_q.scsi_status : 8'd0;/= s3_rsp_q.scsi_status;/
