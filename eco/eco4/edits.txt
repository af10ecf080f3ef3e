# ============================================================================
# edits.txt : ECO 4 gate-level patch on release 1.3's netlist
# ============================================================================
#
# Written from a hand mapping of the changed cones onto release 1.3's final
# netlist (maize_mre specification, section 17.4). eco/eco4/eco4.tcl reads
# it. A pin line moves one pin from the net that it is on now ("from", "-"
# for an open output) to another ("to"); the script stops if the pin is
# not on "from". A net named eco4_* is new. Names are written without the
# database's escapes.
#
# Completion status, clusters c000 at (24.5, 28.3) and c006 at (29.4,
# 41.3), beside the west edge of the completion queue macro. The macro's
# write data bits 31 to 24 are the completion's status byte and bits 19
# to 17 its code c2, c1 and c0, whose nets at hand are c2 (net12842), c0
# (net12830) and !c1 (net12916, the input of bit 18's inverter).
#
#   code_low_off = NAND2(!c1, c0)                 c1 set or c0 clear
#   code_target  = NOR2(c2, code_low_off)         code is 1, TARGET
#   status_N     = AND(status net N, code_target) N = 24 to 31
#
# Each status net keeps its driver and drives the spare alone; the macro
# pin moves to the spare's output.

# instance                                pin        from                      to
spare_c000_nand2                          A          spare_c000_tie_lo         net12916
spare_c000_nand2                          B          spare_c000_tie_lo         net12830
spare_c000_nand2                          Y          -                         eco4_code_low_off
spare_c000_nor2                           A          spare_c000_tie_hi         net12842
spare_c000_nor2                           B          spare_c000_tie_hi         eco4_code_low_off
spare_c000_nor2                           Y          -                         eco4_code_target

# bit 26: AND2
spare_c000_and2                           A          spare_c000_tie_lo         net12878
spare_c000_and2                           B          spare_c000_tie_lo         eco4_code_target
spare_c000_and2                           Y          -                         eco4_status_26
u_merger.u_cplq.u_macro                   wd_in[26]  net12878                  eco4_status_26

# bit 25: AO21 with B low
spare_c000_ao21                           A1         spare_c000_tie_hi         net12881
spare_c000_ao21                           A2         spare_c000_tie_hi         eco4_code_target
spare_c000_ao21                           B          spare_c000_tie_hi         spare_c000_tie_lo
spare_c000_ao21                           Y          -                         eco4_status_25
u_merger.u_cplq.u_macro                   wd_in[25]  net12881                  eco4_status_25

# bit 28: AND5 with C, D and E high
spare_c000_and5                           A          spare_c000_tie_lo         net12850
spare_c000_and5                           B          spare_c000_tie_lo         eco4_code_target
spare_c000_and5                           C          spare_c000_tie_lo         spare_c000_tie_hi
spare_c000_and5                           D          spare_c000_tie_lo         spare_c000_tie_hi
spare_c000_and5                           E          spare_c000_tie_lo         spare_c000_tie_hi
spare_c000_and5                           Y          -                         eco4_status_28
u_merger.u_cplq.u_macro                   wd_in[28]  net12850                  eco4_status_28

# bit 24: AOI21 with B low (a NAND2), then INV
spare_c000_aoi21                          A1         spare_c000_tie_lo         _017887_
spare_c000_aoi21                          A2         spare_c000_tie_lo         eco4_code_target
spare_c000_aoi21                          Y          -                         eco4_status_24_n
spare_c000_inv                            A          spare_c000_tie_lo         eco4_status_24_n
spare_c000_inv                            Y          -                         eco4_status_24
u_merger.u_cplq.u_macro                   wd_in[24]  _017887_                  eco4_status_24

# bit 31: AND2
spare_c006_and2                           A          spare_c006_tie_lo         net12815
spare_c006_and2                           B          spare_c006_tie_lo         eco4_code_target
spare_c006_and2                           Y          -                         eco4_status_31
u_merger.u_cplq.u_macro                   wd_in[31]  net12815                  eco4_status_31

# bit 30: AO21 with B low
spare_c006_ao21                           A1         spare_c006_tie_hi         net12812
spare_c006_ao21                           A2         spare_c006_tie_hi         eco4_code_target
spare_c006_ao21                           B          spare_c006_tie_hi         spare_c006_tie_lo
spare_c006_ao21                           Y          -                         eco4_status_30
u_merger.u_cplq.u_macro                   wd_in[30]  net12812                  eco4_status_30

# bit 29: AND5 with C, D and E high
spare_c006_and5                           A          spare_c006_tie_lo         net12820
spare_c006_and5                           B          spare_c006_tie_lo         eco4_code_target
spare_c006_and5                           C          spare_c006_tie_lo         spare_c006_tie_hi
spare_c006_and5                           D          spare_c006_tie_lo         spare_c006_tie_hi
spare_c006_and5                           E          spare_c006_tie_lo         spare_c006_tie_hi
spare_c006_and5                           Y          -                         eco4_status_29
u_merger.u_cplq.u_macro                   wd_in[29]  net12820                  eco4_status_29

# bit 27: NAND2, then INV
spare_c006_nand2                          A          spare_c006_tie_lo         net12844
spare_c006_nand2                          B          spare_c006_tie_lo         eco4_code_target
spare_c006_nand2                          Y          -                         eco4_status_27_n
spare_c006_inv                            A          spare_c006_tie_lo         eco4_status_27_n
spare_c006_inv                            Y          -                         eco4_status_27
u_merger.u_cplq.u_macro                   wd_in[27]  net12844                  eco4_status_27

# ID bit 0, 0 to 1. ECO 3 moved A3 of read_hold bit 0's load gate (AO32)
# from the load enable's second copy to "index is not 0" (_021796_); the
# pin goes back, so that at index 0 the bit is release 1.2's value term,
# 1, and at every other index the gate is as before.
#
#   read_hold[0] D = AO32(value0, load, load, read_hold[0], !load)

_056147_                                  A3         _021796_                  net3089
