# Takes the nets of every marker that eco_markers.tcl found in the final layout (PRESENT or undecided) out of the
# final database's wiring, so that the next scratch route routes them again around the rest.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set work $::env(ECO_WORK)

set source [open $::env(ECO_MARKERS)]
set lines [split [read $source] "\n"]
close $source
set nets [dict create]
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^\d+\s} $line] || (![string match "*PRESENT" $line] && ![string match "*undecided*" $line])} {
    continue
  }
  # An undecided marker's message can run over several lines before its sources.
  set names ""
  for {set next [expr {$index + 1}]} {$next < [llength $lines]} {incr next} {
    if {[regexp {^\s+sources:\s+(.*)$} [lindex $lines $next] -> names] || [regexp {^\d+\s} [lindex $lines $next]]} {
      break
    }
  }
  if {$names eq ""} {
    error "marker line [expr {$index + 1}] of $::env(ECO_MARKERS) has no sources"
  }
  foreach name [regexp -inline -all {net:[^\s\}]+} $names] {
    set name [string range $name 4 end]
    if {[$block findNet $name] eq "NULL"} {
      error "marker net $name is not in $::env(ECO_INPUT)"
    }
    dict set nets $name marker
  }
}
if {![dict size $nets]} {
  error "no net of a present or undecided marker in $::env(ECO_MARKERS)"
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held [list net [$net getName]]
  }
}
set list [open $work/touched_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list "$name marker"
}
close $list
set out [open $work/dont_touch.txt w]
foreach entry $held {
  puts $out [join $entry " "]
}
close $out
puts "eco_reroute: [dict size $nets] nets of present or undecided markers routed again"
write_db $work/edited.odb
write_def $work/edited.def
