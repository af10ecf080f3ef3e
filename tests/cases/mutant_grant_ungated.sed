# rtl/mre_intake.sv: the descriptor grant without the core-reset term
s/^  assign desc_granted = rst_core_n$/  assign desc_granted = 1'b1/
