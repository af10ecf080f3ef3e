# rtl/mre_merger.sv: bit 0 of the status byte passed on by the second leg
s/? s3_rsp_q.scsi_status : 8'd0;/? s3_rsp_q.scsi_status : {7'd0, s3_rsp_q.scsi_status[0]};/
