# ============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# ============================================================================

# VIEW_CORNER is SS, TT or FF. Only that corner's libraries are read, so
# that each Liberty view carries its own corner's clock-to-output. The SS
# session also writes the abstract LEF and the functional SDC; a session
# with VIEW_MODE shift writes the shift SDC alone, since its test clock
# replaces every functional clock.
set corner   $::env(VIEW_CORNER)
set mode     [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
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
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# ---------------------------------------------------------------- shift constraints
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc $sdc_dir/shift.sdc
  write_sdc -no_timestamp $view_dir/maize_mre_shift.sdc
  exit
}

# ---------------------------------------------------------------- constraints
# The timing model counts a port's driving cell into every arc, and the
# chip's own drivers are timed at the top, so the view's constraints are
# the functional ones without set_driving_cell.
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

# ---------------------------------------------------------------- abstract and functional constraints
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/maize_mre.lef

  read_sdc $sdc_dir/func.sdc
  write_sdc -no_timestamp $view_dir/maize_mre_func.sdc
}

