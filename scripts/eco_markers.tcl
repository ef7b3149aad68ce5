# Looks for each marker of a metal-only change's scratch route in the final database. The scratch route holds every
# other net as special wiring, and its markers against held wires need not be real, so each one is measured
# again between its two sources on its layer, within 1 um of its box.
# SELFTEST=1 lengthens every wire of each held source (a net not in TOUCHED, the routed nets' list) by half its
# width at both ends, as the router saw the held wires in run 018's scratch route, and passes only if some marker
# is then found.
set odb_file $::env(ODB)
set markers_file $::env(MARKERS)
set report_file $::env(REPORT)
set selftest [expr {[info exists ::env(SELFTEST)] && $::env(SELFTEST) eq "1"}]
set touched {}
if {[info exists ::env(TOUCHED)]} {
  set source [open $::env(TOUCHED)]
  foreach line [split [string trim [read $source]] "\n"] {
    lappend touched "net:[lindex $line 0]"
  }
  close $source
}

foreach path [list $odb_file $markers_file] {
  if {![file exists $path]} {
    puts "eco_markers: FAIL $path is missing"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# MARKERS
set markers {}
set source [open $markers_file]
set marker {}
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    set marker [dict create type $type]
  } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
    dict set marker sources [regexp -inline -all {\S+} $sources]
  } elseif {[regexp {^bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
    dict set marker box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    dict set marker layer $layer
    if {![dict exists $marker type] || ![dict exists $marker sources]} {
      puts "eco_markers: FAIL a box without its type or sources in $markers_file: $line"
      exit 1
    }
    lappend markers $marker
    set marker {}
  } else {
    puts "eco_markers: FAIL cannot read '$line' in $markers_file"
    exit 1
  }
}
close $source
if {$marker ne {}} {
  puts "eco_markers: FAIL $markers_file ends inside a marker"
  exit 1
}

# SHAPES
proc overlaps {rect window} {
  lassign $rect x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  expr {$x2 >= $wx1 && $x1 <= $wx2 && $y2 >= $wy1 && $y1 <= $wy2}
}

proc via_rects {via x y layer window} {
  set rects {}
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
      set rect [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      if {[overlaps $rect $window]} {
        lappend rects $rect
      }
    }
  }
  return $rects
}

proc any_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# Pin and obstruction shapes of an instance on a layer, in the block's coordinates.
proc master_rects {inst layer window {mterm ""}} {
  set rects {}
  set transform [$inst getTransform]
  set boxes {}
  foreach term [expr {$mterm eq "" ? [[$inst getMaster] getMTerms] : [list $mterm]}] {
    foreach mpin [$term getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  if {$mterm eq ""} {
    lappend boxes {*}[[$inst getMaster] getObstructions]
  }
  foreach box $boxes {
    set box_layer [$box getTechLayer]
    if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[overlaps $rect $window]} {
      lappend rects $rect
    }
  }
  return $rects
}

proc net_rects {net layer window} {
  set rects {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $path_itr $wire
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          lappend rects {*}[via_rects [any_via $shape] $x $y $layer $window]
        } elseif {[[$shape getTechLayer] getName] eq $layer} {
          set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[overlaps $rect $window]} {
            lappend rects $rect
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend rects {*}[via_rects $via $x $y $layer $window]
      } elseif {[[$box getTechLayer] getName] eq $layer} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[overlaps $rect $window]} {
          lappend rects $rect
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    lappend rects {*}[master_rects [$iterm getInst] $layer $window [$iterm getMTerm]]
  }
  return $rects
}

proc source_rects {block source layer window} {
  if {[regexp {^net:(.+)$} $source -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    return [net_rects $net $layer $window]
  }
  if {[regexp {^inst:(.+)$} $source -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    return [master_rects $inst $layer $window]
  }
  error "source '$source' is neither a net nor an instance"
}

proc lengthen {rects} {
  set longer {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
    if {$x2 - $x1 > $y2 - $y1} {
      lappend longer [list [expr {$x1 - $half}] $y1 [expr {$x2 + $half}] $y2]
    } elseif {$y2 - $y1 > $x2 - $x1} {
      lappend longer [list $x1 [expr {$y1 - $half}] $x2 [expr {$y2 + $half}]]
    } else {
      lappend longer $rect
    }
  }
  return $longer
}

# Edge-to-edge distance, negative for an overlap of positive area.
proc distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
  if {$dx > 0 && $dy > 0} {
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
  }
  if {$dx < 0 && $dy < 0} {
    return [expr {-min(-$dx, -$dy)}]
  }
  return [expr {max($dx, $dy)}]
}

# MEASURE
set lines [list "Markers of $markers_file measured in $odb_file" ""]
lappend lines [format "%-3s %-14s %-7s %-26s %-10s %-10s %s" "#" "type" "layer" "box (um)" "gap (um)" "rule (um)" "final layout"]
set present 0
set undecided 0
set index 0
foreach marker $markers {
  incr index
  set type [dict get $marker type]
  set layer [dict get $marker layer]
  set sources [dict get $marker sources]
  lassign [dict get $marker box] x1 y1 x2 y2
  set margin [expr {$dbu}]
  set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set box_text [format "%.3f %.3f %.3f %.3f" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  set tech_layer [$tech findLayer $layer]
  set verdict ""
  if {$tech_layer eq "NULL" || [llength $sources] != 2} {
    set verdict "undecided: needs two sources on a known layer ($sources)"
  } elseif {[catch {
    set first [source_rects $block [lindex $sources 0] $layer $window]
    set second [source_rects $block [lindex $sources 1] $layer $window]
  } message]} {
    set verdict "undecided: $message"
  }
  if {$verdict ne ""} {
    incr undecided
    lappend lines [format "%-3s %-14s %-7s %-26s %-10s %-10s %s" $index $type $layer $box_text - - $verdict]
    lappend lines "    sources: $sources"
    continue
  }
  if {$selftest} {
    if {[lsearch -exact $touched [lindex $sources 0]] < 0} {
      set first [lengthen $first]
    }
    if {[lsearch -exact $touched [lindex $sources 1]] < 0} {
      set second [lengthen $second]
    }
  }
  set rule [expr {$type eq "Short" ? 0 : [$tech_layer getSpacing]}]
  set gap ""
  foreach a $first {
    foreach b $second {
      set d [distance $a $b]
      if {$gap eq "" || $d < $gap} {
        set gap $d
      }
    }
  }
  if {$gap eq ""} {
    set gap_text "none"
    set verdict [expr {[llength $first] == 0 ? "absent, no shape of the first source" : "absent, no shape of the second source"}]
  } else {
    set gap_text [format "%.3f" [expr {$gap / double($dbu)}]]
    if {($type eq "Short" && $gap <= 0) || ($type ne "Short" && $gap < $rule)} {
      set verdict "PRESENT"
      incr present
    } else {
      set verdict "absent"
    }
  }
  lappend lines [format "%-3s %-14s %-7s %-26s %-10s %-10s %s" $index $type $layer $box_text $gap_text \
    [format "%.3f" [expr {$rule / double($dbu)}]] $verdict]
  lappend lines "    sources: $sources"
}

lappend lines ""
if {$selftest} {
  set status [expr {$present > 0 && $undecided == 0 ? 0 : 1}]
  set result [expr {$status == 0 ? "eco_markers: selftest saw $present of [llength $markers] markers present with the held wires lengthened" : \
    "eco_markers: selftest FAILED, $present of [llength $markers] markers present and $undecided undecided with the held wires lengthened"}]
} elseif {$present > 0 || $undecided > 0} {
  set status 1
  set result "eco_markers: FAIL $present of [llength $markers] scratch-route markers are in the final layout, $undecided undecided"
} else {
  set status 0
  set result "eco_markers: PASS none of [llength $markers] scratch-route markers is in the final layout"
}
lappend lines $result
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
exit $status
