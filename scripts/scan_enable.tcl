# ============================================================================
# scan_enable.tcl : scan_en arrival and slew at scan-enable pins
# ============================================================================

# scan_en is a case constant in both sign-off modes and a false path in
# the layout flow, so its buffer tree is timed nowhere else. Here it is
# released at the shift mode's test clock and read at every scan flop and
# clock gate, from the routed netlist and its extracted wires.
set views     $::env(SCAN_ENABLE_VIEWS)
set corner    $::env(SCAN_ENABLE_CORNER)
set platform  $::env(FLOW_HOME)/platforms/asap7
set memories  {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
set libraries {
  asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
}

# ---------------------------------------------------------------- design
# One corner a session, since a pin's properties give the worst of all
# corners loaded. The memories have one typical view, read at every
# corner, and one SPEF serves every corner.
foreach vt {LVT RVT SLVT} {
  foreach name $libraries {
    read_liberty $platform/lib/NLDM/[format $name $vt $corner]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_verilog $views/maize_mre.v
link_design maize_mre
read_spef $views/maize_mre.spef
report_parasitic_annotation

# ---------------------------------------------------------------- constraints
# Shift mode as signed off, with scan_en free and changing at the test
# clock's rising edge at the pin, so that arrivals count from that edge.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]
unset_case_analysis [get_ports scan_en]
unset_input_delay [get_ports scan_en]
set_input_delay 0 -clock test_clk [get_ports scan_en]
set period [get_property [get_clocks test_clk] period]

# ---------------------------------------------------------------- scan-enable pins
# A free spare flop's SE is held by its cluster's tie cell, not by
# scan_en. A spare flop that a metal-only change put to use keeps its
# spare_ name, so the pins are told apart by their nets, not by the cells'
# names: an SE pin on a spare tie net is left out, every other is counted.
set groups [dict create]
set tied 0
foreach {group pattern} {"scan flops" SDF* "clock gates" ICG*} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $pattern"] \
                 -filter "lib_pin_name == SE"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [string match spare_*_tie_* [get_full_name $net]]} {
      incr tied
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] > 0} {
    dict set groups $group $pins
  }
}
foreach group {"scan flops" "clock gates"} {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] == 0} {
    puts "scan_enable: no SE pin of the $group found"
    puts "scan_enable: FAIL"
    exit 1
  }
}

# ---------------------------------------------------------------- report
proc worst {values compare} {
  set best [lindex $values 0]
  foreach value $values {
    if {[expr "$value $compare $best"]} {
      set best $value
    }
  }
  return $best
}

set needed   0.0
set margin   {}
set rows     {}
set last_pin ""
set last_at  0.0
foreach group {"scan flops" "clock gates"} {
  set pins  [dict get $groups $group]
  set late  {}
  set early {}
  set slews {}
  set setup {}
  set hold  {}
  foreach pin $pins {
    set at [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$at > $last_at} {
      set last_at  $at
      set last_pin $pin
    }
    lappend late  $at
    lappend early [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
    lappend slews [get_property $pin slew_max]
    lappend setup [get_property $pin slack_max]
    lappend hold  [get_property $pin slack_min]
  }
  set slack  [worst $setup <]
  set needed [expr {max($needed, $period - $slack)}]
  lappend margin [worst $hold <]
  lappend rows [format "  %-6s %-12s %6d %12.1f %13.1f %10.1f %11.1f %10.1f" $corner $group [llength $pins] \
    [worst $late >] [worst $early <] [worst $slews >] $slack [worst $hold <]]
}

# ---------------------------------------------------------------- latest path
report_checks -from [get_ports scan_en] -to $last_pin -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------- summary
# Setup and hold are the slacks of a change at the pin against the next
# and the same test clock edge, with the shift mode's derates and
# uncertainty. The period less the worst setup slack is the time that
# scan_en needs from the pin to every scan-enable pin, setup included.
puts [format "scan_enable: %s, %s with %s, shift mode, test clock %.0f ps" $corner $views/maize_mre.v \
  $views/maize_mre.spef $period]
puts [format "  %-6s %-12s %6s %12s %13s %10s %11s %10s" corner pins count "latest (ps)" "earliest (ps)" \
  "slew (ps)" "setup (ps)" "hold (ps)"]
puts [join $rows "\n"]
puts [format "scan_enable: %s: %d SE pins on spare tie nets left out" $corner $tied]
puts [format "scan_enable: %s: latest at %s, %.1f ps" $corner [get_full_name $last_pin] $last_at]
puts [format "scan_enable: %s: scan_en needs %.1f ps from a change at its pin to the next capture or shift edge,\
 %d test clock cycle(s)" $corner $needed [expr {int(ceil($needed / $period))}]]
puts [format "scan_enable: %s: a change at the edge itself leaves %.1f ps of hold" $corner [worst $margin <]]
puts "scan_enable: PASS"
