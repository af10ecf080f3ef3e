# ============================================================================
# layout_load.tcl : kit views, corner libraries and a layout DEF
# ============================================================================

# Sourced by the measurement scripts. The kit's files are read where they
# lie. The caller names the DEF in layout_def, and the corners it needs, of
# SS, TT and FF, in layout_corners (none for a count of cells alone).

set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

# ---------------------------------------------------------------- input check
proc measure_fail {name message} {
  puts "$name: $message"
  puts "$name: FAIL"
  exit 1
}

if {![file exists $layout_def]} {
  measure_fail $measure_name "input $layout_def is missing"
}

# ---------------------------------------------------------------- views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# ---------------------------------------------------------------- libraries
# The memories have one typical view, read at every corner.
if {[llength $layout_corners] > 0} {
  define_corners {*}[string tolower $layout_corners]
}

# the same files as the flow's corner lists
set library_names {
  asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
}

foreach corner $layout_corners {
  foreach vt {LVT RVT SLVT} {
    foreach name $library_names {
      read_liberty -corner [string tolower $corner] $platform/lib/NLDM/[format $name $vt $corner]
    }
  }
  foreach memory $memories {
    read_liberty -corner [string tolower $corner] $platform/lib/NLDM/$memory.lib
  }
}

# A DEF without components or nets is not a layout of this design.
if {[catch {read_def $layout_def} message]} {
  measure_fail $measure_name "cannot read $layout_def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  measure_fail $measure_name "$layout_def holds no components"
}
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cell classes
# Standard cells here are the logic cells: taps, fill and decaps (LEF
# classes WELLTAP and SPACER) and end caps are left out, as are macros.
proc is_physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]}
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}

# ---------------------------------------------------------------- wires
# Routed wires are extracted and read back as parasitics at every corner;
# extraction alone leaves the timer without wires. A layout before routing
# is judged on placement estimates. Returns the words for the report.
proc layout_wires {name spef} {
  global platform layout_corners
  set block  [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  foreach corner $layout_corners {
    read_spef -corner [string tolower $corner] $spef
  }

  # Nets without wires (ties, unused outputs) may stay unannotated. A
  # spare cell's output is open by design and is not counted.
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    measure_fail $name "cannot read the parasitic annotation report"
  }
  set open_spares [llength [lsearch -all [split $text \n] { spare_*}]]
  set bare        [expr {$unannotated - $open_spares}]
  set drivers     [expr {[llength [get_pins -hierarchical -filter "direction == output"]] - $open_spares}]
  if {$bare > 0.01 * $drivers} {
    measure_fail $name "$bare of $drivers drivers have no parasitics from $spef"
  }
  return "extracted from the routing into $spef, $bare of $drivers drivers without wires, $open_spares open spare outputs aside"
}

# ---------------------------------------------------------------- verdict
proc measure_verdict {name pass} {
  if {$pass} {
    puts "$name: PASS"
    exit 0
  }
  puts "$name: FAIL"
  exit 1
}
