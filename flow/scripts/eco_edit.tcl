# Applies an edit list to a final database: spares' pins leave their ties, base pins move to new nets, and every
# touched net loses its wires for the router. No cell is added, removed, moved or resized.
set base_db $::env(ECO_BASE_DB)
set edits $::env(ECO_EDITS)
set work $::env(ECO_WORK)
file mkdir $work
read_db $base_db
set block [ord::get_db_block]

# EDIT LIST
set cells {}
set new_nets {}
set pins {}
set source [open $edits]
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*(.*)$} $line -> kind first rest]} {
    error "$edits:$number: cannot read '$line'"
  }
  switch $kind {
    cell { lappend cells $first }
    net { lappend new_nets $first }
    pin {
      if {![regexp {^(\S+)\s+(\S+)$} $rest -> pin net]} {
        error "$edits:$number: a pin line needs INSTANCE PIN NET"
      }
      lappend pins [list $first $pin $net $number]
    }
    default { error "$edits:$number: unknown kind '$kind'" }
  }
}
close $source
if {[llength $pins] == 0} {
  error "$edits holds no pin"
}

foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "cell $name is not a spare of this database"
  }
}
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# PINS
set touched [dict create]
set report {}
foreach entry $pins {
  lassign $entry name pin net_name number
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$edits:$number: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$edits:$number: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$edits:$number: no net $net_name"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {[string match spare_* $name]} {
    if {$name ni $cells} {
      error "$edits:$number: spare $name is not listed as a cell"
    }
    regexp {^(spare_\d+)_} $name -> group
    if {[$iterm isInputSignal] && ![string match "${group}_tie_*" $old_name]} {
      error "$edits:$number: $name/$pin is on $old_name, not on a tie of $group"
    }
    if {[$iterm isOutputSignal] && $old ne "NULL"} {
      error "$edits:$number: $name/$pin drives $old_name already"
    }
  }
  # Spares and tie nets are dont_touch, which odb enforces on connections: each hold is lifted for the edit only.
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched $old_name lost
  }
  $iterm connect $net
  if {$net_name in $new_nets} {
    dict set touched $net_name new
  } elseif {![dict exists $touched $net_name]} {
    dict set touched $net_name gained
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend report "$name/$pin: $old_name -> $net_name"
}

# CHECKS
foreach name $new_nets {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 || [llength [$net getITerms]] < 2} {
    error "new net $name has $drivers drivers and [llength [$net getITerms]] pins"
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    error "net $name is left without a pin"
  }
}

# WIRES
# Every touched net is routed again whole. A net that lost a pin still reaches it with its old wires, and a branch
# that the router adds to a kept wire meets it in the middle of a segment, which extraction reads as open.
set list [open $work/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list "$name [dict get $touched $name]"
}
close $list
set out [open $work/edits.txt w]
puts $out [join $report "\n"]
close $out
# DEF carries no dont_touch, so the final stage sets these again.
set out [open $work/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out
puts "eco_edit: [llength $cells] spares, [llength $new_nets] new nets, [llength $pins] pins, [dict size $touched] nets to route"
write_db $work/edited.odb
write_def $work/edited.def
