# rtl/mre_seq_pipe.sv: every open counts, whatever state it reads
s/^  assign opening      = s2_valid && s2_op == OP_OPEN && s2_dynamic.state != STATE_OPEN;$/  assign opening      = s2_valid \&\& s2_op == OP_OPEN;/
