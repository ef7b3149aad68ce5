{
  "top": "velvetleaf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/envelope_ram.sv",
    "rtl/coefficient_ram.sv",
    "rtl/capture_ram.sv",
    "rtl/mac_lane.sv",
    "rtl/envelope_sequencer.sv",
    "rtl/serializer.sv",
    "rtl/capture_deserializer.sv",
    "rtl/lms_engine.sv",
    "rtl/control_registers.sv",
    "rtl/ring_node.sv",
    "rtl/bist_collar.sv",
    "rtl/memory_bist.sv",
    "rtl/velvetleaf_core.sv",
    "rtl/boundary_scan.sv",
    "rtl/jtag_tap.sv",
    "rtl/velvetleaf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.428, "target_ns": 11.428},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "velvetleaf_tb",
    "files": ["tb/velvetleaf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=playback", "+test=lms", "+test=saturation", "+test=ring",
                 "+test=resets +seed=1", "+test=resets +seed=2", "+test=bist", "+test=tap",
                 "+test=triggers", "+test=review", "+test=pass_end"]
  },
  "spec": "doc/specification.rst",
  "model": "model/velvetleaf_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_vector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
