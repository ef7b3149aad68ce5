# CLOCK ESTIMATES
# Clocks are ideal until the tree is built, so the paths between the core and the ports on fe_clk get the
# planned clock budget as latencies here. None of this goes into the sign-off constraints.
set tree_budget {
  root 0.8
  tap 0.46
  tap_route 0.26
  leaf 1.0
  capture_leaf {2.5 2.65}
  output_leaf {0.8 1.35}
}

# The budget is given at the slow corner. The kit's buffers are 0.42 to 0.55 times as slow at the fast corner,
# and the tree is scaled by 0.48 there.
set tree_scale {slow 1.0 fast 0.48}

# Only the branches below the root differ between launch and capture, so the 5% derate is applied to those
# alone: late on the longest and early on the shortest end of each window.
set tree_derate {early 0.95 late 1.05}

proc budget {name} {
  return [dict get $::tree_budget $name]
}

# Start and end pin of a path. The path's pins run back from its end, through the launching register's
# clock pin and on along the ideal clock.
proc path_ends {path} {
  set pins [[$path path] pins]
  set start [lindex $pins end]
  foreach pin [lrange $pins 1 end-1] {
    if {[get_property $pin is_clock]} {
      set start $pin
      break
    }
  }
  return [list $start [lindex $pins 0]]
}

# core_clk registers that launch or capture a timed path to or from the given ports
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -to [get_clocks core_clk] -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from [get_clocks core_clk] -to $ports -group_path_count 100000 -endpoint_path_count 1]
  }
  set pins {}
  foreach path $paths {
    set pin [lindex [path_ends $path] [expr {$direction eq "in" ? 1 : 0}]]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    lappend pins [get_full_name $clock_pin]
  }
  return [get_pins [lsort -unique $pins]]
}

proc capture_registers {} {
  return [port_registers [get_ports {capture_data[*] capture_strobe}] in]
}

proc output_registers {} {
  return [port_registers [get_ports {sample_data[*] sample_strobe pulse_active alarm rf_unblank}] out]
}

# Delay of the fe_clk pad into its board load at one corner, with the sharp edge of the buf_16 tap at its input.
proc forward_pad_delay {corner} {
  set pad [get_cells -filter "ref_name == sg13g2_IOPadOut30mA" *]
  set input [get_pins -of_objects $pad -filter "direction == input"]
  set_assigned_transition -scene $corner [expr {0.3 * [dict get $::tree_scale $corner]}] $input
  sta::redirect_string_begin
  report_dcalc -from $input -scene $corner -max -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {Delay = +([0-9.]+)} $text all delay]} {
    error "no delay read for the fe_clk pad at $corner"
  }
  return $delay
}

proc clock_estimates {corner} {
  set scale [dict get $::tree_scale $corner]
  set early [dict get $::tree_derate early]
  set late [dict get $::tree_derate late]
  set root [expr {$scale * [budget root]}]
  set tap_point [expr {$scale * [budget tap]}]
  set tap [expr {$scale * [budget tap_route] + [forward_pad_delay $corner]}]
  set ::forward_tap $tap

  # core_clk pad to the root and the ordinary leaves
  set_clock_latency -source $root [get_clocks core_clk]
  set_clock_latency [expr {$scale * [budget leaf]}] [get_clocks core_clk]

  # fe_clk is tapped beside the trunk buffer, behind the core_clk pad, and runs through its route and pad
  set_clock_latency -source -early [expr {$tap_point + $early * $tap}] [get_clocks fe_clk]
  set_clock_latency -source -late [expr {$tap_point + $late * $tap}] [get_clocks fe_clk]

  # late capture leaf and output register window
  foreach {window pins} [list capture_leaf [capture_registers] output_leaf [output_registers]] {
    lassign [budget $window] first last
    if {![llength $pins]} {
      error "no core_clk registers found for $window"
    }
    set_clock_latency -min [expr {$early * $scale * $first}] $pins
    set_clock_latency -max [expr {$late * $scale * $last}] $pins
  }
}

if {[info exists estimates_only]} {
  return
}

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
set mode $::env(MODE)
read_stage placed
read_mode $mode
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl
estimate_parasitics -placement
check_endpoints $mode

# BOUNDS
# Worst setup slack allowed at placement, before the tree and its repair. The core modes may miss by 5% of the
# period. Shift has 50 ns and must be met.
set setup_floor 0.0
if {$mode ne "shift"} {
  set setup_floor [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
}

proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no $side path at $corner for $args"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc path_lines {side corner count} {
  set lines {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count $count \
                  -endpoint_path_count 1] {
    lassign [path_ends $path] start end
    lappend lines [list [sta::time_sta_ui [$path slack]] [get_full_name $start] [get_full_name $end]]
  }
  return [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]]
}

# The shift mode's tester pins are timed at the core_clk pin with the registers on the same ideal edge.
set estimated [expr {$mode ne "shift"}]

# SETUP, SLOW CORNER
if {$estimated} {
  clock_estimates slow
}
set setup_worst [worst max slow]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_paths [path_lines max slow 5]
if {$estimated} {
  set tap_slow $::forward_tap
  set capture_setup [worst max slow -from [get_ports {capture_data[*] capture_strobe}] -to [get_clocks core_clk]]
  set sample_setup [worst max slow -from [get_clocks core_clk] -to [get_ports {sample_data[*] sample_strobe}]]
  set status_setup [worst max slow -from [get_clocks core_clk] -to [get_ports {pulse_active alarm rf_unblank}]]
}
sta::redirect_file_begin $build/reports/timing_${mode}_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3
sta::redirect_file_end

# HOLD, FAST CORNER
if {$estimated} {
  clock_estimates fast
}
set hold_worst [worst min fast]
set hold_paths [path_lines min fast 5]
if {$estimated} {
  set tap_fast $::forward_tap
  set capture_hold [worst min fast -from [get_ports {capture_data[*] capture_strobe}] -to [get_clocks core_clk]]
  set sample_hold [worst min fast -from [get_clocks core_clk] -to [get_ports {sample_data[*] sample_strobe}]]
  set status_hold [worst min fast -from [get_clocks core_clk] -to [get_ports {pulse_active alarm rf_unblank}]]
}
sta::redirect_file_append_begin $build/reports/timing_${mode}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
sta::redirect_file_end

# REPORT
set report [open $build/reports/timing_$mode.txt w]
puts $report "mode $mode: placement parasitics, 5% derate, [expr {$estimated ? {estimated clock tree} : {ideal clocks}}]"
puts $report [format "setup WNS %.3f ns, TNS %.3f ns (slow, floor %.2f ns)" $setup_worst $setup_total $setup_floor]
puts $report [format "hold WNS %.3f ns (fast, before hold repair)" $hold_worst]
puts $report "worst setup paths (slow): slack, start, end"
foreach line $setup_paths {
  puts $report [format "  %8.3f  %s -> %s" {*}$line]
}
puts $report "worst hold paths (fast): slack, start, end"
foreach line $hold_paths {
  puts $report [format "  %8.3f  %s -> %s" {*}$line]
}

# The slack at each end of a window shows how far the leaves may move before the port paths fail.
if {$estimated} {
  lassign [budget capture_leaf] capture_first capture_last
  lassign [budget output_leaf] output_first output_last
  set capture_low [expr {$capture_first - $capture_setup / [dict get $tree_derate early]}]
  set capture_high [expr {$capture_last + $capture_hold / [dict get $tree_scale fast] / [dict get $tree_derate late]}]
  set output_low [expr {$output_first - min($sample_hold, $status_hold) / [dict get $tree_scale fast] / [dict get $tree_derate early]}]
  set output_high [expr {$output_last + min($sample_setup, $status_setup) / [dict get $tree_derate late]}]
  set verdict [list [expr {$capture_setup >= 0 && $capture_hold >= 0 ? "holds" : "fails"}] \
    [expr {min($sample_setup, $status_setup) >= 0 && min($sample_hold, $status_hold) >= 0 ? "holds" : "fails"}]]
  puts $report "clock budget (leaf latencies after the clock root, slow-corner terms)"
  puts $report [format "  fe_clk tap to pin: %.3f ns slow, %.3f ns fast (route and pad into 10 pF)" $tap_slow $tap_fast]
  puts $report [format "  capture registers %.1f to %.1f ns: setup %.3f, hold %.3f, %s; leaves allowed %.2f to %.2f ns" \
    $capture_first $capture_last $capture_setup $capture_hold [lindex $verdict 0] $capture_low $capture_high]
  puts $report [format "  output registers %.1f to %.1f ns: sample setup %.3f hold %.3f, status setup %.3f hold %.3f, %s; leaves allowed %.2f to %.2f ns" \
    $output_first $output_last $sample_setup $sample_hold $status_setup $status_hold [lindex $verdict 1] $output_low $output_high]
}
close $report

set report [open $build/reports/timing_$mode.txt]
puts [read $report]
close $report
if {$setup_worst < $setup_floor} {
  error [format "%s: worst setup slack %.3f ns is below %.2f ns" $mode $setup_worst $setup_floor]
}
