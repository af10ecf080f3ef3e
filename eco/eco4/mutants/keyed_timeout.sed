# rtl/mre_merger.sv: the status byte kept for TIMEOUT in place of TARGET
s/code == CODE_TARGET) ? s3_/code == CODE_TIMEOUT) ? s3_/
