===================================================
Run 015: a whole run with the ECO's shift-hold step
===================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` on a clean clone of commit 6f6ef79 with an empty build folder, 105
minutes on eight threads (flow and views about 43, sign-off 58, own checks 3), with run 016 on seven threads beside it from
its 27th minute. Commit 6f6ef79 differs from release 1.1's 92887e3 by the ECO's shift-hold step of cf9e601 and by
documents. The tool's verdict line:

.. code-block:: text

   SIGNOFF OPEN velvetleaf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is routing's top_layer, the 'tool:' row in tb/pending. This run has no spare cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - slack, every mode at both corners
     - pass, 60 of 60: setup +0.093 ns at slow (capture_data[13] to capture_word[13]), hold +0.052 ns at fast in func
       and bist, shift hold +0.035 ns at fast (u_core.sample_data[1] to u_boundary_scan.shift_stage[6]); output setup
       +0.324 ns at slow, output hold +0.297 ns at fast
   * - ECO
     - round 1 found seven shift endpoints under 0.03 ns at fast (-0.015 ns on shift_stage[12]) and put a delay cell in
       front of each, and sized or buffered three slew pins; round 2 had nothing to repair (setup +0.223 ns, hold
       +0.052 ns in func, every core_clk pin within its window)
   * - clocks
     - pass, 21 of 21: worst register clock slew 94.8 ps at typical (u_core.g_envelope[1].u_ram.pin_address[3])
   * - routing
     - open on top_layer alone; 0 router violations
   * - drc, lvs
     - drc pass, 3 of 3 (57 min); lvs pass, 27 of 27
   * - gatesim, bench, coverage, mutants, equiv, rtl, crossings, structure
     - pass (gatesim 24 of 24, bench 17 of 17, mutants 26 of 30, equiv 6 of 6)
   * - electrical, antenna, parasitics, corners, sdc, constrained, exceptions, grid, placement, macros, size, goals
     - pass
   * - power and IR, playback window
     - 58.5 mW (clock network 9.2 mW); own check at 1.25 times: VDD 0.344%, VSS 0.320%; EM worst wire 57.0%
   * - own checks
     - all pass: scan shift through four chains (1040, 1040, 1040, 1039 flops), four-state reset, BIST defects,
       utilization 52.89%, clock budget, IR, EM, clock routes, top layer
   * - record
     - N/A by the tool on a recording run

Clock budget on sign-off's extraction (own clock report): insertion 3.329 ns at slow on the capture leaf, capture
registers 3.226 to 3.329 ns with 0.093 ns of setup at slow and 0.755 ns of hold at fast, output registers 2.194 to
2.735 ns with 0.324 ns of setup at slow and 0.297 ns of hold at fast, fe_clk at its pad at 0.722 ns. Every figure but
shift hold equals run 014's, since the flow up to the ECO is the same and repeats exactly at eight threads.

The LMS pass's power and IR were not measured on this run.

This run is the fallback for release 1.2: its verdict is OPEN on the 'tool:' row alone, and it has no spare cells.
