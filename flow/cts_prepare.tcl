# ============================================================================
# cts_prepare.tcl : clock wire values and memory clock pins before the tree
# ============================================================================

source [file join [file dirname [info script]] dont_use.tcl]

# The trees are routed on M5, whose resistance is under half of the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- memory clock pins
# The tree builder would put every memory on a macro tree of its own and
# clock it apart from its registers. The clock pins leave their gate's net
# while the trees are built, and are hung on the register tree afterwards.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin]} {
      continue
    }
    set net [$iterm getNet]
    lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::memory_clock_pins] memory clock pins set aside"
