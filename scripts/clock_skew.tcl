# ============================================================================
# clock_skew.tcl : insertion delay and skew of each clock domain by corner
# ============================================================================

set measure_name   clock_skew
set layout_def     $::env(MEASURE_DEF)
set sdc_file       $::env(MEASURE_SDC)
set layout_corners {SS TT FF}
source [file join [file dirname [info script]] layout_load.tcl]

if {![file exists $sdc_file]} {
  measure_fail $measure_name "input $sdc_file is missing"
}

# the specification's limits, in ps
set skew_limit      80.0
set insertion_limit 350.0
set domains         {core_clk hif_clk p0_clk p1_clk ring_clk}

# ---------------------------------------------------------------- timing
# Functional constraints with the trees propagated. The derates are taken
# off, so that early and late arrivals are the same and the spread of the
# arrivals is the tree's own skew.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate

# A tree needs buffers between its root and its sinks.
foreach clock $domains {
  set root_net [[$block findBTerm $clock] getNet]
  set loads 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm CLK] ne "NULL"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads > 0} {
    measure_fail $measure_name "$clock drives $loads registers from its port, so it has no tree"
  }
}

# Routed wires are extracted. A layout before routing is judged on
# placement estimates, and the figures say so.
set wires [layout_wires $measure_name [file join $::env(MEASURE_WORK) clock_skew.spef]]

# ---------------------------------------------------------------- latency report
# least and greatest latency over a clock's register and macro clock pins;
# only rising edges clock the design
source [file join [file dirname [info script]] .. flow clock_span.tcl]

proc clock_latency {corner clock} {
  if {[catch {clock_span $clock $corner} span]} {
    measure_fail clock_skew "$corner $clock: $span"
  }
  return $span
}

# ---------------------------------------------------------------- report
puts "clock_skew: $layout_def, functional mode, parasitics $wires"
puts [format "  %-6s %-9s %9s %9s %9s  %s" corner clock "min (ps)" "max (ps)" "skew (ps)" verdict]

set pass 1
foreach corner [string tolower $layout_corners] {
  set spans {}
  foreach clock $domains {
    lassign [clock_latency $corner $clock] least most
    dict set spans $clock [list $least $most]
    set skew [expr {$most - $least}]
    set ok   [expr {$skew <= $skew_limit && $most <= $insertion_limit}]
    set pass [expr {$pass && $ok}]
    puts [format "  %-6s %-9s %9.1f %9.1f %9.1f  %s" [string toupper $corner] $clock $least $most $skew \
      [expr {$ok ? "PASS" : "FAIL"}]]
  }

  # core_clk and hif_clk are timed both ways, so together they are held
  # to the skew of one domain
  lassign [dict get $spans core_clk] core_least core_most
  lassign [dict get $spans hif_clk]  hif_least  hif_most
  set joint [expr {max($core_most, $hif_most) - min($core_least, $hif_least)}]
  set ok    [expr {$joint <= $skew_limit}]
  set pass  [expr {$pass && $ok}]
  puts [format "  %-6s %-9s %9.1f %9.1f %9.1f  %s  core_clk with hif_clk, core_clk less hif_clk at the midpoints %.1f ps" \
    [string toupper $corner] both [expr {min($core_least, $hif_least)}] [expr {max($core_most, $hif_most)}] \
    $joint [expr {$ok ? "PASS" : "FAIL"}] \
    [expr {($core_least + $core_most - $hif_least - $hif_most) / 2.0}]]
}

# ---------------------------------------------------------------- port reference
# The port budgets count from the register that the constraints' helper
# picks as nearest the domain's mean arrival; its distance from the mean
# is what the chip's own registers see.
puts "Port reference register of each domain against the domain's mean arrival:"
puts [format "  %-9s %-6s %9s %9s %9s  %s" clock corner "mean (ps)" "ref (ps)" "off (ps)" register]
foreach clock $domains {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $pins $reference]} {
    measure_fail $measure_name "$clock: the reference register has no latency"
  }
  foreach corner [string tolower $layout_corners] {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set own  [sta::time_sta_ui [dict get $pins $reference $corner]]
    puts [format "  %-9s %-6s %9.1f %9.1f %9.1f  %s" $clock [string toupper $corner] $mean $own \
      [expr {$own - $mean}] [sta::get_full_name $reference]]
  }
}

puts [format "clock_skew: limits %.0f ps of skew and %.0f ps of insertion delay in each domain" \
  $skew_limit $insertion_limit]
measure_verdict $measure_name $pass
