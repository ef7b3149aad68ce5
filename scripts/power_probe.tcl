# Power of a placed or clock-tree database with a sign-off power check's activity, at the typical corner, with
# placement-estimated wires (or a SPEF). Used to judge a change before a whole run: compare two databases with
# the same activity, not this figure against sign-off's.
#   PROBE_DB       database to judge
#   PROBE_SIGNOFF  sign-off folder whose activity/activity.tcl and power/ports.sdc are used
#   PROBE_SPEF     optional: typical SPEF of PROBE_DB instead of the placement estimate
#   PROBE_REPORT   report file
# Cells of the clock tree that the activity does not name (new cells of a rebuilt tree) take the activity of the
# nearest annotated pin above them on the clock network, so a gated branch keeps its gate's activity.
foreach name {PROBE_DB PROBE_SIGNOFF PROBE_REPORT} {
  if {![info exists ::env($name)]} {
    error "power_probe: $name is not set"
  }
}
set signoff $::env(PROBE_SIGNOFF)
foreach file [list $::env(PROBE_DB) $signoff/activity/activity.tcl $signoff/power/ports.sdc] {
  if {![file exists $file]} {
    error "power_probe: missing $file"
  }
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# SRAMS from the Makefile, or else the macros of the design file
if {[info exists ::env(SRAMS)] && $::env(SRAMS) ne ""} {
  set rams $::env(SRAMS)
} else {
  set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
  set rams [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))} $design_file]
}
foreach ram $rams {
  read_liberty $platform/lib/${ram}_typ_1p20V_25C.lib
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

# PARASITICS
# The flow's slow-corner values (flow/scripts/rc.tcl) divided by sign-off's factor of 1.12 for the typical corner
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PROBE_SPEF)] 1]
  read_spef $::env(PROBE_SPEF)
  sta::set_path_divider /
  set parasitics "SPEF $::env(PROBE_SPEF)"
} else {
  foreach {layer resistance capacitance} {Metal2 3.697E-04 1.159E-04 Metal3 3.740E-04 1.798E-04
                                          Metal4 3.697E-04 1.767E-04 Metal5 3.740E-04 1.964E-04} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance / 1.12}]
  }
  set_wire_rc -signal -resistance 6.50E-04 -capacitance [expr {1.865E-04 / 1.12}]
  set_wire_rc -clock -resistance 4.80E-04 -capacitance [expr {1.890E-04 / 1.12}]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# ACTIVITY
namespace eval ::so {}
source $signoff/activity/activity.tcl
set annotated [dict create]
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    dict set annotated [get_full_name $pin] $::so::activity($name)
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inherited_activity {iterm} {
  # Walk up through buffers and inverters to an annotated pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[dict exists $::annotated [pin_name $driver]]} {
      return [dict get $::annotated [pin_name $driver]]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    if {[dict exists $::annotated [pin_name $input]]} {
      return [dict get $::annotated [pin_name $input]]
    }
    set iterm $input
  }
  return ""
}

set inherited 0
set missing {}
foreach inst [$block getInsts] {
  if {![regexp {^(clock_|clkbuf_)} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] || [dict exists $annotated [pin_name $iterm]]} {
      continue
    }
    set source $iterm
    if {[$iterm isOutputSignal]} {
      set source [$inst findITerm A]
      if {[dict exists $annotated [pin_name $source]]} {
        sta::set_power_pin_activity [get_pins [pin_name $iterm]] {*}[dict get $annotated [pin_name $source]]
        incr inherited
        continue
      }
    }
    set value [inherited_activity $source]
    if {$value eq ""} {
      lappend missing [pin_name $iterm]
      continue
    }
    sta::set_power_pin_activity [get_pins [pin_name $iterm]] {*}$value
    incr inherited
  }
}
if {[llength $missing]} {
  error "power_probe: [llength $missing] clock-tree pins without an activity above them, e.g. [lrange $missing 0 2]"
}

# POWER
set parts [dict create]
set kind_count [dict create]
set kind_power [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[string match pad_* $name] || [string match sg13g2_IOPad* $cell] || [string match IO_* $name]} {
    set part pads
  } elseif {[regexp {^clock_} $name] || [string match sg13g2_slgcp* $cell]} {
    set part clock
    if {[string match sg13g2_slgcp* $cell]} {
      set kind "clock gates"
    } elseif {[regexp {^clock_(delay|repeater|split|registers_group|output_leaf)_} $name -> kind]} {
    } elseif {[regexp {_head$|^clock_(trunk|root|fe_tap)$} $name]} {
      set kind "trunk and heads"
    } elseif {[string match *_driver $name]} {
      set kind "gate drivers"
    } else {
      set kind tree
    }
    set key "$kind $cell"
    dict incr kind_count $key
    dict set kind_power $key [expr {[expr {[dict exists $kind_power $key] ? [dict get $kind_power $key] : 0.0}] + $total}]
  } elseif {[string match spare_* $name]} {
    set part spares
  } elseif {[string match RM_IHPSG13* $cell]} {
    set part macros
  } else {
    set part logic
  }
  dict set parts $part [expr {[expr {[dict exists $parts $part] ? [dict get $parts $part] : 0.0}] + $total}]
}
set report [open $::env(PROBE_REPORT) w]
set total 0.0
dict for {part value} $parts {
  set total [expr {$total + $value}]
}
set lines [list "# scripts/power_probe.tcl: $::env(PROBE_DB), activity of $signoff, $parasitics" \
  "clock-tree pins given their branch's activity: $inherited"]
foreach part {clock logic macros spares pads} {
  lappend lines [format "%-8s %8.3f mW" $part [expr {1e3 * ([dict exists $parts $part] ? [dict get $parts $part] : 0)}]]
}
lappend lines [format "%-8s %8.3f mW" total [expr {1e3 * $total}]]
lappend lines [format "%-8s %8.3f mW" core [expr {1e3 * ($total - [dict get $parts pads])}]]
lappend lines "clock network by part:"
foreach key [lsort [dict keys $kind_power]] {
  lappend lines [format "  %-40s %5d %8.3f mW" $key [dict get $kind_count $key] [expr {1e3 * [dict get $kind_power $key]}]]
}
puts $report [join $lines \n]
close $report
puts [join $lines \n]
