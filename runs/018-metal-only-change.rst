=====================================================
Run 018: release 1.3, a metal-only change on 1.2's base
=====================================================

``make eco-signoff NUM_CORES=8 SIGNOFF_CORES=8`` on a clean clone of commit ee54024 with an empty build folder,
156 minutes on eight threads: the base to its GDS 58, synthesis 2, the ECO stage 2, GDS and views 3, sign-off 83
(DRC alone 83), the new-path report 2 and the own checks 4. Its first hour ran beside the DRC and LVS of trial t3
(below). The target rebuilds
release 1.2's base from its committed netlist, checks its GDS layers against run 017's, synthesises the new RTL,
applies flow/eco/capture_short.eco on the base's final database, and signs off with [frozen] against the base. The
tool's verdict line:

.. code-block:: text

   SIGNOFF FAIL velvetleaf (not signed off): 27 passed; failed: design, frozen; open: routing; not applicable: rebuilt, levels, faults, record

- frozen fails on layer/Metal1 to layer/Metal4 and layer/Via1 to layer/Via3, as the configuration lists the layers
  that the change may alter while the tool reads [frozen] layers as layers that must not change. It reports, for
  example, ``layer/Metal2: 24 changes: _00204_ (Via2_YX new at 1484.16 1123.5), _18109_ (Via2_YX new at 1434.24
  1090.74), ...`` (doc/reports/run018_metal_eco.txt gives all seven lines). layer/Metal5 and layer/Via4 pass with 0
  changes, and so do ports, pins, pin_order, outline, base_layers and clock_tree.
- design fails on bench/runs: 13 runs against the locked limit of 12, because the capture_short test had a run of
  its own. Commit ae60426 runs it after the triggers run and a new power-up. On that commit, design passes 14 of 14,
  bench 17 of 17, coverage and mutants 26 of 30 (``make ci``, 7.8 minutes), and gatesim 24 of 24 on run 018's own
  netlists (``--only design,gatesim`` with -D synth and -D odb of this run). No flow input changed.
- routing is open on top_layer alone, the 'tool:' row of tb/pending, tried again with the same result.

Base
----

The base's final database, DEF and netlist are byte for byte those of run 017 (sha256 1315be18..., 5fb13874...,
5069f689...), and ``scripts/gds_layers.py`` finds 0 of its layers changed against runs/017-gds-layers.txt. The
intermediate databases (floorplan to global route) matched run 017's too on the first rebuild of the day (commit
e3e1921). Every figure of the base is therefore run 017's.

Change
------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - edit list
     - 9 spares (spare_019 nand2 and nor2, spare_018 nand2, nor2, flop, mux2, inv and aoi21, spare_097 aoi21), 9 new
       nets, 31 pins; 2 base pins moved (wire94/A onto eco_alarm_next, _74901_/A_N onto eco_status23_n)
   * - nets routed
     - 24: 9 new (1.8 to 227.3 um: eco_status23_n 227.3, eco_keep 181.6, eco_capture_short 171.3,
       eco_capture_short_next_n 164.9, eco_short_end 111.7, eco_alarm_next 93.5, eco_capture_short_next 22.9,
       eco_short_end_n 5.3, eco_status23_other 1.8), 2 that lost a pin, 8 that gained one and 5 tie nets, all on
       Metal2 to Metal4 (doc/reports/run018_metal_eco.txt lists each with its vias). frozen's nets_rerouted is 24,
       the number of touched nets
   * - frozen figures
     - cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24
   * - masks changed
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (drawing, and fill on Metal2 to Metal4, redrawn by the same GDS
       stage); every other layer, Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2, Activ and GatPoly included,
       has run 017's checksum
   * - new paths on sign-off's extraction (``make eco-paths``)
     - setup at slow: +4.113 ns at the worst new net (eco_short_end into alarm) in func and bist, +42.093 ns in
       shift; hold at fast: +0.354 ns (into spare_018_flop/D) in every mode
   * - scratch router
     - 2 markers, both between net1366 and held status clock wires (bboxes at 1513.06 1090.64 and 1542.82 1120.88
       um). Sign-off's rule check of the final layout finds 0 violations and DRC passes, so they are not in the
       layout
   * - antenna
     - 0 nets among the routed nets (scratch router), sign-off antenna pass, no diode added

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - slack, every mode at slow, typical and fast
     - pass, 60 of 60: func and bist setup +0.061 ns at slow, hold +0.048 ns at fast, output setup +0.331 ns,
       output hold +0.295 ns; shift setup +7.093 ns, hold +0.030 ns at fast (run 017: +0.030 ns)
   * - equiv, rtl
     - equiv 6 of 6 against the resynthesised RTL (4,161 registers), rtl 6 of 6
   * - bench, gatesim, coverage, mutants
     - bench 18 of 18, gatesim 26 of 26 (the capture_short run on the resynthesised and the final netlist),
       coverage 3 of 3, mutants 26 of 30 (control 17 of 20)
   * - clocks
     - pass, 21 of 21: register clock slew 61.5 ps at typical (spare_083_flop/CLK); the own clock-route check
       passes unchanged
   * - drc, lvs
     - drc 3 of 3 (83 minutes), lvs 27 of 27
   * - power, IR, EM (playback window)
     - 60.4 mW; own check at 1.25 times: VDD 0.356%, VSS 0.334%; EM worst Metal1 rail 69.3% of the bar, which is 0.42
       of the LEF's DC limit, so 29.1% of that limit
   * - structure, crossings, electrical, parasitics, corners, sdc, constrained, exceptions, grid, placement,
       macros, size, antenna, goals, lock
     - pass
   * - own checks
     - all pass: scan shift (chains 1040, 1040, 1040 and 1039, 101 spare flops not scanned, the new register
       among them), four-state reset, BIST defects, utilization 53.26%, clock budget, IR, EM, clock routes, top
       layer, spares with the edit list (9 used, 98 of 101 groups untouched); ``make own-checks-selftest`` on this
       build: every self-test saw its check fail, the spare check on a spare input moved off its tie without an edit-list line among them

Not checked: the stuck-at faults that need the unscanned capture_short register at a known value (specification,
Verification), and the bench does not test an ignored trigger during a pulse against the bit (the specification
names no such case). The same-cycle test reads the cycle from the alarm pin's two delays, which it checks are
constant over its sweep but cannot prove equal.

Trials before the run
---------------------

The ECO stage was developed on run 017's final database (the base), each trial judged by sign-off's own groups with
its own output folder. They decided the stage as it is:

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Result
   * - equivalence on the edited database, before routing
     - eco_edit.tcl with the edit list
     - equiv 6 of 6 against the resynthesised RTL (4,161 registers); release 1.2's own database fails on alarm and
       core_rdata[23], with capture_short unpartnered
   * - t1
     - other nets held as special wiring from the wire path iterator, nets that only gained a pin kept their wires
     - parasitics failed on the 8 nets that kept their wires (the router's branch meets a kept wire in the middle
       of a segment, which extraction reads as open); the scratch router left 2 markers on net1366
   * - t2
     - every touched net routed again whole
     - parasitics, slack (60 of 60), antenna and equiv pass; routing failed on 5 Metal2 spacing violations between
       new wires and held nets' patch rectangles (DEF RECT), which the path iterator leaves out, so the scratch
       router did not see them; frozen showed Metal5 and Via4 changed, because net882 (soft reset), which had a
       Metal5 segment, was routed again below it
   * - t3
     - patches held (eco_patches.py), touched nets on Metal2 to Metal4, soft reset from net880
     - routing rules 0, opens 0, shorts 0 (top_layer open as always), antenna, parasitics, slack 60 of 60, equiv
       pass; frozen: 0 cells added, removed, resized or moved, 24 nets rerouted, Metal5 and Via4 unchanged; LVS 27
       of 27 and DRC 3 of 3 on its GDS; the scratch router's 2 markers on net1366 are not in the final layout

New checks and their bad inputs
-------------------------------

- scripts/gds_layers.py: on trial t2's GDS against run 017's checksums without any allowed mask it fails,
  ``gds_layers: FAIL masks changed outside none: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4``; with the
  signal layers allowed it passes, as it does for run 018.
- The spare check with the edit list: on the edited database without the list it fails on all 29 moved pins of
  the nine used spares, and its self-test (a spare input moved off its tie, not in the list) fails as it must.
- scripts/eco_paths.tcl is a report, not a check: sign-off's slack judges the same paths.
