# One repair round of a functional change on sign-off's extraction: setup at slow and hold at fast in one mode
# (ECO_MODE), with every base cell and net held, so that only the patch's cells are sized and only its nets are
# buffered. The cells that the round adds or sizes are placed with everything else locked, and their nets lose
# their wires for the scratch route.
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl
set work $::env(ECO_WORK)
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
prepare_design
set block [ord::get_db_block]

# NEW CELLS
# Every cell that the patch and the earlier rounds added is listed by the apply stage and by each round.
set new_cells [dict create]
set source [open $work/new_cells.txt]
foreach name [split [string trim [read $source]] "\n"] {
  dict set new_cells $name 1
}
close $source
set masters [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    lappend held [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held [list net [$net getName]]
  }
}

read_mode $mode
set_propagated_clock [all_clocks]
forward_ports_aside
set spefs $::env(ECO_SPEF)
read_spef -corner slow $spefs/slow_1p08V_125C.spef
read_spef -corner fast $spefs/fast_1p32V_m40C.spef

proc worst_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
}

# New nets are those with a new cell on them and no base driver outside the patch's cones.
set new_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      dict set new_nets [$net getName] 1
    }
  }
}

# HOLDS
# As in the apply stage: base cells with a pin on a new net stay free for buffering and get their masters back.
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $new_nets [$net getName]]} {
      set free 1
      break
    }
  }
  $inst setDoNotTouch [expr {!$free}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch [expr {![dict exists $new_nets [$net getName]]}]
  }
}

set before_setup [worst_slack max slow]
set before_hold [worst_slack min fast]
puts "eco_repair: $mode before: setup $before_setup ns at slow, hold $before_hold ns at fast"
# The resizer's buffering builds its trees from a global route, and on this database it stopped both ways: without
# one (signal 11 in GlobalRouter::getPinGridPositions) and with one made here (RSZ-0074 on a net whose route
# reached 1 of its 8 pins). Repair therefore runs on the placement estimate, as in the apply stage, with a margin
# for the gap to sign-off's extraction, and the figures before and after are sign-off's. The unbuffer move stays out,
# because the buffers it would remove are the base's.
# Hold is repaired first, on sign-off's extraction.
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning
if {$mode ne "shift"} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3 -sequence "sizeup,buffer" -skip_last_gasp -skip_pin_swap -skip_gate_cloning
  read_spef -corner slow $spefs/slow_1p08V_125C.spef
  read_spef -corner fast $spefs/fast_1p32V_m40C.spef
}

# SETUP ON SIGN-OFF'S EXTRACTION
# The placement estimate reads the new paths well above sign-off's extraction (the chip's dev run: nothing to
# repair at a 0.3 ns margin where sign-off read -1.621 ns), so the new cells on each failing path are also sized
# up on the extraction itself, one drive step at a time, and a step stays only where its endpoint gains.
proc next_size {master} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base drive]} {
    return ""
  }
  set sizes [lsort -integer -unique [lmap cell [get_lib_cells -quiet */${base}_*] {
    expr {[regexp "^${base}_(\\d+)\$" [get_name $cell] -> size] ? $size : [continue]}}]]
  foreach size $sizes {
    if {$size > $drive} {
      return ${base}_$size
    }
  }
  return ""
}
set sized 0
if {$mode ne "shift"} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set steps 0
    # Path objects go stale once a cell changes, so endpoints and each path's cells are taken as names first.
    set endpoints [lmap path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max 0.0 -sort_by_slack] {get_full_name [get_property $path endpoint]}]
    foreach endpoint_name $endpoints {
      set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint_name]] 0]
      if {$path eq ""} {
        continue
      }
      set drivers {}
      foreach pin [[$path path] pins] {
        if {[get_property $pin direction] eq "output"} {
          set cell_name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $new_cells $cell_name]} {
            lappend drivers $cell_name
          }
        }
      }
      set endpoint [get_pins $endpoint_name]
      foreach cell_name [lsort -unique $drivers] {
        set cell [get_cells $cell_name]
        set master [get_property $cell ref_name]
        set larger [next_size $master]
        if {$larger eq ""} {
          continue
        }
        set before [get_property $endpoint slack_max]
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        if {[get_property $endpoint slack_max] > $before + 0.001} {
          incr steps
        } else {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
      }
    }
    incr sized $steps
    if {!$steps} {
      break
    }
  }
}
puts "eco_repair: $sized sizing steps on sign-off's extraction"

# MASTERS AND NEW CELLS
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    dict set changed_names $name 1
    dict set new_cells $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[dict exists $new_cells $name]} {
      lappend changed $inst
      dict set changed_names $name 1
    } else {
      puts "eco_repair: base cell $name keeps [dict get $masters $name], not [[$inst getMaster] getName]"
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    }
  }
}
read_spef -corner slow $spefs/slow_1p08V_125C.spef
read_spef -corner fast $spefs/fast_1p32V_m40C.spef
set after_setup [worst_slack max slow]
set after_hold [worst_slack min fast]
puts "eco_repair: $mode after: setup $after_setup ns at slow, hold $after_hold ns at fast, [llength $changed] cells added or sized"

# HOLDS BACK
# Fill and every other cell lose the repair's dont_touch before placement, since remove_fillers refuses a
# dont_touch filler (ODB-0362), and the base's own holds come back.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach entry $held {
  lassign $entry kind name
  [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}] setDoNotTouch 1
}

# PLACEMENT
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_supplies
check_placement

# WIRES
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] repair
    }
  }
}
# Sized and added cells can land under held wires, as the patch's cells did.
source $::env(PROJECT_ROOT)/flow/scripts/eco_crossing.tcl
if {[llength $changed]} {
  foreach name [crossing_nets $changed $touched] {
    dict set touched $name crossed
  }
}
set list [open $work/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list "$name [dict get $touched $name]"
}
close $list
set out [open $work/new_cells.txt w]
puts $out [join [lsort [dict keys $new_cells]] "\n"]
close $out
set out [open $work/dont_touch.txt w]
foreach entry $held {
  puts $out [join $entry " "]
}
close $out
set channel [open $work/repair_$mode.txt w]
puts $channel "$mode setup $before_setup -> $after_setup ns (slow), hold $before_hold -> $after_hold ns (fast),\
  [llength $changed] cells added or sized, [dict size $touched] nets to route"
close $channel
puts "eco_repair: [dict size $touched] nets to route"
write_db $work/edited.odb
write_def $work/edited.def
