# ============================================================================
# readback_block.tcl : abstract and Liberty view as one instance
# ============================================================================

set views  $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set work   [file join $views readback]

# ---------------------------------------------------------------- abstract
read_lef $::env(READBACK_TECH_LEF)
read_lef $views/maize_mre.lef
set master [[ord::get_db] findMaster maize_mre]
if {$master eq "NULL"} {
  puts "readback: $corner: no macro maize_mre in $views/maize_mre.lef"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set signals  {}
set supplies {}
set layers   [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend signals [$mterm getName]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers "[$mterm getSigType]:[[$box getTechLayer] getName]"
    }
  }
}
set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]

puts [format "readback: %s: LEF macro maize_mre %.3f x %.3f um, class %s, %d signal pins, supplies %s" \
  $corner [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [$master getType] [llength $signals] [join [lsort $supplies] ", "]]
puts "readback: $corner: LEF pin shapes by use and layer: [lsort [dict keys $layers]]"
puts "readback: $corner: LEF obstructions on [join $obstructions {, }]"

# ---------------------------------------------------------------- liberty
read_liberty $views/maize_mre_$corner.lib
set cell [get_lib_cells -quiet */maize_mre]
if {[llength $cell] != 1} {
  puts "readback: $corner: no cell maize_mre in $views/maize_mre_$corner.lib"
  exit 1
}
set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
set only_lef {}
foreach name $signals {
  if {$name ni $lib_pins} {
    lappend only_lef $name
  }
}
set only_lib {}
set buses    {}
foreach name $lib_pins {
  if {$name in $signals} {
    continue
  } elseif {[lsearch -glob $signals "$name\\\[*"] >= 0} {
    lappend buses $name
  } else {
    lappend only_lib $name
  }
}
set bits [llength [lsearch -all -glob $lib_pins {*\[*}]]
puts [format "readback: %s: Liberty cell maize_mre, %d pins: %d bits of %d buses and %d single pins;\
 %d only in the LEF, %d only in the Liberty view" $corner [expr {[llength $lib_pins] - [llength $buses]}] \
  $bits [llength $buses] [expr {[llength $lib_pins] - [llength $buses] - $bits}] [llength $only_lef] \
  [llength $only_lib]]

# ---------------------------------------------------------------- one instance
# A chip netlist with one instance, each pin or bus on a port of its own
# name, as the Liberty view groups the bits into buses.
set widths [dict create]
set kinds  [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit  -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set kinds $name [string tolower [$mterm getIoType]]
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
    dict set widths $name [expr {$bit + 1}]
  }
}

file mkdir $work
set netlist [file join $work chip_$corner.v]
set output  [open $netlist w]
puts $output "module chip ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $output "  [dict get $kinds $name] $range$name;"
}
puts $output "  maize_mre u_block ("
puts $output [join [lmap name [dict keys $widths] {format "    .%s(%s)" $name $name}] ",\n"]
puts $output "  );"
puts $output "endmodule"
close $output

read_verilog $netlist
link_design chip

# ---------------------------------------------------------------- port timing
# Each group is timed at the chip's pins against its own clock, with no
# delay outside, so that setup and hold read the block's own needs.
set core_period 941.176
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hif_clk  -period 1882.353 -waveform [list 0 $core_period] [get_ports hif_clk]
create_clock -name p0_clk   -period 2352.941 [get_ports p0_clk]
create_clock -name p1_clk   -period 2352.941 [get_ports p1_clk]
create_clock -name ring_clk -period 10000.0  [get_ports ring_clk]
set_propagated_clock [all_clocks]

set groups {
  host hif_clk  {host_*}
  p0   p0_clk   {p0_tx_* p0_rx_*}
  p1   p1_clk   {p1_tx_* p1_rx_*}
  ring ring_clk {ring_in_* ring_out_*}
}
foreach {group clock pattern} $groups {
  set inputs  [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set_input_delay  0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
}

proc worst_slack {ports delay} {
  set worst ""
  foreach port $ports {
    set slack [get_property $port [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

puts [format "readback: %s: %-5s %-9s %8s %8s %9s %9s" $corner group clock "in setup" "in hold" "out max" "out min"]
foreach {group clock pattern} $groups {
  set period  [get_property [get_clocks $clock] period]
  set inputs  [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set in_setup  [expr {$period - [worst_slack $inputs max]}]
  set in_hold   [expr {-[worst_slack $inputs min]}]
  set out_max   [expr {$period - [worst_slack $outputs max]}]
  set out_min   [worst_slack $outputs min]
  puts [format "readback: %s: %-5s %-9s %8.1f %8.1f %9.1f %9.1f" $corner $group $clock \
    $in_setup $in_hold $out_max $out_min]
}
puts "readback: $corner: in setup and hold are what an input needs before and after its clock edge at the pin;\
 out max and min are the clock to output times"
