# Every endpoint below zero setup slack at slow, one line each: mode, slack in ns, cells from the launching
# register, capture clock, start pin, end pin. ODB, MODE and REPORT; CONSTRAINTS names the grade's folder, and
# EXTRA_SDC lists files that sign-off reads after the mode's SDC (the 100 MHz grade's scan_inputs.tcl).
# With SPEF (sign-off's slow extraction, run with SLOW_ONLY=1) the clocks are propagated. Without it a placed
# database is timed on the placement estimate with ideal clocks, where only the core's own paths mean anything.
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted && $corners ne "slow"} {
  error "path_classes: set SLOW_ONLY, or fe_clk's latency mixes the corners"
}
read_db $::env(ODB)
prepare_design
set mode $::env(MODE)
read_mode $mode
if {[info exists ::env(EXTRA_SDC)]} {
  foreach file $::env(EXTRA_SDC) {
    read_sdc $file
  }
}
if {!$extracted} {
  source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(SPEF)
  proc open_output {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {![llength $net] || [llength [get_pins -quiet -of_objects $net]] <= 1}]
  }
  # Only open outputs (the spare cells', unused Q_N) and the board side of the pads may lack parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line] || [string match spare_* $line] || [string match */pad $line] ||
        [llength [get_ports -quiet $line]] ||
        ([llength [get_pins -quiet $line]] && [open_output [get_pins $line]])} {
      continue
    }
    error "path_classes: no parasitics on $line in $::env(SPEF)"
  }
}

set report [open $::env(REPORT) w]
set paths [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set names [lmap pin [lreverse [[$path path] pins]] {get_full_name $pin}]

  # The launch is the register clock pin whose output follows it; paths from ports start at the port.
  set start [lindex $names 0]
  set first 0
  for {set i [expr {[llength $names] - 2}]} {$i >= 0} {incr i -1} {
    set name [lindex $names $i]
    set next [lindex $names [expr {$i + 1}]]
    if {[regexp {^(.*)/(CLK|A_CLK)$} $name -> inst] && [string first $inst/ $next] == 0 && ![regexp {/GCLK$} $next]} {
      set start $name
      set first $i
      break
    }
  }
  set cells 0
  set previous ""
  foreach name [lrange $names $first end] {
    if {[regexp {^(.*)/[^/]+$} $name -> inst] && $inst ne $previous} {
      incr cells
      set previous $inst
    }
  }
  puts $report [format "%s %.3f %d %s %s %s" $mode [sta::time_sta_ui [$path slack]] $cells \
    [get_name [$path target_clk]] $start [lindex $names end]]
}
close $report
puts "path_classes: $mode, [llength $paths] endpoints below zero"
