# ============================================================================
# report_integrity.tcl : constraint gaps, supplies and macros of a placed stage
# ============================================================================

# The placed database is read with one mode's constraints as the project
# writes them, so that a constraint matching nothing is warned about in
# this run's log. The reports go to INTEGRITY_DIR for check_integrity.py.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode    $::env(INTEGRITY_MODE)
set out_dir $::env(INTEGRITY_DIR)
file mkdir $out_dir

read_db $::env(RESULTS_DIR)/$::env(INTEGRITY_STAGE)
puts "integrity: reading $::env(INTEGRITY_SDC)"
read_sdc $::env(INTEGRITY_SDC)
puts "integrity: constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- constraint gaps
check_setup -verbose > $out_dir/$mode.check_setup.rpt

# warnings of the report by kind, each with its listed pins or ports
set gaps    {}
set kind    ""
set report  [open $out_dir/$mode.check_setup.rpt r]
while {[gets $report line] >= 0} {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> kind]} {
    dict set gaps $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend gaps $kind $name
  } else {
    set kind ""
  }
}
close $report

# The bound of a pin that check_setup counts as unconstrained: none (an
# open pin, such as a scan input before stitching), a set_max_delay path,
# or nothing at all.
proc endpoint_bound {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return [list open -]
  }
  foreach path [find_timing_paths -to $pin -path_delay max] {
    set required [get_property $path required]
    if {$required ne "" && abs($required) < 1e20} {
      return [list max_delay [get_full_name [get_property $path startpoint]]]
    }
  }
  return [list none -]
}

# An input port without an input delay counts as bounded only when every
# path from it ends under a set_max_delay.
proc input_bound {name} {
  set paths [find_timing_paths -from [get_ports $name] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
  if {$paths eq ""} {
    return [list none -]
  }
  foreach path $paths {
    set required [get_property $path required]
    if {$required eq "" || abs($required) >= 1e20} {
      return [list none [get_full_name [get_property $path endpoint]]]
    }
  }
  return [list max_delay "[llength $paths]_paths"]
}

set listing [open $out_dir/$mode.gaps.rpt w]
dict for {kind names} $gaps {
  foreach name $names {
    switch -glob -- $kind {
      "*unconstrained endpoints" { lassign [endpoint_bound $name] bound detail }
      "*missing set_input_delay" { lassign [input_bound $name] bound detail }
      default                    { lassign {listed -} bound detail }
    }
    puts $listing [format "%-10s %-28s %s %s" $bound [string map {" " _} $kind] $name $detail]
  }
}
close $listing

# ---------------------------------------------------------------- layout
# Supplies, macros and legality do not depend on the mode, so the
# functional run alone reports them.
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # every supply net one connected grid, every supply pin on a net
  set supply [open $out_dir/supply.rpt w]
  foreach net_name {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net_name -error_file $out_dir/$net_name.grid.rpt}]}]
    puts $supply [format "grid     %-4s %s" $net_name [expr {$grid_ok ? "connected" : "open"}]]
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts $supply "open_pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  close $supply

  # macro boxes against the core
  set core   [$block getCoreArea]
  set macros [open $out_dir/macros.rpt w]
  puts $macros [format "core  %.3f %.3f %.3f %.3f" \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $macros [format "macro %s %s %s %s %.3f %.3f %.3f %.3f" \
      [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [$inst getPlacementStatus] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $macros

  # legality of every placed instance, macros included
  set legal [expr {![catch {check_placement -verbose -report_file_name $out_dir/placement_faults.rpt}]}]
  set placement [open $out_dir/placement.rpt w]
  puts $placement "legal [expr {$legal ? "yes" : "no"}]"
  close $placement
}

puts "integrity: $mode reports written to $out_dir"
