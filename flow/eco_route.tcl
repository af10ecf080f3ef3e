# ============================================================================
# eco_route.tcl : routing and extraction after a routed ECO
# ============================================================================

# The changed nets are routed on M2 to M7, with up to three rounds of
# antenna repair.
proc route_changes {} {
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set layers     [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  detailed_route -output_drc $drc_report {*}$layers -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -iterations 3
    detailed_route -output_drc $drc_report {*}$layers -verbose 1
  }
}

# The extraction rules have one set for every corner.
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
