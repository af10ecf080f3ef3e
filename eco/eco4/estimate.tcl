# ============================================================================
# estimate.tcl : slack at the pins of ECO 4, estimated and routed
# ============================================================================

# One mode at one corner. ESTIMATE_STAGE=plan reads release 1.3's routed
# database and extracted wires, times the pins that the edit table names,
# then applies the table in memory and estimates the change from
# placement parasitics, taken before and after the edits on the same
# database: the estimate is the routed slack plus that difference, or
# the placement estimate alone at a pin that had no timing. With
# ESTIMATE_STAGE=routed it reads ECO 4's final database and its
# extracted wires and times the same pins.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ESTIMATE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [file normalize [info script]]] edits.tcl]

set stage  $::env(ESTIMATE_STAGE)
set mode   $::env(ESTIMATE_MODE)
set corner $::env(ESTIMATE_CORNER)
set block  [ord::get_db_block]

read_spef $::env(ESTIMATE_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_SDC_DIR)/$mode.sdc

lassign [read_edit_table $::env(ECO_EDITS)] pin_edits chain_edits

# ---------------------------------------------------------------- pins
# every input that the table moves, and the driver of every functional
# net that gains or loses a load
proc driver_pin {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [string match spare_* $net_name] || [string match eco4_* $net_name]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

set pins {}
foreach edit $pin_edits {
  lassign $edit name pin from to
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm isInputSignal] || [$iterm isClocked]} {
    dict set pins "$name/$pin" input
  }
  foreach net [list $from $to] {
    set driver [driver_pin $net]
    if {$driver ne ""} {
      dict set pins $driver driver
    }
  }
}

proc slack_of {pin_name side} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "estimate: no pin $pin_name"
  }
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc slacks {} {
  set result {}
  dict for {pin kind} $::pins {
    dict set result $pin [list [slack_of $pin max] [slack_of $pin min]]
  }
  return $result
}

proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# ---------------------------------------------------------------- timing
set routed [slacks]
if {$stage eq "plan"} {
  estimate_parasitics -placement
  set placed_before [slacks]
  apply_pin_edits $pin_edits
  estimate_parasitics -placement
  set placed_after [slacks]
}

dict for {pin kind} $pins {
  lassign [dict get $routed $pin] setup hold
  if {$stage eq "plan"} {
    lassign [dict get $placed_before $pin] setup_before hold_before
    lassign [dict get $placed_after $pin] setup_after hold_after
    foreach side {setup hold} {
      set before [set ${side}_before]
      set after  [set ${side}_after]
      if {[set $side] ne "" && $before ne "" && $after ne ""} {
        set $side [expr {[set $side] + $after - $before}]
      } else {
        set $side $after
      }
    }
  }
  puts [format "estimate: %s %s %s %-8s %-44s setup %8s hold %8s" $stage $mode $corner $kind $pin \
    [number $setup] [number $hold]]
}
puts "estimate: [dict size $pins] pins"
