# Writes the table of spare-cell groups from a final database into the integration notes.
# Run as: SPARE_DB=<final odb> SPARE_RUN=<run label> SPARE_DOC=doc/integration.rst openroad -exit scripts/spare_table.tcl
# The table replaces the lines between the two marker comments in SPARE_DOC. It fails on a database with no
# spare cells, on a group without all nine kinds or without its tie cells, and on a spare input that is not
# on a tie cell of its own group or an output that drives anything.
# SPARE_EDITS, an edit list of a metal-only change, names the spares put to use: their `cell` lines are the used
# cells and their `pin` lines the nets those pins must be on. Every other pin of a used cell, and every pin of a
# spare the list does not name, keeps the rules above.
foreach name {SPARE_DB SPARE_RUN SPARE_DOC} {
  if {![info exists ::env($name)]} {
    puts "spare_table: FAIL $name is not set"
    exit 1
  }
}

# EDIT LIST
set edits [expr {[info exists ::env(SPARE_EDITS)] ? $::env(SPARE_EDITS) : ""}]
set used [dict create]
set named [dict create]
if {$edits ne ""} {
  if {![file readable $edits]} {
    puts "spare_table: FAIL cannot read $edits"
    exit 1
  }
  set channel [open $edits]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [regexp {^net\s} $line]} {
      continue
    }
    if {[regexp {^cell\s+(\S+)\s*(.*)$} $line -> cell function]} {
      dict set used $cell $function
    } elseif {[regexp {^pin\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> cell pin net]} {
      if {[string match spare_* $cell]} {
        dict set named $cell $pin $net
      }
    } else {
      puts "spare_table: FAIL $edits:$number: cannot read '$line'"
      exit 1
    }
  }
  close $channel
  if {![dict size $used]} {
    puts "spare_table: FAIL $edits has no cell line"
    exit 1
  }
}

read_db $::env(SPARE_DB)

proc spare_clock {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return [list "" "no driver"]
  }
  set leaf [[[$net getFirstOutput] getInst] getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" "no driver above $leaf"]
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_registers_head"} {
      return [list clock_registers_head $leaf]
    }
    set input [$inst findITerm A]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list "" "[$inst getName] ([[$inst getMaster] getName]) above $leaf"]
    }
    set net [$input getNet]
  }
  return [list "" "no head within 64 levels above $leaf"]
}
set block [ord::get_db_block]
# SELFTEST=1 removes the mux2 of the first group, and the check must then fail. SELFTEST=2 moves an input of the
# first nand2 that the edit list does not use onto a net the edit list names, and the check must fail on that pin.
# SELFTEST=3 moves the first group's flop onto the LMS engine's gated clock, and the check must fail on its clock
# pin.
set selftest [expr {[info exists ::env(SELFTEST)] && $::env(SELFTEST) ne "" ? $::env(SELFTEST) : 0}]
if {$selftest ni {0 1 2 3}} {
  puts "spare_table: FAIL SELFTEST=$selftest is not 1, 2 or 3"
  exit 1
}
if {$selftest == 3} {
  set victim [$block findInst spare_001_flop]
  set gate [$block findInst u_core.u_lms.u_gate.u_cell]
  if {$victim eq "NULL" || $gate eq "NULL"} {
    puts "spare_table: FAIL selftest: no spare_001_flop or no LMS clock gate"
    exit 1
  }
  set iterm [$victim findITerm CLK]
  $victim setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  set target [[$gate findITerm GCLK] getNet]
  $target setDoNotTouch 0
  $iterm connect $target
  $victim setDoNotTouch 1
  set victim_pin "spare_001_flop/CLK"
  set victim_text "spare_001_flop/CLK moved onto [$target getName]"
}
if {$selftest == 1} {
  set victim [$block findInst spare_001_mux2]
  if {$victim eq "NULL"} {
    puts "spare_table: FAIL selftest: no spare_001_mux2 to remove"
    exit 1
  }
  $victim setDoNotTouch 0
  foreach iterm [$victim getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $victim
  set victim_text "spare_001_mux2 removed"
  set victim_pin ""
}
if {$selftest == 2} {
  if {$edits eq ""} {
    puts "spare_table: FAIL selftest 2 needs SPARE_EDITS"
    exit 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_nand2$} [$inst getName]] && ![dict exists $used [$inst getName]]} {
      lappend candidates [$inst getName]
    }
  }
  set victim [expr {[llength $candidates] ? [$block findInst [lindex [lsort $candidates] 0]] : "NULL"}]
  set target "NULL"
  foreach cell [dict keys $named] {
    foreach net_name [dict values [dict get $named $cell]] {
      set net [$block findNet $net_name]
      if {$target eq "NULL" && $net ne "NULL" && ![string match spare_*_tie_*_net $net_name]} {
        set target $net
      }
    }
  }
  if {$victim eq "NULL" || $target eq "NULL"} {
    puts "spare_table: FAIL selftest: no unused nand2 or no net of $edits in $::env(SPARE_DB)"
    exit 1
  }
  set victim_pin "[$victim getName]/A"
  set victim_text "$victim_pin moved onto [$target getName] and [$victim getName] not in the edit list"
  set iterm [$victim findITerm A]
  $victim setDoNotTouch 0
  $target setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $target
  $victim setDoNotTouch 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set kinds {nand2 nor2 inv aoi21 oai21 mux2 xor2 buf flop}
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set parts [split $name .]
  if {[lindex $parts 0] ne "u_core" || [llength $parts] < 2} {
    return [regsub {(\[.*|\$.*)$} [lindex $parts 0] {}]
  }
  if {[llength $parts] == 2} {
    # A register of the core's top level: its name without index and suffix
    return "u_core.[regsub {(\[.*|\$.*)$} [lindex $parts 1] {}]"
  }
  if {[string match g_* [lindex $parts 1]]} {
    return [join [lrange $parts 0 2] .]
  }
  return [join [lrange $parts 0 1] .]
}

# SPARE_POINTS, the placement stage's list of group points, gives each group's reason (grid, channel, dense or
# reach).
set reasons [dict create]
if {[info exists ::env(SPARE_POINTS)]} {
  if {![file readable $::env(SPARE_POINTS)]} {
    puts "spare_table: FAIL cannot read $::env(SPARE_POINTS)"
    exit 1
  }
  set channel [open $::env(SPARE_POINTS)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(spare_\d+) \S+ \S+ (\S+)$} $line -> group reason]} {
      dict set reasons $group $reason
    }
  }
  close $channel
}

set groups [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^(spare_\d+)_(.+)$} $name -> group kind]} {
    dict lappend groups $group [list $kind $inst]
  } elseif {[$master isSequential] && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $name]
  }
}
if {![dict size $groups]} {
  puts "spare_table: FAIL no spare cells in $::env(SPARE_DB)"
  exit 1
}
if {![llength $registers]} {
  puts "spare_table: FAIL no registers in $::env(SPARE_DB)"
  exit 1
}

# USED CELLS
foreach cell [dict keys $used] {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    fail "$cell, a cell of the edit list, does not exist"
  } elseif {![regexp {^spare_\d+_(.+)$} $cell -> kind] || $kind ni $kinds} {
    fail "$cell, a cell of the edit list, is not a spare"
  } elseif {![dict exists $named $cell]} {
    fail "$cell is a cell of the edit list, but the list names none of its pins"
  } else {
    foreach pin [dict keys [dict get $named $cell]] {
      if {[$inst findITerm $pin] eq "NULL"} {
        fail "$cell has no pin $pin, which the edit list names"
      }
    }
  }
}
foreach cell [dict keys $named] {
  if {![dict exists $used $cell]} {
    fail "the edit list names pins of $cell but not the cell"
  }
}

set rows {}
set centres {}
set spare_count 0
set tie_count 0
set spare_area 0.0
set used_count 0
set unused [dict create]
set touched [dict create]
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  set names {}
  set found {}
  set ties {}
  foreach member [lsort -index 0 $members] {
    lassign $member kind inst
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isDoNotTouch]} {
      fail "[$inst getName] is not held (dont_touch)"
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
      fail "[$inst getName] is not placed"
    }
    if {[string match tie_* $kind]} {
      lappend ties $inst
      incr tie_count
      continue
    }
    lappend found $kind
    incr spare_count
    set name [$inst getName]
    set pins {}
    set note ""
    if {[dict exists $used $name]} {
      incr used_count
      dict set touched $group 1
      lappend names "$name ([$master getName], used: ``[dict get $used $name]``)"
      if {[dict exists $named $name]} {
        set pins [dict get $named $name]
      }
      set note " (a pin of a used cell that the edit list does not name)"
    } else {
      dict incr unused $kind
      lappend names "$name ([$master getName])"
      if {$edits ne ""} {
        set note " ($name is not in the edit list)"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $pins $pin]} {
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$net_name ne [dict get $pins $pin]} {
          fail "$name/$pin is on $net_name, not on [dict get $pins $pin] as the edit list names"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "$name/$pin drives [$net getName]$note"
        }
      } elseif {$pin eq "CLK"} {
        # A spare flop is clocked from the ungated registers' head, through buffers only
        set clock [spare_clock $iterm]
        if {[lindex $clock 0] ne "clock_registers_head"} {
          fail "$name/CLK is not on the ungated register tree ([lindex $clock 1])"
        } else {
          set names [lreplace $names end end "[lindex $names end] on [lindex $clock 1]"]
        }
      } elseif {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ${group}_tie_* [[$driver getInst] getName]]} {
          fail "$name/$pin is not on a tie cell of $group$note"
        }
      }
    }
  }
  foreach kind $kinds {
    if {$kind ni $found} {
      fail "$group has no $kind"
    }
  }
  if {![llength $ties]} {
    fail "$group has no tie cell"
  }
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  lappend centres [list $cx $cy $group]
  set nearest ""
  set best 1e30
  foreach register $registers {
    set distance [expr {hypot([lindex $register 0] - $cx, [lindex $register 1] - $cy)}]
    if {$distance < $best} {
      set best $distance
      set nearest [lindex $register 2]
    }
  }
  if {[dict size $reasons] && ![dict exists $reasons $group]} {
    fail "$group is not in $::env(SPARE_POINTS)"
  }
  set reason [expr {[dict exists $reasons $group] ? [dict get $reasons $group] : "-"}]
  lappend rows [list $group $reason [format "%.0f, %.0f" $cx $cy] [format "%.0f x %.0f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
    [join $names ", "] "[join [lmap tie $ties {$tie getName}] ", "] (sg13g2_tielo)" [unit_of $nearest] [format "%.0f" $best]]
}

# Every register's distance to the nearest group centre
set worst 0
set worst_name ""
set within 0
foreach register $registers {
  set best 1e30
  foreach centre $centres {
    set best [expr {min($best, hypot([lindex $register 0] - [lindex $centre 0], [lindex $register 1] - [lindex $centre 1]))}]
  }
  if {$best > $worst} {
    set worst $best
    set worst_name [lindex $register 2]
  }
  if {$best <= 250.0} {
    incr within
  }
}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master getType] eq "CORE" || [string match CORE_* [$master getType]]) &&
      ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    incr cell_count
  }
}
set by_reason [dict create]
foreach group [dict keys $groups] {
  if {[dict exists $reasons $group]} {
    dict incr by_reason [dict get $reasons $group]
  }
}
set reason_text [expr {[dict size $by_reason] ? " ([join [lmap {r n} $by_reason {list $n $r}] {, }])" : ""}]
set use_text ""
if {$edits ne ""} {
  set left [lmap kind $kinds {format "%d %s" [expr {[dict exists $unused $kind] ? [dict get $unused $kind] : 0}] $kind}]
  set use_text [format "; %d spare cells used by the edit list, left unused %s and %s, and %d of %d groups untouched" \
    $used_count [join [lrange $left 0 end-1] ", "] [lindex $left end] [expr {[dict size $groups] - [dict size $touched]}] [dict size $groups]]
}
set summary [format "%d groups%s, %d spare cells and %d tie cells (%.0f um2) among %d standard cells (fill and decap left out): %.2f%% spare%s; every register and clock gate within %.0f um of a group centre (farthest %s), %d of %d within 250 um" \
  [dict size $groups] $reason_text $spare_count $tie_count $spare_area $cell_count [expr {100.0 * $spare_count / $cell_count}] \
  $use_text $worst [string map {\\ {}} $worst_name] $within [llength $registers]]

set lines {}
if {$edits eq ""} {
  lappend lines "" ".. Generated by scripts/spare_table.tcl from $::env(SPARE_RUN)'s final database; do not edit by hand." ""
  lappend lines "From $::env(SPARE_RUN)'s final database: $summary." ""
} else {
  lappend lines "" ".. Generated by scripts/spare_table.tcl from $::env(SPARE_RUN)'s final database and the edit list $edits; do not edit by hand." ""
  lappend lines "From $::env(SPARE_RUN)'s final database with the edit list $edits: $summary." ""
}
lappend lines "Reason: grid, a point of the 220 um grid; channel, a point in a side column's pin channel; dense, the centre of" \
  "a run of the lanes', the LMS engine's or the sequencer's registers; reach, at a register that was over 250 um from" \
  "every other group (placement stage, flow/scripts/spares.tcl)." ""
if {$edits ne ""} {
  lappend lines "Used: a spare cell that the edit list puts to use, with the function it gives the cell." ""
}
lappend lines ".. list-table::" "   :header-rows: 1" "   :widths: 7 6 9 7 41 14 10 6" ""
lappend lines "   * - Group" "     - Reason" "     - Centre (um)" "     - Box (um)" "     - Spare cells" "     - Tie cells" "     - Nearest unit" "     - Distance (um)"
foreach row $rows {
  set first 1
  foreach field $row {
    lappend lines "   [expr {$first ? {* -} : {  -}}] [string map {\\ {}} $field]"
    set first 0
  }
}
lappend lines ""

set doc $::env(SPARE_DOC)
set channel [open $doc]
set text [split [read $channel] "\n"]
close $channel
set begin [lsearch -exact $text ".. spare table begin"]
set end [lsearch -exact $text ".. spare table end"]
if {$begin < 0 || $end < $begin} {
  puts "spare_table: FAIL $doc has no '.. spare table begin' and '.. spare table end' lines"
  exit 1
}
set text [concat [lrange $text 0 $begin] $lines [lrange $text $end end]]
set channel [open $doc w]
puts -nonewline $channel [join $text "\n"]
close $channel

# The second self-test runs on a database with or without the edits applied, so only a failure on its own pin
# counts.
if {$selftest} {
  set seen [expr {$victim_pin eq "" ? [lindex $failures 0] : [lsearch -inline -glob $failures "$victim_pin *"]}]
  if {$seen ne ""} {
    puts "spare_table: selftest: the check failed with $victim_text, as it must: $seen"
    exit 0
  }
  puts "spare_table: selftest: the check did not fail with $victim_text"
  exit 1
}
set source_text [expr {$edits eq "" ? $::env(SPARE_DB) : "$::env(SPARE_DB) with $edits"}]
if {[llength $failures]} {
  puts "spare_table: FAIL [llength $failures] failures, first: [lindex $failures 0]; $summary \[$source_text\]"
  exit 1
}
puts "spare_table: PASS $summary; table of [dict size $groups] groups written to $doc \[$source_text\]"
