# rtl/mre_merger.sv: the status byte kept for PROTOCOL in place of TARGET
s/code == CODE_TARGET) ? s3_/code == CODE_PROTOCOL) ? s3_/
