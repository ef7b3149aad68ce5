=========================================
Run 014: the release run for version 1.1
=========================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` on a clean clone of commit 92887e3 with an empty build folder, 120
minutes on eight threads (flow and views about 50, sign-off 71, own checks 7), beside the last minutes of run 013's
sign-off, which slowed the flow. The tool's verdict line:

.. code-block:: text

   SIGNOFF FAIL velvetleaf (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Against run 013 the stub widening stops one spacing short of every pad pin, and the scan-hold stage repairs shift
hold with 0.15 ns of margin instead of 0.1 ns. The short into the fe_clk pad is gone (routing fails on top_layer
alone, the 'tool:' row). Shift hold at fast got worse, not better: -0.014 ns on u_core.sample_data[7] to
u_boundary_scan.shift_stage[12], 2 of 14,724 endpoints. The scan-hold stage mends these paths on placement
estimates, and the later functional repairs and routing undo part of it, since they do not time shift mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - slack, every mode at both corners
     - fail, 59 of 60: setup +0.093 ns at slow (capture_data[13] to capture_word[13]), hold +0.052 ns at fast, shift hold -0.014 ns at fast
   * - clocks
     - pass, 21 of 21: worst register clock slew 94.8 ps at typical (u_core.g_envelope[1].u_ram.pin_address[3])
   * - ECO
     - round 1 repaired 3 slew or capacitance pins on sign-off's extraction, round 2 found nothing (setup +0.223 ns, hold +0.052 ns in func, every core_clk pin within its window)
   * - routing
     - open on top_layer alone; 0 router violations
   * - drc, lvs
     - drc pass, 3 of 3 (71 min); lvs pass, 27 of 27
   * - gatesim, bench, coverage, mutants, equiv, rtl, crossings, structure
     - pass (gatesim 24 of 24, bench 17 of 17, mutants 26 of 30, equiv 6 of 6 with the 31 clock gate copies)
   * - electrical, antenna, parasitics, corners, sdc, constrained, exceptions, grid, placement, macros, size, goals
     - pass
   * - power and IR, playback window
     - 58.5 mW (clock network 9.2 mW); own check at 1.25 times: VDD 0.344%, VSS 0.320%; EM worst wire 57.0%
   * - power and IR, LMS pass (``--only power,ir -D power_test=lms``, own output folder)
     - 72.8 mW; own check at 1.25 times: VDD 0.786%, VSS 0.579%; EM worst wire 70.3%
   * - own checks
     - all pass: scan shift through four chains (1040, 1040, 1040, 1039 flops), four-state reset, BIST defects, utilization 52.89%, clock budget, IR, EM, clock routes, top layer
   * - record
     - N/A by the tool on a recording run: 21 figures written to runs/signoff.csv, which is committed

Clock budget on sign-off's extraction (doc/reports/run014_clocks.txt): insertion 3.329 ns at slow on capture_word,
the latest capture register; ordinary registers 2.630 to 2.914 ns (latest under the copy of the coefficient[0]
read gate), skew 0.284 ns; fe_clk at its pad at 0.722 ns (run 011: 1.040 ns); capture setup +0.093 ns at slow and
hold +0.755 ns at fast; output registers setup +0.323 ns and hold +0.297 ns. The double-width routes pass with the
five pin-access stubs widened.

Shift hold after the run
------------------------

Commit cf9e601 gives the ECO a shift-hold step: a session of the fast corner on sign-off's extraction lists shift
endpoints under 0.03 ns, and each whose functional setup has a nanosecond to spare gets a delay cell in front. On a
copy of this run's routed database its first round found seven endpoints (-0.015 ns on shift_stage[12]) and mended
them, and its second round had nothing to repair. On the final stage's result, ``signoff run --only
parasitics,slack,electrical,clocks,routing,antenna,equiv`` passed slack 60 of 60 (shift hold +0.035 ns at fast,
setup +0.093 ns at slow) with routing open on top_layer alone. ``--only drc,lvs`` on its GDS passed LVS 27 of 27; its
DRC had not finished after 80 minutes and was not judged. No whole ``make signoff`` ran after that commit.
