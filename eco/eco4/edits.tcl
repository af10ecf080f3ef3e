# ============================================================================
# edits.tcl : reading and applying ECO 4's edit table
# ============================================================================

# The database escapes brackets in instance names; the table does not.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco4: no instance $name"
  }
  return $inst
}

# the pin lines {instance pin from to} and the chain lines {flop after}
proc read_edit_table {path} {
  set pin_edits {}
  set chain_edits {}
  set table [open $path]
  set line_number 0
  while {[gets $table line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^chain\s+(\S+)\s+after\s+(\S+)$} $line -> flop after]} {
      lappend chain_edits [list $flop $after]
    } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> inst pin from to]} {
      lappend pin_edits [list $inst $pin $from $to]
    } else {
      error "eco4: cannot read line $line_number of the edit table: $line"
    }
  }
  close $table
  if {[llength $pin_edits] == 0} {
    error "eco4: the edit table $path holds no pin move"
  }
  list $pin_edits $chain_edits
}

# Moves each pin from the net that the table names to its new net, which
# is created when it is a new eco4_* net. Returns the touched nets, the
# new nets and the used spares, each as a dictionary.
proc apply_pin_edits {pin_edits} {
  set block [ord::get_db_block]
  set touched {}
  set new_nets {}
  set used_spares {}
  foreach edit $pin_edits {
    lassign $edit name pin from to
    set inst  [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco4: $name has no pin $pin"
    }
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
    if {$current_name ne $from} {
      error "eco4: $name/$pin is on $current_name, the table says $from"
    }
    set target [$block findNet $to]
    if {$target eq "NULL"} {
      if {![string match eco4_* $to]} {
        error "eco4: no net $to for $name/$pin"
      }
      set target [odb::dbNet_create $block $to]
      dict set new_nets $to 1
    }
    if {$current ne "NULL"} {
      $iterm disconnect
      dict set touched $current 1
    }
    $iterm connect $target
    dict set touched $target 1
    if {[string match spare_* $name]} {
      dict set used_spares $name 1
    }
  }
  list $touched $new_nets $used_spares
}
