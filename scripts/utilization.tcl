set target_pct 53.0

# The core is derived at the freeze for 53% once the tree, repair and antenna cells are in, so the
# final database must land within half a point of the target either way.
set below_pct 0.5
set above_pct 0.5

set report_file ""
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}
set report_lines {}

proc say {message} {
  puts "utilization: $message"
  lappend ::report_lines $message
}

proc leave {code} {
  if {$::report_file ne ""} {
    file mkdir [file dirname $::report_file]
    set channel [open $::report_file w]
    puts $channel [join $::report_lines \n]
    close $channel
  }
  exit $code
}

proc fail {message} {
  say "FAIL $message"
  leave 1
}

# DATABASE
set build build/velvetleaf
if {[info exists ::env(DESIGN_NAME)]} {
  set build build/$::env(DESIGN_NAME)
}
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set odb_file $build/final/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
if {![file isfile $odb_file]} {
  fail "missing database $odb_file (set ODB to choose another)"
}
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}

# SELF-TEST
# The SRAMs are removed from the session's copy of the database, never from the file, so the
# measured figure falls far below the window and the check must fail.
set selftest [expr {[info exists ::env(SELFTEST)] && $::env(SELFTEST) eq "1"}]
if {$selftest} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  say "selftest removed $removed macros from the session"
}

proc finish {passed message} {
  say "[expr {$passed ? {PASS} : {FAIL}}] $message"
  if {!$::selftest} {
    leave [expr {$passed ? 0 : 1}]
  }
  if {$passed} {
    say "FAIL selftest: the check passed a database without its macros"
    leave 1
  }
  say "SELFTEST PASS the check failed as expected on the database without its macros"
  leave 0
}

# AREAS
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  fail "core area of $odb_file is empty"
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unplaced 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]

  # Fill and decap cells (CORE SPACER) are left out, as are pads, corners and bond pads.
  if {$type eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

if {$cells == 0} {
  fail "no standard cells in $odb_file"
}

# RESULT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$target_pct - $below_pct}]
set high [expr {$target_pct + $above_pct}]

# UTIL_MIN and UTIL_MAX replace the window, for a database taken before the tree and the repairs.
if {[info exists ::env(UTIL_MIN)] && $::env(UTIL_MIN) ne ""} {
  set low $::env(UTIL_MIN)
}
if {[info exists ::env(UTIL_MAX)] && $::env(UTIL_MAX) ne ""} {
  set high $::env(UTIL_MAX)
}
say [format "core %.1f x %.1f um = %.0f um2" $core_width $core_height $core_area]
say [format "cells %.0f um2 (%d instances), %d fill and decap cells left out" $cell_area $cells $fill]
say [format "macros %.0f um2 (%d instances)" $macro_area $macros]
say "unplaced cells and macros $unplaced"
set figures [format "%.2f%% of the core (target %.1f%%, accepted %.1f to %.1f%%) \[%s\]" \
  $utilization $target_pct $low $high $odb_file]
if {$unplaced > 0} {
  finish 0 "$unplaced cells or macros are not placed; utilization $figures"
}
finish [expr {$utilization >= $low && $utilization <= $high}] "utilization $figures"
