# ============================================================================
# pdn_compact.tcl : compact power grid, mesh M8 M9 at half pitch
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

# M7 straps stand under the M9 straps, centred on them, and carry the
# stacks from M6 to the mesh: a stack straight from M6 to M9 left M7
# shapes as wide as the M9 strap, over M7's 0.64 um width limit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 21.60 -offset 2.528

# The compact die keeps 12 of its 16 VSS bumps, so the mesh has twice the
# straps of pdn.tcl, at half its pitch, which doubles the copper of
# the two layers that carry no signal; both layers allow no strap wider
# than 2 um. Every other M9 strap lies over an M7 strap.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 2.000

# The cut pitches keep the V6, V7 and V8 cuts as far apart as the deck
# wants; pdngen's own V6 arrays stand 34 nm apart, against 45 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- memories
# Each memory's M4 supply pins are strapped by the M5 straps that cross it.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}
