=================================
Run 019: release 1.3 on one commit
=================================

``make eco-signoff NUM_CORES=8 SIGNOFF_CORES=8`` on a clean clone of commit b2789e2 with an empty build folder,
120 minutes on eight threads: the base to its GDS 49 (with its GDS check), synthesis, the ECO stage, GDS and views 7, sign-off
59 (DRC alone 58), the new-path report and the own checks 6. It differs from run 018 in three things:
the metal-only sign-off reads signoff/velvetleaf_eco.toml, whose [frozen] lists TopVia1, TopMetal1, TopVia2 and
TopMetal2 as the layers that must stay, the bench has run 018's capture_short test inside the triggers run (12
runs) and a new test of triggers ignored during a pulse, and the target adds the supply-wire check, the markers'
measurement and the comparison of the final GDS with run 018's. The tool's verdict line:

.. code-block:: text

   SIGNOFF OPEN velvetleaf (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Only SIGNOFF PASS is signed off, so the chip is not signed off. The one open item is routing's top_layer, on its
'tool:' row in tb/pending (``50 nets above Metal5: alarm on TopMetal2 at 1875.000 3025.000 um, ...``, the bond pads'
own squares), tried again here with the same result. Routing's inside, opens, rules and shorts pass, and the own
top-layer check passes. frozen, which failed seven layer items in run 018, passes 10 of 10, and design passes 14 of 14
with the bench's 12 runs. runs/signoff.csv was rewritten by the run with the same figures as run 018's, so it shows
no change.

Same layout, same base
----------------------

The rebuilt base's final database, DEF and netlist are byte for byte those of runs 017 and 018 (sha256
1315be18..., 5fb13874..., 5069f689...), and ``scripts/gds_layers.py`` finds 0 of its layers changed against
runs/017-gds-layers.txt. The ECO stage's final DEF is byte for byte run 018's (sha256 a1961703...), and the final GDS
matches runs/018-gds-layers.txt on every layer (0 changed). The same edit list on the same base gave the same
layout, so the change's pins, nets, lengths and masks are run 018's (doc/reports/run018_metal_eco.txt).

frozen
------

All ten items pass: ports, pins, pin_order, outline, base_layers and clock_tree with 0 changes, and layer/TopVia1,
layer/TopMetal1, layer/TopVia2 and layer/TopMetal2 with 0 changes. Its figures are cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 24. The part of the plan that the list no longer covers, the grid's
wiring on the layers that the change may alter, is the supply-wire check's (scripts/supply_wires.py, below).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 019
     - Bad input, and the result
   * - supply wires, every VDD and VSS rail, strap and via on Metal1 to Metal5 against the base's final DEF
     - PASS, 110,690 supply wires and vias equal (VDD and VSS; IOVDD and IOVSS have none on these layers)
     - one VDD Metal5 strap moved 0.48 um: ``FAIL 2 differences in the supply wiring``, the strap at y 1310.74 only
       in the base and at 1311.22 only in the final DEF (run 018's build, and again in this run's self-test)
   * - markers of the scratch route in the final database (scripts/eco_markers.tcl, in the ECO stage)
     - PASS, 2 of 2 absent, gaps 0.280 and 0.275 um against the Metal2 rule of 0.210 um
     - the held wires lengthened by half their width, as the router saw them: both markers present at 0.180 um
   * - markers in the final GDS (scripts/marker_gds.py, a measurement)
     - smallest Metal2 space 0.280 and 0.275 um at the two boxes
     - (a report, judged by the check above and by sign-off's DRC)
   * - final GDS against runs/018-gds-layers.txt
     - PASS, 0 layers changed
     - fails on any changed layer (run 018, trial t2 against run 017 without allowed masks)

The scratch route's two markers
-------------------------------

Run 018's scratch route ended with two Metal2 spacing markers, both between net1366 (the soft reset's fanout net,
rerouted because spare_018_flop's RESET_B joined it) and a held status clock net. We read the scratch database at
both boxes (a copy of the route script that prints the held boxes there, on run 018's edited DEF) and the final
layout (scripts/eco_markers.tcl on the final database, scripts/marker_gds.py on the final GDS):

.. list-table::
   :header-rows: 1

   * - Marker box (um)
     - Held wire
     - Held box edge
     - net1366 edge
     - Marker gap
     - Drawn gap, final database and GDS
   * - 1513.060 1090.640 1513.240 1090.705
     - clock_tree_u_core_u_registers_status_clk_0_4_net, Metal2 box 1513.340 1090.640 1514.500 1090.840
     - x 1513.340
     - x 1513.060
     - 0.180
     - 0.280
   * - 1542.820 1120.880 1543.000 1120.945
     - clock_tree_u_core_u_registers_status_clk_0_5_net, Metal2 box 1543.100 1120.880 1547.140 1121.080
     - x 1543.100
     - x 1542.820 (Via1 pad 1542.825)
     - 0.180
     - 0.275

Each marker's box ends exactly 0.100 um, half the wire's 0.2 um width, short of the held box's edge. The held
boxes are the routed wires' path shapes, which already include the routed wire's end extension, and are made
special wiring with no direction (dbSBox direction 0, shape NONE). The router behaves as if it extended each such box
again by half its width along its length, so it sees 0.180 um where 0.280 um (0.275 um at the via pad) is drawn,
against the Metal2 rule of 0.210 um. A probe route with every held wire box shortened by half its width at both ends
finished with no marker, but routed 21 of the 24 nets differently, so it supports the cause without isolating it.
It was not taken into the flow, since it would change release 1.3's layout.

The patch rectangles (DEF RECT) play no part here: neither clock net has one within 3 um of its marker. Run 019's
scratch route gave the same two markers, its routed DEF being run 018's byte for byte.

The ECO stage now writes reports/metal_eco_markers.txt, which gives each marker of the scratch route with its gap
in the final database and whether the final layout has it, and fails the stage on one that it has, on a box it
cannot measure, or on a marker file it cannot read. A real short or spacing error on the next edit list is then
stopped at the ECO stage as well as by sign-off's routing and DRC checks.

Bench
-----

The new test runs inside run_capture_short, in the triggers run, so the bench keeps 12 runs. Each pulse repeats
vector 300 of the triggers case 70 or 170 times, long enough for ring accesses and capture words to be sent while it
plays, and each event rises and falls while pulse_active stays high, so that it is ignored (interface, section
Triggers). With capture_short set by the arming trigger, ignored events at no sample and at two samples and 16 words
leave it set. After a write of 1 clears it, an ignored event at three samples leaves it clear, the capture goes on
counting to five samples, and the next accepted trigger sets it. With the bit clear from the start, ignored events
at 0, 5 and 128 samples leave it clear (trigger_ignored and alarm are set each time), and the accepted trigger after
128 samples leaves it clear too.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - RTL, this run's bench
     - bench 17 of 17 with the test as in b2789e2; ff18c92, after the run, adds the window edges (an event in cycle h+1 is ignored and leaves the capture running, one in h+2 is accepted and ends it short) and CAPTURE_COUNT messages, with design 14 of 14, bench 17 of 17 and coverage 3 of 3 on the RTL (``--only design,bench,coverage``)
   * - gate level, this run's gatesim on the resynthesised and the ECO's final netlist
     - gatesim 24 of 24, the triggers run passing from every start state on both netlists; ff18c92's bench passes gatesim 24 of 24 on run 018's netlists, which are byte-identical to run 019's (``--only gatesim`` with -D synth and -D odb of run 018)
   * - mutants
     - 26 of 30 (control 17 of 20), at the bar, in this run and with ff18c92's bench; no survivor is in the capture logic
   * - RTL copy whose ignored trigger clears the bit (``~trigger_ignored`` in capture_short_next's hold term)
     - triggers run fails, on the new checks only: ``capture_short set, ignored trigger with no sample: STATUS[23:16]
       01, expected 81``
   * - RTL copy whose ignored trigger sets the bit (``| trigger_ignored`` in its set term)
     - triggers run fails, first on the triggers test's own STATUS read and then on the new checks, for example
       ``capture_short cleared, ignored trigger with three samples: STATUS[23:16] 81, expected 01``
   * - RTL copies for ff18c92's bench: an ignored event that ends a short capture (``(accept | trigger_ignored) &
       armed`` in short_end), one that clears the bit, and one that restarts the capture (the deserializer's accept
       joined by trigger_ignored)
     - the triggers run fails on each, on new checks only (5, 2 and 10 messages, for example ``CAPTURE_COUNT 0,
       expected 3``); the bench before the test passes all three

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - slack, every mode at slow, typical and fast
     - pass, 60 of 60: func and bist setup +0.061 ns at slow, hold +0.048 ns at fast, output setup +0.331 ns,
       output hold +0.295 ns; shift setup +7.093 ns, hold +0.030 ns at fast (all as run 018)
   * - new paths on sign-off's extraction (``make eco-paths``)
     - setup +4.113 ns at slow (eco_short_end into alarm), hold +0.354 ns at fast, as run 018
   * - equiv, rtl, structure, crossings
     - equiv 6 of 6 against the resynthesised RTL (4,161 registers), rtl 6 of 6, structure 6 of 6, crossings 14 of
       14
   * - clocks, electrical
     - clocks 21 of 21 (register clock slew 61.5 ps at typical), electrical 28 of 28
   * - drc, lvs, antenna
     - drc 3 of 3 (58 minutes), lvs 27 of 27, antenna pass
   * - power, ir
     - 60.39 mW over the playback window; ir 2 of 2; own check at 1.25 times: VDD 0.356%, VSS 0.334%; EM worst
       Metal1 rail 69.3% of the bar (29.1% of the LEF's DC limit)
   * - own checks
     - all pass: scan shift (chains 1040, 1040, 1040 and 1039), four-state reset, BIST defects, utilization 53.26%,
       clock budget (insertion 3.327 ns at slow, fe_clk at its pad 0.724 ns), IR, EM, clock routes, top layer,
       spares with the edit list, supply wires; ``make own-checks-selftest CHECK_BASE_DEF=build/base/final/6_final.def``
       on this build: every self-test saw its check fail, the two new ones among them

Not checked
-----------

The ignored-trigger test runs in the triggers run alone, which uses one ring-clock phase (seed 1). Its pulse lengths
(REPEAT 69 and 169) leave about 35 and 50 vectors of margin, estimated from failure times and not tried shorter.

The stuck-at faults that need the unscanned capture_short register at a known value are still untested
(specification, Verification), by reasoning and with no fault simulation. The same-cycle test reads the cycle from
the alarm pin's two delays, which it checks are constant over its sweep but cannot prove equal.
