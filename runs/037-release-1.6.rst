Runs 037 and 038: release 1.6, Velvetleaf-PTX-1K
================================================

Release 1.6 adds the short-pulse derivative Velvetleaf-PTX-1K as a second layout of the chip's sources. Run 037 is
its release run: ``make signoff-1k NUM_CORES=8 SIGNOFF_CORES=14`` on a clean clone of commit ad984de with an empty
build folder, which builds the derivative from synthesis to its filled GDS and views, then runs every check of
signoff/velvetleaf_1k.toml with ``--record``, the own checks and both power windows with their breakdowns. Run 038
is the chip's ``make gds NUM_CORES=8`` on another clean clone of the same commit, beside run 037's flow, so that the
chip is shown unmoved at the release commit.

The plan and its review (design review C39 to C49) are in the specification and runs/032. Run 033, the first whole
run of this target, failed on one capture path, which commit 63c8391 mends in the ECO (C51, runs/033).

Run 037
-------

Started at 17:55:41 with run 038 and, for its first six minutes, ``make ci`` beside it. The flow, GDS and views
ended at 18:43 and the sign-off ran alone from about 18:46 to 19:36 (DRC 2885 s, the longest item), followed by the
own checks, the playback breakdown and the LMS pass, which ran alone. The ECO closed in three rounds (repaired,
repaired, nothing to repair), and its first round put capture_word[0]'s D and SCD back on capture_data[0]'s pad net.
Its final DEF and netlist have the checksums of run 035's, and scripts/gds_layers.py on its GDS against
runs/035-gds-layers.txt gave ``PASS 0 layers changed, masks none`` (runs/037-gds-layers.txt).

.. code-block:: text

   SIGNOFF OPEN velvetleaf_1k (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  routing      4 of 5 items passed
        fail top_layer: 50 nets above Metal5: alarm on TopMetal2 at 1875.000 2345.000 um, capture_data[0] on TopMetal2 at 840.000 105.000 um, ...

Only SIGNOFF PASS is signed off, so the derivative is not signed off. Routing is open on its top_layer 'tool:'
row alone, the chip's cause: the item counts ports, and a padded chip's ports are its bond pads, whose own 70 um
TopMetal2 squares it flags on the 50 signal pads. The own check top_layer passes (no signal or clock wire runs
above Metal5).

Run 038
-------

The chip's ``make gds`` at ad984de, 17:55 to 18:42: synthesized netlist c06ea240ee2da85cbdd10074a1c32240
(release 1.5's), final DEF 31dcfd2e867adf3f7eeafe3db8682885 and final netlist 60ee538df6d778ee944b8d6d2ddf6ced
(release 1.5's), and ``PASS 0 layers changed, masks none`` against runs/031-gds-layers.txt. The chip stays as released, so release
1.5's sign-off at both grades stands for it.

Figures
-------

Release 1.5's figures at 87.5 MHz are run 031's. The derivative's are run 037's, on sign-off's extraction at the
slow, typical and fast corners unless a row names an own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 031)
     - Release 1.6, Velvetleaf-PTX-1K (run 037)
   * - Die, core
     - 3,310 x 3,130 um, 2,549.76 x 2,362.50 um
     - 3,310 x 2,450 um (8,109,500 um2, goal at most 8,500,000), 2,549.76 x 1,689.66 um
   * - Utilization, spares in (own check)
     - 52.85%
     - 52.53%
   * - Setup in func and bist at slow, typical, fast
     - +0.238 ns at slow
     - +0.133, +1.518, +2.153 ns
   * - Hold in func and bist at slow, typical, fast
     - +0.060 ns at fast
     - +0.185, +0.111, +0.033 ns
   * - Shift at 20 MHz, setup at slow and hold at fast
     - +4.520 ns, +0.060 ns
     - +4.572 ns, +0.033 ns
   * - Insertion at slow, fe_clk pad input (own clock report)
     - 3.459 ns, 0.720 ns
     - 3.427 ns, 0.697 ns
   * - Capture window: registers after the core_clk pin, setup at slow, hold at fast
     - 3.340 to 3.459 ns, +0.238 ns, +0.663 ns
     - 3.374 to 3.427 ns, +0.144 ns, +0.703 ns
   * - Output window: setup at slow, hold at fast
     - +0.585 ns, +0.234 ns
     - +0.303 ns, +0.247 ns
   * - Clock slew at the registers, typical
     - 95.8 ps
     - 123.4 ps
   * - Core power in playback (power_mw less pad_power_mw, typical)
     - 24.87 mW
     - 24.59 mW (clock part 6.45 mW, macros 4.25 mW)
   * - Core power in the LMS pass
     - 54.74 mW
     - 51.06 mW (macros 20.71 against 24.61 mW)
   * - IR drop at 1.25 times, playback and LMS pass (own check)
     - 0.328%, 0.756%
     - 0.326%, 0.695%
   * - EM at 1.25 times, playback and LMS pass, of the bar (0.42 of the LEF's DC limit)
     - 46.0%, 68.7%
     - 60.0%, 89.5%
   * - Scan chains through scan shift, final netlist
     - 1045, 1044, 1044, 1044
     - 1041, 1041, 1040, 1040
   * - Spare cells
     - 909 in 101 groups, 1.84% of 49,416, within 224 um
     - 765 in 85 groups, 1.57% of 48,703, within 239 um
   * - Cells at synthesis (buffers and ties aside), registers
     - 34,464, 4,178
     - 34,169, 4,163
   * - Bench, coverage, mutants
     - 17 of 17, 97.6% and 94.3%, 26 of 30 and 17 of 20
     - 17 of 17, 97.569% and 94.336%, 26 of 30 and 17 of 20
   * - BIST at speed through the TAP (bench bist run; own check bist_defects)
     - pass, row 2047 of an envelope RAM
     - pass, row 1023 of envelope RAM 0 among the ten defect sites
   * - Trigger latency, cycles a vector
     - 20, 64
     - 20, 64
   * - Gate-level bench, equiv, rtl, LVS, DRC with density, antenna, electrical
     - pass
     - gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, LVS 27 of 27, DRC 3 of 3, antenna, electrical 28 of 28

The layout is run 035's to the checksums of the final DEF and netlist, so its figures equal run 035's and, but for
the capture path, run 033's. The EM figure of the LMS pass is the highest of any release, on a Metal1 VDD followpin
at (1262.64, 699.30) um just above capture_ram1, where the derivative's logic is densest; it stays under the bar.
Utilization stands 0.03 points above the window's floor (runs/033). runs/signoff.csv holds run 037's rows of
velvetleaf_1k, and doc/reports/run037_1k_* its clock report, IR and EM excerpts and power breakdowns.
