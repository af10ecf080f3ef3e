# rtl/mre_merger.sv: the second leg without the fix
s/= (s3_rsp_q.code == CODE_TARGET) ? s3_rsp_q.scsi_status : 8'd0;/= s3_rsp_q.scsi_status;/
