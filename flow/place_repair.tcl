# ============================================================================
# place_repair.tcl : scan enable buffering and setup repair before legalizing
# ============================================================================

source [file join [file dirname [info script]] dont_use.tcl]
estimate_parasitics -placement

# scan_en is held by case analysis in the functional constraints, which
# leaves its net unbuffered unless asked for
repair_design -case_ports

# setup at the slow corner, with the constraints' derates and uncertainty
repair_timing -setup -verbose
