source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl
read_stage scan_hold
read_mode func
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# CLOCK TRUNK
# The tree stage holds the trunk, the fe_clk tap and its route with their double rule. Run 009's first route let
# the repair at global route split the trunk: the new net had no double rule, and the detailed route left it and
# the trunk open. The route stage stops if a net from the core_clk pad to the root or to the fe_clk pad has lost
# its rule or its hold.
set trunk {}
set frontier [list [[[$block findInst pad_core_clk] findITerm p2c] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend trunk [$net getName]
  if {[$net getNonDefaultRule] eq "NULL" || ![$net isDoNotTouch]} {
    error "trunk net [$net getName] has lost its double rule or its hold"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getName] in {clock_trunk clock_fe_tap}} {
      lappend frontier [[$inst findITerm X] getNet]
    }
  }
}
puts "trunk held: [join $trunk {, }]"

# MACRO ANTENNAS
# The SRAM abstracts carry no antenna areas, so check_antennas cannot see a long wire that ends on a macro
# pin. A diode goes just outside the halo in front of every connected SRAM input, and beside every cell
# input that an SRAM output drives.
proc add_diode {net x y} {
  set inst [place_new_cell $::diode antenna_[incr ::diode_count] $x $y]
  [$inst findITerm A] connect $net
}

set diode_count 0
set halo [expr {22 * $dbu}]
foreach macro [sram_instances] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $halo}]
      } else {
        set y [expr {[$box yMin] - $halo - 4 * $dbu}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "macro antennas: $diode_count diodes"
connect_supplies
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 is crowded by pin access, so it keeps most of its tracks free for the detailed router. Metal1
# serves the pins and the followpins only. Clock nets start on Metal3: on Metal2 the router left stubs of the
# trunk and the fe_clk route at single width up to 2 um past their pins (run 008).
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
forward_ports_aside
report_stage global_route

# REPAIR AT GLOBAL ROUTE
# Slew, capacitance and fanout, then setup and hold, on the global route's parasitics, inside an incremental
# global route that follows every change. Sign-off's extraction at the slow corner read run 008 0.6 ns worse
# than this stage's own estimate on the longest LMS paths, so setup is repaired with 0.3 ns to spare, and the
# ECO mends the rest on sign-off's own parasitics.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
set_case_analysis 0 [get_ports test_mode]
forward_ports_aside
repair_timing -setup -setup_margin 0.3 -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# ANTENNAS
# Diodes only, on the global route: jumpers reroute wires, and an ECO round with them grew to 142,015
# detailed-route violations (run 008). The SRAM diodes above are already in.
repair_antennas sg13g2_antennanp -diode_only -iterations 3 -ratio_margin 20
connect_supplies
check_placement -verbose

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# DETAILED ROUTE
# The global route is saved first, so that detailed routing can be run again on its own.
write_db $build/global_route.odb
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

set violations [check_antennas -report_file $build/reports/antenna.rpt]
puts "antenna violations after detailed routing: $violations"

# Up to three more rounds of diodes on the detailed route for the nets still over the rule, with fill taken out
# to make room. The router then reroutes only the nets that gained a diode. One round left 1 net on run 009.
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  check_placement
  detailed_route -output_drc $build/reports/route_drc_antenna.rpt -verbose 1
  set violations [check_antennas -report_file $build/reports/antenna.rpt]
  puts "antenna violations after diode round $round: $violations"
}

# CLOCK STUBS
# The router reaches the trunk's pins at single width whatever the rule. Those stubs are redrawn at the rule's
# width, which its own checker cannot judge, since it reads every wire of the rule at single width.
source $::env(PROJECT_ROOT)/flow/scripts/clock_stubs.tcl
if {[catch {widen_clock_stubs} message]} {
  puts "clock_stubs: stopped, the stubs stay as routed: $message"
}

# CHECKS
check_supplies
write_db $build/routed.odb

# PARASITICS
# Extraction comes after the database is written, because it drops the router's patches.
extract_corners $build/routed_ {slow 1.12 fast 0.88}
read_spef -corner slow $build/routed_slow.spef
read_spef -corner fast $build/routed_fast.spef
report_stage routed
