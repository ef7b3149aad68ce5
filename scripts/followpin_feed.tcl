# The supply feeds of the Metal1 followpin under a point: the followpin's extent and the Via1 stacks on it nearest
# the point on either side, which carry its current to the grid. The point is the worst Metal1 segment of the EM
# report (scripts/em_check.py).
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  error "no net $::env(NET)"
}
set x [expr {round($::env(X) * $dbu)}]
set y [expr {round($::env(Y) * $dbu)}]

set rail {}
set stacks {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box yMin] > $y || [$box yMax] < $y} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[string match via1_* [$via getName]]} {
        lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [$via getName]]
      }
    } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box xMin] <= $x && [$box xMax] >= $x} {
      set rail [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $rail]} {
  error "no Metal1 wire of $::env(NET) under ($::env(X), $::env(Y))"
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

set west ""
set east ""
set beyond ""
foreach stack [lsort -integer -index 0 $stacks] {
  lassign $stack position name
  if {$position < [lindex $rail 0] || $position > [lindex $rail 2]} {
    continue
  }
  if {$position <= $x} {
    set west $stack
  } elseif {$east eq ""} {
    set east $stack
  } elseif {$beyond eq ""} {
    set beyond $stack
  }
}
set lines [list "# followpin_feed.tcl on $::env(ODB), $::env(NET) at ($::env(X), $::env(Y))"]
lappend lines "followpin Metal1 [um [lindex $rail 0]] to [um [lindex $rail 2]] um at y [um [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]],\
  [um [expr {[lindex $rail 3] - [lindex $rail 1]}]] um wide, [um [expr {[lindex $rail 2] - [lindex $rail 0]}]] um long"
lappend lines "Via1 stacks on the followpin: [llength $stacks]"
foreach {side stack} [list west $west east $east "next east" $beyond] {
  if {$stack eq ""} {
    lappend lines "$side feed: none on this followpin"
  } else {
    lappend lines "$side feed: Via1 stack [lindex $stack 1] at x [um [lindex $stack 0]],\
      [um [expr {abs([lindex $stack 0] - $x)}]] um from the point"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [lindex $rail 2] && [$box xMax] > [lindex $rail 0] && abs([$box yMax] - $y) < 40 * $dbu} {
    lappend lines "macro below: [$inst getName], top edge [um [expr {$y - [$box yMax]}]] um below the followpin,\
      [um [$box xMin]] to [um [$box xMax]] um"
  }
}
set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
