source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting ODB $build/final/6_final.odb]
set spef_file [setting SPEF $build/signoff/parasitics/slow_1p08V_125C.spef]
set global_routing [expr {[setting GLOBAL_ROUTING 1] eq "1"}]
set report_file [setting REPORT ""]
set work [setting WORK $build/clock_compare]
foreach path [list $odb_file $spef_file] {
  if {![file isfile $path]} {
    error "clock_compare: missing $path"
  }
}
file mkdir $work

read_db $odb_file
prepare_design
read_mode func
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_heads {registers gates macros capture output}
set lines {}

proc say {line} {
  puts $line
  lappend ::lines $line
}

# ROUTED BRANCHES
# As clock_branches, without the antenna diodes that the route stage hangs on clock nets: a diode on the gates'
# head has no output, on which clock_branches stops.
proc clock_pins {net} {
  return [lmap iterm [sinks_below $net] {
    expr {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
}

proc routed_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach head $::clock_heads {
    dict set branches $head [clock_pins [$block findNet clock_$head]]
  }
  foreach iterm [dict get $branches gates] {
    set inst [$iterm getInst]
    dict set branches [$inst getName] [clock_pins [[gate_output $inst] getNet]]
  }
  return $branches
}

# POINTS
# The trunk's pins, then every branch of the tree. Latencies are late rise arrivals from the core_clk pin;
# core_clk has no generated clock on its way to these pins, so the fast corner in the session does not mix in.
set points {}
foreach name {clock_trunk/A clock_root/A clock_fe_tap/A pad_fe_clk/c2p} {
  lassign [split $name /] inst pin
  dict set points $name [list [[$block findInst $inst] findITerm $pin]]
}
dict for {name iterms} [routed_branches] {
  if {[llength $iterms]} {
    dict set points $name $iterms
  }
}

proc measure {} {
  set figures {}
  dict for {name iterms} $::points {
    set late [lmap iterm $iterms {pin_latency $iterm max}]
    dict set figures $name [list [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
  }
  return $figures
}

# NETS TO COMPARE
# The trunk's nets with their rule, the root's net, the longest other clock nets, and the leaf nets of the
# latest and the earliest clock pin of the branches.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set length 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        incr length [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
  return $length
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    lappend clock_nets $net
  }
}
set compared [lmap net $clock_nets {expr {[$net getNonDefaultRule] ne "NULL" ? $net : [continue]}}]
lappend compared [[[$block findInst clock_root] findITerm X] getNet]
set others [lmap net $clock_nets {expr {[$net getNonDefaultRule] eq "NULL" ? [list $net [net_length $net]] : [continue]}}]
foreach entry [lrange [lsort -integer -decreasing -index 1 $others] 0 2] {
  if {[lindex $entry 0] ni $compared} {
    lappend compared [lindex $entry 0]
  }
}
proc add_leaf_nets {} {
  set pins [concat {*}[lrange [dict values $::points] 4 end]]
  set ranked [lsort -real -index 1 [lmap iterm $pins {list $iterm [pin_latency $iterm max]}]]
  foreach entry [list [lindex $ranked end] [lindex $ranked 0]] {
    set net [[lindex $entry 0] getNet]
    if {$net ni $::compared} {
      lappend ::compared $net
    }
  }
}

# Driver output and latest load, for the wire's share and the driver's share of each net.
proc net_timing {} {
  set figures {}
  foreach net $::compared {
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$driver eq "NULL" || ![llength $loads]} {
      continue
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    set at_input [expr {$input eq "" ? 0.0 : [pin_latency $input max]}]
    set at_output [pin_latency $driver max]
    set at_load [tcl::mathfunc::max {*}[lmap iterm $loads {pin_latency $iterm max}]]
    dict set figures [$net getName] [list [expr {$at_output - $at_input}] [expr {$at_load - $at_output}]]
  }
  return $figures
}

# SPEF TOTALS
# Resistance in ohm and capacitance (ground and coupling) in pF of the named nets, in the file's own units.
proc spef_totals {file names} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text -> c_scale c_unit
  regexp {\*R_UNIT\s+(\S+)\s+(\S+)} $text -> r_scale r_unit
  set c_factor [expr {$c_scale * [dict get {PF 1.0 FF 1e-3} $c_unit]}]
  set r_factor [expr {$r_scale * [dict get {OHM 1.0 KOHM 1e3} $r_unit]}]
  set totals {}
  foreach name $names {
    regsub -all {[][\\.*+?^${}()|]} $name {\\&} quoted
    set key $name
    if {[regexp -line "^(\\*\[0-9\]+) $quoted\$" $text -> index]} {
      set key $index
    }
    set start [string first "*D_NET $key " $text]
    if {$start < 0} {
      dict set totals $name {}
      continue
    }
    set section [string range $text $start [expr {[string first "*END" $text $start] - 1}]]
    set cap 0.0
    set res 0.0
    set mode ""
    foreach line [split $section \n] {
      switch -glob -- $line {
        "\*CAP*" { set mode cap; continue }
        "\*RES*" { set mode res; continue }
        "\*CONN*" { set mode ""; continue }
      }
      set fields [regexp -all -inline {\S+} $line]
      if {$mode ne "" && [llength $fields] >= 3 && [string is integer [lindex $fields 0]]} {
        set value [lindex $fields end]
        if {$mode eq "cap"} {
          set cap [expr {$cap + $value}]
        } else {
          set res [expr {$res + $value}]
        }
      }
    }
    dict set totals $name [list [expr {$res * $r_factor}] [expr {$cap * $c_factor}]]
  }
  return $totals
}

# ROUTES
# Length and width of the routed wire on each layer, and the vias by cut layer.
proc route_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }
  set layers {}
  set vias {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        set name [expr {$via eq "NULL" ? [[$box getVia] getName] : [$via getName]}]
        regsub {_.*} $name {} name
        dict incr vias $name
        continue
      }
      set layer [[$box getTechLayer] getName]
      set long [expr {max([$box getDX], [$box getDY]) / double($::dbu)}]
      set wide [expr {min([$box getDX], [$box getDY]) / double($::dbu)}]
      if {![dict exists $layers $layer]} {
        dict set layers $layer {0.0 {}}
      }
      lassign [dict get $layers $layer] total widths
      dict set layers $layer [list [expr {$total + $long}] [lsort -unique -real [concat $widths $wide]]]
    }
  }
  set parts {}
  foreach layer [lsort [dict keys $layers]] {
    lassign [dict get $layers $layer] total widths
    lappend parts [format "%s %.0f um at %s" $layer $total [join [lmap width $widths {format %.2f $width}] /]]
  }
  dict for {name count} $vias {
    lappend parts "$count $name"
  }
  return [join $parts ", "]
}

# PARASITICS
# Sign-off's extraction first, then the flow's placement estimate, then the global route estimate, each
# replacing the one before on every net.
set sources {spef placement}
read_spef -corner slow $spef_file
sta::find_delays
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
set bare {}
foreach line [split $text \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] == 1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && $net in $clock_nets && [$net getWire] ne "NULL"} {
      lappend bare [$net getName]
    }
  }
}
if {[llength $bare]} {
  error "clock_compare: $spef_file holds no parasitics for [llength $bare] routed clock nets, first [lrange $bare 0 4]"
}
add_leaf_nets
dict set latency spef [measure]
dict set stage spef [net_timing]

estimate_parasitics -placement -spef_file $work/placement.spef
dict set latency placement [measure]
dict set stage placement [net_timing]

if {$global_routing} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set started [clock seconds]
  global_route
  estimate_parasitics -global_routing -spef_file $work/global_route.spef
  dict set latency global_route [measure]
  dict set stage global_route [net_timing]
  lappend sources global_route
  puts "clock_compare: global route and estimate took [expr {[clock seconds] - $started}] s"
}

# BRANCHES
say "clock_compare: $odb_file, sign-off parasitics $spef_file, slow corner late rise latency in ns"
say [format "%-52s %5s  %-20s %-20s %-20s %14s" point pins "spef min/mean/max" "placement" \
  [expr {$global_routing ? "global_route" : "global_route (skipped)"}] "place-spef mean/max"]
set worst 0.0
dict for {name iterms} $points {
  set cells {}
  foreach source {spef placement global_route} {
    if {$source in $sources} {
      lappend cells [format "%6.3f %6.3f %6.3f" {*}[dict get $latency $source $name]]
    } else {
      lappend cells "     -      -      -"
    }
  }
  lassign [dict get $latency spef $name] -> spef_mean spef_max
  lassign [dict get $latency placement $name] -> place_mean place_max
  set mean_gap [expr {$place_mean - $spef_mean}]
  set max_gap [expr {$place_max - $spef_max}]
  set worst [expr {max($worst, abs($mean_gap), abs($max_gap))}]
  set text [format "%-52s %5d  %-20s %-20s %-20s %+6.3f %+6.3f" $name [llength $iterms] {*}$cells $mean_gap $max_gap]
  if {"global_route" in $sources} {
    lassign [dict get $latency global_route $name] -> route_mean route_max
    append text [format "  route-spef %+6.3f %+6.3f" [expr {$route_mean - $spef_mean}] [expr {$route_max - $spef_max}]]
  }
  say $text
}
say [format "clock_compare: placement estimate against sign-off, largest gap %.3f ns over every point" $worst]

# NETS
set names [lmap net $compared {$net getName}]
set totals [dict create spef [spef_totals $spef_file $names] placement [spef_totals $work/placement_slow.spef $names]]
if {"global_route" in $sources} {
  dict set totals global_route [spef_totals $work/global_route_slow.spef $names]
}
say "clock_compare: nets, R in ohm and C in fF per source, driver and wire delay in ns"
foreach net $compared {
  set name [$net getName]
  set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "default" : [[$net getNonDefaultRule] getName]}]
  say [format "%s (%s, %d pins): %s" $name $rule [llength [$net getITerms]] [route_text $net]]
  foreach source $sources {
    set total [dict get $totals $source $name]
    set delays [expr {[dict exists $stage $source $name] ? [dict get $stage $source $name] : {0 0}}]
    if {$total eq ""} {
      say [format "  %-12s not in the parasitics" $source]
      continue
    }
    say [format "  %-12s R %7.1f  C %7.1f  driver %.3f  wire %.3f" $source [lindex $total 0] \
      [expr {1e3 * [lindex $total 1]}] {*}$delays]
  }
}

if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
