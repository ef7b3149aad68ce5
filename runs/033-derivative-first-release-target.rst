Runs 033 to 036: the derivative's release target, its capture miss and the fix
=============================================================================

Run 033 was the first whole run of Velvetleaf-PTX-1K's release target, ``make signoff-1k NUM_CORES=8
SIGNOFF_CORES=14``, on a clean clone of commit e551981 with an empty build folder. Run 034 was the chip's ``make gds
NUM_CORES=8`` on another clean clone of the same commit, beside run 033's flow. Run 033 failed sign-off on one
capture path, which runs 035 and 036 mended and checked on both designs.

Run 033
-------

Started at 15:49:07 and ended at 17:50 (2 hours 1 minute): flow, GDS and views 57 minutes with run 034 beside it,
then the sign-off alone (DRC 3131 s, the longest item), the own checks, the playback breakdown and the LMS pass.
The ECO closed in three rounds (repaired, repaired, nothing to repair). Its verdict:

.. code-block:: text

   SIGNOFF FAIL velvetleaf_1k (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.6276 ns (at least 0), capture_data[0] to u_core.capture_word[0]$_DFF_P_/SCD; 2 of 10520 endpoints miss, by 1.212 ns in all
        fail setup/bist/slow_1p08V_125C: -0.6276 ns (at least 0), capture_data[0] to u_core.capture_word[0]$_DFF_P_/SCD; 2 of 10520 endpoints miss, by 1.212 ns in all
   OPEN  routing      4 of 5 items passed
        fail top_layer: 50 nets above Metal5: alarm on TopMetal2 at 1875.000 2345.000 um, capture_data[0] on TopMetal2 at 840.000 105.000 um, ...

Routing's top_layer item flags the 50 signal pads' own TopMetal2 bond pad squares, the cause of the chip's 'tool:'
row, and the own check top_layer passes (no signal or clock wire above Metal5). Every other check passed: lock,
design, size, structure, equiv, antenna, grid, placement, bench 17 of 17, parasitics, electrical 28 of 28, clocks
21 of 21, constrained, sdc, exceptions, corners, crossings, coverage, power, ir, macros, gatesim 24 of 24, LVS 27 of
27, mutants, rtl, DRC 3 of 3 with density, and goals (die 8,109,500 um2 against at most 8,500,000). Of the own checks
only the clock report failed, on the same capture path.

The two failing endpoints are D and SCD of capture_word[0], the chain head in front of capture_data[0]'s pad:

.. code-block:: text

     2  232.7840    0.3080    0.2463   12.7270 v capture_data[0] (in)
     2  116.9898    0.3726    0.9484   13.6754 v pad_capture_data[0].u_pad/p2c (sg13g2_IOPadIn)
     8  124.8391    0.6446    0.6604   14.3357 v fanout7879/X (sg13g2_buf_1)
                    0.6446    0.0027   14.3385 v u_core.capture_word[0]$_DFF_P_/SCD (sg13g2_sdfbbp_1)
   ...
                             -0.5099   13.7109   library setup time
                                       -0.6276   slack (VIOLATED)

On the chip the pad drives the register directly (13 fF, 0.14 ns of slew, run 031). Here the net also has a long
branch to an o21ai of the boundary-scan logic, on which the route stage put six diodes. With them the net had nine
loads, over the kit's fanout of eight, so the ECO's first round (repair_design) put fanout7879, a buf_1 beside the
pad, in front of every load. It drove 125 fF at 0.64 ns of slew, and the scan flop's setup grew to 0.51 ns. The
ECO's session holds both corners, in which fe_clk's latency mixes them, and read +0.130 ns. Its slow-corner capture
session reads only D pins, and D passed there by the margin that the chain head's SCD lacks.

Commit 63c8391 puts the capture registers' D and SCD back on the pad's net right after repair_design wherever a
buffer fed by the pad stands between them, and the buffer keeps the other loads (flow/scripts/eco.tcl, design
review C51).

Run 034
-------

The chip's ``make gds`` at e551981, 15:49 to 16:36. The synthesized netlist (c06ea240ee2da85cbdd10074a1c32240), the
final DEF (31dcfd2e867adf3f7eeafe3db8682885) and the final netlist (60ee538df6d778ee944b8d6d2ddf6ced) equal release
1.5's (run 031), and scripts/gds_layers.py on its GDS against runs/031-gds-layers.txt gave ``PASS 0 layers changed,
masks none``. The parameterized RTL and the per-design flow leave the chip as released.

Runs 035 and 036
----------------

Run 035 ran the ECO, final stage and GDS again with the fix on a copy of run 033's build, from its routed database
(only the ECO's inputs changed, so no earlier stage ran). The first round put the two pins back (``eco:
u_core.capture_word\[0\]$_DFF_P_/D back on capture_data_in\[0\], off fanout7879``, the same for SCD), and the
rounds ended as in run 033. ``signoff run signoff/velvetleaf_1k.toml --only parasitics,slack,clocks`` on its final
database:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   figures: period_ns=11.428 setup_slack_ns=0.13299 hold_slack_ns=0.033016

The own clock report on that extraction passes: capture registers 3.374 to 3.427 ns after the core_clk pin with
+0.144 ns of setup at slow and +0.703 ns of hold at fast, output registers +0.303 ns and +0.247 ns, fe_clk at its
pad input at 0.697 ns, insertion 3.427 ns. Its GDS layers are in runs/035-gds-layers.txt, and doc/images/routed_1k.png
is drawn from its unfilled GDS.

Run 036 ran the chip's ECO, final stage and GDS again with the fix on a copy of run 034's build. Every round put
back 0 pins, and its ECO database, final DEF and netlist equal release 1.5's, with ``PASS 0 layers changed, masks
none`` against runs/031-gds-layers.txt.

Figures of run 033
------------------

Run 035 changed two pins of the layout, so every figure below but the slack and the clock report stands for it as
well. Release 1.5's figures at 87.5 MHz are run 031's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 031)
     - Derivative, run 033
   * - Die, core
     - 3,310 x 3,130 um, 2,549.76 x 2,362.50 um
     - 3,310 x 2,450 um (8,109,500 um2), 2,549.76 x 1,689.66 um
   * - Utilization, spares in (own check)
     - 52.85%
     - 52.53%
   * - Setup, func and bist, slow
     - +0.238 ns
     - -0.628 ns (capture_word[0]); +0.133 ns in run 035
   * - Hold, every mode, fast
     - +0.060 ns
     - +0.035 ns; +0.033 ns in run 035
   * - Setup, shift, slow
     - +4.520 ns
     - +4.568 ns
   * - Insertion, slow (own clock report)
     - 3.459 ns
     - 3.427 ns
   * - fe_clk pad input, slow
     - 0.720 ns
     - 0.697 ns
   * - Clock slew at the registers, typical
     - 95.8 ps
     - 123.4 ps
   * - Core power in playback (power_mw less pad_power_mw)
     - 24.87 mW
     - 24.59 mW
   * - Core power in the LMS pass
     - 54.74 mW
     - 51.06 mW (macros 20.71 against 24.61 mW)
   * - Clock network in playback (the check's clock part)
     - 6.49 mW
     - 6.45 mW
   * - IR drop at 1.25 times, playback and LMS pass
     - 0.328%, 0.756%
     - 0.326%, 0.695%
   * - EM at 1.25 times, playback and LMS pass, of the bar
     - 46.0%, 68.7%
     - 60.0%, 89.5% (a Metal1 VDD followpin at (1262.64, 699.30) um, above capture_ram1)
   * - Scan chains
     - 1045, 1044, 1044, 1044
     - 1041, 1041, 1040, 1040
   * - Spare cells
     - 909 in 101 groups, 1.84% of 49,416, within 224 um
     - 765 in 85 groups, 1.57% of 48,703, every register within 239 um
   * - Cells at synthesis (sign-off's size check, buffers and ties aside)
     - 34,464
     - 34,169 (4,163 registers)
   * - DRC run time
     - 3828 s
     - 3131 s

The EM figure of the LMS pass is the highest of any release: the middle column below channel B is where the
derivative's logic is densest (38% of its area in cells at placement, 28% on the chip), and its Metal1 followpins
carry the LMS pass's current to both capture RAMs. It stays under the bar of 0.42 times the LEF's limit.
Utilization is 0.03 points above the window's floor, where the outline's rule (33% of growth from synthesis)
expected 52.99%: the smaller die took less repair. The release run reproduces these figures, since the stages
are deterministic at a fixed thread count.
