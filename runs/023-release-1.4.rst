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
of a new base. The clock network by part is in the power breakdown below and in doc/reports/run023_power_breakdown.txt; the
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

Power breakdown
---------------

scripts/power_breakdown.py sums the sign-off power check's own instance table by part and walks the clock network
back from every clock pin (runs/020 for release 1.3, runs/023-release-1.4.rst for release 1.4; reports in doc/reports).

.. code-block:: text

   | Part, playback (mW) | Release 1.3 (run 019) | Release 1.4 (run 023) |
   |---|---|---|
   | Total | 60.394 | 56.372 |
   | Pads | 31.361 | 31.362 |
   | Core | 29.033 | 25.010 |
   | Clock | 10.685 | 6.551 |
   | Sequential | 8.187 | 8.137 |
   | Combinational | 5.613 | 5.772 |
   | Macro | 4.549 | 4.549 |
   | Internal, switching, leakage | 26.755, 33.621, 0.018 | 23.079, 33.276, 0.017 |
   | Core in the LMS pass | 60.571 (total 74.676) | 54.970 (total 69.076) |

.. code-block:: text

   | Clock network in playback, by part | Release 1.3: cells, mW | Release 1.4: cells, mW, cell kinds |
   |---|---|---|
   | Tree leaves, ungated | 156, 2.825 | 151, 1.576 (123 buf_4, 24 buf_8, 4 buf_16) |
   | Tree upper levels, ungated | 36, 1.557 | 30, 1.112 (15 buf_16, 13 buf_8, 2 buf_4) |
   | Register group buffers | 35, 0.744 | 31, 0.424 (14 buf_8, 14 buf_4, 3 buf_16) |
   | Long-wire repeaters, ungated | 61, 1.272 | 64, 1.015 (29 buf_8, 23 buf_16, 12 buf_4) |
   | Chain buffers, ungated | 294, 1.204 | 355, 0.595 (341 buf_1, 14 buf_4) |
   | Tree leaves, gated | 418, 1.718 | 418, 0.841 (394 buf_4, 23 buf_8, 1 inv_1) |
   | Tree upper levels, gated | 51, 0.515 | 52, 0.253 (37 buf_8, 13 buf_4, 2 buf_16) |
   | Long-wire repeaters, gated | 10, 0.035 | 9, 0.022 (7 buf_8, 2 buf_4) |
   | Heads | 5, 0.304 | 5, 0.264 (5 buf_16) |
   | Gate and mux drivers | 51, 0.178 | 49, 0.145 (49 buf_16) |
   | Clock gates (slgcp) | 49, 0.095 | 47, 0.092 (47 slgcp_1) |
   | Test clock muxes | 2, 0.002 | 2, 0.002 (2 mux2_2) |
   | Trunk, root and fe_clk tap | 2, 0.060 | 2, 0.061 (2 buf_16) |
   | Output leaves | 5, 0.058 | 5, 0.056 (5 buf_8) |
   | Clock network, walked from the clock pins | 1175, 10.565 | 1220, 6.459 |

The clock network's saving comes from three changes, each judged at the tree stage with release 1.3's activity
before a whole run (runs/020): buffers sized to their load (a leaf of buf_4 draws about a quarter of a buf_16's
internal power), the spare flops on the nearest ungated register leaf or in groups of their own (16 groups of
ungated registers and 15 of spare flops, where release 1.3 had 35 mixed), and buf_1 chains. A fourth was set
aside: spare flops with their clock tied off would save about 0.4 mW more, but a register with no clock fails
sign-off's constrained check.
