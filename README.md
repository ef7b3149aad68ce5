# Velvetleaf-PTX

Velvetleaf-PTX is an eight-channel pulse synthesizer for MRI parallel transmit. It plays complex drive envelopes
from on-chip memory through an 8x8 complex decoupling matrix onto a 16-bit sample bus at 87.5 MHz, captures the
forward and reflected waves that the front end returns, and re-estimates the matrix between pulses with an LMS
pass. The chip is flat, in IHP SG13G2, with a 70-pad ring, ten SRAM macros and 34,085 standard cells at one MAC
lane after synthesis (release 1.2's netlist, which the layout keeps), 49,298 on the final layout with the clock
tree, repair, ties, antenna diodes and 101 groups of spare cells for metal-only changes. Release 1.3 uses nine of
those spares for one new status bit.

<img src="doc/images/routed.png" width="380" alt="Routed chip: SRAM columns at the sides, capture RAMs at both ends of the middle column">

The picture is the routed chip of release 1.3 before fill, drawn from run 018's GDS, which run 019's matches on every layer (Metal2 blue, Metal3 red, Metal4 green, Metal5
orange, TopMetal1 and TopMetal2 grey), made by `flow/scripts/routed_picture.py` from that run's GDS.

## Status

Release 1.3 comes from run 019 (runs/019-release-1.3.rst): `make eco-signoff NUM_CORES=8 SIGNOFF_CORES=8` on a
clean checkout of commit b2789e2 with an empty build folder, 120 minutes on eight threads. It adds one sticky status
bit, STATUS[23] capture_short, which an accepted trigger sets when it ends an armed capture of fewer than 128
samples, and which raises alarm (interface, section Register ring). The bit is a metal-only change on release 1.2's
layout: nine spare cells, nine new nets and two moved pins, with no cell added, removed, moved or resized, and only
Metal1 to Metal4 and Via1 to Via3 changed. The tool's verdict is
`SIGNOFF OPEN velvetleaf (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record`.
Only SIGNOFF PASS is signed off, so the chip is not signed off. What is open is routing's top_layer item alone, on
its 'tool:' row in tb/pending, as in every release: the item counts ports, and a padded chip's ports are its bond
pads, whose own 70 um TopMetal2 squares it flags on all 50 signal pads. The own check scripts/top_layer.tcl stands in
for it and passes (no signal or clock wire runs above Metal5). It was tried again in run 019 with the same result.

frozen passes all ten items. It keeps ports, pins, pin_order, outline, base_layers and clock_tree, and it finds no
change on TopVia1, TopMetal1, TopVia2 and TopMetal2, the layers that the change must leave. Its figures are
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 24. Every other check passes, and
so does every own check, the new supply-wire check among them. Run 018, the first build of the change, failed on
frozen, whose layer list named the layers that the change may alter, and on a bench of 13 runs. The layout is the
same: run 019's final DEF is byte for byte run 018's, and its final GDS matches runs/018-gds-layers.txt on every
layer. The figures below are run 019's unless a row says otherwise. Commit ff18c92 after the run gives the bench's
ignored-trigger test its final form (window edges and CAPTURE_COUNT messages). Its results on the RTL and on the
same netlists are in the table, and later commits change documents only.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 7fdd176 | 011 (clean checkout of 07cbed9) | SIGNOFF FAIL on clocks alone (alarm register's clock slew 156.0 ps) |
| 1.1 | 5ca01dd | 014 (clean checkout of 92887e3) | SIGNOFF FAIL on slack alone (shift hold -0.014 ns at fast); routing open on the 'tool:' row |
| 1.2 | bea715d, which adds runs/017-release-run.rst (later commits change documents) | 017 (clean checkout of b9d4a6d) | SIGNOFF OPEN on the routing 'tool:' row alone |
| 1.3 | b2789e2; runs/019-release-1.3.rst and the bench's final test (ff18c92) follow | 019 (`make eco-signoff` on a clean checkout of b2789e2) | SIGNOFF OPEN on the routing 'tool:' row alone |

Run 018 (`make eco-signoff` on ee54024, runs/018-metal-only-change.rst) built the same layout and ended in SIGNOFF
FAIL on frozen's layer items and on design's bench/runs.

### The change

| Spare cell | Function | New net and the RTL signal it carries |
|---|---|---|
| spare_019_nand2 | accept and armed | eco_short_end_n, ~(accept & armed) |
| spare_019_nor2 | and CAPTURE_COUNT below 128 | eco_short_end, u_capture.short_end |
| spare_018_nand2 | no write of 1 to bit 23 | eco_keep, ~(status_write & core_wdata[23]) |
| spare_097_aoi21 | set or hold | eco_capture_short_next_n |
| spare_018_nor2 | with the soft reset | eco_capture_short_next, u_registers.capture_short_next |
| spare_018_flop | the register, on core_clk, reset with its neighbours | eco_capture_short, u_registers.capture_short |
| spare_018_mux2 | alarm's next state OR capture_short_next | eco_alarm_next; the first buffer of alarm's chain moves onto it |
| spare_018_inv, spare_018_aoi21 | bit 23 of the STATUS read | eco_status23_other, eco_status23_n; the bit-23 merge gate's A_N moves onto it |

The edit list is flow/eco/capture_short.eco, with the existing nets it joins and why each carries its signal.
`make final gds EDITS=flow/eco/capture_short.eco` applies it to the base's final database and routes only the 24
nets it touches (the 9 new nets, the 2 nets that lost a pin, 8 nets that gained one and 5 tie nets), with every other
net held as it was. The new nets are 1.8 to 227.3 um long (runs/018 lists each). The own spare check reads the same
list and fails on a spare that left its ties without being listed. The spare table in the integration notes marks
the nine used cells, and 98 of the 101 groups are untouched.

Frozen's figures (run 019): cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24. The
masks whose shapes changed are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 (seven masks; the fill on Metal2
to Metal4 was redrawn around the new wires by the same GDS stage). Metal5, Via4, TopVia1, TopMetal1, TopVia2,
TopMetal2 and every layer below Metal1 are unchanged (scripts/gds_layers.py against the base). The touched nets are
routed on Metal2 to Metal4 so that Metal5 stays as it is, and the soft reset is taken from a buffer whose wires
stay below Metal5. The grid's own wiring on those layers is unchanged: all 110,690 VDD and VSS rails, straps and
vias on Metal1 to Metal5 are the same in the final DEF as in the base's (scripts/supply_wires.py).

The scratch route that makes the change ended with two Metal2 spacing markers between net1366 and held status clock
wires. The router sees each held wire half a width longer at both ends than it is drawn, so it reads 0.180 um where
the final layout has 0.280 and 0.275 um against the 0.210 um rule (runs/019 gives the boxes). The ECO stage now
measures every such marker in the final database and fails on one that the layout has.

<img src="doc/images/eco_change.png" width="380" alt="The change between the status registers and the capture counter: added shapes red, removed blue">

The close-up shows 540 x 300 um around spare groups 018, 019 and 097, with the shapes that the change added in red
and those it took away in blue on Metal1 to Metal4 and Via1 to Via3 (`flow/scripts/eco_picture.py` on run 018's
GDS and its base's).

The new register is not scanned, so the stuck-at faults that need it at a known value are not tested by the scan
patterns: both faults on eco_capture_short and on the two inputs it drives (spare_097_aoi21 A2, spare_018_aoi21 A1),
and on spare_018_aoi21 A2. Its own D, clock and reset pins are observed only through a second capture cycle. The
next-state logic ahead of it stays testable through alarm's register, which is scanned. This comes from reasoning on
the edit list; no fault simulation has been run.

### The base

Release 1.2's synthesized netlist is committed as a generated file (flow/base/release_1_2.v.gz, with its checksum;
scripts/base_netlist.sh rebuilds it from commit b9d4a6d), and `make gds BASE=1.2 BUILD=build/base` runs this
commit's layout stages on it. Runs 018 and 019 rebuilt the base from an empty folder on eight threads. Its final
database, DEF and netlist are byte for byte run 017's (sha256 1315be180518063e..., 5fb13874dd1067ac..., 5069f6891ca80e0c...),
and its GDS has the same checksum as run 017's on every one of the 57 layers with shapes (scripts/gds_layers.py
against runs/017-gds-layers.txt, recorded from run 017's build; run 018's own layers are in runs/018-gds-layers.txt, and each release records its layers from now on). A
first rebuild (commit e3e1921) gave the same. `make signoff BASE=1.2` rebuilds release 1.2's layout
too, but it was not run: its RTL-side checks would judge release 1.2's netlist against this commit's RTL and bench,
which have the new bit. Release 1.2's sign-off stands as run 017.

Closed: the change's function (bench on the RTL and on both netlists at gate level, ignored triggers included,
equiv and rtl), frozen, setup and hold in every mode at both corners, clocks, electrical, antenna, parasitics, DRC,
LVS, crossings, structure, power and IR, the base's identity with release 1.2, the layout's identity with run 018,
and every own check.

Open:

- routing top_layer ('tool:' row in tb/pending): the item counts ports, and a padded chip's ports are its bond pads,
  whose own 70 um TopMetal2 squares it flags on all 50 signal pads. It cannot serve a chip whose routing stops at
  Metal5. The own check scripts/top_layer.tcl stands in for it and passes: no signal or clock wire runs above Metal5.
  Tried again in runs 018 and 019 with the same result.
- clock estimates (own row in tb/pending): the tree stage's placement estimate reads the branches 0.10 to 0.27 ns
  early against sign-off's extraction, against about 0.05 ns asked (runs/012). Release 1.3 keeps release 1.2's tree.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Cycles per drive vector | at most 64 at one lane | 64 | 019, bench workload | met |
| Trigger latency, worst phase | at most 32 cycles | 20 | 019, bench workload and triggers | met |
| Bench runs | at most 12 (locked) | 12 | 019 | met |
| Bench, all runs | all pass | 17 of 17 items (run 019, and the bench of ff18c92) | 019; ff18c92 with `--only design,bench,coverage` | met |
| capture_short, bench | set below 128 samples, not at or past 128, not when disarmed, cleared by a write of 1 and a soft reset, alarm follows, event wins a same-cycle write, a trigger ignored during a pulse neither sets nor clears it | every case passes on the RTL and on the resynthesised and final netlists; the window edges of ff18c92 pass on the RTL and on the same netlists | 019, bench and gatesim; ff18c92 | met |
| Line and branch coverage | 90% | pass, 3 of 3 items (lines 97.5%, branches 94.1%) | 019 | met |
| Mutants caught, all modules | 26 of 30 | 26 of 30 (run 019, and ff18c92's bench) | 019 | met |
| Gate-level bench, synthesized and final netlist | all pass | 24 of 24 items (run 019); 24 of 24 with ff18c92's bench on run 018's netlists, byte-identical to run 019's | 019 | met |
| Equivalence, final netlist against the resynthesised RTL, and against the RTL | pass | equiv 6 of 6 (4,161 registers), rtl 6 of 6 | 019 | met |
| Metal-only change | no cell added, removed, moved or resized; only Metal1 to Metal5 and Via1 to Via4 | frozen 10 of 10: cells_added, cells_removed, cells_resized, cells_moved 0; nets_rerouted 24; TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged; masks Metal1 to Metal4 and Via1 to Via3 changed | 019, frozen and own GDS layer check | met |
| Base rebuilt from committed files equals release 1.2 | identical | final database, DEF and netlist byte-identical to run 017's; 0 of 57 GDS layers changed | 019 | met |
| Same edit list on the same base gives the same layout | identical | final DEF byte-identical to run 018's; 0 GDS layers changed against runs/018-gds-layers.txt | 019 | met |
| Supply wiring on the layers the change may alter | unchanged | 110,690 VDD and VSS wires and vias on Metal1 to Metal5 equal to the base's | 019, own check supply_wires | met |
| Scratch-route markers in the final layout | none | 2 markers, both absent: 0.280 and 0.275 um drawn against 0.210 um | 019, ECO stage (eco_markers.tcl) | met |
| Cells at synthesis | about 30,000 planned | 34,378 (4,161 flops, 18 clock gates) for the new RTL; the layout keeps release 1.2's 34,085 plus nine spares | 019 | see the specification |
| Die | frozen at RTL freeze | 3310 x 3130 um, 10,360,300 um2, core 2550 x 2362.5 um | 019 | met (goal 10,350,000 to 10,360,300 um2) |
| Utilization of the final core, spares in | 53% within 0.5 points | 53.26% | 019 | met |
| Spare cells | about 1.5 to 2% of the standard cells, groups of about eight, every register within about 250 um | 909 in 101 groups of nine, 1.84% of 49,298; 9 used, 98 groups untouched; every register and clock gate within 227 um of a group | 019, own check spares | met |
| New paths, every mode, sign-off's extraction | setup and hold met | setup +4.113 ns at slow, hold +0.354 ns at fast at the worst new net | 019, `make eco-paths` | met |
| Setup slack, func and bist, slow | 0 or better | +0.061 ns (capture_data[3] to capture_word[3]) | 019 | met |
| Hold slack, func and bist, fast | 0 or better | +0.048 ns | 019 | met |
| Hold slack, shift, fast | 0 or better | +0.030 ns | 019 | met |
| Slew, capacitance, fanout | none over | none (28 of 28 items) | 019 | met |
| Antenna ratio | at most 200 | no net over, no diode added by the change | 019 | met |
| Clock slew at the registers, typical | at most 150 ps | 61.5 ps | 019 | met |
| Clock insertion, slow, on sign-off's extraction | at most 3.5 ns (aim 3.35 ns) | 3.327 ns, latest capture_word (capture leaf) | 019, own clock report | met |
| fe_clk at its pad, slow | at most 1.1 ns | 0.724 ns | 019, own clock report | met |
| Capture registers, slow and fast | setup and hold met | setup +0.061 ns at slow, hold +0.779 ns at fast, leaf at 3.198 to 3.327 ns | 019, own clock report | met |
| Output registers, slow and fast | setup and hold met | setup +0.331 ns at slow, hold +0.295 ns at fast | 019 | met |
| Clock route widths, own check | double width | pass, unchanged | 019 | met |
| Detailed route | no violation | 0 violations (sign-off rule check) | 019 | met |
| Power, playback with capture (peak case of the requirements) |  | 60.4 mW | 019 |  |
| Power, LMS pass |  | 74.7 mW | 017, `--only power,ir -D power_test=lms` (not rerun) |  |
| IR drop at 1.25 times the power, own check | at most 2% | 0.356% in playback (VDD); 0.793% in the LMS pass (run 017) | 019 | met |
| EM at 1.25 times the currents, own check | at most the bar, 0.42 of each LEF DC limit | worst Metal1 rail 69.3% of the bar, so 29.1% of the LEF's limit, in playback; 68.9% of the bar in the LMS pass (run 017) | 019 | met |
| Scan shift through all four chains, final netlist | pass | pass, chains of 1040, 1040, 1040 and 1039 flops; 101 spare flops not scanned, capture_short among them | 019 | met |
| BIST finds a stuck cell in each SRAM, own check | every RAM | every RAM | 019 | met |
| DRC with seal ring and fill | no marker | pass, 3 of 3 items | 019 | met |
| LVS | pass | 27 of 27 items | 019 | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: routing's top_layer on its 'tool:' row alone | 019 | open |

The clock report, the IR and EM excerpts of the playback window and the change's own report (pins moved, routed nets
with lengths and vias, masks and new paths) are in doc/reports (run018_clocks.txt, run018_ir_em_playback.txt,
run018_metal_eco.txt), from run 018's build with the committed generators; run 019 gave the same figures on the
same layout. frozen's items, the supply-wire table, the markers and the GDS comparisons of run 019 are in
doc/reports/run019_metal_eco_checks.txt. The LMS
pass's excerpt and drop maps (run017_ir_em_pass.txt, doc/images) and the pinout (doc/pinout.rst) are run 017's:
the change moves no pin and touches no supply wire. The LMS pass draws more than playback, because both capture RAMs
and one or two envelope RAMs are read in every stream cycle. The branch-by-branch comparison of the tree stage's
estimates with sign-off's extraction is in runs/012.

The BIST defect check (scripts/bist_defects.py) puts a stuck cell into the SRAM model, which the sign-off bench must
not do, so it runs among the own checks and not in the bench, and its catches do not count towards the mutant bar.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the RTL's sign-off groups (`signoff run signoff/velvetleaf.toml --only lock,design,bench,coverage,mutants`)
and, beside them, from an empty build folder, synthesis, floorplan, macro placement, scan flop replacement, the
power grid and placement, the placed timing of each mode (which fails below its floor or on an unconstrained
endpoint), the early sign-off of the placed database, and the floorplan and scan check. It took 5.7 minutes on a clean clone of commit 532ecbe (placed setup -0.411 ns against the -0.57 ns floor). CI places the current RTL, not
release 1.2's base.

Single stages: `make synth`, `make floorplan`, `make macros`, `make scan`, `make grid`, `make place`, `make timing`,
`make early`, `make check-floorplan`, `make picture`, `make probe` (a global route of the placed database with its
slack and detours), then `make cts`, `make scan-hold`, `make route`, `make eco`, `make final`, `make gds`,
`make views` and `make routed-picture`. Each stage saves its database in build/velvetleaf and reruns only when the
content of its inputs changes. The ECO stage runs up to three rounds, each on sign-off's own extraction of its input
(`signoff run ... --only parasitics`), until one has nothing to repair; a round whose result has an open net, a
route violation or more antenna nets than its input hands on its input, and ECO_APPLY=0 passes the routed database
through. Placement puts in the spare cells after global placement (flow/scripts/spares.tcl), and
`make spare-table SPARE_RUN="run NNN"` writes the table of spare groups from the final database into the
integration notes (scripts/spare_table.tcl).

`make eco-signoff` is the sign-off of the metal-only release: from an empty build folder it builds release 1.2's
base with `make gds BASE=1.2 BUILD=build/base` (release 1.2's committed netlist through this commit's stages),
compares its GDS layers with runs/017-gds-layers.txt (scripts/gds_layers.py, which fails on any change), synthesises
the current RTL for the equivalence check, makes the final database with `EDITS=flow/eco/capture_short.eco` (the
edit list applied to the base's final database and only the touched nets routed, flow/scripts/eco_*.tcl), streams
it through the same GDS stage and checks that only Metal1 to Metal5 and Via1 to Via4 changed. The ECO stage measures
each marker of its scratch route again in the final database (scripts/eco_markers.tcl, which fails the stage on a
marker that the final layout has), and scripts/marker_gds.py measures the same boxes in the final GDS. The final
GDS must then match runs/018-gds-layers.txt on every layer (ECO_REFERENCE; the same edit list on the same base
gives the same layout). Then come every sign-off check of signoff/velvetleaf_eco.toml with
`-D frozen_start=build/base/final/6_final.odb --record`, the new paths (`make eco-paths`) and the own checks with
the edit list and the base's supply wiring (scripts/supply_wires.py: every VDD and VSS rail, strap and via on
Metal1 to Metal5 as in the base's final DEF). Run 019 took 120 minutes on eight threads (base 49, synthesis,
ECO stage, GDS and views 7, sign-off 59 with DRC the long pole, new paths and own checks 6). The next metal-only change
gets an edit list of its own (RELEASE_EDITS) and a reference of its own or none (ECO_REFERENCE=).
`flow/scripts/eco_picture.py` draws the close-up of the change.

There are two sign-off configurations, both named velvetleaf so that the locked limits apply to both.
signoff/velvetleaf.toml holds every setting and is what `make signoff` and `make ci` run. signoff/velvetleaf_eco.toml
includes it and adds only [frozen] and its base, and is what `make eco-signoff` runs. Its [frozen] keeps ports, pins,
pin_order, outline, base_layers and clock_tree, and lists TopVia1, TopMetal1, TopVia2 and TopMetal2 as the layers
that must stay as they were. A metal-only change on this chip leaves them, since they carry the power grid and no
signal. The grid's own wiring on Metal1 to Metal5 is the supply-wire check's.

`make signoff` rebuilds everything from a clean build folder to the GDS, runs every sign-off check
(`signoff run signoff/velvetleaf.toml --record`, modes func, shift and bist at the slow, typical and fast corners),
writes runs/signoff.csv, and then runs the own checks (`make own-checks`: scan shift through every chain, four-state
reset, BIST defects, utilization, the clock budget on sign-off's extraction, IR drop and EM from the sign-off grid
solve, the clock route widths, no wire above Metal5, and the spare groups). It is not part of CI. It is a full
rebuild, a new base rather than a metal-only change, so its configuration has no [frozen]. Run 017 took 114
minutes on eight threads (flow and views about 45, sign-off 66, own checks 4), partly beside other runs; run 015
took 105 minutes on eight. `make own-checks-selftest` runs each own check once on a broken input, which it must fail. With
CHECK_BASE_DEF set to the base's final DEF it also moves one Metal5 strap for the supply-wire check and lengthens
the held wires at the scratch route's markers. On run 019's build every one of them failed as it must, the spare
check also on an input moved off its tie without an edit-list line. `make views` writes the GDS, LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF for
each corner and the SDC of each mode to build/velvetleaf/final, and nothing that it writes is committed. The LMS
pass's power and IR drop are measured with `signoff run signoff/velvetleaf.toml --only power,ir -D power_test=lms
-D power_from=lms_pass_start_ns -D power_to=lms_pass_end_ns`.

Required tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (in $FLOW_HOME), Icarus Verilog, Verilator, KLayout with its Python module ($PYTHON_EXE),
Python 3, GNU make, and the IHP SG13G2 kit in $PDK_ROOT.

The chip is flat, so sign-off has one level and no flat-timing script is needed.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top module velvetleaf |
| tb/ | the self-checking top-level testbench, and tb/pending |
| model/ | the bit-exact reference model and the generator of tests/cases |
| tests/cases/ | expected data for the bench, generated by model/generate_cases.py |
| doc/ | specification, interface, integration notes and the design review table |
| flow/ | ORFS synthesis settings, constraints by mode, and the Tcl stages after synthesis |
| flow/base/ | release 1.2's synthesized netlist, generated by scripts/base_netlist.sh, with its checksum |
| flow/eco/ | edit lists of metal-only changes |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and its locked limits |
| runs/ | the table of runs and a record of each deciding run |
