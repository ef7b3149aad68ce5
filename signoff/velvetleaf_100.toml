# The 100 MHz grade: the same chip and layout as signoff/velvetleaf.toml, judged with CORE_CLK at 10.0 ns. Every
# entry below mirrors that configuration but for the limits, the design file and the constraints folder.
include = "signoff/velvetleaf_100.limits.toml"
design = "design_100.json"
# The decks on a 10 mm2 die run for about an hour, past the default time-outs.
patience = 3

# I/O PADS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# A trial run on another build gives -D synth=..., -D odb=... and -D gds=...
[vars]
synth = "build/velvetleaf/synth/1_2_yosys.v"
# The LMS pass's power: -D power_test=lms -D power_from=lms_pass_start_ns -D power_to=lms_pass_end_ns
power_test = "workload"
power_from = "playback_start_ns"
power_to = "playback_end_ns"
odb = "build/velvetleaf/final/6_final.odb"
gds = "build/velvetleaf/final/6_final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints_100/func.sdc", "flow/constraints_100/scan_inputs.tcl"]
[[mode]]
name = "shift"
sdc = ["flow/constraints_100/shift.sdc"]
[[mode]]
name = "bist"
sdc = ["flow/constraints_100/bist.sdc", "flow/constraints_100/scan_inputs.tcl"]

# SCAN TEST
[[timing.port]]
name = ["capture_*", "ring_frame", "ring_din", "tms", "tdi"]
modes = ["shift"]
input_pct = [10.0, 40.0]         # tester drive 5 to 20 ns after core_clk at 50 ns

[[timing.port]]
name = ["sample_*", "pulse_active", "alarm", "rf_unblank", "ring_dout"]
modes = ["shift"]
output_pct = [0.0, 40.0]         # tester strobe against core_clk at 50 ns

[[timing.port]]
name = ["tdo"]
modes = ["shift"]
output_pct = [0.0, 20.0]         # launched on the falling edge: 40% of the half period

[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in before the grid and stitched after global placement, and test_mode low keeps scan enable and the scan-out muxes off"

# POWER
# The peak case of the bench, windowed on playback.
[power]
workload = "test=$power_test"
from_ns = "$power_from"
to_ns = "$power_to"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_memory_bist.bist_busy", "u_core.u_memory_bist.bist_done", "u_core.u_registers.core_ack",
        "u_core.u_ring_node.request", "u_jtag_tap.bist_request"]
reason = "request and acknowledge of the ring and BIST handshakes, and the BIST status bits, each through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.released", "u_core.u_core_reset.stage", "u_core.u_ring_node.u_ring_reset.released",
      "u_core.u_ring_node.u_ring_reset.stage", "u_jtag_tap.u_tck_reset.released", "u_jtag_tap.u_tck_reset.stage"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and is released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
to = ["u_core.u_sequencer.u_trigger_sync.stage"]
reason = "the trigger pin is asynchronous and passes two stages before edge detection"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_node.core_addr", "u_core.u_ring_node.core_wdata", "u_core.u_ring_node.core_write",
        "u_core.u_registers.core_status", "u_core.u_registers.core_rdata"]
reason = "ring request and response words are held from before the request toggles until after the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.bist_mask", "u_core.u_memory_bist.collar[*].u_collar.fail"]
reason = "the BIST mask is bounded to one core cycle and taken two core cycles after the request reaches its synchronizer, and the fail bits are held once BIST is done"

[[crossing]]
scheme = "other"
from = ["trigger", "rst_n", "capture_data", "capture_strobe", "ring_din", "ring_frame", "u_core.pulse_active",
        "u_core.sample_data", "u_core.sample_strobe", "u_core.u_registers.alarm", "u_core.u_ring_node.ring_dout",
        "u_core.u_sequencer.rf_unblank"]
to = ["u_boundary_scan.shift_stage"]
modes = ["func", "bist"]
reason = "Capture-DR of SAMPLE and EXTEST samples the pins on tck; the tester holds them steady, as IEEE 1149.1 expects"

[[crossing]]
scheme = "other"
from = ["u_boundary_scan.update_stage", "u_jtag_tap.instruction"]
to = ["alarm", "pulse_active", "rf_unblank", "ring_dout", "sample_data", "sample_strobe"]
reason = "EXTEST drives the output pins from the update stage, and the instruction changes only in Update-IR"

[[crossing]]
scheme = "other"
from = ["rst_n", "trigger"]
modes = ["shift"]
reason = "the tester holds rst_n high and trigger low through scan shift and capture"

# PADS AND PORT REGISTERS
[[timing.macro_pin]]
name = ["pad_*/pad", "pad_*.u_pad/pad"]
reason = "the 10 pF board load on every output lies above the pads' Liberty limits, inside their delay tables"

[[timing.offset]]
name = ["u_core.capture_word*", "u_core.capture_word_valid*"]
reason = "the capture registers sit on a late leaf after the fe_clk tap, for the capture round trip (specification, I/O and clock budgets)"

[[timing.offset]]
name = ["u_core.sample_data*", "u_core.sample_strobe*", "u_core.pulse_active*", "u_core.u_registers.alarm*", "u_core.u_sequencer.rf_unblank*"]
reason = "the output registers sit in their own window after the fe_clk tap, for hold at the fast corner and setup at the slow one"
