# rtl/mre_merger.sv: the first leg without the fix
s/= (s3_first_q.code == CODE_TARGET) ? s3_first_q.scsi_status : 8'd0;/= s3_first_q.scsi_status;/
