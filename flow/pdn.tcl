# ============================================================================
# pdn.tcl : power grid, rails M1 M2, straps M5 M6, mesh M8 M9
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The mesh on M8 and M9 stands for the chip's bump array; its M9 straps are
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513

# mesh
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 2.000

# M6 and M8 both run east-west, so the straps join the mesh where M6
# crosses M9. The cut pitch keeps the V6 to V8 cuts of those stacks, and
# the V8 cuts of the mesh itself, as far apart as the deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- memories
# Each memory's M4 supply pins are strapped by the M5 straps that cross it.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}
