# ============================================================================
# scan_replace.tcl : plain flops replaced by scan flops
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold, under the
# same instance name. The pin sets differ, so the flop is rebuilt rather
# than swapped: D, CLK and QN keep their nets, SE joins scan_en, and SI
# stays open until the chains are stitched by placement.
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced    0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no scan flop for $master_name"
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

# no plain flop may be left behind
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan_replace: [$inst getName] is still a [[$inst getMaster] getName]"
  }
}

puts "scan_replace: $replaced flops replaced"
