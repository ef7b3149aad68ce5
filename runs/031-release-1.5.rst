==========================================================
Runs 030 and 031: release 1.5 from one whole ``make signoff``
==========================================================

Release 1.5's layout came from run 028 and its sign-off from run 029, two commands on two commits (runs/028). Runs
030 and 031 are the release run itself: ``make signoff`` on a clean clone of one commit with an empty build folder,
which builds the layout and signs it off at both grades, with the own checks and both power windows at each.

Run 030
-------

``make signoff NUM_CORES=8 SIGNOFF_CORES=7`` on a clean clone of commit df26c0d with an empty build folder, started
at 08:15. The flow, GDS and views took 48 minutes. The final DEF and netlist have the same checksums as run 028's,
and scripts/gds_layers.py on its final GDS against runs/028-gds-layers.txt gave ``PASS 0 layers changed``.

The two sign-offs ran side by side, as that commit's Makefile had them. At 09:32 the kernel's out-of-memory killer
ended the 100 MHz one (a python3 process of 15.3 GB resident) after its timing groups, whose slack item read as in
run 029 (-0.22251 ns on capture_data[13] to capture_word[13]). Nothing else of the project was running beside the
two: the layer report and a clock comparison had ended at 09:11. With the 87.5 MHz one at 15.2 GB and both runs'
DRC decks, simulators and compilers, the machine's 47 GB was not enough. The 87.5 MHz sign-off was then stopped,
since the run could no longer give both verdicts. Commit 7b1f0c7 makes ``make signoff`` run the grades one after
the other at 14 jobs each, as run 023's sign-off had run alone within memory.

Run 031
-------

``make signoff NUM_CORES=8 SIGNOFF_CORES=14`` on a clean clone of commit 7b1f0c7 with an empty build folder, started
at 09:42:38 with nothing else running beside it:

- flow, GDS and views: 48 minutes, ended 10:30. The ECO closed in three rounds (repaired, repaired, nothing to
  repair), as in run 028.
- the 87.5 MHz sign-off: 64 minutes (DRC 3828 s, the longest item), then the own checks, the playback breakdown and
  the LMS pass, to 11:55.
- the 100 MHz sign-off: 67 minutes from 11:56 (DRC 4029 s), with crossings passing on the scan inputs' multicycle path, then its own checks, breakdown and LMS pass, to 13:22.

The whole run took 3 hours 40 minutes, from 09:42:38 to 13:22:37, and exited 2 (make's error) on the own clock report at 100 MHz alone. The layout is run 028's: the final DEF and netlist have the same checksums, and
scripts/gds_layers.py on the final GDS against runs/028-gds-layers.txt gave ``PASS 0 layers changed, masks none``
(runs/031-gds-layers.txt). The routed picture (doc/images/routed.png) from its unfilled GDS is byte for byte the one
made from run 028's.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN velvetleaf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN velvetleaf_100 (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

Only SIGNOFF PASS is signed off, so the chip is not signed off. At both grades routing is open on its top_layer
'tool:' row, tried again here with the same result; the own check top_layer passes at both. At 100 MHz the slack
item is open on its pending row:

.. code-block:: text

   OPEN  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.22251 ns (at least 0), capture_data[13] to u_core.capture_word[13]$_DFF_P_/D; 17 of 10553 endpoints miss, by 3.05 ns in all
        fail setup/bist/slow_1p08V_125C: -0.22251 ns (at least 0), capture_data[13] to u_core.capture_word[13]$_DFF_P_/D; 17 of 10553 endpoints miss, by 3.05 ns in all

Every other endpoint meets 10 ns, so the grade's best period stays 10.223 ns, 97.8 MHz, limited by the capture
window (runs/024-100mhz-attempts.rst). ``make signoff`` exits 1 because the own clock report at 100 MHz fails on the
same window (tb/pending own_clock_report_100); every other own check passes at both grades.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 023)
     - Run 031, 87.5 MHz
     - Run 031, 100 MHz
   * - Setup, func and bist, slow
     - +0.078 ns
     - +0.238 ns
     - -0.223 ns (capture window)
   * - Hold, every mode, fast
     - +0.034 ns
     - +0.060 ns
     - +0.060 ns
   * - Capture registers (own clock report), setup at slow, hold at fast
     - +0.078 ns, +0.776 ns
     - +0.238 ns, +0.663 ns
     - -0.262 ns (an SCD path, which sign-off gives a second cycle), +0.663 ns
   * - Output registers (own clock report)
     - +0.358 ns, +0.297 ns
     - +0.585 ns, +0.234 ns
     - +0.086 ns, +0.234 ns
   * - Insertion, slow (own clock report)
     - 3.292 ns
     - 3.459 ns
     - 3.459 ns
   * - Clock slew at typical
     - 100.9 ps
     - 95.8 ps
     - 95.8 ps
   * - Core power in playback
     - 25.01 mW
     - 24.87 mW
     - 28.43 mW
   * - Core power in the LMS pass
     - 54.97 mW
     - 54.74 mW
     - 62.64 mW
   * - IR drop at 1.25 times, playback and LMS pass
     - 0.325%, 0.761%
     - 0.328%, 0.756%
     - 0.375%, 0.865%
   * - EM at 1.25 times, share of the bar, playback and LMS pass
     - 46.1%, 69.2%
     - 46.0%, 68.7%
     - 52.7%, 78.7%

The layout: 34,464 cells at synthesis (4,178 flops, 18 clock gates), 49,416 standard cells placed, utilization
52.85%, 909 spare cells in 101 groups (1.84%, every register within 224 um of a group), chains of 1045, 1044,
1044 and 1044 flops. The capture leaf has its buf_16 head at 2.450 ns after the fe_clk pad in the tree stage's
estimate (3.340 to 3.459 ns after the core_clk pin on sign-off's extraction), and the macros run 0.875 ns ahead of
the registers' mean. The ECO closed the core at 10 ns in three rounds on sign-off's parasitics (-0.034, -0.088,
then +0.106 ns), with one round of diodes after its first route.

Every figure of the table is the same as run 029's on run 028's database: runs/signoff.csv (both levels), the own
checks' reports and both grades' power breakdowns were compared file by file and do not differ.

Own checks
----------

The summary lines at 87.5 MHz (build/velvetleaf/own_checks/summary.txt), shortened:

.. code-block:: text

   scan_shift: PASS chain lengths 1045/1044/1044/1044 (4177 of 4278 scan flops, 101 spare flops not scanned)
   four_state_reset: PASS 23 control outputs known after reset
   bist_defects: PASS every RAM's fail bit is set alone by its stuck cell, and clear again without it
   utilization: PASS utilization 52.85% of the core (target 53.0%, accepted 52.5 to 53.5%)
   clock_report: PASS core_clk insertion, fe_clk tap and register windows within the clock budget; insertion/skew slow core_clk 3.459/1.830 ns
   ir_drop: PASS static drop at 1.25 x the sign-off solve: VDD 3.93 mV (0.328%), VSS 3.60 mV (0.300%), limit 2.0% of 1.2 V
   em_check: PASS worst Metal1 VSS at (1610.44, 1621.62): 0.440 um wide, 0.08504 of 0.1848 mA, 46.0% of the bar
   clock_routes: PASS double width and spacing on the core_clk trunk and the fe_clk route
   top_layer: PASS no routed or special wire of a signal or clock net above Metal5, and every port above it lies on a pad's pin
   spare_table: PASS 101 groups (1 reach, 16 dense, 16 channel, 68 grid), 909 spare cells and 303 tie cells among 49416 standard cells: 1.84% spare
   scan_enable_held: PASS bist: all 4278 scan enables are held at 0 by the mode's case analysis

At 100 MHz (build/velvetleaf/own_checks_100/summary.txt) every own check passes but the clock report, which fails on
the capture window as listed (tb/pending own_clock_report_100):

.. code-block:: text

   clock_report: FAIL capture registers miss setup at slow by 0.262 ns; insertion/skew slow core_clk 3.459/1.830 ns
   ir_drop: PASS static drop at 1.25 x the sign-off solve: VDD 4.50 mV (0.375%), VSS 4.12 mV (0.344%), limit 2.0% of 1.2 V
   em_check: PASS worst Metal1 VSS at (1610.44, 1621.62): 0.440 um wide, 0.09739 of 0.1848 mA, 52.7% of the bar

The LMS passes' own IR and EM checks pass at both grades (0.756% and 0.865% of VDD, 68.7% and 78.7% of the EM bar;
doc/reports/run031_ir_em_pass.txt and run031_ir_em_pass_100.txt).

``make own-checks-selftest`` on run 031's build, after the run (4 minutes 22 seconds): ``every self-test saw its
check fail``. Each own check failed on its broken input: scan shift with one scan enable tied low and with a chain
flop named as a spare, four-state reset with the TAP reset synchronizer tied off, utilization without the macros,
the clock report with 1 ns more before core_clk, IR drop on a missing, a garbled and a lowered voltage file, EM on a
narrowed Metal1 followpin, the clock routes on a single-width trunk segment, scan_enable_held in shift mode
(4177 of 4278 scan enables not held at 0), top_layer on a TopMetal1 segment, and the spare table without a mux2,
with a spare flop on a gated clock and with a spare input moved off its tie.

Clock estimates
---------------

flow/scripts/clock_compare.tcl on run 031's final database at slow, with the 87.5 MHz sign-off's SPEF
(runs/031-clock-compare.txt), measures the tree stage's placement estimate and a global-route estimate against
sign-off's extraction. The placement estimate reads the 45 gate and read-gate branches early by 0.05 to 0.21 ns on
their means, the ordinary registers 0.222 ns early on their mean and 0.318 ns at their latest pin (the largest gap),
the capture registers 0.132 ns and the output registers 0.144 ns; the test clock muxes read 0.04 and 0.11 ns late.
The global-route estimate of the same database reads the branches 0.02 to 0.12 ns late on their means and the
registers within 0.001 ns on their mean. Against release 1.4 (run 023: 0.05 to 0.23 ns early, largest gap 0.265 ns)
the placement estimate is no closer; tb/pending clock_estimates keeps the row with these figures.
