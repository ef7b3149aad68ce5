# Held nets whose Metal1 or Metal2 wires cross one of the given cells: such a cell cannot reach its pins under
# them (run 039, t2: 1,093 of 1,117 markers on Metal2, between new and held nets), so they are routed again too.
proc crossing_nets {cells touched} {
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWirePathItr_begin $path_itr [$net getWire]
    set hit 0
    while {!$hit && [odb::dbWirePathItr_getNextPath $path_itr $path]} {
      while {!$hit && [odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} {
              continue
            }
            foreach box [dict get $bins "$bx,$by"] {
              lassign $box box_x1 box_y1 box_x2 box_y2
              if {$x1 < $box_x2 && $x2 > $box_x1 && $y1 < $box_y2 && $y2 > $box_y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}
