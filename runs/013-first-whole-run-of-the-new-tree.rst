=============================================
Run 013: the first whole run of the new tree
=============================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` on a clean clone of commit db90367 with an empty build folder, 107
minutes (flow and views about 35, sign-off 68, own checks 5), beside the last trial and the LMS pass's power run.
The tool's verdict line:

.. code-block:: text

   SIGNOFF FAIL velvetleaf (not signed off): 27 passed; failed: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

The tree met its budget: clocks passed 21 of 21 (worst register clock slew 105.4 ps at typical), and the own clock
report passed on sign-off's extraction with insertion 3.295 ns (capture_word, the latest capture register), fe_clk
at its pad at 0.722 ns, capture setup +0.076 ns at slow and hold +0.771 ns at fast, and the output registers with
+0.364 ns of setup and +0.302 ns of hold. equiv passed 6 of 6 and gatesim 24 of 24 with the 31 clock gate copies.
Setup was +0.072 ns at slow, DRC 3 of 3 and LVS 27 of 27. The own checks all passed (utilization 52.76%, IR
0.344% VDD, EM worst 56.5% in playback).

Two items failed, and both were fixed in commit 92887e3:

- routing, rules/Short/Metal2: the stub widening drew the fe_clk tap's stub at 0.4 um into the fe_clk pad's
  c2p pin, 0.135 um from the pin's lower edge, so the wide wire reached 0.065 um into the pad's obstruction. DRC
  of the GDS passed, since the pad's drawn metal is not there. The widening now stops one spacing short of every
  pad pin, as it already did for the narrow p2c pin of the core_clk pad.
- slack, hold/shift/fast: -0.004 ns on u_core.sample_data[7] to u_boundary_scan.shift_stage[12] (1 of 14,724
  endpoints). In shift the TAP's tree runs on core_clk through the test clock mux and comes later than the core's,
  and the scan-hold stage's 0.1 ns margin on estimates left too little. The margin is now 0.15 ns.

Power was 58.5 mW in playback, of which the clock network 9.2 mW (run 011: 61.4 and 12.1 mW), and the LMS pass's
own run passed power and IR. This run's figures were not committed; run 014 is the
release run.
