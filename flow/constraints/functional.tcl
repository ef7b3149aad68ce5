# CLOCKS
# The 87.5 MHz grade's period; a speed grade's own constraint files set core_period before sourcing these.
if {![info exists core_period]} {
  set core_period 11.428
}
set ring_period 50.0
set tck_period 100.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# fe_clk leaves through its own pad, so the board's capture and launch edges are those of this port.
create_generated_clock -name fe_clk -source [get_ports core_clk] -divide_by 1 [get_ports fe_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SAMPLE BUS, EAST
set sample_ports [get_ports {sample_data[*] sample_strobe}]
set_output_delay -clock fe_clk -max [expr {0.65 * $core_period}] $sample_ports
set_output_delay -clock fe_clk -min 0.0 $sample_ports

# CAPTURE BUS, SOUTH
set capture_ports [get_ports {capture_data[*] capture_strobe}]
set_input_delay -clock fe_clk -max [expr {0.65 * $core_period}] $capture_ports
set_input_delay -clock fe_clk -min 0.0 $capture_ports

# STATUS, NORTH
set status_ports [get_ports {pulse_active alarm rf_unblank}]
set_output_delay -clock fe_clk -max 4.0 $status_ports
set_output_delay -clock fe_clk -min 0.0 $status_ports

# RING, WEST
set_input_delay -clock ring_clk -max [expr {0.45 * $ring_period}] [get_ports {ring_frame ring_din}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_frame ring_din}]
set_output_delay -clock ring_clk -max [expr {0.45 * $ring_period}] [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# TAP, WEST
set_input_delay -clock tck -max 22.5 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 22.5 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# CROSSINGS
# The ring node hands address and data over by a four-phase handshake with held values, so each crossing
# is bounded to one core cycle and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous, bounded by set_max_delay above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous, bounded by set_max_delay above

# The BIST request passes a two-flop synchronizer, the fail bits are read only behind a synchronized done, and the
# boundary-scan cells sample pins and core outputs that stand still during a test, so these crossings with tck are
# bounded to half a tck period.
set_max_delay [expr {$tck_period / 2}] -ignore_clock_latency -from [get_clocks {core_clk fe_clk ring_clk}] -to [get_clocks tck]
set_max_delay [expr {$tck_period / 2}] -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {core_clk fe_clk ring_clk}]

# The BIST mask is loaded at the Update-DR edge that raises the request, and the core takes it two core cycles
# after the first synchronizer stage samples the request, so its paths are bounded to one core cycle, as the
# ring's are, which leaves a cycle for the synchronizer to settle.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_jtag_tap.bist_mask*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {core_clk fe_clk ring_clk}] -to [get_clocks tck] ;# asynchronous, bounded by set_max_delay above
set_false_path -hold -from [get_clocks tck] -to [get_clocks {core_clk fe_clk ring_clk}] ;# asynchronous, bounded by set_max_delay above
