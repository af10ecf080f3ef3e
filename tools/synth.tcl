# ============================================================================
# synth.tcl : gatesyn synthesis of maize_mre at the slow corner
# ============================================================================

# words: output folder, SDC file, then the RTL in dependency order;
# SYNTH_PARAMETERS may hold NAME=VALUE overrides of the top's parameters
lassign $argv out_dir sdc_file
set rtl_files  [lrange $argv 2 end]
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]

file mkdir $out_dir
set_thread_count 4

# ---------------------------------------------------------------- libraries
# SS 0.63 V 100 C; the first library read sets the units, and every
# threshold named here may be mixed. The memories come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# The placer's own bars, plus DFFHQx4: it has no scan twin, while DFFHQN
# is swapped for SDFH after the floorplan. Instantiated clock gates stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------- design
set parameter_options {}
foreach parameter $parameters {
  lappend parameter_options -parameter $parameter
}
read_rtl -top maize_mre {*}$parameter_options {*}$rtl_files

# Registers keep their source names and polarity, and none is joined with
# an equal or constant twin, so the netlist pairs with the RTL bit by bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {core_rst_n p0_rst_n p1_rst_n ring_rst_n}

# A counting run keeps each unit apart, so that its cells can be told;
# the layout always takes the flat netlist.
set keep_units [expr {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)}]
if {$keep_units} {
  set_keep_hierarchy -in_place {mre_intake mre_buffer mre_framer mre_parser mre_tx_crossing
    mre_rx_crossing mre_sequencer mre_merger mre_ring}
}

link_design maize_mre
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat
report_design_area

write_netlist $out_dir/maize_mre.v
write_register_record $out_dir/registers.tsv

# ---------------------------------------------------------------- cells by unit
# Only a counting run can tell the units apart; its cells of the top and
# of the reset synchronizers count under maize_mre.
if {$keep_units} {
  set by_unit {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set unit [lindex [split [get_full_name $cell] ./] 0]
    if {$unit eq [get_full_name $cell] || [string match u_rst_* $unit]} {
      set unit maize_mre
    }
    dict incr by_unit $unit
  }

  set counts [open $out_dir/cells_by_unit.txt w]
  set total  0
  puts $counts [format "%-12s %8s" unit cells]
  foreach unit [lsort [dict keys $by_unit]] {
    puts $counts [format "%-12s %8d" $unit [dict get $by_unit $unit]]
    incr total [dict get $by_unit $unit]
  }
  puts $counts [format "%-12s %8d" total $total]
  close $counts
}
