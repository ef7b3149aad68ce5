# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ASYNCHRONOUS INPUTS
# rst_n asserts asynchronously and trigger passes a two-flop synchronizer, so both are bounded to one core
# cycle from the pin and have no hold check.
if {![info exists core_period]} {
  set core_period 11.428
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n trigger}]
set_false_path -hold -from [get_ports {rst_n trigger}] ;# asynchronous pins, bounded by set_max_delay above
