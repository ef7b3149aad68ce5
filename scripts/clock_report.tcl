set insertion_limit 3.5
set pad_limit 1.1
set tree_fanout_limit 32
set corners {
  slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set clocks {core_clk ring_clk tck}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set report_file [setting REPORT ""]
set report_lines {}

proc say {message} {
  puts "clock_report: $message"
  lappend ::report_lines $message
}

proc finish {code} {
  if {$::report_file ne "" && ![info exists ::env(CLOCK_CORNER)]} {
    file mkdir [file dirname $::report_file]
    set channel [open $::report_file w]
    puts $channel [join $::report_lines \n]
    close $channel
  }
  exit $code
}

proc fail {message} {
  say "FAIL $message"
  finish 1
}

set design_name [setting DESIGN_NAME velvetleaf]
set build [setting BUILD build/$design_name]
set odb_file [setting ODB $build/final/6_final.odb]
set spef_folder [setting SPEF_DIR ""]
set selftest [expr {[setting SELFTEST 0] eq "1"}]
set pre_cts [expr {[setting PRE_CTS 0] eq "1"}]

# MACROS
set python [setting PYTHON python3]
set design_file [setting DESIGN_JSON design.json]
if {[setting SRAMS ""] ne ""} {
  set macros $::env(SRAMS)
} elseif {[catch {exec $python -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))} \
    $design_file} macros] || [llength $macros] == 0} {
  fail "no SRAMS given and no macros read from $design_file: [lindex [split $macros \n] end]"
}

# CONSTRAINTS
# SDC lists the files to read, in order. Without it the func mode of the sign-off configuration CONFIG is read,
# so that the report times the paths with sign-off's own exceptions, such as the 100 MHz grade's multicycle path on
# the chain heads' scan inputs. A configuration without modes is followed through its include.
set config_file [setting CONFIG signoff/$design_name.toml]
set mode_script {
import sys, tomllib
path = sys.argv[1]
for _ in range(8):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if modes or "include" not in config:
        break
    path = config["include"]
if len(modes) != 1 or not modes[0].get("sdc"):
    sys.exit(f"{path} has no single func mode with an sdc list")
print(" ".join(modes[0]["sdc"]))
}
if {[setting SDC ""] ne ""} {
  set sdc_files $::env(SDC)
  set constraints "SDC [join $sdc_files { }]"
} elseif {[catch {exec $python -c $mode_script $config_file 2>@1} sdc_files]} {
  fail "cannot read the func mode of $config_file: [lindex [split $sdc_files \n] 0]"
} else {
  set constraints "func mode of $config_file: [join $sdc_files { }]"
}

# CORNERS
# Each corner is timed in a session of its own, since a generated clock's latency mixes corners when several
# are loaded. Without CLOCK_CORNER this session starts one child per corner and judges their figures.
if {![info exists ::env(CLOCK_CORNER)]} {
  if {![file isfile $odb_file]} {
    fail "missing database $odb_file (set ODB to choose another)"
  }
  set results {}
  set ideal {}
  foreach corner [dict keys $corners] {
    set ::env(CLOCK_CORNER) $corner
    set failed [catch {exec [setting OPENROAD openroad] -no_init -no_splash -exit -threads 1 [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {[string match "clock_report: *" $line]} {
        say [string range $line 14 end]
      }
    }
    set ideal_line [lsearch -inline [split $output \n] "CLOCK_IDEAL *"]
    if {$ideal_line ne ""} {
      set ideal [lrange $ideal_line 1 end]
      break
    }
    set line [lsearch -inline [split $output \n] "CLOCK_RESULT *"]
    if {$failed || $line eq ""} {
      fail "the $corner session gave no result: [lindex [split [string trim $output] \n] end]"
    }
    dict set results $corner [lrange $line 1 end]
  }
  unset ::env(CLOCK_CORNER)

  # IDEAL CLOCKS
  if {$ideal ne ""} {
    lassign $ideal net count
    set text "no clock tree in $odb_file: net $net drives $count clock pins, so every clock is ideal and no insertion or skew is measured"
    if {$pre_cts} {
      say "PASS pre-CTS database as stated (PRE_CTS=1); $text"
      finish 0
    }
    fail "$text (set PRE_CTS=1 for a database before the tree)"
  }

  # JUDGEMENT
  # The budget and the windows are those of the slow corner. The fast corner bounds the output registers
  # from below, for hold at the sample and status pins.
  set problems {}
  foreach corner [dict keys $corners] {
    set insertion [dict get $results $corner core_clk insertion]
    if {$insertion > $insertion_limit} {
      lappend problems [format "%s core_clk insertion %.3f ns over %.1f ns" $corner $insertion $insertion_limit]
    }
  }
  set slow [dict get $results slow]
  set fast [dict get $results fast]
  if {[dict get $slow pad] > $pad_limit} {
    lappend problems [format "fe_clk reaches its pad %.3f ns after the core_clk pin, budget %.1f ns" [dict get $slow pad] $pad_limit]
  }
  foreach {group side corner} {capture setup slow capture hold fast output setup slow output hold fast} {
    lassign [dict get $results $corner $group] count low high margin
    if {$count == 0} {
      lappend problems "no $group register found at $corner"
    } elseif {$margin < 0} {
      lappend problems [format "%s registers miss %s at %s by %.3f ns" $group $side $corner [expr {-$margin}]]
    }
  }
  set figures {}
  foreach corner [dict keys $corners] {
    foreach clock $clocks {
      lappend figures [format "%s %s %.3f/%.3f ns" $corner $clock [dict get $results $corner $clock insertion] \
        [dict get $results $corner $clock skew]]
    }
  }
  set summary "insertion/skew [join $figures {, }] \[$odb_file, parasitics [dict get $slow parasitics],\
    $constraints\]"
  if {$selftest} {
    if {[llength $problems] == 0} {
      fail "selftest: the check passed with 1 ns more in front of the core_clk pin; $summary"
    }
    say "FAIL [join $problems {; }]; $summary"
    say "SELFTEST PASS the check failed as expected with 1 ns more in front of the core_clk pin"
    finish 0
  }
  if {[llength $problems]} {
    fail "[join $problems {; }]; $summary"
  }
  say "PASS core_clk insertion, fe_clk tap and register windows within the clock budget; $summary"
  finish 0
}

# ONE CORNER
set corner $::env(CLOCK_CORNER)
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_corner pad_library macro_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib $platform/lib/$pad_library.lib]
foreach macro $macros {
  lappend libraries $platform/lib/${macro}_$macro_corner.lib
}
foreach path [concat $libraries [list $odb_file] $sdc_files] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

suppress_message STA 1212
foreach path $libraries {
  read_liberty $path
}
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]

# TREE
# Before clock tree synthesis one net carries a clock to hundreds of pins. The tree's own nets are limited by
# the kit's fanout of 8, with room for a gate's or a macro's clusters.
set pins_on {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {CLK A_CLK} && [$iterm getNet] ne "NULL"} {
      dict incr pins_on [[$iterm getNet] getName]
    }
  }
}
set widest [lrange [lsort -stride 2 -index 1 -integer -decreasing $pins_on] 0 1]
if {[lindex $widest 1] > $tree_fanout_limit} {
  puts [list CLOCK_IDEAL {*}$widest]
  exit 0
}


# PARASITICS
# SPEF_DIR names a folder of CORNER.spef files. Without it a routed database is extracted with the kit's
# rules, and a placed one is estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_folder ne ""} {
  set spef_file $spef_folder/$cell_corner.spef
  if {![file isfile $spef_file]} {
    fail "missing $spef_file"
  }
  read_spef $spef_file
  set parasitics $spef_file
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted with rcx_patterns.rules"
} else {
  source $platform/setRC.tcl
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# SELF-TEST
# One extra nanosecond in front of the core_clk pin moves every leaf and the tap by as much.
if {$selftest} {
  set_clock_latency -source 1.0 [get_clocks core_clk]
}

# CLOCK PINS
# A pin counts for a clock when that clock alone reaches it, so the ring and TAP flops behind their muxes
# count for ring_clk and tck.
proc only_clock {pin} {
  set reaching [get_property $pin clocks]
  if {[llength $reaching] != 1} {
    return ""
  }
  return [get_full_name [lindex $reaching 0]]
}

set arrivals {}
set clock_pin_of {}
set result {}
foreach clock $::clocks {
  set values {}
  set register_count 0
  set macro_count 0
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[only_clock $pin] ne $clock} {
      continue
    }
    set cell [get_cells -of_objects $pin]

    # A falling-edge register sees the rising source edge inverted, half a period before its own edge.
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $half_period} {
      set arrival [get_property $pin arrival_max_fall]
    }
    lappend values $arrival
    if {$clock eq "core_clk"} {
      dict set arrivals [get_full_name $pin] $arrival
      dict set clock_pin_of [get_full_name $cell] [get_full_name $pin]
    }
    if {[get_property $cell ref_name] in $::macros} {
      incr macro_count
    } else {
      incr register_count
    }
  }
  if {$register_count == 0} {
    fail "$corner: no register is clocked by $clock alone"
  }
  set insertion [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  dict set result $clock [list insertion $insertion skew [expr {$insertion - $earliest}]]
  say [format "%-4s %-8s insertion %.3f ns, earliest %.3f ns, skew %.3f ns over %d registers and %d macros" \
    $corner $clock $insertion $earliest [expr {$insertion - $earliest}] $register_count $macro_count]
}

# FE_CLK TAP
# The tap is the input of the chain of single-load buffers that ends on the fe_clk pad, found by walking back
# from the pad. Its arrival is counted from the core_clk pin.
set pad [$block findInst pad_fe_clk]
if {$pad eq "NULL"} {
  fail "$corner: no instance pad_fe_clk"
}
set tap_iterm [$pad findITerm c2p]
set net [$tap_iterm getNet]
while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [$net getFirstOutput] ne "NULL"} {
  set driver [[$net getFirstOutput] getInst]
  set inputs [lmap iterm [$driver getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  if {[llength $inputs] != 1} {
    break
  }
  set tap_iterm [lindex $inputs 0]
  set net [$tap_iterm getNet]
}
set tap [get_property [get_pins [$tap_iterm getName]] arrival_max_rise]
set pad_arrival [get_property [get_pins pad_fe_clk/c2p] arrival_max_rise]
set tap_to_pad [expr {$pad_arrival - $tap}]
set fe_clk_port [get_property [get_pins pad_fe_clk/pad] arrival_max_rise]

# PORT REGISTERS
# Each port register's clock arrival from the core_clk pin, with the slack of its worst path to or from the
# fe_clk ports: setup at slow and hold at fast. Its clock may come earlier by its setup slack, or later by its
# hold slack, which bounds the leaf.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set capture {}
set capture_margin 1e9
foreach path [find_timing_paths -from [get_ports {capture_data[*] capture_strobe}] -path_delay $side \
    -group_path_count 1000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if {[dict exists $clock_pin_of $cell]} {
    lappend capture [dict get $arrivals [dict get $clock_pin_of $cell]]
    set capture_margin [expr {min($capture_margin, [get_property $path slack])}]
  }
}
set output {}
set output_margin 1e9
foreach path [find_timing_paths -from [get_clocks core_clk] -to [get_ports {sample_data[*] sample_strobe pulse_active \
    alarm rf_unblank}] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  if {[dict exists $clock_pin_of $cell]} {
    lappend output [dict get $arrivals [dict get $clock_pin_of $cell]]
    set output_margin [expr {min($output_margin, [get_property $path slack])}]
  }
}

proc spread {values} {
  if {[llength $values] == 0} {
    return {0 0 0}
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc spread_text {values margin} {
  lassign [spread $values] count low high
  return [format "clocked %.3f to %.3f ns after the core_clk pin (%d registers), %s margin %.3f ns" $low $high $count \
    [expr {$::corner eq "slow" ? "setup" : "hold"}] $margin]
}

say [format "%-4s fe_clk   tap %s at %.3f ns, pad input at %.3f ns (%.3f ns from the tap), %.3f ns at the fe_clk port" \
  $corner [$tap_iterm getName] $tap $pad_arrival $tap_to_pad $fe_clk_port]
say "[format %-4s $corner] capture registers [spread_text $capture $capture_margin]"
say "[format %-4s $corner] output registers [spread_text $output $output_margin]"
puts [list CLOCK_RESULT {*}$result tap $tap pad $pad_arrival \
  capture [list {*}[spread $capture] $capture_margin] output [list {*}[spread $output] $output_margin] parasitics $parasitics]
