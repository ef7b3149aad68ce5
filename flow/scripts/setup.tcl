set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set rams $::env(SRAMS)

# LIBRARIES
# A report on sign-off's slow extraction alone sets SLOW_ONLY, since with both corners loaded fe_clk's latency mixes
# them, as sign-off's one corner a session does not.
set corners {slow fast}
if {[info exists ::env(SLOW_ONLY)]} {
  set corners {slow}
}
define_corners {*}$corners

foreach library [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C] {
  read_liberty -corner slow $platform/lib/$library.lib
}
if {"fast" in $corners} {
  foreach library [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C] {
    read_liberty -corner fast $platform/lib/$library.lib
  }
}
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad,
# which stops the resizer (RSZ-0169). The flow reads copies under build/ with 64 fF written as 0.064 pF.
file mkdir $build/lib
foreach ram $rams {
  foreach {corner suffix} {slow _slow_1p08V_125C fast _fast_1p32V_m55C} {
    if {$corner ni $corners} {
      continue
    }
    set source [open $platform/lib/$ram$suffix.lib]
    set text [read $source]
    close $source
    set copy [open $build/lib/$ram$suffix.lib w]
    puts -nonewline $copy [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} $text]
    close $copy
    read_liberty -corner $corner $build/lib/$ram$suffix.lib
  }
}


# CONSTRAINTS
# Reads one mode's SDC and stops the stage on any warning, so that a constraint that matches nothing fails.
# CONSTRAINTS names another folder of SDC files, for trials.
proc read_mode {mode} {
  set folder $::env(PROJECT_ROOT)/flow/constraints
  if {[info exists ::env(CONSTRAINTS)]} {
    set folder $::env(CONSTRAINTS)
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $folder/$mode.sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$mode.sdc: $message"
  }
  if {[regexp {WARNING STA-\d+[^\n]*} $text warning]} {
    error "$mode.sdc: $warning"
  }
}

# An endpoint that check_setup lists must be a forwarded clock's own port or be bounded by set_max_delay.
proc check_endpoints {mode} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [sta::redirect_string_end]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set loose {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in $sources} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 1 && abs([get_property $pins slack_max]) < 1e29} {
      continue
    }
    lappend loose $name
  }
  if {[llength $loose]} {
    error "$mode: [llength $loose] unconstrained endpoints, first [lrange $loose 0 4]"
  }
  puts "$mode: every endpoint is constrained"
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

# Every supply pin of every instance must sit on a net of its kind.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
}

# MACROS
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# A macro must be placed and fixed inside the core, on the manufacturing grid, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not placed and fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 20} {
    error "[expr {[llength $boxes] / 2}] SRAMs found, 10 expected"
  }
  puts "macros: 10 SRAMs placed legally"
}

# SCAN
# A flop whose clock comes through an inverter captures on the falling edge and stays out of the chains.
proc clocked_on_falling_edge {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# DESIGN
# Pads are placed by hand and the plain gating cell has no test enable, so neither may be chosen by a repair.
proc prepare_design {} {
  set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
  source $::platform/setRC.tcl
}

proc read_stage {name} {
  read_db $::build/$name.odb
  prepare_design
}

# CLOCK GATES
# repair_design can clone a clock gate to split its fanout, and the clone's CLK pin is left open (run 007), which
# stopped the alarm register. Every call in every stage therefore joins each clone's clock pin to its original's.
rename repair_design repair_design_unguarded
proc repair_design {args} {
  uplevel 1 [list repair_design_unguarded {*}$args]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [$clock getNet] ne "NULL"} {
      continue
    }
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> name] || [set original [$block findInst $name]] eq "NULL"} {
      error "clock gate [$inst getName] has no clock and no original"
    }
    $clock connect [[$original findITerm CLK] getNet]
    puts "clock gate [$inst getName] joined to the clock of $name"
  }
}
