# ============================================================================
# idle_power.tcl : standard-cell power at idle over the workload's
# ============================================================================

set measure_name   idle_power
set layout_def     $::env(MEASURE_DEF)
set sdc_file       $::env(MEASURE_SDC)
set activity_scope $::env(MEASURE_SCOPE)
set activity_from  $::env(MEASURE_ACTIVITY_FROM)
set layout_corners SS
set windows [list workload $::env(MEASURE_WORKLOAD_ACTIVITY) idle $::env(MEASURE_IDLE_ACTIVITY)]
source [file join [file dirname [info script]] layout_load.tcl]

foreach input [concat $sdc_file [dict values $windows]] {
  if {![file exists $input]} {
    measure_fail $measure_name "input $input is missing"
  }
}

# the specification's limit, idle over sustained workload
set limit_pct 15.0

# Nearly every pin must take its activity from the run, so that stopped
# and gated clocks count as they ran.
set least_annotated_pct 95.0

# ---------------------------------------------------------------- timing
set ::clock_tree_built 1
read_sdc $sdc_file

set wires [layout_wires $measure_name [file join $::env(MEASURE_WORK) idle_power.spef]]

# ---------------------------------------------------------------- power report
# Groups of the report, in watts: internal, switching, leakage and total.
proc power_groups {} {
  sta::with_output_to_variable text {report_power -digits 6}
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?\s*$} \
           $line -> group internal switching leakage total]} {
      foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
          measure_fail idle_power "cannot read the power report line: $line"
        }
      }
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      measure_fail idle_power "the power report has no $group line"
    }
  }
  return $groups
}

# share of pins with activity, from the annotation report's counts by
# source (the activity file, the constraints, none)
proc annotated_pct {} {
  sta::with_output_to_variable text {report_activity_annotation}
  set total     0
  set annotated 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source pins]} {
      incr total $pins
      if {$source ne "unannotated"} {
        incr annotated $pins
      }
    }
  }
  if {$total == 0} {
    measure_fail idle_power "the activity annotation report has no counts"
  }
  expr {100.0 * $annotated / $total}
}

# ---------------------------------------------------------------- windows
set power {}
dict for {window file} $windows {
  read_saif -scope $activity_scope $file
  set coverage [annotated_pct]
  if {$coverage < $least_annotated_pct} {
    measure_fail $measure_name [format "%s: %.1f%% of pins have activity from %s, fewer than %.0f%%" \
      $window $coverage $file $least_annotated_pct]
  }
  dict set power $window [power_groups]
  dict set power $window coverage $coverage
}

# ---------------------------------------------------------------- report
# Standard cells are the sequential, combinational and clock groups; the
# memories' own power is left out.
proc cell_power {groups column} {
  set sum 0.0
  foreach group {Sequential Combinational Clock} {
    set sum [expr {$sum + [lindex [dict get $groups $group] $column]}]
  }
  return $sum
}

puts "idle_power: $layout_def at SS 0.63 V 100 C, parasitics $wires"
puts "  activity from $activity_from"
puts "  standard cells by kind of power, and the memories apart, in mW"
puts [format "  %-9s %11s %11s %11s %11s %11s %9s" window internal switching leakage cells memories annotated]
foreach window {workload idle} {
  set groups [dict get $power $window]
  puts [format "  %-9s %11.4f %11.4f %11.4f %11.4f %11.4f %8.1f%%" $window \
    [expr {1000.0 * [cell_power $groups 0]}] [expr {1000.0 * [cell_power $groups 1]}] \
    [expr {1000.0 * [cell_power $groups 2]}] [expr {1000.0 * [cell_power $groups 3]}] \
    [expr {1000.0 * [lindex [dict get $groups Macro] 3]}] [dict get $groups coverage]]
}

puts "  standard cells by group, total power in mW"
puts [format "  %-9s %11s %11s %11s" window sequential logic clock]
foreach window {workload idle} {
  set groups [dict get $power $window]
  puts [format "  %-9s %11.4f %11.4f %11.4f" $window \
    [expr {1000.0 * [lindex [dict get $groups Sequential] 3]}] \
    [expr {1000.0 * [lindex [dict get $groups Combinational] 3]}] \
    [expr {1000.0 * [lindex [dict get $groups Clock] 3]}]]
}

set workload_power [cell_power [dict get $power workload] 3]
set idle_power     [cell_power [dict get $power idle] 3]
if {$workload_power <= 0.0} {
  measure_fail $measure_name "the workload window shows no standard-cell power"
}
set ratio_pct [expr {100.0 * $idle_power / $workload_power}]
puts [format "idle_power: idle %.4f mW over workload %.4f mW is %.1f%%, limit %.0f%%" \
  [expr {1000.0 * $idle_power}] [expr {1000.0 * $workload_power}] $ratio_pct $limit_pct]
measure_verdict $measure_name [expr {$ratio_pct <= $limit_pct}]
