source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl
read_stage cts
# SHIFT MODE HOLD
# In shift mode the ring and BIST domains run on core_clk through the test clock muxes, and the scan capture
# cycle times paths that func leaves to the crossing rules, such as the ring node's write word into the
# register file. The tree stage repairs func only, and run 008 missed hold there by up to 0.178 ns at slow
# (four endpoints). This session reads shift alone and repairs hold at both corners, with a margin for the
# step from placement estimates to extracted parasitics. Setup in shift has over 3 ns to spare. A margin of
# 0.1 ns left sign-off 0.004 ns short at fast on one path into the boundary scan (run 013), since the TAP's tree
# comes later than the core's in shift, so the margin is 0.15 ns.
read_mode shift
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl
forward_ports_aside
estimate_parasitics -placement
report_stage scan_hold_before
repair_timing -hold -hold_margin 0.15
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies
estimate_parasitics -placement
report_stage scan_hold
write_db $build/scan_hold.odb
