# Velvetleaf-PTX

Velvetleaf-PTX is an eight-channel pulse synthesizer for MRI parallel transmit. It plays complex drive envelopes
from on-chip memory through an 8x8 complex decoupling matrix onto a 16-bit sample bus at 87.5 MHz, captures the
forward and reflected waves that the front end returns, and re-estimates the matrix between pulses with an LMS
pass. A trigger holdoff guard keeps a minimum interval between pulses. The chip is flat, in IHP SG13G2, with a
70-pad ring, ten SRAM macros and 34,853 standard cells at one MAC lane after synthesis (buffers left out),
49,988 on the final layout with the clock tree, repair, ties, antenna diodes and 101 groups of spare cells for
metal-only changes. The layout is built for a 100 MHz speed grade and judged by sign-off at 87.5 MHz and at 100 MHz.

Velvetleaf-PTX-1K is its short-pulse derivative, built from the same sources with four 1024x64 envelope RAMs in
place of the 2048x64 (a pulse window of up to 1024 vectors) on a smaller outline, 3,310 x 2,450 um against
3,310 x 3,130 um. Its top cell is velvetleaf_1k, and it is signed off at 87.5 MHz.

<img src="doc/images/routed.png" width="380" alt="Routed chip: SRAM columns at the sides, capture RAMs at both ends of the middle column">

The picture is the routed chip of release 1.7 before fill (Metal2 blue, Metal3 red, Metal4 green, Metal5 orange,
TopMetal1 and TopMetal2 grey), made by `flow/scripts/routed_picture.py` from run 040's GDS.

## Release 1.7, the hand-off

Release 1.7 is a new layout of the chip and of the derivative, built from the RTL with the trigger holdoff
(interface, section Trigger holdoff) and with the repairs of the LMS update state: a BIST run clears pending
updates only when its mask holds a coefficient RAM, the writes that cancel a pass cancel it from the acceptance that
arms it, and the swap rule's bound takes REPEAT at that acceptance. The BIST mask's crossing into core_clk is bounded
to one core cycle, and `make views` writes the SDC of every mode for every signed-off grade (design review C56 to
C60). Both layouts come from one clean clone with an empty build folder (runs/040-release-1.7.rst): the flows ran
at commit 553ed1a, the ECO, final, GDS and views stages were redone at 22b6837, whose ECO moves three register
clock pins off a leaf that reached them round an SRAM, and the sign-offs at 87.5 MHz ran at 68b3931, which adds
the bench's new cases alone. The 100 MHz grade's full sign-off ran on the same layout at cbb1a47, whose changes
since 68b3931 are documents and records (run 042). The bench gained more cases and an exact check of the pass
length at 6fc0da2 and 8d6bca4, and the function checks (bench, coverage, mutants, gate-level bench) ran again at
8d6bca4 in all three configurations on the same layouts (runs/042-release-1.7-100mhz.rst). The same-cycle sweep
came at 870900c, where `.ci/run` and the bench and gate-level bench of each configuration ran again. The figures
below are those runs'. At this commit every stage's input hash equals the one of runs 040 and 041 (no flow input
has changed since 68b3931), so `make signoff NUM_CORES=8` builds the chip's layout again and `make signoff-1k
NUM_CORES=6` the derivative's, on the runs' thread counts.

| | Chip at 87.5 MHz | Chip at 100 MHz | Velvetleaf-PTX-1K at 87.5 MHz |
|---|---|---|---|
| Layout | run 040, top velvetleaf | the same layout | run 041, top velvetleaf_1k |
| Sign-off configuration | signoff/velvetleaf.toml | signoff/velvetleaf_100.toml | signoff/velvetleaf_1k.toml |
| Verdict | `SIGNOFF OPEN velvetleaf (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record` | `SIGNOFF OPEN velvetleaf_100 (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record` (run 042) | `SIGNOFF OPEN velvetleaf_1k (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record` |
| Open | routing's top_layer item, on its 'tool:' row | top_layer ('tool:' row); the capture window's setup at slow, -0.202 ns | routing's top_layer item, on its 'tool:' row |
| Rebuilt by | `make signoff NUM_CORES=8 SIGNOFF_CORES=14` | the same target | `make signoff-1k NUM_CORES=6 SIGNOFF_CORES=14` |
| Views | `make views` (Building and testing) | the same views, SDC of the grade in views/sdc/velvetleaf_100_*.sdc | `make views DESIGN=velvetleaf_1k` |

Only SIGNOFF PASS is signed off, so neither layout is signed off. What is open at 87.5 MHz, for both layouts, is routing's top_layer item alone (below), and lock reads not applicable in the runs' clone and passes in the project's checkout. The 100 MHz grade's full sign-off (run 042) is open on its capture window as well as on that row.

### Targets

Each figure is on sign-off's extraction of the release's final database, at slow for setup and at fast for hold
unless its row says otherwise, from run 040 (the chip at 87.5 MHz), run 042 (the same layout's full sign-off at
100 MHz, whose LMS-pass power is run 040's) and run 041 (the derivative); own-check figures name their check. The
bench row gives the function checks again at 8d6bca4, whose bench has more cases (runs/042). Releases 1.5 and 1.6 are the layouts that release 1.7 replaces (runs 031 and 037).

| Target | Specification | Chip, 87.5 MHz | Chip, 100 MHz (run 042) | Velvetleaf-PTX-1K | Releases 1.5 / 1.6 at 87.5 MHz | State |
|---|---|---|---|---|---|---|
| Setup, func and bist, slow, typical, fast | 0 or better | +0.255, +1.578, +2.184 ns | -0.202, +1.103, +1.700 ns (capture window at slow) | +0.183, +1.537, +2.162 ns | +0.238 / +0.133 ns at slow | met at 87.5 MHz and for the derivative, open at 100 MHz |
| Hold, func and bist, fast | 0 or better | +0.042 ns | +0.042 ns | +0.060 ns | +0.060 / +0.033 ns | met |
| Shift at 20 MHz, setup at slow and hold at fast | 0 or better | +4.243 ns, +0.041 ns | +2.815 ns, +0.041 ns | +4.620 ns, +0.037 ns | +4.520 / +4.572 ns, +0.060 / +0.033 ns | met |
| Capture window, setup at slow and hold at fast (own clock report) | met | +0.255 ns, +0.665 ns (3.362 to 3.462 ns) | -0.202 ns, +0.665 ns (3.362 to 3.462 ns) | +0.183 ns, +0.692 ns (3.376 to 3.449 ns) | +0.238 / +0.144 ns, +0.663 / +0.703 ns | met at 87.5 MHz, open at 100 MHz |
| Output window, setup at slow and hold at fast (own clock report) | met | +0.610 ns, +0.221 ns | +0.110 ns, +0.221 ns | +0.462 ns, +0.269 ns | +0.585 / +0.303 ns, +0.234 / +0.247 ns | met |
| Clock insertion, slow (own clock report) | at most 3.5 ns | 3.462 ns | 3.462 ns | 3.449 ns | 3.459 / 3.427 ns | met |
| fe_clk at its pad, slow (own clock report) | at most 1.1 ns | 0.721 ns | 0.721 ns | 0.697 ns | 0.720 / 0.697 ns | met |
| Clock slew at the registers, typical (sign-off's clocks) | at most 150 ps | 127.4 ps | clocks 21 of 21 | 138.6 ps | 95.8 / 123.4 ps | met |
| Core power in playback (power_mw less pad_power_mw, typical) | at most 26.13 mW at 87.5 MHz | 25.28 mW | 28.85 mW (release 1.5: 28.43) | 24.69 mW | 24.87 / 24.59 mW | met at 87.5 MHz |
| Core power in the LMS pass | at most 60.57 mW at 87.5 MHz | 55.35 mW | 63.21 mW (release 1.5: 62.64) | 51.17 mW | 54.74 / 51.06 mW | met at 87.5 MHz |
| IR drop at 1.25 times, playback and LMS pass (own check) | at most 2% | 0.325%, 0.748% | 0.371%, 0.854% | 0.291%, 0.643% | 0.328%, 0.756% / 0.326%, 0.695% | met |
| EM at 1.25 times, playback and LMS pass, of the bar (own check) | under 0.42 of each LEF DC limit | 43.2%, 66.0% | 49.4%, 75.5% | 46.9%, 82.9% | 46.0%, 68.7% / 60.0%, 89.5% | met |
| Scan chains through scan shift, final netlist (own check) | four balanced, pass | 1059, 1059, 1059, 1058 | same netlist | 1055, 1055, 1055, 1055 | 1045, 1044, 1044, 1044 / 1041, 1041, 1040, 1040 | met |
| Utilization of the final core, spares in (own check) | 53% within 0.5 points | 53.00% | same layout | 52.62% | 52.85% / 52.53% | met |
| Spare cells (own check) | 1.5 to 2%, every register within about 250 um | 909 in 101 groups, 1.82% of 49,988, within 226 um | same layout | 765 in 85 groups, 1.56% of 49,123, within 239 um | 1.84%, 224 um / 1.57%, 239 um | met |
| Cells at synthesis (buffers left out), registers | about 30,000 planned | 34,853, 4,236 | same netlist | 34,844, 4,221 | 34,464, 4,178 / 34,169, 4,163 | reported |
| Bench (all runs), line and branch coverage, mutants, at 8d6bca4 | all pass, 90%, 26 of 30 | 17 of 17, 97.6% lines and 94.5% branches, 26 of 30 (control 18 of 20) | 17 of 17 at 10.000 ns, 97.6% and 94.5%, 26 of 30 (control 18 of 20; 17 of 20 with 68b3931's bench) | 17 of 17, 97.6% lines and 94.5% branches, 26 of 30 (control 18 of 20) | 17 of 17, pass, 26 of 30 | met |
| Trigger latency, cycles a vector | at most 32, 64 | 20, 64 | 20, 64 | 20, 64 | 20, 64 | met |
| Gate-level bench, equiv, rtl, LVS, DRC with density, antenna, electrical | pass | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, LVS 27 of 27, DRC 3 of 3, antenna, electrical 28 of 28 | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, LVS 27 of 27, DRC 3 of 3, antenna, electrical 28 of 28 | gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, LVS 27 of 27, DRC 3 of 3, antenna, electrical 28 of 28 | pass | met |
| Full sign-off | SIGNOFF PASS | OPEN on the 'tool:' row alone | OPEN on the 'tool:' row and the capture window's slack | OPEN on the 'tool:' row alone | OPEN on the 'tool:' row alone | open |

### Open

- routing's top_layer item ('tool:' rows in tb/pending for velvetleaf, velvetleaf_100 and velvetleaf_1k): the item
  counts ports, and a padded chip's ports are its bond pads, whose own 70 um TopMetal2 squares it flags on all 50
  signal pads. It cannot serve a chip whose routing stops at Metal5. The own check scripts/top_layer.tcl stands in
  for it and passes (no signal or clock wire above Metal5). Tried again in runs 040, 041 and 042 with the same result.
- the 100 MHz grade: its capture window misses setup at slow by 0.202 ns (capture_data[13] to capture_word[13], 17
  endpoints in func and bist; release 1.5 missed by 0.223 ns), and every other path meets 10 ns. Its best period is
  about 10.2 ns; zero slack asks the capture registers clocked later than the 3.5 ns insertion limit allows (runs/024
  has the attempts). Its full sign-off of release 1.7's layout (run 042) is open on that row and on the 'tool:' row,
  and every other check passes. At 10 ns one control mutant (99, an LMS update step that waits for slot 15)
  survived the bench of 68b3931, which the 87.5 MHz bench had caught; from 8d6bca4 the bench checks the pass length
  that the specification fixes, and the pass_end run catches it at every configuration (runs/042).
- lock reads not applicable in runs 040, 041 and 042, whose clone had no lock folder beside it; `signoff run ... --only
  lock` in the project's checkout passes 2 of 2, and `make ci` runs it.
- the bench has no case for BIST masks other than 0x080, 0x010, 0x00B and 0x300, and it sweeps the same-cycle rule
  with one cancelling write (LOOP_CORR) against a waiting pass only. The writes that cancel an armed pass are each
  tested once (runs/040 and runs/042). The pass lengths at two and three lanes are checked but never run. The
  review run ends at 14.4 ms of simulated time, against the bench's 20 ms watchdog.
- the bench's runs took 43.3 s in all in run 040's sign-off, beside other jobs, over the 40 s that sign-off advises
  for gatesim and mutants; 24.9 s at 8d6bca4 with nothing else running (run 042), and 28.0 to 30.5 s at 870900c in
  `.ci/run`, beside its flow.
- clock estimates (own row in tb/pending): the tree stage's placement estimate reads the branches early against
  sign-off's extraction (runs/012, runs/031-clock-compare.txt); not measured again on release 1.7.
- the derivative's Metal1 followpin above capture_ram1 (design review C55) was not measured again; run 041's EM
  figure is in the table.

### Releases

| Release | Commit | Run | Rebuilt by | Verdict |
|---|---|---|---|---|
| 1.0 | 7fdd176 | 011 (clean checkout of 07cbed9) | `make signoff` at 07cbed9 | SIGNOFF FAIL on clocks alone (alarm register's clock slew 156.0 ps) |
| 1.1 | 5ca01dd | 014 (clean checkout of 92887e3) | `make signoff` at 92887e3 | SIGNOFF FAIL on slack alone (shift hold -0.014 ns at fast); routing open on the 'tool:' row |
| 1.2 | bea715d (records after b9d4a6d) | 017 (clean checkout of b9d4a6d) | `make signoff` at b9d4a6d; its layout alone by `make eco-base BASE_COMMIT=b9d4a6d`, which matched runs/017-gds-layers.txt on every layer | SIGNOFF OPEN on the routing 'tool:' row alone |
| 1.3 | b2789e2 (records and the bench's final test follow) | 019 (`make eco-signoff` on a clean checkout of b2789e2) | `make eco-signoff` at b2789e2, which rebuilds release 1.2's base from the netlist committed there | SIGNOFF OPEN on the routing 'tool:' row alone |
| 1.4 | b655a07 | 023 (clean checkout of b655a07) | `make signoff` at b655a07 | SIGNOFF OPEN on the routing 'tool:' row alone |
| 1.5 | 7b1f0c7 | 031 (clean checkout of 7b1f0c7; layout first built in run 028 at cd1a690) | `make signoff` at 7b1f0c7 | 87.5 MHz: SIGNOFF OPEN on the routing 'tool:' row alone; 100 MHz: OPEN on top_layer and on the capture window's slack row (best period 10.223 ns) |
| 1.6 (Velvetleaf-PTX-1K) | ad984de | 037 (clean checkout of ad984de) | `make signoff-1k` at ad984de; the chip at the same commit by `make gds` (run 038, equal to release 1.5) | SIGNOFF OPEN velvetleaf_1k on the routing 'tool:' row alone |
| 1.7 (both layouts) | 68b3931 | 040 (the chip) and 041 (the derivative), one clean clone: flows at 553ed1a, ECO to views at 22b6837, sign-offs at 68b3931; 042, the 100 MHz grade's full sign-off at cbb1a47 on the same layout | `make signoff NUM_CORES=8` and `make signoff-1k NUM_CORES=6` at 68b3931 | 87.5 MHz: SIGNOFF OPEN velvetleaf on the routing 'tool:' row alone; 100 MHz: SIGNOFF OPEN velvetleaf_100 on the 'tool:' row and the capture window (-0.202 ns); Velvetleaf-PTX-1K: SIGNOFF OPEN velvetleaf_1k on the routing 'tool:' row alone |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the RTL's sign-off groups (`signoff run signoff/velvetleaf.toml --only lock,design,bench,coverage,mutants`,
then `signoff run signoff/velvetleaf_100.toml --only lock,design,bench` for the 100 MHz grade and
`signoff run signoff/velvetleaf_1k.toml --only lock,design,bench` for the derivative) and, beside them,
from an empty build folder, synthesis, floorplan, macro placement, scan flop replacement, the power grid and
placement at 10 ns, the placed timing of each mode (which fails below its floor, 5% of the period, or on an
unconstrained endpoint), the early sign-off of the placed database, and the floorplan and scan check. `.ci/run` passed in 20.2 minutes on a clean clone of commit 870900c, with HOME empty and alone on the machine
(placed setup -0.234 ns against the -0.50 ns floor, the capture window in the placement
estimate; bench 17 of 17 at each of the three configurations, coverage 97.6% and 94.5%, mutants 26 of 30 and
control 18 of 20). The commits after it change documents and records only.

Every target builds the chip unless `DESIGN=velvetleaf_1k` selects the derivative, whose settings (top module,
design file, macros, outline, constraints and grades) are in flow/designs/velvetleaf_1k.mk, as the chip's are in
flow/designs/velvetleaf.mk; its build folder is build/velvetleaf_1k. `make signoff-1k` is the derivative's whole
run: `make signoff DESIGN=velvetleaf_1k`, from an empty build folder to its GDS and views, then every check of
signoff/velvetleaf_1k.toml with `--record`, the own checks and both power windows.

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

Two kinds of late change made on a released layout have their stages in the tree, outside `make ci` and the
release targets. Release 1.7 is a full build and uses neither.

- A metal-only change on spare cells: `make eco-base BASE_COMMIT=<release commit> BASE_LAYERS=runs/NNN-gds-layers.txt
  ECO_BASE=build/base` rebuilds a release from its own commit and fails unless its GDS equals the release's recorded
  layers, and `make eco-signoff RELEASE_EDITS=<edit list> METAL_CONFIG=<configuration>` applies the edit list,
  routes only the touched nets, checks that only Metal1 to Metal5 and Via1 to Via4 changed and runs the change's
  sign-off with [frozen] (flow/scripts/eco_*.tcl, scripts/eco_markers.tcl, scripts/marker_gds.py,
  scripts/supply_wires.py). Release 1.3 was made so, and it runs at commit b2789e2, where its configuration and its
  base's netlist are.
- A functional ECO from changed RTL: `make patch` derives a patch from the resynthesised RTL
  (flow/scripts/eco_patch.py), `make gds PATCH=flow/eco/DESIGN.patch` applies it to a rebuilt base with every base
  cell held (eco_logic.tcl, eco_route.tcl, eco_reroute.tcl, eco_logic_repair.tcl), and `make eco-config`,
  `make eco-release` and `make eco-release-1k` write its [frozen] configurations and run its release. It runs at
  commit ab02040, whose RTL has the trigger holdoff alone; its trials on release 1.5's and 1.6's layouts are runs/039,
  where the new paths still missed setup by about 1 ns after repair, so no configuration or release was made from it.

There are three sign-off configurations of full builds. signoff/velvetleaf_1k.toml, named velvetleaf_1k after its
own locked limits, is the derivative's: the chip's 87.5 MHz settings with its design file (design_1k.json), its
envelope macro and its build folder. signoff/velvetleaf.toml holds every setting of the 87.5 MHz grade and is what
`make signoff` and `make ci` run. signoff/velvetleaf_100.toml, named velvetleaf_100 after its own locked limits, is
the 100 MHz grade: the same settings with its design file (design_100.json, whose core_clk period of 10.0 ns the
bench runs at) and the constraints of flow/constraints_100, which set core_period to 10.0 ns and source the 87.5 MHz
files; in func and bist it also reads flow/constraints_100/scan_inputs.tcl (specification, Release 1.5). The flow
builds the layout with the 100 MHz constraints (the Makefile's FLOW_CONSTRAINTS).

`make signoff` rebuilds everything from a clean build folder to the GDS and signs the one layout off at 87.5 MHz,
then at 100 MHz (`make signoff-grade GRADE=`, then `GRADE=_100`). Each runs every sign-off check (`signoff run signoff/velvetleaf.toml
--record` or `signoff/velvetleaf_100.toml`, modes func, shift and bist at the slow, typical and fast corners,
into build/velvetleaf/signoff or signoff_100), and then the own checks (`make own-checks`: scan shift through every chain, four-state
reset, BIST defects, utilization, the clock budget on sign-off's extraction against the grade's constraints, IR drop
and EM from the sign-off grid solve, the clock route widths, no wire above Metal5, the spare groups, and
scan_enable_held, the proof behind the 100 MHz grade's scan-input exception), the power breakdown of the playback
window (`make power-breakdown`) and the LMS pass (`make power-lms`: `signoff run ... --only power,ir -D
power_test=lms -D power_from=lms_pass_start_ns -D power_to=lms_pass_end_ns` into build/velvetleaf/signoff_lms, its
IR and EM own checks and its breakdown), each with the grade's suffix. It is not part of CI. It is a full rebuild, a new base rather than a
metal-only change, so its configuration has no [frozen]. Run 031 built the layout in 48 minutes. Each sign-off holds about 15 GB, and its DRC, simulator and compiler jobs add to it: two side by side went past the machine's 47 GB (run 030's 100 MHz sign-off was killed for memory so, with nothing else running), and so did one sign-off with `make ci` beside it (run 040), so the grades run one after the other at SIGNOFF_CORES = 14 jobs each, as run 023's sign-off ran alone. `make own-checks-selftest` runs each
own check once on a broken input, which it must fail; with CHECK_BASE_DEF set to a base's final DEF it also moves one
Metal5 strap for the supply-wire check and lengthens the held wires at a scratch route's markers. `make views`
writes the hand-off views to build/DESIGN/final (nothing that it writes is committed):

| View | Files |
|---|---|
| GDS, filled and unfilled | 6_final.gds, gds/DESIGN_unfilled.gds |
| Netlist, DEF, database | 6_final.v, 6_final.def, 6_final.odb |
| Parasitics, one file a corner | spef/slow_1p08V_125C.spef, typ_1p20V_25C.spef, fast_1p32V_m40C.spef |
| Abstract and pinout | views/DESIGN.lef, views/pinout.csv |
| Timing models, slow, typical and fast | views/DESIGN_slow.lib, _typ.lib, _fast.lib, func mode at the grade the layout is built for (the chip at 100 MHz, the derivative at 87.5 MHz) |
| SDC of every mode for every signed-off grade | views/sdc/velvetleaf_func.sdc, _shift.sdc, _bist.sdc (87.5 MHz), views/sdc/velvetleaf_100_func.sdc, _shift.sdc, _bist.sdc (100 MHz), views/sdc/velvetleaf_1k_func.sdc, _shift.sdc, _bist.sdc (the derivative), each written from the mode's files in the grade's sign-off configuration |
| The flow's own SDC | 6_final.sdc, func mode at the grade the layout is built for |

The Liberty views are written once a corner, with the func mode of the grade the layout is built for, and not for
each grade and mode as the SDC files are.

`scripts/power_probe.tcl` judges a placed or tree-stage database before a whole run: power at the typical corner on
the placement estimate with a sign-off run's activity (PROBE_DB, PROBE_SIGNOFF, PROBE_REPORT), with new clock-tree
cells given their branch's activity. Its figure compares two databases on one activity and is not sign-off's.

Required tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (in $FLOW_HOME), Icarus Verilog, Verilator, KLayout with its Python module ($PYTHON_EXE),
Python 3, GNU make, and the IHP SG13G2 kit in $PDK_ROOT.

The chip is flat, so sign-off has one level and no flat-timing script is needed.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top module velvetleaf (velvetleaf_1k with the derivative's defines) |
| tb/ | the self-checking top-level testbench, and tb/pending |
| model/ | the bit-exact reference model and the generator of tests/cases and tests/cases_1k |
| tests/cases/, tests/cases_1k/ | expected data for the bench at depth 2048 and 1024, generated by model/generate_cases.py |
| doc/ | specification, interface, integration notes and the design review table |
| flow/designs/ | each design's settings: top, design file, macros, outline, constraints, grades |
| flow/ | ORFS synthesis settings, constraints by mode (flow/constraints at 87.5 MHz, flow/constraints_100 at 100 MHz), and the Tcl stages after synthesis |
| flow/eco/ | edit lists of metal-only changes |
| scripts/ | the project's own checks, and reports such as the path classes at 10 ns and the power breakdown |
| signoff/ | the sign-off configuration and its locked limits |
| runs/ | the table of runs and a record of each deciding run |
