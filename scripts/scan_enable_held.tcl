# Proof behind the 100 MHz grade's multicycle path to the chain heads' scan inputs (flow/constraints_100/scan_inputs.tcl):
# under the mode's case analysis every scan flop's SCE is the constant 0, so no SCD is ever selected.
# ODB, MODE and REPORT; CONSTRAINTS names the grade's folder. MODE=shift is the bad input: there the enable is free.
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
read_db $::env(ODB)
prepare_design
set mode $::env(MODE)
read_mode $mode
# The case analysis reaches the pins once timing has been updated.
find_timing_paths -path_delay max -group_path_count 1

set flops 0
set free {}
foreach pin [get_pins -of_objects [all_registers] -filter "lib_pin_name == SCE"] {
  incr flops
  if {[sta::pin_sim_logic_value $pin] ne "0"} {
    lappend free [get_full_name $pin]
  }
}
set report [open $::env(REPORT) w]
if {$flops == 0} {
  set verdict "scan_enable_held: FAIL no scan flop found in $::env(ODB)"
} elseif {[llength $free]} {
  set verdict "scan_enable_held: FAIL $mode: [llength $free] of $flops scan enables are not held at 0, first [lindex $free 0]"
} else {
  set verdict "scan_enable_held: PASS $mode: all $flops scan enables are held at 0 by the mode's case analysis"
}
puts $report $verdict
close $report
puts $verdict
if {[string match *FAIL* $verdict]} {
  exit 1
}
