# ============================================================================
# readback_netlist.tcl : netlist, SPEF and mode SDC views read together
# ============================================================================

set views    $::env(READBACK_VIEWS)
set mode     $::env(READBACK_MODE)
set corner   $::env(READBACK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
set libraries {
  asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
}

# ---------------------------------------------------------------- libraries
# The memories have one typical view, read at every corner.
foreach vt {LVT RVT SLVT} {
  foreach name $libraries {
    read_liberty $platform/lib/NLDM/[format $name $vt $corner]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# ---------------------------------------------------------------- netlist and parasitics
read_verilog $views/maize_mre.v
link_design maize_mre
set cells [llength [get_cells *]]
set ports [llength [get_ports *]]

read_spef $views/maize_mre.spef
sta::with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> bare
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "readback: $mode $corner: netlist $cells instances and $ports ports, SPEF leaves $bare of $drivers drivers bare"

# ---------------------------------------------------------------- constraints
read_sdc $views/maize_mre_$mode.sdc
set clocks [lmap clock [get_clocks *] {format "%s %.3f" [get_name $clock] [get_property $clock period]}]
puts "readback: $mode $corner: SDC clocks [join $clocks {, }] ps"

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "readback: %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_checks -path_delay min_max -digits 1

# ---------------------------------------------------------------- core and hif
# Paths between core_clk and hif_clk are timed with both edges aligned at
# the pins, so their slacks bound the offset that the chip may bring.
if {$mode eq "func"} {
  foreach {from to} {hif_clk core_clk core_clk hif_clk} {
    foreach delay {max min} {
      set command [list report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -digits 1]
      sta::with_output_to_variable text $command
      set slack "none"
      regexp {(-?[\d.]+)\s+slack} $text -> slack
      puts "readback: $mode $corner: [expr {$delay eq "max" ? "setup" : "hold"}] slack from $from to $to $slack ps"
    }
  }
}
