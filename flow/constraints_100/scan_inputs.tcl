# SCAN INPUTS
# capture_data[0] to [3] also feed the scan inputs (SCD) of the chain heads. test_mode is held low in func and bist,
# and scan_enable is test_mode & capture_strobe (rtl/velvetleaf.sv), so every scan enable is 0 and no SCD is
# selected. The kit's SCD setup arcs carry no condition on SCE, so the timer would otherwise hold these four paths
# to the 6.5 ns capture window with the scan input's setup, 0.05 ns more than the data input's on sg13g2_sdfbbp_1.
# They get a second cycle for setup, and keep their hold check at the launching edge. A false path would leave
# them untimed, and sign-off's crossing check then takes the four pins for asynchronous inputs (run 028).
# scripts/scan_enable_held.tcl proves the enable constant in each mode.
# Sign-off reads this file after the mode's own SDC (signoff/velvetleaf_100.toml). The flow does not: it keeps
# these paths timed in one cycle, so that the chain heads' scan inputs stay beside their pads, as the 87.5 MHz grade
# times them with no such exception. With a false path in the flow, repair hung each SCD behind a buf_1 on a long
# wire, and the 87.5 MHz grade missed setup on them by 0.449 ns (run 027).
set scan_input_ports [get_ports {capture_data[0] capture_data[1] capture_data[2] capture_data[3]}]
set chain_heads [get_pins -of_objects [get_cells {u_core.capture_word*}] -filter "lib_pin_name == SCD"]
set_multicycle_path -setup 2 -from $scan_input_ports -to $chain_heads ;# scan enable held at 0, see above
set_multicycle_path -hold 1 -from $scan_input_ports -to $chain_heads ;# hold stays at the launching edge
