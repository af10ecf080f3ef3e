# ============================================================================
# place_repair.tcl : scan enable buffering and setup repair before legalizing
# ============================================================================

source [file join [file dirname [info script]] dont_use.tcl]
estimate_parasitics -placement

# slew, capacitance and fanout, the scan_en tree included
repair_design

# setup at the slow corner, with the constraints' derates and uncertainty
repair_timing -setup -verbose
