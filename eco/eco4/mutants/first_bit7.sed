# rtl/mre_merger.sv: bit 7 of the status byte passed on by the first leg
s/? s3_first_q.scsi_status : 8'd0;/? s3_first_q.scsi_status : {s3_first_q.scsi_status[7], 7'd0};/
