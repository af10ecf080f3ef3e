# ============================================================================
# clock_span.tcl : least and greatest tree arrival of a clock
# ============================================================================

# The latency report gives, for a clock at one corner, the least and
# greatest arrival over its register and memory clock pins. Trees are
# balanced on the midpoint of that span, the figure that the project's skew
# measurement holds core_clk and hif_clk to.
proc clock_span {clock corner} {
  sta::with_output_to_variable text [list report_clock_latency -scenes $corner -clocks $clock -digits 2]
  set lines [split $text "\n"]
  set start [lsearch -exact $lines "Clock $clock"]
  set rise  [lsearch -start [expr {max($start, 0)}] -exact $lines "rise -> rise"]
  if {$start < 0 || $rise < 0} {
    error "clock_span: no rising section for $clock at $corner in the latency report"
  }
  foreach line [lrange $lines $rise end] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> least most]} {
      return [list $least $most]
    }
  }
  error "clock_span: no latency line for $clock at $corner"
}

proc clock_midpoint {clock corner} {
  lassign [clock_span $clock $corner] least most
  expr {($least + $most) / 2.0}
}
