# ============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# ============================================================================

# VIEW_CORNER is SS, TT or FF. Only that corner's libraries are read, so
# that each Liberty view carries its own corner's clock-to-output. The SS
# session also writes the abstract LEF. A session with VIEW_MODE func or
# shift writes that mode's SDC alone, at SS, with the port budgets fixed
# to the routed clock trees.
set corner   $::env(VIEW_CORNER)
set mode     [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set view_dir $::env(VIEW_DIR)
set sdc_dir  $::env(PROJECT_SDC_DIR)

# ---------------------------------------------------------------- libraries
set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# ---------------------------------------------------------------- layout
# The kit has one set of extraction rules, so one SPEF serves every corner.
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1

# ---------------------------------------------------------------- mode constraints
if {$mode ne ""} {
  read_sdc $sdc_dir/$mode.sdc
  write_sdc -no_timestamp $view_dir/maize_mre_$mode.sdc
  exit
}

# ---------------------------------------------------------------- model constraints
# The timing model counts a port's driving cell into every arc, and the
# chip's own drivers are timed at the top, so the model is written from
# the functional constraints without set_driving_cell.
proc without_driving_cell {source target} {
  set input  [open $source]
  set output [open $target w]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

set view_sdc $view_dir/views_func_$corner.sdc
without_driving_cell $sdc_dir/func.sdc $view_sdc
read_sdc $view_sdc

# ---------------------------------------------------------------- liberty
write_timing_model -library_name maize_mre_$corner $view_dir/maize_mre_$corner.lib

# ---------------------------------------------------------------- abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/maize_mre.lef
}
