# SHIFT HOLD AT FAST
# The route stage and the ECO repair functional mode alone, and a path into the boundary scan lost its shift-mode
# hold after the scan-hold stage (sample_data[7] to shift_stage[12]: -0.004 ns at fast in run 013, -0.014 ns in
# run 014). Shift hold is read in a session of the fast corner alone, on sign-off's extraction, which the step
# below starts on this script.
if {[info exists ::env(ECO_SHIFT_SESSION)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set build $::env(BUILD_DIR)
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach library [glob $build/lib/*_fast_1p32V_m55C.lib] {
    read_liberty $library
  }
  read_db $build/eco_input.odb
  read_spef $build/eco_parasitics/parasitics/fast_1p32V_m40C.spef
  set folder $::env(PROJECT_ROOT)/flow/constraints
  if {[info exists ::env(CONSTRAINTS)]} {
    set folder $::env(CONSTRAINTS)
  }
  read_sdc $folder/shift.sdc
  set_propagated_clock [all_clocks]
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SHIFT_MARGIN)] {
    puts "ECO_SHIFT_HOLD [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  puts "ECO_SHIFT_DONE"
  exit
}

# CAPTURE SLACK AT SLOW
# With both corners loaded, fe_clk's latency mixes them (backend.tcl), so the setup slack of the capture paths
# is read in a session of the slow corner alone, which the clock step below starts on this script.
if {[info exists ::env(ECO_CAPTURE_SESSION)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set build $::env(BUILD_DIR)
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach library [glob $build/lib/*_slow_1p08V_125C.lib] {
    read_liberty $library
  }
  read_db $build/eco_input.odb
  read_spef $build/eco_parasitics/parasitics/slow_1p08V_125C.spef
  set folder $::env(PROJECT_ROOT)/flow/constraints
  if {[info exists ::env(CONSTRAINTS)]} {
    set folder $::env(CONSTRAINTS)
  }
  read_sdc $folder/func.sdc
  set_propagated_clock [all_clocks]
  set capture_ports [get_ports {capture_data[*] capture_strobe}]
  foreach pin [sta::get_fanout -from $capture_ports -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[get_property $pin lib_pin_name] ne "D" || [llength $clock_pin] != 1 ||
        [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}] ne "core_clk"} {
      continue
    }
    set paths [find_timing_paths -from $capture_ports -to $pin -path_delay max -group_path_count 1]
    if {[llength $paths]} {
      puts "ECO_CAPTURE [get_full_name $cell] [sta::time_sta_ui [[lindex $paths 0] slack]]"
    }
  }
  exit
}

set eco_script [file normalize [info script]]
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl
read_stage eco_input
read_mode func
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_stubs.tcl
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set status_file $build/$::env(ECO_OUTPUT).status

# A round that repairs nothing, or whose result is not whole, hands on its input unchanged. Its status file
# tells make whether another round follows.
proc hand_on {status message} {
  puts "eco: round $::round $message"
  file copy -force $::build/eco_input.odb $::build/$::env(ECO_OUTPUT).odb
  set channel [open $::status_file w]
  puts $channel "$status $message"
  close $channel
  exit
}

# ROUTING LAYERS
# The same as in the route stage, so that the incremental global route gives guides that the router can keep.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# PARASITICS
# Sign-off's own extraction of the input database, a file for each corner (make eco runs it first). The
# flow's single extraction read run 008 at +0.152 ns of setup where sign-off read -0.557 ns.
set spefs $build/eco_parasitics/parasitics
read_spef -corner slow $spefs/slow_1p08V_125C.spef
read_spef -corner fast $spefs/fast_1p32V_m40C.spef
forward_ports_aside
report_stage eco_before_$round

proc worst_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
}

# Slew and capacitance are judged with test_mode free, as sign-off's electrical check sees them in every
# mode. The pads' own pins carry the board load, which sign-off leaves to the pads' tables ([[timing.macro_pin]]),
# so they are left out. The fanout count crashes this OpenSTA (CheckFanouts::check), and repair_design mends
# fanout anyway.
proc over_limit_pins {} {
  unset_case_analysis [get_ports test_mode]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set_case_analysis 0 [get_ports test_mode]
  forward_ports_aside
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line] && ![regexp {^pad_\S*/pad\s} $line]} {
      lappend pins [lindex $line 0]
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] &&
        max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::clock_slew_bar} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# CLOCK SLEW
# Sign-off holds every register clock pin to 150 ps at typical, and this session has the slow and fast corners. On
# sign-off's extraction the one leaf of run 022 that broke it (142 to 150 ps at typical, a buf_4 whose wire to two
# of its eight registers runs round an SRAM) read 0.238 to 0.243 ns at slow, and every other register pin 0.161 ns
# or less. A register clock pin over 0.20 ns at slow therefore counts as a pin over a limit, and its driver is sized
# up like theirs.
set clock_slew_bar 0.20

# CLOCK WINDOWS
# Judged on sign-off's extraction, at slow except the output registers' floor after pad_fe_clk/c2p, which holds
# at fast. No edit is made that would take another pin below the same chain or leaf out of its window. The tree
# stage aims every pin at 3.35 ns or less, and the ECO keeps them under the 3.5 ns limit with 0.05 ns to spare,
# since the capture registers' setup may need them later than the aim.
set clock_insertion_aim 3.45
set capture_setup_margin 0.05
set output_hold_floor 0.40
set chain_buffer sg13g2_buf_4

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# A register behind an inverter is timed from the falling source edge.
proc sink_latency {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {$arrival > $::half_period} {
    set arrival [get_property $pin arrival_${side}_fall]
  }
  return $arrival
}

# The chain buffers between a clock pin and the root, nearest first, each with its depth above the pin.
proc chains_above {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match clock_delay_* [$inst getName]]} {
      lappend found [list $inst $depth]
    }
    set input [clock_input $inst]
    if {[$inst getName] eq "clock_root" || $input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# The unbroken run of chain buffers nearest to a pin.
proc nearest_run {chains} {
  set run {}
  foreach entry $chains {
    lassign $entry inst depth
    if {[llength $run] && $depth != $last + 1} {
      break
    }
    lappend run $inst
    set last $depth
  }
  return $run
}

proc stage_delay {inst side} {
  return [expr {[get_property [sta_pin [$inst findITerm X]] arrival_${side}_rise] -
    [get_property [sta_pin [$inst findITerm A]] arrival_${side}_rise]}]
}

# Whether every pin in names stays within its window after a shift at slow and fast.
proc shift_fits {names late_shift early_shift} {
  foreach name $names {
    set sink [dict get $::clock_sinks $name]
    set late [expr {[dict get $sink late] + $late_shift}]
    set early [expr {[dict get $sink early] + $early_shift}]
    if {$late > $::clock_insertion_aim + 1e-3 && $late_shift > 0 ||
        $late < [dict get $sink late_floor] - 1e-3 && $late_shift < 0 ||
        $early < [dict get $sink early_floor] - 1e-3 && $early_shift < 0} {
      return 0
    }
  }
  return 1
}

# Capture slack from a session of the slow corner alone.
set ::env(ECO_CAPTURE_SESSION) 1
set failed [catch {exec openroad -no_init -no_splash -exit -threads 1 $eco_script 2>@1} output]
unset ::env(ECO_CAPTURE_SESSION)
set capture_slack {}
foreach line [split $output \n] {
  if {[regexp {^ECO_CAPTURE (\S+) (\S+)$} $line -> name slack]} {
    dict set capture_slack $name $slack
  }
}
if {$failed || ![dict size $capture_slack]} {
  error "eco: the slow session gave no capture slack: [lindex [split [string trim $output] \n] end]"
}

set output_cells {}
foreach pin [sta::get_fanin -to [get_ports {sample_data[*] sample_strobe pulse_active alarm rf_unblank}] \
    -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    lappend output_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set pad_early [get_property [get_pins pad_fe_clk/c2p] arrival_min_rise]
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]

set clock_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "core_clk"} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  set late [sink_latency $pin max]
  set early [sink_latency $pin min]
  set late_floor -1e9
  set early_floor -1e9
  if {[dict exists $capture_slack $cell]} {
    set late_floor [expr {$late - [dict get $capture_slack $cell] + $capture_setup_margin}]
  }
  if {$cell in $output_cells} {
    set early_floor [expr {$pad_early + $output_hold_floor}]
  }
  set chains [chains_above $iterm]
  dict set clock_sinks $cell [dict create iterm $iterm late $late early $early late_floor $late_floor \
    early_floor $early_floor chains $chains leaf [[[$iterm getNet] getFirstOutput] getInst]]
}
if {[dict size $capture_slack] != [llength [lmap cell [dict keys $capture_slack] {
    expr {[dict exists $clock_sinks $cell] ? $cell : [continue]}}]]} {
  error "eco: a capture register of the slow session has no core_clk pin here"
}

set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    lappend delays [list [stage_delay $inst max] [stage_delay $inst min]]
  }
}
if {![llength $delays]} {
  error "eco: no chain buffer in the database to measure"
}
set buffer_late [mean [lmap delay $delays {lindex $delay 0}]]
set buffer_early [mean [lmap delay $delays {lindex $delay 1}]]

# LEAVES BELOW THEIR WINDOW
set low_leaves {}
dict for {name sink} $clock_sinks {
  set late_need [expr {[dict get $sink late_floor] - [dict get $sink late]}]
  set early_need [expr {[dict get $sink early_floor] - [dict get $sink early]}]
  if {$late_need > 1e-3 || $early_need > 1e-3} {
    set leaf [dict get $sink leaf]
    set count [expr {max(int(ceil($late_need / $buffer_late)), int(ceil($early_need / $buffer_early)), 1)}]
    if {![dict exists $low_leaves $leaf] || [dict get $low_leaves $leaf] < $count} {
      dict set low_leaves $leaf $count
    }
  }
}
set clock_edits {}
set conflicts {}
dict for {leaf count} $low_leaves {
  set below [lmap {name sink} $clock_sinks {expr {[dict get $sink leaf] eq $leaf ? $name : [continue]}}]
  while {$count > 0 && ![shift_fits $below [expr {$count * $buffer_late}] [expr {$count * $buffer_early}]]} {
    incr count -1
  }
  if {$count > 0} {
    lappend clock_edits [list add [clock_input $leaf] $count]
  } else {
    lappend conflicts "[$leaf getName] (later pins would pass the aim)"
  }
}

# LEAVES ABOVE THEIR WINDOW
set late_runs {}
set bare 0
dict for {name sink} $clock_sinks {
  if {[dict get $sink late] <= $clock_insertion_aim + 1e-3} {
    continue
  }
  set run [nearest_run [dict get $sink chains]]
  if {![llength $run]} {
    incr bare
    if {$bare == 1} {
      set bare_first $name
    }
    continue
  }
  dict set late_runs [lindex $run 0] $run
}
dict for {bottom run} $late_runs {
  set below [lmap {name sink} $clock_sinks {
    expr {[lsearch -index 0 [dict get $sink chains] $bottom] >= 0 ? $name : [continue]}}]
  set excess [expr {[tcl::mathfunc::max {*}[lmap name $below {dict get $clock_sinks $name late}]] - $clock_insertion_aim}]
  set removed {}
  set late_gain 0.0
  set early_gain 0.0
  foreach inst $run {
    if {$late_gain >= $excess} {
      break
    }
    set trial_late [expr {$late_gain + [stage_delay $inst max]}]
    set trial_early [expr {$early_gain + [stage_delay $inst min]}]
    if {![shift_fits $below [expr {-$trial_late}] [expr {-$trial_early}]]} {
      break
    }
    lappend removed $inst
    set late_gain $trial_late
    set early_gain $trial_early
  }
  if {[llength $removed]} {
    lappend clock_edits [list remove $removed [format %.3f $late_gain]]
    continue
  }

  # No buffer can go, so each is tried one size up in the session, on the extraction's wires.
  set base_late [lmap name $below {dict get $clock_sinks $name late}]
  set sized {}
  foreach inst $run {
    set master [[$inst getMaster] getName]
    set cell [get_cells [$inst getName]]
    replace_cell $cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
    set worst [tcl::mathfunc::max {*}[lmap name $below {sink_latency [sta_pin [dict get $clock_sinks $name iterm]] max}]]
    set fits 1
    foreach name $below {
      set pin [sta_pin [dict get $clock_sinks $name iterm]]
      if {[sink_latency $pin max] < [dict get $clock_sinks $name late_floor] - 1e-3 ||
          [sink_latency $pin min] < [dict get $clock_sinks $name early_floor] - 1e-3} {
        set fits 0
      }
    }
    if {$fits && $worst < [tcl::mathfunc::max {*}$base_late] - 1e-3} {
      lappend sized [list $inst $master]
      set base_late [list $worst]
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    if {$worst <= $clock_insertion_aim + 1e-3} {
      break
    }
  }
  foreach entry $sized {
    lassign $entry inst master
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  }
  if {[llength $sized]} {
    lappend clock_edits [list size [lmap entry $sized {lindex $entry 0}] [format %.3f [expr {$excess + $clock_insertion_aim - [lindex $base_late 0]}]]]
  } else {
    lappend conflicts "[$bottom getName] (no removal or sizing keeps the pins below it in their windows)"
  }
}

if {![llength $clock_edits] && ![llength $conflicts] && !$bare} {
  puts "eco: clock windows: all [dict size $clock_sinks] core_clk pins within their windows, no clock change"
} else {
  foreach edit $clock_edits {
    switch [lindex $edit 0] {
      add { puts "eco: clock: [lindex $edit 2] chain buffers to go in front of [[[lindex $edit 1] getInst] getName]" }
      remove { puts "eco: clock: [join [lmap inst [lindex $edit 1] {$inst getName}] {, }] to go, [lindex $edit 2] ns earlier at slow" }
      size { puts "eco: clock: [join [lmap inst [lindex $edit 1] {$inst getName}] {, }] to go up to sg13g2_buf_8, [lindex $edit 2] ns earlier at slow" }
    }
  }
  foreach text $conflicts {
    puts "eco: clock: left out of window: $text"
  }
  if {$bare} {
    puts "eco: clock: left out of window: $bare pins above the aim with no chain buffer above them, first $bare_first"
  }
  puts [format "eco: clock windows: %d edits planned (chain buffer %.3f ns at slow, %.3f ns at fast)" \
    [llength $clock_edits] $buffer_late $buffer_early]
}

proc apply_clock_edits {} {
  set block [ord::get_db_block]
  set count 0
  foreach edit $::clock_edits {
    switch [lindex $edit 0] {
      add {
        lassign $edit - iterm number
        set name clock_delay_eco_${::round}_[incr count]
        insert_chain $iterm $number $name
        for {set k 0} {$k < $number} {incr k} {
          [$block findNet ${name}_$k] rename ${name}_${k}_net
        }
      }
      remove {
        foreach inst [lindex $edit 1] {
          set input [[$inst findITerm A] getNet]
          set output [[$inst findITerm X] getNet]
          set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
          [$inst findITerm A] disconnect
          [$inst findITerm X] disconnect
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
        }
      }
      size {
        foreach inst [lindex $edit 1] {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */sg13g2_buf_8] 0]
        }
      }
    }
  }
  if {[llength $::clock_edits]} {
    puts "eco: clock windows: [llength $::clock_edits] edits made"
  }
}

# SHIFT HOLD PLAN
# An endpoint under the margin in shift at fast gets a delay cell in front of its pin, if its functional setup
# has a nanosecond to spare. Output ports are left to the pads' own rules.
set shift_margin 0.03
set ::env(ECO_SHIFT_SESSION) 1
set ::env(ECO_SHIFT_MARGIN) $shift_margin
set failed [catch {exec openroad -no_init -no_splash -exit -threads 1 $eco_script 2>@1} output]
unset ::env(ECO_SHIFT_SESSION)
if {$failed || [lsearch [split $output \n] ECO_SHIFT_DONE] < 0} {
  error "eco: the fast shift session gave no result: [lindex [split [string trim $output] \n] end]"
}
set shift_fixes {}
foreach line [split $output \n] {
  if {![regexp {^ECO_SHIFT_HOLD (\S+) (\S+)$} $line -> name slack]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts "eco: shift hold [format %.3f $slack] ns at fast on port $name, left"
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < 1.0} {
    puts "eco: shift hold [format %.3f $slack] ns at fast on $name, left: functional setup [format %.3f $setup_slack] ns"
    continue
  }
  lappend shift_fixes $name
  puts "eco: shift hold [format %.3f $slack] ns at fast on $name, a delay cell to go in front"
}
puts "eco: shift hold at fast: [llength $shift_fixes] endpoints under $shift_margin ns to mend"

proc apply_shift_fixes {} {
  set count 0
  foreach name $::shift_fixes {
    set name_base eco_shift_hold_${::round}_[incr count]
    insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0] \
      -buffer_name $name_base -net_name ${name_base}_net
  }
}

# An ECO mends the last misses. Wider failures go back to placement or the tree.
set setup [worst_slack max slow]
set hold [worst_slack min fast]
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set weak_pins [over_limit_pins]
set electrical [llength $weak_pins]
set antennas [check_antennas]
puts [format "eco: round %d on sign-off's parasitics: setup %.3f ns, hold %.3f ns, %d failing endpoints,\
  %d slew or capacitance pins, %d antenna nets" $round $setup $hold $failing $electrical $antennas]
if {$setup < -1.5 || $failing > 1000} {
  hand_on done "not applied, the misses are too wide for an ECO"
}
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $antennas == 0 && ![llength $clock_edits] &&
    ![llength $shift_fixes]} {
  hand_on done "has nothing to repair"
}

# The pins of every net and the places of their cells, to find the wires that an edit leaves wrong.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# REPAIR
# Fill comes out so that repair can place cells. The incremental global route follows every change. Slew and
# capacitance are repaired first, which also mends the load of the diodes that the route stage and earlier
# rounds put in, then setup at slow and hold at both corners. Only new and resized cells may move in
# legalization: every other cell is locked around it. Long wires are left alone: on run 009 a buf_1 that the
# ECO put on a long wire drove 170 fF. Setup keeps 0.1 ns for the estimates of new nets, and the next round
# judges this one on a new extraction.
remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
apply_clock_edits
apply_shift_fixes
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# CAPTURE REGISTERS ON THEIR PADS
# Each capture register stands in front of its pad and takes the pad's output directly. On run 033 repair_design
# put a buf_1 between capture_data[0]'s pad and all its loads, for the fanout of the diodes on a long branch, and
# its 0.64 ns slew cost capture_word[0] 0.63 ns of setup at slow on sign-off's extraction. This session mixes
# fe_clk's latency over the corners and did not see it. The register's pins go back on the pad's net, and the
# buffer keeps the other loads.
set restored 0
foreach inst [$block getInsts] {
  if {![string match {u_core.capture_word*} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {D SCD} || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pad_net [[[$driver getInst] findITerm A] getNet]
    if {$pad_net eq "NULL"} {
      continue
    }
    set pad_driver [$pad_net getFirstOutput]
    if {$pad_driver eq "NULL" || ![[[$pad_driver getInst] getMaster] isPad]} {
      continue
    }
    $iterm disconnect
    $iterm connect $pad_net
    incr restored
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] back on [$pad_net getName], off [[$driver getInst] getName]"
  }
}
puts "eco: $restored capture register pins put back on their pads"

# DRIVERS STILL OVER THE LIMITS
# Once the incremental route has begun, repair_design judges a net on the global route's estimate, which put
# three pins under the slew limit that sign-off's extraction read 0.04 ns over, in three rounds of a trial on
# run 009's placement. The driver of every pin over a limit on sign-off's extraction is sized up one step.
set weak_drivers {}
foreach name $weak_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $weak_drivers $inst_name]} {
      dict set weak_drivers $inst_name [list $driver $name]
    }
  }
}
set upsized 0
set full_leaves {}
dict for {inst_name entry} $weak_drivers {
  lassign $entry driver name
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  set db_inst [$block findInst $inst_name]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || ![regexp {^(sg13g2_\w+?)_(\d+)$} $cell -> base drive]} {
    continue
  }
  set drives [lsort -integer -unique [lmap candidate [get_lib_cells -quiet */${base}_*] {
    expr {[regexp "^${base}_(\\d+)\$" [get_name $candidate] -> size] ? $size : [continue]}
  }]]
  set larger [lmap size $drives {expr {$size > $drive ? $size : [continue]}}]
  incr upsized
  if {[llength $larger]} {
    replace_cell $inst [lindex [get_lib_cells */${base}_[lindex $larger 0]] 0]
    puts "eco: $inst_name sized up from $cell to ${base}_[lindex $larger 0] for $name"
  } elseif {[[$db_inst findITerm [get_property $driver lib_pin_name]] getNet] ne "NULL" &&
      [[[$db_inst findITerm [get_property $driver lib_pin_name]] getNet] getSigType] eq "CLOCK"} {
    lappend full_leaves [[$db_inst findITerm [get_property $driver lib_pin_name]] getNet]
    puts "eco: $inst_name drives a clock net and has no larger size, its pins over the bar move"
  } else {
    set net [get_nets -of_objects $driver]
    set buffer eco_slew_buffer_${upsized}_$round
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net $net -buffer_name $buffer \
      -net_name ${buffer}_net
    puts "eco: $cell has no larger size, so $buffer drives [get_full_name $net] for $name"
  }
}

# CLOCK PINS ROUND AN SRAM
# A leaf that is already the largest buffer and still leaves register clock pins over the bar reaches them round a
# macro: on run 040 a buf_16 above coefficient_ram1 drove three of its eight registers below it through 1.1 mm of
# wire round the macro's east end, 175 ps at typical. Those pins move to the nearest leaf below the same branch head
# (clock_registers, a gate or a mux) that has room for them under the fanout limit of 8 and whose driver reaches
# each of them without a macro in between. Their clock then comes from a sibling leaf of the same tree, and the
# repair below and the next round judge the paths on it.
proc clock_head {net} {
  set below [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_root"} {
      return $below
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set below [$net getName]
    set net [[$inst findITerm A] getNet]
  }
  error "clock_head: no root above [$net getName]"
}

proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc macro_between {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      return 1
    }
  }
  return 0
}

set moved_pins 0
foreach leaf [lsort -unique $full_leaves] {
  set head [clock_head $leaf]
  set far {}
  foreach iterm [$leaf getITerms] {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![$iterm isOutputSignal] && [lsearch -exact $weak_pins $name] >= 0} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set best ""
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$net eq $leaf || [$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
        ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] ||
        [clock_loads $net] + [llength $far] > 8} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {!$registers || [clock_head $net] ne $head} {
      continue
    }
    set source [inst_centre [$driver getInst]]
    set reach 0
    foreach iterm $far {
      set sink [inst_centre [$iterm getInst]]
      if {[macro_between $source $sink]} {
        set reach -1
        break
      }
      set reach [expr {max($reach, abs([lindex $source 0] - [lindex $sink 0]) + abs([lindex $source 1] - [lindex $sink 1]))}]
    }
    if {$reach >= 0 && ($best eq "" || $reach < [lindex $best 0])} {
      set best [list $reach $net]
    }
  }
  if {$best eq ""} {
    puts "eco: no leaf below $head has room for the far pins of [$leaf getName], left"
    continue
  }
  lassign $best reach target
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $target
    incr moved_pins
    puts [format "eco: %s/%s moved from %s to %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$leaf getName] [$target getName] [expr {$reach / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "eco: $moved_pins clock pins moved to another leaf"

forward_ports_aside
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin 0.03
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $locked] cells held in place"
connect_supplies

set changed 0
dict for {name terms} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"

# CLOCK TRUNK
# The router reroutes the trunk's nets when their neighbours change, and on run 009 it left all four of them
# open (the pad net, both trunk nets and the tap's net to its pad), though every other net stayed whole. Their
# wires are removed here, so that the incremental global route gives them guides and the router routes them
# whole with their double rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: trunk net [$net getName] routed again"
  }
}
global_route -end_incremental

# ROUTE
# The router can stop on a pin that it finds no access to (DRT-1231) on a net that the ECO did not touch. The
# wires of every net on that cell are then removed, their guides are made again, and the route is run again.
proc route_eco {} {
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/[^/ ]+ does not have access point} $text -> name]} {
      error $message
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error $message
    }
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "eco: no access to a pin of $name, its nets are routed again"
  }
  error "eco: detailed routing stopped six times on pin access"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement
route_eco

# ANTENNAS
# New wires can break the rule again (7 nets on run 009's first ECO). Each round puts diodes, never jumpers, on
# the nets still over the rule, with fill taken out to make room, and routes again. The next round repairs the
# diodes' load on sign-off's extraction.
set violations [check_antennas -report_file $build/reports/eco_antenna.rpt]
puts "eco: $violations antenna nets after the ECO's route"
for {set diode_round 1} {$violations > 0 && $diode_round <= 2} {incr diode_round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  check_placement
  route_eco
  set violations [check_antennas -report_file $build/reports/eco_antenna.rpt]
  puts "eco: $violations antenna nets after diode round $diode_round"
}

# CLOCK STUBS
if {[catch {widen_clock_stubs} message]} {
  puts "clock_stubs: stopped, the stubs stay as routed: $message"
}

check_supplies
set drc_report [open $build/reports/eco_drc.rpt]
set route_violations [llength [lsearch -all [split [read $drc_report] \n] "*violation type*"]]
close $drc_report
set candidate [file join $build eco_candidate.odb]
puts "eco: $route_violations route violations, writing $candidate"
ord::write_db_cmd [file nativename $candidate]

# WHOLENESS
# The round's result must have every net whole, no route violation and no antenna net. Run 009's first round
# left the clock trunk open, which only sign-off's extraction showed.
set rules $platform/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build/eco_candidate.spef
report_stage eco_after_$round
set opens [catch {exec python3 $::env(PROJECT_ROOT)/scripts/spef_opens.py $build/eco_candidate.spef \
  --report $build/reports/eco_opens_$round.txt} message]
puts "eco: $message"
# A round may not add an antenna net. In run 016 the routed database already had one, which the first round's
# diodes did not mend, and the round's shift-hold repair was thrown away with it.
if {$opens || $route_violations || $violations > $antennas} {
  hand_on done "rejected: $route_violations route violations, $violations antenna nets ($antennas before), open nets: [expr {$opens ? {yes} : {none}}]"
}
file rename -force $build/eco_candidate.odb $build/$::env(ECO_OUTPUT).odb
set channel [open $status_file w]
puts $channel "repaired"
close $channel
