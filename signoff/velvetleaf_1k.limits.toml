# Velvetleaf-PTX short-pulse derivative: the same flat chip and pad ring with 1024-deep envelope memories
# (four 1024x64 in place of four 2048x64) on its own, smaller outline; every other limit is the chip's.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                    # twice the planned 30,000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times the peak workload's power

[routing]
top_layer = "Metal5"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 11.428               # 87.5 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "fe_clk"
modes = ["func", "bist"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.35]

# PORTS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0                # board load on every output

[[timing.port]]
name = ["sample_*"]
modes = ["func", "bist"]
output_pct = [0.0, 65.0]         # against fe_clk at its pin

[[timing.port]]
name = ["capture_*"]
modes = ["func", "bist"]
input_pct = [0.0, 65.0]          # against fe_clk at its pin

[[timing.port]]
name = ["pulse_active", "alarm", "rf_unblank"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]           # against fe_clk at its pin, into 10 pF

[[timing.port]]
name = ["ring_frame", "ring_din"]
modes = ["func", "bist"]
input_pct = [0.0, 45.0]          # of ring_clk

[[timing.port]]
name = ["ring_dout"]
modes = ["func", "bist"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "bist"]
input_ns = [0.0, 22.5]           # 45% of ring_clk's period, against tck

[[timing.port]]
name = ["tdo"]
modes = ["func", "bist"]
output_ns = [0.0, 22.5]

# GOALS
[[goal]]
figure = "bench_vector_cycles"   # one lane: one vector per 64 cycles, 1.37 MS/s a channel
max = 64

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 32

[[goal]]
figure = "die_area_um2"          # the core at 53% with the 1024-deep envelopes comes to about 4.29 mm2 on
max = 8500000                    # release 1.5's cell area, a die of about 8.0 to 8.2 mm2 with the pad ring
