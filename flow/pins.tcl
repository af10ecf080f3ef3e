# ============================================================================
# pins.tcl : ports placed by edge from the pin order file
# ============================================================================

source [file join [file dirname [info script]] bands.tcl]

# ---------------------------------------------------------------- pin order
# Returns one list {name edge layer from to pins} for each stretch of the
# file, with every bus written out bit by bit.
proc read_pin_order {path} {
  set stretches {}
  set input [open $path]
  foreach line [split [read $input] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    switch -- [lindex $words 0] {
      "" {
      }
      stretch {
        if {[llength $words] != 6} {
          error "pins: $path: a stretch needs a name, an edge, a layer and two ends: '$line'"
        }
        lappend stretches [concat [lrange $words 1 5] [list {}]]
      }
      group {
        if {[llength $stretches] == 0} {
          error "pins: $path: group before the first stretch: '$line'"
        }
        set pins [lindex $stretches end 5]
        foreach word [lrange $words 2 end] {
          if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
              lappend pins "$bus\[$bit\]"
            }
          } else {
            lappend pins $word
          }
        }
        lset stretches end 5 $pins
      }
      default {
        error "pins: $path: unknown line '$line'"
      }
    }
  }
  close $input
  return $stretches
}

# ---------------------------------------------------------------- stretch ends
# Each stretch keeps 2 um from the core corners and the macros behind its
# edge, and the two port stretches keep 1 um either side of the middle.
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set stretch_ends [dict create \
  host      [dict create north [expr {$core_y1 - $queue_h - 2.0}] south [expr {$south_top + 2.0}]] \
  port0     [dict create north [expr {$core_y1 - 2.0}]            south [expr {$middle + 1.0}]] \
  port1     [dict create north [expr {$middle - 1.0}]             south [expr {$core_y0 + 2.0}]] \
  test_ring [dict create west  [expr {$x_ctx1 + $small_w + 2.0}]  east  [expr {$core_x1 - 2.0}]]]

# ---------------------------------------------------------------- placement
# Pins are spread evenly over a stretch, in list order from 'from'
# towards 'to'.
proc place_stretch {edge layer from to pins} {
  set die_x    [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set step     [expr {($to - $from) / double([llength $pins])}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      west  { place_pin -pin_name $pin -layer $layer -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer $layer -location [list $die_x $position] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer $layer -location [list $position 0] -force_to_die_boundary }
      default { error "pins: no placement for the $edge edge" }
    }
    set position [expr {$position + $step}]
  }
}

set order_file [file join [file dirname [info script]] pin_order.txt]
set listed     {}
set counts     [dict create west 0 east 0 south 0]
foreach stretch [read_pin_order $order_file] {
  lassign $stretch name edge layer from to pins
  if {![dict exists $stretch_ends $name $from] || ![dict exists $stretch_ends $name $to]} {
    error "pins: stretch $name has no ends '$from' and '$to' here"
  }
  place_stretch $edge $layer [dict get $stretch_ends $name $from] [dict get $stretch_ends $name $to] $pins
  dict incr counts $edge [llength $pins]
  lappend listed {*}$pins
}

# ---------------------------------------------------------------- completeness
# A port missing from the order file would be left where the flow puts it.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] ports are not in $order_file, such as [lindex $missing 0]"
}

puts "pins: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south,\
 from $order_file"
