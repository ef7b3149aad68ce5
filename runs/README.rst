====
Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Outcome
   * - 001
     - b71af1b
     - bench, coverage and mutants on the full-size RTL
     - bench 16 of 16, coverage pass, mutants 22 of 30 (26 needed)
   * - 002
     - 4e170e8
     - synthesis to placement, placed timing with the clock budget estimated
     - func and bist -0.414 ns (floor -0.57), shift +3.531 ns, early sign-off and floorplan check pass
   * - 003
     - 7bbb427
     - bench extended, coverage and mutants
     - bench 16 of 16, coverage pass, mutants 25 of 30 (26 needed), control pass
   * - 004
     - 05de40f
     - clock tree, port timing a corner at a time, global-route probe
     - insertion 3.256 ns, capture -0.154 ns, internal +0.070/+0.026 ns; global route -8.32 ns
   * - 005
     - e7f3d80 and later
     - first full pass: route, final, GDS, views, full sign-off
     - GDS written, detailed route 0 violations, sign-off fails on slack, antenna, electrical and the other items listed
   * - 006
     - 3dcb5c9
     - one lane, fenced channels A and C, capture_ram0 moved to the top, judged at global route
     - setup on global-route parasitics -0.45 ns (was -6.13 ns), 71 detoured nets (was 310), no overflow
   * - 007
     - 63cc45c
     - trial pass to the GDS on run 006's placement with run 005's back end, trial sign-off
     - route clean in 14 min, setup -1.357 ns at slow, power 61.9 mW, IR 0.30%, LVS 27 of 27, DRC fails on density only
   * - 008
     - 2ed3c14
     - the pass on the frozen RTL from an empty build folder, sign-off in groups, own checks, LMS-pass power
     - setup -0.557 ns, hold -0.037 ns, shift hold -0.178 ns, 0 route violations, 234 antenna nets, power 62.6 mW (79.1 mW in the LMS pass), IR 0.32%, LVS 27 of 27, DRC passes after the fill fix of 9232833, gatesim passes, utilization 52.92%
   * - 009
     - 4491da2, db4c3c9, 6fb1938
     - deterministic scan order; output leaves by hand, clock fanout split, shift-mode hold stage, repair and diodes at global route, ECO on sign-off's extraction
     - placed -0.423 ns in two equal runs; route 0 violations and 0 antenna nets; trial sign-off of the first final: setup -0.751 ns, trunk open, clocks pass; the second ECO round stopped on lost trunk wires, no final database
   * - 010
     - 4ddb451 to ce64a3b, tb/pending of c522560
     - registered ring grant, flow parasitics scaled as sign-off's, clock nets from Metal3, ECO by default with trunk rebuilt and wholeness checked, whole ``make signoff``
     - SIGNOFF FAIL on clocks alone (alarm register's clock slew 358.8 ps at typical); slack, electrical, antenna, mutants (26 of 30), drc, lvs, gatesim, power, ir pass; routing top_layer open ('tool:' row)
   * - 011
     - 07cbed9, own checks from e0520ba
     - release run for 1.0: ``make signoff`` on a clean clone with an empty build folder; a halfway buffer for the far alarm register
     - SIGNOFF FAIL on clocks alone (156.0 ps against 150 ps at typical); setup +0.011 ns, hold +0.039 ns, DRC 3 of 3, LVS 27 of 27, gatesim 24 of 24, mutants 26 of 30; own clock budget and clock routes fail
   * - 012
     - 9c8192f and trials before it
     - clock tree built by hand, fe_clk moved to the north end of the east side; tree-stage trials and two routed trials judged on sign-off's extraction
     - fe_clk at its pad 0.722 ns (was 1.040 ns), insertion 3.306 ns, capture setup +0.067 ns after the ECO, own clock report and clock routes pass on the routed trial
   * - 013
     - db90367
     - first whole ``make signoff`` of the new tree on a clean clone
     - SIGNOFF FAIL on routing (one Metal2 short of a widened stub into the fe_clk pad) and slack (shift hold -0.004 ns at fast); clocks pass (105.4 ps), insertion 3.295 ns, capture setup +0.076 ns, setup +0.072 ns, DRC and LVS pass, own checks pass
   * - 014
     - 92887e3; shift-hold ECO of cf9e601 on its routed database
     - release run for 1.1: ``make signoff`` on a clean clone with an empty build folder
     - SIGNOFF FAIL on slack alone (shift hold -0.014 ns at fast, 2 endpoints); clocks pass (94.8 ps), insertion 3.329 ns, setup +0.093 ns, DRC 3 of 3, LVS 27 of 27, own checks pass; with the shift-hold ECO slack passes 60 of 60

   * - 015
     - 6f6ef79
     - whole ``make signoff`` on a clean clone with the ECO's shift-hold step, no spares
     - SIGNOFF OPEN on the top_layer 'tool:' row alone: slack 60 of 60 (shift hold +0.035 ns at fast), clocks pass (94.8 ps), DRC 3 of 3, LVS 27 of 27, own checks pass; every other figure as run 014
   * - 016
     - c35b51a
     - first whole ``make signoff`` with 101 spare groups
     - SIGNOFF FAIL on antenna (one tie net stretched by the read-register move) and slack (shift hold -0.044 ns, the ECO round that mended it rejected for that net); DRC, LVS, gatesim, equiv, structure and own checks pass with the spares; utilization 53.25%, power 60.4 mW
   * - 017
     - b9d4a6d
     - release run for 1.2: ``make signoff`` on a clean clone with an empty build folder, spares in, tie nets split after the register moves
     - SIGNOFF OPEN on the top_layer 'tool:' row alone: slack 60 of 60 (setup +0.061 ns, hold +0.048 ns, shift hold +0.030 ns), clocks pass (61.5 ps), antenna pass, DRC 3 of 3, LVS 27 of 27, gatesim 24 of 24, own checks pass; 101 spare groups (1.84% of the cells), utilization 53.26%, power 60.4 mW
   * - 018
     - ee54024 (bench grouping of ae60426 after it)
     - release run for 1.3: ``make eco-signoff`` on a clean clone with an empty build folder; release 1.2's base rebuilt from its committed netlist, STATUS.capture_short as a metal-only change with nine spares; trials t1 to t3 on run 017's database before it
     - SIGNOFF FAIL on frozen's layer items (the plan lists the layers that may change, the tool reads them as frozen) and design bench/runs (13 runs, 12 from ae60426); routing open on the 'tool:' row; base byte-identical to run 017's, 0 cells added, removed, resized or moved, 24 nets rerouted, masks Metal1 to Metal4 and Via1 to Via3; slack 60 of 60, new paths +4.113/+0.354 ns, equiv, rtl, gatesim 26 of 26, DRC 3 of 3, LVS 27 of 27, own checks pass
   * - 019
     - b2789e2
     - release run for 1.3: ``make eco-signoff`` on a clean clone with an empty build folder; signoff/velvetleaf_eco.toml with [frozen] layers TopVia1, TopMetal1, TopVia2 and TopMetal2; the supply-wire check, the scratch markers measured in the final layout, the final GDS against run 018's; bench with triggers ignored during a pulse
     - SIGNOFF OPEN on the top_layer 'tool:' row alone; frozen 10 of 10 (0 cells added, removed, resized or moved, 24 nets rerouted); final DEF byte-identical and GDS equal on every layer to run 018's; 110,690 supply wires and vias unchanged; both scratch markers absent (0.280 and 0.275 um against 0.210); slack 60 of 60, equiv, rtl, gatesim 24 of 24, mutants 26 of 30, DRC 3 of 3, LVS 27 of 27, own checks and self-tests pass; 120 minutes
   * - 020
     - a0f8cb8 to 51a8371
     - where release 1.3's power goes (sign-off's instance table by part, playback and LMS pass), and six tree-stage trials on one placement: buffers sized to their load, spare flops off the register head, buf_1 chains
     - clock power 10.75 to 6.54 mW on the probe with release 1.3's activity; ordinary skew 0.202 ns at the tree stage (was 0.165); the review's fixes cost 0.6 mW and were taken
   * - 021
     - 51a8371
     - first whole ``make signoff`` of the power tree on a clean clone
     - SIGNOFF FAIL on antenna alone (a buf_8 repeater 420 um from envelope[2]'s A_BIST_CLK, ratio 416 against 200); playback 56.32 mW, core 24.94 mW; slack 60 of 60, clocks, DRC, LVS, gatesim and own checks pass
   * - 022
     - b151fd5
     - whole ``make signoff`` with buffers in front of the SRAM clock pins
     - SIGNOFF FAIL on clocks alone (150.06 ps at typical on one leaf routed round an SRAM); antenna passes; playback 56.37 mW, core 25.01 mW
   * - 023
     - b655a07
     - release run for 1.4: ``make signoff`` on a clean clone with an empty build folder; the ECO sizes up the driver of a register clock pin over 0.20 ns at slow
     - SIGNOFF OPEN on the top_layer 'tool:' row alone: core power in playback 25.01 mW (release 1.3: 29.03 mW, 13.9% less), LMS pass 54.97 mW (60.57 mW); clock slew 100.9 ps; slack 60 of 60 (setup +0.078 ns, hold +0.034 ns, shift hold +0.034 ns); antenna, DRC 3 of 3, LVS 27 of 27, gatesim 24 of 24, mutants 26 of 30, own checks pass; chains 1040 x 4 with capture_short
   * - 024
     - working tree after 25ab0af
     - release 1.4's RTL built at 10 ns (flow/constraints_100), capture aim 2.42 ns, output aim 1.05 ns; ``make gds`` and sign-off's timing groups at both grades (runs/024)
     - 100 MHz: capture -0.304 ns, samples -0.064 ns, the core met; 87.5 MHz: setup +0.196 ns, hold +0.039 ns
   * - 025
     - working tree before aa03403
     - the RTL for 10 ns and the capture registers on sg13g2_sdfbbp_1 (runs/024)
     - 100 MHz: capture -0.251 ns on the chain heads' SCD (-0.209 ns on D), samples -0.092 ns; 87.5 MHz: setup +0.249 ns; 34,464 cells at synthesis
   * - 026
     - working tree before aa03403, from run 025's placement at six threads
     - capture aim 2.47 ns (the trim kept buf_16), output hold buffers beside their registers (runs/024)
     - 100 MHz: capture -0.225 ns, envelope[3] reads -0.009 ns, outputs met; 87.5 MHz: setup +0.237 ns
   * - 027
     - working tree of d2b5a18
     - fe_clk tapped beside the trunk in the placement estimate, scan-input exception in the flow, capture aim 2.50 ns (runs/024)
     - 100 MHz: capture -0.149 ns alone, but capture registers at 3.564 ns over the 3.5 ns limit; 87.5 MHz: SCD paths -0.449 ns
   * - 028
     - cd1a690
     - release run for 1.5: ``make signoff NUM_CORES=8 SIGNOFF_CORES=7`` on a clean clone with an empty build folder; layout built for 100 MHz in 48 minutes (runs/028)
     - layout final; 100 MHz sign-off FAIL on crossings (false path on the chain heads' scan inputs), 87.5 MHz sign-off killed for memory after routing
   * - 029
     - 64778b2
     - sign-off of run 028's final database at both grades, ``make signoff-grade`` on a clean clone (runs/028)
     - 87.5 MHz: SIGNOFF OPEN on the routing 'tool:' row alone; 100 MHz: SIGNOFF OPEN on top_layer and the capture window's slack row (-0.223 ns, best period 10.223 ns)
   * - 030
     - df26c0d
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=7`` on a clean clone with an empty build folder, the grades side by side (runs/031)
     - layout equal to run 028's (DEF, netlist, every GDS layer); the 100 MHz sign-off killed for memory at 09:32 with nothing else running, the 87.5 MHz one stopped; ``make signoff`` then runs the grades in turn (7b1f0c7)
   * - 031
     - 7b1f0c7
     - release run for 1.5: ``make signoff NUM_CORES=8 SIGNOFF_CORES=14`` on a clean clone with an empty build folder, the grades one after the other (runs/031)
     - 87.5 MHz: SIGNOFF OPEN on the routing 'tool:' row alone; 100 MHz: SIGNOFF OPEN on top_layer and the capture window's slack row (-0.223 ns, best period 10.223 ns); layout equal to run 028's; 3 h 40 min
   * - 032
     - 138edca
     - the derivative's first flow, ``make DESIGN=velvetleaf_1k gds NUM_CORES=8`` (runs/032), stopped in the detailed route for run 033
     - outline 3,310 x 2,450 um frozen from its netlist (34,171 cells, 52.987%); tree estimate insertion 3.318 ns; global route without overflow
   * - 033
     - e551981
     - the derivative's release target, ``make signoff-1k NUM_CORES=8 SIGNOFF_CORES=14`` on a clean clone with an empty build folder (runs/033)
     - SIGNOFF FAIL on slack alone (capture_word[0] -0.628 ns at slow, a fanout buffer the ECO put behind capture_data[0]'s pad); routing OPEN on its 'tool:' row; every other check passes
   * - 034
     - e551981
     - the chip, ``make gds NUM_CORES=8`` on a clean clone with an empty build folder, beside run 033's flow (runs/033)
     - synthesized netlist, final DEF and netlist equal to release 1.5's (run 031); GDS 0 layers changed against runs/031-gds-layers.txt
   * - 035
     - e551981 and the ECO fix
     - the ECO, final and GDS again on run 033's routed database with the capture registers put back on their pads, then sign-off's parasitics, slack and clocks (runs/033)
     - slack 60 of 60 (setup +0.133 ns at slow, hold +0.033 ns at fast), clocks 21 of 21
   * - 036
     - e551981 and the ECO fix
     - the chip's ECO, final and GDS again on run 034's routed database with the same fix (runs/033)
     - 0 pins put back in every round; ECO database, final DEF and netlist equal release 1.5's; GDS 0 layers changed against runs/031-gds-layers.txt
   * - 037
     - ad984de
     - release run for 1.6: ``make signoff-1k NUM_CORES=8 SIGNOFF_CORES=14`` on a clean clone with an empty build folder (runs/037)
     - SIGNOFF OPEN velvetleaf_1k on the routing 'tool:' row alone; layout equal to run 035's (DEF, netlist, every GDS layer)
   * - 038
     - ad984de
     - the chip, ``make gds NUM_CORES=8`` on a clean clone with an empty build folder, beside run 037's flow (runs/037)
     - synthesized netlist, final DEF and netlist equal to release 1.5's; GDS 0 layers changed against runs/031-gds-layers.txt
   * - 039
     - f6c532f to 0803a3c
     - first trials of the functional ECO on run 038's and run 037's final databases (runs/039): patches by cone copy and by rectification, the scratch route with held wires, crossing nets, isolation buffers and marker cleanup
     - rectified patches of 903 (chip) and 640 (derivative) new cells route to 1 real marker after one cleanup round; setup misses up to -2.9 ns on the flow's extraction; no sign-off check run
   * - 040
     - 553ed1a, 22b6837 and 68b3931
     - release 1.7, the chip: ``make gds views NUM_CORES=8`` on a clean clone with an empty build folder, the ECO to views again at 22b6837 (three clock pins off a leaf that reached them round coefficient_ram1), then ``signoff run signoff/velvetleaf.toml --record`` with the own checks and both power windows at 68b3931, and a partial sign-off at 100 MHz (runs/040)
     - 87.5 MHz: SIGNOFF OPEN velvetleaf on the routing 'tool:' row alone (the first sign-off, killed by the OOM killer with make ci beside it, gave no verdict); 100 MHz: partial sign-offs, slack open on the capture window (-0.202 ns), everything else run passing
   * - 041
     - 553ed1a, 22b6837 and 68b3931
     - release 1.7, the derivative: ``make gds views DESIGN=velvetleaf_1k NUM_CORES=6`` beside run 040's flow, its ECO to views again at 22b6837 (unchanged), then ``signoff run signoff/velvetleaf_1k.toml --record`` with the own checks and both power windows at 68b3931 (runs/040)
     - SIGNOFF OPEN velvetleaf_1k on the routing 'tool:' row alone
   * - 042
     - cbb1a47, 6fc0da2 and 8d6bca4
     - the 100 MHz grade's full sign-off of release 1.7's chip layout (``signoff run signoff/velvetleaf_100.toml --record``, run 040's clone at cbb1a47) and its own checks; the own checks' self-tests; the bench's further LMS state cases (6fc0da2) and exact pass length (8d6bca4), with bench, coverage, mutants and gate-level bench again in all three configurations at 8d6bca4 (runs/042)
     - SIGNOFF OPEN velvetleaf_100 on the routing 'tool:' row and the capture window's slack (-0.202 ns), 26 passed; at 8d6bca4 bench 17 of 17, mutants 26 of 30 and control 18 of 20 in every configuration (17 of 20 at 10 ns with 68b3931's bench)
