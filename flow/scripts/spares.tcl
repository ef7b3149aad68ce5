# SPARE CELLS
# Groups of spare gates for metal-only changes, put in after global placement and legalized with the rest
# (specification, spare cells). Every instance of a group is named spare_<group>_<kind>, so that the pattern
# spare_* finds them all and nothing else. A group holds one cell of each kind below and the tie cells that
# hold its inputs; outputs stay open. Ties and gates are held (dont_touch) from the start. The flop's clock pin
# goes on the core_clk pad net like any ungated register, so that the tree stage builds it into a leaf; the tree
# releases the spare flops while it moves their clock pins and holds them again at once.
#
# Where the groups go:
#   grid     a square grid of spare_pitch over the core, centred on it, wherever the point lies in a row
#   channel  the pin channels between the macros of one column (channels A and C and their twins) hold read and
#            pin registers about 400 um from the nearest grid point, so each gets points at the grid's x
#            positions along its centre line
#   dense    the lanes, the LMS engine and the sequencer pack more registers into a grid square than the grid
#            serves: each is cut into runs of at most spare_dense_registers registers, with a group at each
#            run's centre
#   reach    while a register lies more than spare_reach from every group, a group at the farthest one

set spare_kinds {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv   sg13g2_inv_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  buf   sg13g2_buf_8
  flop  sg13g2_sdfrbpq_1
}
set spare_pitch 220.0
set spare_reach 250.0
set spare_dense_registers 150
set spare_dense_units {u_core.g_lane* u_core.u_lms.* u_core.u_sequencer.*}
set spare_tie_fanout 8

# Whether (x, y) lies in a row, at least margin um from its ends: 15 um leaves room for a group of about 30 um.
proc spare_point_in_row {x y {margin 15}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set margin [expr {round($margin * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$py >= [$box yMin] && $py < [$box yMax] && $px >= [$box xMin] + $margin && $px <= [$box xMax] - $margin} {
      return 1
    }
  }
  return 0
}

# Registers of the logic (not spares) as {x y name}, in um
proc spare_registers {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] [$inst getName]]
    }
  }
  return [lsort -index 2 $registers]
}

# Runs of at most size points, by halving across the longer side of their box
proc spare_halves {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis [lsort -index 2 $points]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [spare_halves [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [spare_halves [lrange $sorted $half end] $size]]
}

proc spare_nearest {x y points} {
  set best 1e30
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc spare_group_points {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / $dbu}]
  set y0 [expr {[$core yMin] / $dbu}]
  set width [expr {[$core dx] / $dbu}]
  set height [expr {[$core dy] / $dbu}]
  set pitch $::spare_pitch
  set nx [expr {int(floor($width / $pitch))}]
  set ny [expr {int(floor($height / $pitch))}]
  set xs {}
  for {set i 0} {$i <= $nx} {incr i} {
    lappend xs [expr {$x0 + ($width - $nx * $pitch) / 2 + $i * $pitch}]
  }
  set points {}
  for {set j 0} {$j <= $ny} {incr j} {
    set y [expr {$y0 + ($height - $ny * $pitch) / 2 + $j * $pitch}]
    foreach x $xs {
      if {[spare_point_in_row $x $y]} {
        lappend points [list $x $y grid]
      }
    }
  }

  # Pin channels: two macros of one column, one above the other, less than 200 um apart
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
        [expr {[$box yMax] / $dbu}]]
    }
  }
  set macros [lsort -real -index 1 [lsort -real -index 0 $macros]]
  foreach lower $macros {
    foreach upper $macros {
      lassign $lower ax0 ay0 ax1 ay1
      lassign $upper bx0 by0 bx1 by1
      if {$by0 <= $ay1 || $by0 - $ay1 >= 200 || $bx1 <= $ax0 || $bx0 >= $ax1} {
        continue
      }
      set y [expr {($ay1 + $by0) / 2}]
      foreach x $xs {
        if {$x >= max($ax0, $bx0) + 20 && $x <= min($ax1, $bx1) - 20 && [spare_point_in_row $x $y]} {
          lappend points [list $x $y channel]
        }
      }
    }
  }

  # Dense units
  set registers [spare_registers]
  foreach pattern $::spare_dense_units {
    set members [lmap register $registers {expr {[string match $pattern [lindex $register 2]] ? $register : [continue]}}]
    if {![llength $members]} {
      error "spares: no register matches $pattern"
    }
    foreach run [spare_halves $members $::spare_dense_registers] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 0}]] / [llength $run]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 1}]] / [llength $run]}]
      if {[spare_point_in_row $x $y]} {
        lappend points [list $x $y dense]
      }
    }
  }

  # Reach, over the registers that stand in a row: one that a pad's port stage left in a macro's halo or across
  # the core's edge is moved by legalization, and the table of the final database gives its distance.
  set in_rows [lmap register $registers {expr {[spare_point_in_row {*}[lrange $register 0 1] 0] ? $register : [continue]}}]
  puts "spares: [expr {[llength $registers] - [llength $in_rows]}] registers outside the rows before legalization left out of the reach step"
  while {1} {
    set farthest ""
    set worst 0
    foreach register $in_rows {
      set distance [spare_nearest [lindex $register 0] [lindex $register 1] $points]
      if {$distance > $worst} {
        set worst $distance
        set farthest $register
      }
    }
    if {$worst <= $::spare_reach} {
      break
    }
    lassign $farthest x y name
    lappend points [list $x $y reach]
  }
  return $points
}

proc insert_spare_cells {report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.48 * $dbu)}]
  set row_height [expr {round(3.78 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: [$inst getName] exists before the spares go in"
    }
  }
  set tie_master [$db findMaster sg13g2_tielo]
  set clock_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]
  set points [spare_group_points]
  set report [open $report_file w]
  puts $report "# group x_um y_um reason (spare group points after global placement, flow/scripts/spares.tcl)"
  set index 0
  set cells {}
  set ties {}
  foreach point $points {
    lassign $point x y reason
    set group [format "spare_%03d" [incr index]]
    puts $report [format "%s %.1f %.1f %s" $group $x $y $reason]
    # The group's cells stand side by side on two rows at the point; the legalizer moves them as little as it
    # can.
    set px [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / double($site)) * $site}]
    set py [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / double($row_height)) * $row_height}]
    set members {}
    set offset 0
    foreach {kind master_name} $::spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      lappend members $inst
    }
    set inputs {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            lappend inputs $iterm
          }
        }
      }
    }
    set tie_count [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set k 0} {$k < $tie_count} {incr k} {
      set tie [odb::dbInst_create $block $tie_master ${group}_tie_[expr {$k + 1}]]
      set net [odb::dbNet_create $block ${group}_tie_[expr {$k + 1}]_net]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$k * $::spare_tie_fanout}] [expr {($k + 1) * $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend members $tie
      lappend ties $tie
    }
    # Two rows: the first half of the cells below the point, the rest above
    set half [expr {([llength $members] + 1) / 2}]
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] dy [list 0 $row_height] {
      set widths [lmap inst $part {[$inst getMaster] getWidth}]
      set start [expr {$px - [tcl::mathop::+ {*}$widths] / 2 / $site * $site}]
      foreach inst $part {
        $inst setLocation $start [expr {$py + $dy}]
        $inst setPlacementStatus PLACED
        incr start [[$inst getMaster] getWidth]
      }
    }
    lappend cells {*}$members
  }
  close $report
  # Supplies are joined before the cells are held, since global connection skips a held cell.
  connect_supplies
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  set registers [spare_registers]
  set worst 0
  foreach register $registers {
    set worst [expr {max($worst, [spare_nearest [lindex $register 0] [lindex $register 1] $points])}]
  }
  set counts [dict create grid 0 channel 0 dense 0 reach 0]
  foreach point $points {
    dict incr counts [lindex $point 2]
  }
  set spare_count [expr {[llength $cells] - [llength $ties]}]
  puts [format "spares: %d groups (%s), %d spare cells and %d tie cells; every register within %.0f um of a group" \
    [llength $points] [join [lmap {reason count} $counts {list $count $reason}] ", "] $spare_count [llength $ties] $worst]
  return $cells
}

# Spare flops: released while the tree moves their clock pins, and held again after
proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return $flops
}
