# Velvetleaf-PTX, 100 MHz speed grade: the same flat chip with its pad ring, CORE_CLK 100 MHz.
# Port budgets keep their shares of the period (65% on the front-end bus, 45% on the ring) and
# the north outputs their 4.0 ns into 10 pF; every other limit is the 87.5 MHz chip's.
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
period_ns = 10.0                 # 100 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "fe_clk"
modes = ["func", "bist"]
period_ns = 10.0                 # CORE_CLK forwarded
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
output_pct = [0.0, 65.0]         # 6.5 ns against fe_clk at its pin

[[timing.port]]
name = ["capture_*"]
modes = ["func", "bist"]
input_pct = [0.0, 65.0]          # 6.5 ns against fe_clk at its pin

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
figure = "bench_vector_cycles"   # one lane: one vector per 64 cycles, 1.5625 MS/s a channel at 100 MHz
max = 64

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 32

[[goal]]
figure = "die_area_um2"          # 3310 x 3130 um, the outline at 53% derived at RTL freeze
min = 10350000
max = 10360300
