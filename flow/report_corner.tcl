# ============================================================================
# report_corner.tcl : one mode at one corner on the final layout
# ============================================================================

# Times the final database as sign-off does: one corner loaded, extracted
# wires read first, then the mode's constraints, so that each port budget
# counts from the mean clock arrival at this corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set mode        $::env(REPORT_MODE)
set corner      $::env(REPORT_CORNER)

read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $project_dir/constraints/$mode.sdc

# ---------------------------------------------------------------- worst paths
# one line a check for the comparison with sign-off, then the paths
proc worst_path {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set inputs [all_inputs -no_clocks]
foreach check {setup hold input_hold} side {max min min} from [list {} {} [list -from $inputs]] {
  set path [worst_path $side {*}$from]
  puts [format "corner_timing: %s %s %s %.1f %s %s" $mode $corner $check \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts ""

# the worst endpoints of every group, for a comparison by endpoint
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1500 -endpoint_path_count 1] {
    puts [format "endpoint_slack: %s %.2f %s %s" $side [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
puts ""

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_checks -path_delay min -from $inputs -fields {slew cap fanout}
