# Velvetleaf-PTX

Velvetleaf-PTX is an eight-channel pulse synthesizer for MRI parallel transmit. It plays complex drive envelopes
from on-chip memory through an 8x8 complex decoupling matrix onto a 16-bit sample bus at 87.5 MHz, captures the
forward and reflected waves that the front end returns, and re-estimates the matrix between pulses with an LMS
pass. The chip is flat, in IHP SG13G2, with a 70-pad ring, ten SRAM macros and 34,085 standard cells at one MAC
lane after synthesis, 49,298 on the final layout with the clock tree, repair, ties, antenna diodes and 101 groups of
spare cells for metal-only changes.

<img src="doc/images/routed.png" width="380" alt="Routed chip: SRAM columns at the sides, capture RAMs at both ends of the middle column">

The picture is the routed chip of run 017 before fill (Metal2 blue, Metal3 red, Metal4 green, Metal5 orange,
TopMetal1 and TopMetal2 grey), made by `flow/scripts/routed_picture.py` from that run's GDS.

## Status

Release 1.2 comes from run 017 (runs/017-release-run.rst): `make signoff NUM_CORES=8 SIGNOFF_CORES=8` on a clean
checkout of commit b9d4a6d with an empty build folder. Against release 1.1 it adds 101 groups of spare cells for
metal-only changes (specification, spare cells; the table of groups is in the integration notes), the ECO's
shift-hold step, and tie nets split after the register moves. The RTL, the pinout and the outline are unchanged.
The tool's verdict is
`SIGNOFF OPEN velvetleaf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`.
Only SIGNOFF PASS is signed off, so the chip is not signed off: the one open item is the routing top_layer
'tool:' row (below), for which the own top-layer check stands in and passes. Every own check passes. The figures below are run
017's unless a row says otherwise. The commits after b9d4a6d change documents, the scan-shift self-test (a second
broken input) and the wording of the spare table's summary line, none of which the flow reads.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 7fdd176 | 011 (clean checkout of 07cbed9) | SIGNOFF FAIL on clocks alone (alarm register's clock slew 156.0 ps) |
| 1.1 | 5ca01dd | 014 (clean checkout of 92887e3) | SIGNOFF FAIL on slack alone (shift hold -0.014 ns at fast); routing open on the 'tool:' row |
| 1.2 | bea715d, which adds runs/017-release-run.rst (later commits change documents) | 017 (clean checkout of b9d4a6d) | SIGNOFF OPEN on the routing 'tool:' row alone |

The runs of this release, each `make signoff` on a clean checkout with an empty build folder:

- run 015, commit 6f6ef79, no spares: `SIGNOFF OPEN velvetleaf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`
  (shift hold +0.035 ns at fast with the ECO's shift-hold step).
- run 016, commit c35b51a, the first with spares: `SIGNOFF FAIL velvetleaf (not signed off): 26 passed; failed: antenna, slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record`.
  A tie net that placement had grouped before a capture read register moved 400 um stayed over the antenna rule,
  and the ECO threw away the round that mended shift hold because of it (runs/016). Commit b9d4a6d splits the ties
  after the moves and rejects a round only for adding antenna nets.
- run 017, commit b9d4a6d: the release.

Closed: setup and hold in every mode at both corners (shift hold too), clocks (slew, tree, port skew), the clock
budget on sign-off's extraction, electrical, antenna, parasitics, DRC, LVS, gatesim, bench, coverage, mutants (26 of
30), equivalence with the 31 clock gate copies and the spares, structure with no allow entry for the spares,
crossings, power and IR, and every own check (scan shift, four-state reset, BIST defects, utilization, clock budget,
IR drop, EM, clock route widths, top layer, spares).

The spare flops are not scanned: they are on no scan chain, their scan enable and scan input are tied low, and the
four chains keep their lengths (1040, 1040, 1040 and 1039 flops). A metal-only change that uses one leaves that
register out of scan test.

Open:

- routing top_layer ('tool:' row in tb/pending): the item counts ports, and a padded chip's ports are its bond pads,
  whose own 70 um TopMetal2 squares it flags on all 50 signal pads. It cannot serve a chip whose routing stops at
  Metal5. The own check scripts/top_layer.tcl stands in for it and passes: no signal or clock wire runs above Metal5.
  Tried again in runs 015, 016 and 017 with the same result.
- clock estimates (own row in tb/pending): the tree stage's placement estimate reads the branches 0.10 to 0.27 ns
  early against sign-off's extraction, against about 0.05 ns asked (runs/012; run 017's clock_compare reads the
  largest gap as 0.24 ns). The port leaves are aimed with offsets measured on sign-off's extraction, and the ECO's
  clock step corrects a leaf outside its window (one capture leaf in run 017).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Cycles per drive vector | at most 64 at one lane | 64 | 017, bench workload | met |
| Trigger latency, worst phase | at most 32 cycles | 20 | 017, bench workload and triggers | met |
| Bench, twelve runs | all pass | 17 of 17 items | 017 | met |
| Line and branch coverage | 90% | pass, 3 of 3 items | 017 | met |
| Mutants caught, all modules | 26 of 30 | 26 of 30 | 017 | met |
| Gate-level bench, synthesized and final netlist | all pass | pass, 24 of 24 items, spares in | 017 | met |
| Cells at synthesis | about 30,000 planned | 34,085 (4,160 flops, 18 clock gates) | 017 | see the specification |
| Die | frozen at RTL freeze | 3310 x 3130 um, 10,360,300 um2, core 2550 x 2362.5 um | 017 | met (goal 10,350,000 to 10,360,300 um2) |
| Utilization of the final core, spares in | 53% within 0.5 points | 53.26% (run 015 without spares: 52.89%) | 017 | met |
| Spare cells | about 1.5 to 2% of the standard cells, groups of about eight, every register within about 250 um | 909 in 101 groups of nine, 1.84% of 49,298; every register and clock gate within 227 um of a group | 017, own check spares | met |
| Setup slack, func and bist, slow | 0 or better | +0.061 ns (capture_data[3] to capture_word[3]) | 017 | met |
| Hold slack, func and bist, fast | 0 or better | +0.048 ns | 017 | met |
| Hold slack, shift, fast | 0 or better | +0.030 ns (run 014: -0.014 ns) | 017 | met |
| Slew, capacitance, fanout | none over | none (28 of 28 items) | 017 | met |
| Antenna ratio | at most 200 | no net over | 017 | met |
| Clock slew at the registers, typical | at most 150 ps | 61.5 ps | 017 | met |
| Clock insertion, slow, on sign-off's extraction | at most 3.5 ns (aim 3.35 ns) | 3.327 ns, latest capture_word (capture leaf); ordinary registers 2.534 to 2.912 ns | 017 | met |
| fe_clk at its pad, slow | at most 1.1 ns | 0.724 ns | 017 | met |
| Capture registers, slow and fast | setup and hold met, latest within the limit | setup +0.061 ns at slow, hold +0.779 ns at fast | 017 | met |
| Output registers, slow and fast | setup and hold met | setup +0.331 ns at slow, hold +0.295 ns at fast | 017 | met |
| Skew among ordinary registers, slow | target 0.12 ns between branch means | 0.378 ns over all ordinary registers (run 014: 0.284 ns) | 017, clock_compare | stated |
| Clock route widths, own check | double width | pass | 017 | met |
| Global route | no overflow | 0 overflow | 017 | met |
| Detailed route | no violation | 0 violations | 017 | met |
| Power, playback with capture (peak case of the requirements) | | 60.4 mW (clock network 10.7 mW; run 015 without spares: 58.5 and 9.2 mW) | 017 | |
| Power, LMS pass | | 74.7 mW | 017, `--only power,ir -D power_test=lms` | |
| IR drop at 1.25 times the power, own check | at most 2% | 0.356% in playback, 0.793% in the LMS pass (VDD) | 017 | met |
| EM at 1.25 times the currents, own check | under 0.42 of each DC limit | worst wire 69.3% in playback, 68.9% in the LMS pass | 017 | met |
| Scan shift through all four chains, final netlist | pass | pass, chains of 1040, 1040, 1040 and 1039 flops; 101 spare flops not scanned | 017 | met |
| BIST finds a stuck cell in each SRAM, own check | every RAM | every RAM | 017 | met |
| DRC with seal ring and fill | no marker | pass, 3 of 3 items, spares in | 017 | met |
| LVS | pass | 27 of 27 items, spares in | 017 | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 groups pass, routing open on the 'tool:' row | 017 | open |

The clock report, the IR and EM excerpts of both windows are in doc/reports (run017_clocks.txt,
run017_ir_em_playback.txt and run017_ir_em_pass.txt), with the LMS pass's drop maps in doc/images, and the pinout
of all 70 pads is doc/pinout.rst, all from run 017's build with the committed generators. The LMS pass draws more
than playback, because both capture RAMs and one or two envelope RAMs are read in every stream cycle, so IR drop and
EM are judged at both windows. The branch-by-branch comparison of the tree stage's estimates with sign-off's
extraction is in runs/012.

The BIST defect check (scripts/bist_defects.py) puts a stuck cell into the SRAM model, which the sign-off bench must
not do, so it runs among the own checks and not in the bench, and its catches do not count towards the mutant bar.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the RTL's sign-off groups (`signoff run signoff/velvetleaf.toml --only lock,design,bench,coverage,mutants`)
and, beside them, from an empty build folder, synthesis, floorplan, macro placement, scan flop replacement, the
power grid and placement, the placed timing of each mode (which fails below its floor or on an unconstrained
endpoint), the early sign-off of the placed database, and the floorplan and scan check. It took 6.1 minutes on
a clean clone of commit d936512 (placed setup -0.41 ns against the -0.57 ns floor, placed utilization 51.3% with the
spares).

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

`make signoff` rebuilds everything from a clean build folder to the GDS, runs every sign-off check
(`signoff run signoff/velvetleaf.toml --record`, modes func, shift and bist at the slow, typical and fast corners),
writes runs/signoff.csv, and then runs the own checks (`make own-checks`: scan shift through every chain, four-state
reset, BIST defects, utilization, the clock budget on sign-off's extraction, IR drop and EM from the sign-off grid
solve, the clock route widths, no wire above Metal5, and the spare groups). It is not part of CI. Run 017 took 114
minutes on eight threads (flow and views about 45, sign-off 66, own checks 4), partly beside other runs; run 015
took 105 minutes on eight. `make own-checks-selftest` runs each own check once on a broken input, which it must fail; on run 017's build every
one of them failed as it must. `make views` writes the GDS, LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF for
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
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and its locked limits |
| runs/ | the table of runs and a record of each deciding run |
