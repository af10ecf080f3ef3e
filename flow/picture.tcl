# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(STAGE_DEF)

# The grid and the rails would hide the cells, so metals and cuts stay off
# but for M4 and M5, which carry the pins.
set hidden {}
foreach layer {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden $::env(STAGE_PNG)
