# ============================================================================
# edits.txt : ECO 3 gate-level patch on release 1.2's netlist
# ============================================================================
#
# Written from a hand mapping of the resynthesized cones onto release 1.2's
# final netlist (maize_mre specification, section 15.3). eco/eco3/eco3.tcl
# reads it. A pin line moves one pin from the net that it is on now
# ("from", "-" for an open output) to another ("to"); the script stops if
# the pin is not on "from". A net named eco3_* is new. A chain line puts a
# spare flop into a scan chain after the flop named, and the pin lines
# make the same change in the netlist. Names are written without the
# database's escapes.
#
# Port 0 parser, standard cluster c222 at (191.9, 158.0), clock leaf
# clknet_leaf_6__017551_ of the parser's gated clock (42 sinks, the tree's
# largest leaf has 45), chain 14.
#
#   len_pair_low = OR2(!d33, !d32)                  sns_len[1:0] is not 3
#   len_below_3  = AND5(lt14, !d35, !d34, len_pair_low, 1)
#   key_next     = NOR2(len_below_3, !sns_len_valid)
#   key_hold     = NOR2(en5, !key_taken)            word 5 not taken, keep
#   key_d        = AO21(en5, key_next, key_hold)
#   key_taken    = flop(key_d), its QN is !key_taken
#   key_valid    = NOR3(!key_taken, !rctl_rsp, format_error)
#
# dNN is rxs_data[NN] of the port's receive crossing, so that sns_len is
# d63 to d32; lt14 is the existing sns_len < 14 term; en5 is the existing
# word-5 load enable.

# instance                                pin   from                      to
spare_c222_or2                            A     spare_c222_tie_hi         _007418_
spare_c222_or2                            B     spare_c222_tie_hi         _007417_
spare_c222_or2                            Y     -                         eco3_p0_len_pair_low
spare_c222_and5                           A     spare_c222_tie_lo         _051095_
spare_c222_and5                           B     spare_c222_tie_lo         _007420_
spare_c222_and5                           C     spare_c222_tie_lo         _007419_
spare_c222_and5                           D     spare_c222_tie_lo         eco3_p0_len_pair_low
spare_c222_and5                           E     spare_c222_tie_lo         spare_c222_tie_hi
spare_c222_and5                           Y     -                         eco3_p0_len_below_3
spare_c222_nor2                           A     spare_c222_tie_hi         eco3_p0_len_below_3
spare_c222_nor2                           B     spare_c222_tie_hi         _015475_
spare_c222_nor2                           Y     -                         eco3_p0_key_next
spare_c222_reset                          A     spare_c222_tie_hi         _048331_
spare_c222_reset                          B     spare_c222_tie_hi         eco3_p0_key_taken_n
spare_c222_reset                          Y     -                         eco3_p0_key_hold
spare_c222_ao21                           A1    spare_c222_tie_hi         _048331_
spare_c222_ao21                           A2    spare_c222_tie_hi         eco3_p0_key_next
spare_c222_ao21                           B     spare_c222_tie_hi         eco3_p0_key_hold
spare_c222_ao21                           Y     -                         eco3_p0_key_d
spare_c222_flop                           D     spare_c222_tie_hi         eco3_p0_key_d
spare_c222_flop                           CLK   spare_c222_tie_hi         clknet_leaf_6__017551_
spare_c222_flop                           SE    spare_c222_tie_lo         net5233
spare_c222_flop                           SI    spare_c222_tie_lo         _014800_
spare_c222_flop                           QN    -                         eco3_p0_key_taken_n
u_parser0.rsp_need_bytes[9]$_DFFE_PP_     SI    _014800_                  eco3_p0_key_taken_n
spare_c222_nor3                           A     spare_c222_tie_hi         eco3_p0_key_taken_n
spare_c222_nor3                           B     spare_c222_tie_hi         _015403_
spare_c222_nor3                           C     spare_c222_tie_hi         _036638_
spare_c222_nor3                           Y     -                         eco3_p0_key_valid
_070895_                                  A1    net9061                   eco3_p0_key_valid
_070898_                                  A1    net9061                   eco3_p0_key_valid
_070901_                                  A1    net9061                   eco3_p0_key_valid
_070904_                                  A1    net9061                   eco3_p0_key_valid
chain  spare_c222_flop  after  u_parser0.rsp_need_bytes[8]$_DFFE_PP_

# Port 1 parser, standard cluster c077 at (188.2, 77.4), clock leaf
# clknet_leaf_6__017556_ (32 sinks, largest leaf 34), chain 13. The same
# equations, with the existing term "sns_len_valid clear or sns_len < 14"
# in place of lt14, which gives the same key_next; the key_valid term
# reaches sense_key bits 0 to 2 of the event 55 um west through the
# cluster's buffer.
#
#   len_below_3  = AND5(!sns_len_valid | lt14, !d35, !d34, len_pair_low, 1)
#   key_valid    = BUF(NOR3(!key_taken, !rctl_rsp, format_error))

spare_c077_or2                            A     spare_c077_tie_hi         _007853_
spare_c077_or2                            B     spare_c077_tie_hi         _007852_
spare_c077_or2                            Y     -                         eco3_p1_len_pair_low
spare_c077_and5                           A     spare_c077_tie_lo         _051136_
spare_c077_and5                           B     spare_c077_tie_lo         _007855_
spare_c077_and5                           C     spare_c077_tie_lo         _007854_
spare_c077_and5                           D     spare_c077_tie_lo         eco3_p1_len_pair_low
spare_c077_and5                           E     spare_c077_tie_lo         spare_c077_tie_hi
spare_c077_and5                           Y     -                         eco3_p1_len_below_3
spare_c077_nor2                           A     spare_c077_tie_hi         eco3_p1_len_below_3
spare_c077_nor2                           B     spare_c077_tie_hi         _015474_
spare_c077_nor2                           Y     -                         eco3_p1_key_next
spare_c077_reset                          A     spare_c077_tie_hi         _048315_
spare_c077_reset                          B     spare_c077_tie_hi         eco3_p1_key_taken_n
spare_c077_reset                          Y     -                         eco3_p1_key_hold
spare_c077_ao21                           A1    spare_c077_tie_hi         _048315_
spare_c077_ao21                           A2    spare_c077_tie_hi         eco3_p1_key_next
spare_c077_ao21                           B     spare_c077_tie_hi         eco3_p1_key_hold
spare_c077_ao21                           Y     -                         eco3_p1_key_d
spare_c077_flop                           D     spare_c077_tie_hi         eco3_p1_key_d
spare_c077_flop                           CLK   spare_c077_tie_hi         clknet_leaf_6__017556_
spare_c077_flop                           SE    spare_c077_tie_lo         net5405
spare_c077_flop                           SI    spare_c077_tie_lo         _015486_
spare_c077_flop                           QN    -                         eco3_p1_key_taken_n
u_parser1.rsp_code_zero$_DFFE_PP_         SI    _015486_                  eco3_p1_key_taken_n
spare_c077_nor3                           A     spare_c077_tie_hi         eco3_p1_key_taken_n
spare_c077_nor3                           B     spare_c077_tie_hi         _015416_
spare_c077_nor3                           C     spare_c077_tie_hi         _037754_
spare_c077_nor3                           Y     -                         eco3_p1_key_valid_local
spare_c077_buf                            A     spare_c077_tie_hi         eco3_p1_key_valid_local
spare_c077_buf                            Y     -                         eco3_p1_key_valid
_071985_                                  A1    net4386                   eco3_p1_key_valid
_071988_                                  A1    net4386                   eco3_p1_key_valid
_071991_                                  A1    net4386                   eco3_p1_key_valid
_071994_                                  A1    _037668_                  eco3_p1_key_valid
chain  spare_c077_flop  after  u_parser1.d_id_match$_DFFE_PP_

# Register ring read path, standard cluster c155 at (197.0, 113.3). The
# ID register was the only term of read_hold bits 0 and 1 at index 0.
# Bit 0's load gate (AO32) takes "index is not 0" (the existing term
# _021796_) in place of its second copy of the load enable. Bit 1's value
# becomes NAND2(!value1, index is not 0), which replaces the value's
# inverter _056154_ at the gate; that inverter's output is left open.
#
#   read_hold[0] D = AO32(value0, load, index != 0, read_hold[0], !load)
#   id_bit1        = NAND2(!value1, index != 0) = value1 | (index == 0)
#   read_hold[1] D = AO32(load, id_bit1, id_bit1, read_hold[1], !load)

_056147_                                  A3    net3089                   _021796_
spare_c155_nand2                          A     spare_c155_tie_lo         _021823_
spare_c155_nand2                          B     spare_c155_tie_lo         _021796_
spare_c155_nand2                          Y     -                         eco3_id_bit1
_056155_                                  A2    _021824_                  eco3_id_bit1
_056155_                                  A3    _021824_                  eco3_id_bit1
