# Worst setup (slow corner) and hold (fast corner) slack through each new net of a metal-only change, in one mode,
# on sign-off's extraction. One corner and one mode a session, as sign-off times them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set mode $::env(MODE)
set names {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C _slow_1p08V_125C slow_1p08V_125C max}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C _fast_1p32V_m55C fast_1p32V_m40C min}
}
lassign [dict get $names $corner] cells pads ram_suffix spef side
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib

# SRAMS from the Makefile, or else the macros of the design file
if {[info exists ::env(SRAMS)] && $::env(SRAMS) ne ""} {
  set rams $::env(SRAMS)
} else {
  set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
  set rams [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))} $design_file]
}
foreach ram $rams {
  set view $::env(BUILD_DIR)/lib/$ram$ram_suffix.lib
  if {![file exists $view]} {
    error "eco_paths: no $view"
  }
  read_liberty $view
}
read_db $::env(ODB)
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$mode.sdc
read_spef $::env(SPEF_DIR)/$spef.spef
set_propagated_clock [all_clocks]

# NEW NETS
set report [open $::env(REPORT) a]
set source [open $::env(EDITS)]
foreach line [split [read $source] "\n"] {
  if {![regexp {^net\s+(\S+)} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet -of_objects [get_nets $name]]
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-6s %-4s %-26s %8s" $mode $corner $name "untimed"]
    continue
  }
  set path [lindex $paths 0]
  set end [get_full_name [$path pin]]
  puts $report [format "%-6s %-4s %-26s %8.3f %s" $mode $corner $name [sta::time_sta_ui [$path slack]] $end]
}
close $source
close $report
