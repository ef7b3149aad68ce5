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

# OUTPUT REGISTER LOADS
# A hold buffer that lands far from an output register loads the register's path to its pad. In run 024 the delay
# cells on the boundary-scan branches of sample_data[2], [5] and [6] stood 210 um away, and each Q took 0.52 ns
# into 0.054 pF where its neighbours took 0.36 ns, which missed the 10 ns sample window by 0.064 ns. Each buffer
# on an output register's Q is moved beside the register before legalization.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.(sample_data|sample_strobe|pulse_active|u_registers\.alarm|u_sequencer\.rf_unblank)} [$inst getName]] ||
      ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(dlygate|buf_)} [[$load getMaster] getName]] &&
        ![$load isDoNotTouch]} {
      lassign [$load getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
        $load setLocation $x $y
        incr moved
      }
    }
  }
}
puts "output registers: $moved buffers moved beside their register"
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies
estimate_parasitics -placement
report_stage scan_hold
write_db $build/scan_hold.odb
