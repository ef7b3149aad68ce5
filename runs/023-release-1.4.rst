=====================================
Run 023: release 1.4, power recovery
=====================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=14`` on a clean clone of commit b655a07 with an empty build folder,
122 minutes beside other runs: flow and GDS 40, views and sign-off 61 (DRC 60), then the own checks, the
playback breakdown and the LMS pass with its own supply checks. The tool's verdict line:

.. code-block:: text

   SIGNOFF OPEN velvetleaf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Only SIGNOFF PASS is signed off, so the chip is not signed off. The one open item is routing's top_layer, on its
'tool:' row in tb/pending, tried again here with the same result, and the own top-layer check passes. Every other
check passes, and so does every own check. runs/signoff.csv is this run's.

The flow is run 022's with one addition: the ECO's first round counted the eight register clock pins of
clock_tree_clock_registers_group_7_0_4 over 0.20 ns at slow and sized that leaf from buf_4 to buf_8 (design review
C27). The second round had nothing to repair. The route stage ended with 0 antenna nets after its second diode
round, as in run 022.

Power
-----

.. list-table:: Sign-off power check (mW)
   :header-rows: 1

   * - Part
     - Release 1.3, playback
     - Release 1.4, playback
     - Release 1.3, LMS pass
     - Release 1.4, LMS pass
   * - Total
     - 60.394
     - 56.372
     - 74.676
     - 69.076
   * - Pads
     - 31.361
     - 31.362
     - 14.105
     - 14.106
   * - Core (total less pads)
     - 29.033
     - 25.010
     - 60.571
     - 54.970
   * - Clock
     - 10.685
     - 6.551
     - 14.031
     - 8.414
   * - Sequential
     - 8.187
     - 8.137
     - 13.562
     - 13.486
   * - Combinational
     - 5.613
     - 5.772
     - 8.365
     - 8.458
   * - Macro
     - 4.549
     - 4.549
     - 24.613
     - 24.612

Core power in playback is 13.9% below release 1.3's, against the 10% asked, and 9.2% below it in the LMS pass. The
clock part falls by 4.13 mW in playback, and the combinational part rises by 0.16 mW, the hold and repair buffers
of a new base. The clock network by part is in the README and in doc/reports/run023_power_breakdown.txt; the
ungated leaves fall from 2.83 to 1.58 mW, the gated leaves from 1.72 to 0.84 mW and the chains from 1.20 to 0.60 mW.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs 017 to 019)
     - Release 1.4 (run 023)
   * - Setup, func and bist, slow
     - +0.061 ns
     - +0.078 ns (capture_data to capture_word)
   * - Hold, func and bist, fast
     - +0.048 ns
     - +0.034 ns
   * - Hold, shift, fast
     - +0.030 ns
     - +0.034 ns
   * - Clock slew at typical
     - 61.5 ps
     - 100.9 ps
   * - Insertion at slow, sign-off's extraction
     - 3.327 ns
     - 3.292 ns (capture leaf)
   * - Ordinary registers at slow
     - 2.534 to 2.912 ns, skew 0.378 ns
     - 2.630 to 3.030 ns, skew 0.400 ns (flow/scripts/clock_compare.tcl)
   * - fe_clk at its pad
     - 0.724 ns
     - 0.722 ns
   * - Capture registers
     - setup +0.061 ns, hold +0.779 ns
     - setup +0.078 ns, hold +0.776 ns
   * - Output registers
     - setup +0.331 ns, hold +0.295 ns
     - setup +0.358 ns, hold +0.297 ns
   * - IR drop at 1.25 times the power, VDD
     - 0.356% playback, 0.793% LMS pass
     - 0.325% playback, 0.761% LMS pass
   * - EM, worst Metal1 rail, share of the bar
     - 69.3% playback, 68.9% LMS pass
     - 46.1% playback, 69.2% LMS pass
   * - Utilization
     - 53.26%
     - 52.95%
   * - Standard cells on the final layout
     - 49,298
     - 49,796
   * - Scan chains
     - 1040, 1040, 1040, 1039
     - 1040, 1040, 1040, 1040 (capture_short scanned)
   * - Mutants
     - 26 of 30
     - 26 of 30

Hold at fast is 0.014 ns lower in func and bist, from u_core.g_lane[0].u_lane.sum_i[16] to the scan input of
u_core.g_coefficient[1].u_ram.pin_data[51]; shift hold is 0.004 ns higher. The ordinary registers spread 0.022 ns more, the cost of the sized leaves
that the balance does not even out inside a branch (design review C22). The EM share in the LMS pass rose by 0.3
points at the Metal1 VDD rail at (1263.16, 703.08) um while the core drew 5.6 mW less; the rail's current is that of
the cells beside it, whose share of the pass changed with the new placement. It stays under the bar.

The bench and its expected data are the released ones (lock 3 of 3). Bench 17 of 17, coverage 3 of 3, mutants 26 of
30 with the same four survivors as ``make ci`` on commit 51a8371, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6.

After the run, ``make own-checks-selftest`` on this build saw every own check fail on its broken input, the new
spare-clock item among them (spare_001_flop moved onto the LMS engine's gate). The release's layer checksums are in runs/023-gds-layers.txt:
every base layer changed against release 1.3, since this is a new base, and the TopMetal grid is unchanged.
