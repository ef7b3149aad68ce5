# Velvetleaf-PTX

Velvetleaf-PTX is an eight-channel pulse synthesizer for MRI parallel transmit. It plays complex drive envelopes
from on-chip memory through an 8x8 complex decoupling matrix onto a 16-bit sample bus at 87.5 MHz, captures the
forward and reflected waves that the front end returns, and re-estimates the matrix between pulses with an LMS
pass. The chip is flat, in IHP SG13G2, with a 70-pad ring, ten SRAM macros and 34,087 standard cells at one MAC
lane.

<img src="doc/images/routed.png" width="380" alt="Routed chip: SRAM columns at the sides, capture RAMs at both ends of the middle column">

The picture is the routed chip of run 014 before fill (Metal2 blue, Metal3 red, Metal4 green, Metal5 orange,
TopMetal1 and TopMetal2 grey), made by `flow/scripts/routed_picture.py` from that run's GDS.

## Status

Release 1.1 comes from run 014 (runs/014-release-run.rst): `make signoff NUM_CORES=8 SIGNOFF_CORES=8` on a clean
checkout of commit 92887e3 with an empty build folder. Against release 1.0 the clock tree is built by hand and
fe_clk stands at the north end of the east side (the specification's I/O and clock budgets), with the RTL and the
outline unchanged. The tool's verdict is
`SIGNOFF FAIL velvetleaf (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record`.
The failing item is hold in shift mode at the fast corner, -0.014 ns on two paths into the boundary scan
(u_core.sample_data[7] to u_boundary_scan.shift_stage[12]). Commit cf9e601 adds a shift-hold step to the ECO stage.
On a copy of run 014's routed database its rounds, the final stage and
`signoff run --only parasitics,slack,electrical,clocks,routing,antenna,equiv` gave slack 60 of 60 (shift hold
+0.035 ns at fast) with routing open on top_layer alone, and `--only drc,lvs` on its GDS passed LVS 27 of 27; its DRC had not
finished after 80 minutes when this was written and is not judged. No whole run was made after cf9e601, so the chip is
not signed off, and the figures below are run 014's unless a row says otherwise.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 7fdd176 | 011 (clean checkout of 07cbed9) | SIGNOFF FAIL on clocks alone (alarm register's clock slew 156.0 ps) |
| 1.1 | the commit that adds runs/014-release-run.rst | 014 (clean checkout of 92887e3) | SIGNOFF FAIL on slack alone (shift hold -0.014 ns at fast); routing open on the 'tool:' row |

Closed: setup and functional hold at both corners, clocks (slew, tree, port skew), the clock budget on sign-off's
extraction, electrical, antenna, parasitics, DRC, LVS, gatesim, bench, coverage, mutants (26 of 30), equivalence
with the 31 clock gate copies, crossings, power and IR, and every own check (scan shift, four-state reset, BIST
defects, utilization, clock budget, IR drop, EM, clock route widths, top layer).
Open:

- slack, shift hold at fast: -0.014 ns in run 014; the shift-hold ECO of cf9e601 passes it on that run's database,
  but not in a whole run.
- routing top_layer ('tool:' row in tb/pending): the item counts ports, and a padded chip's ports are its bond pads,
  whose own 70 um TopMetal2 squares it flags on all 50 signal pads. It cannot serve a chip whose routing stops at
  Metal5. The own check scripts/top_layer.tcl stands in for it and passes: no signal or clock wire runs above Metal5.
- clock estimates (own row in tb/pending): the tree stage's placement estimate reads the branches 0.10 to 0.27 ns
  early against sign-off's extraction, against about 0.05 ns asked. The port leaves are aimed with offsets measured
  on sign-off's extraction, and the ECO's clock step corrects a leaf outside its window (runs/012).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Cycles per drive vector | at most 64 at one lane | 64 | 014, bench workload | met |
| Trigger latency, worst phase | at most 32 cycles | 20 | 014, bench workload and triggers | met |
| Bench, twelve runs | all pass | 17 of 17 items | 014 | met |
| Line and branch coverage | 90% | pass, 3 of 3 items | 014 | met |
| Mutants caught, all modules | 26 of 30 | 26 of 30 | 014 | met |
| Gate-level bench, synthesized and final netlist | all pass | pass, 24 of 24 items | 014 | met |
| Cells at synthesis | about 30,000 planned | 34,085 (4,160 flops, 18 clock gates) | 014 | see the specification |
| Die | frozen at RTL freeze | 3310 x 3130 um, 10,360,300 um2, core 2550 x 2362.5 um | 014 | met (goal 10,350,000 to 10,360,300 um2) |
| Utilization of the final core | 53% within 0.5 points | 52.89% | 014 | met |
| Setup slack, func and bist, slow | 0 or better | +0.093 ns (capture_data[13] to capture_word[13]) | 014 | met |
| Hold slack, func and bist, fast | 0 or better | +0.052 ns | 014 | met |
| Hold slack, shift, fast | 0 or better | -0.014 ns (2 endpoints); +0.035 ns after the shift-hold ECO | 014; ECO of cf9e601 on its routed database | open |
| Slew, capacitance, fanout | none over | none (28 of 28 items) | 014 | met |
| Antenna ratio | at most 200 | no net over | 014 | met |
| Clock slew at the registers, typical | at most 150 ps | 94.8 ps | 014 | met |
| Clock insertion, slow, on sign-off's extraction | at most 3.5 ns (aim 3.35 ns) | 3.329 ns, latest capture_word (capture leaf); ordinary registers 2.630 to 2.914 ns | 014 | met |
| fe_clk at its pad, slow | at most 1.1 ns | 0.722 ns (run 011: 1.040 ns) | 014 | met |
| Capture registers, slow and fast | setup and hold met, latest within the limit | setup +0.093 ns at slow, hold +0.755 ns at fast | 014 | met |
| Output registers, slow and fast | setup and hold met | setup +0.323 ns at slow, hold +0.297 ns at fast | 014 | met |
| Skew among ordinary registers, slow | target 0.12 ns between branch means | 0.284 ns over all ordinary registers | 014, clock_compare | stated |
| Clock route widths, own check | double width | pass, five pin-access stubs widened | 014 | met |
| Global route | no overflow | 0 overflow | 014 | met |
| Detailed route | no violation | 0 violations | 014 | met |
| Power, playback with capture (peak case of the requirements) | | 58.5 mW (clock network 9.2 mW) | 014 | |
| Power, LMS pass | | 72.8 mW | 014, `--only power,ir -D power_test=lms` | |
| IR drop at 1.25 times the power, own check | at most 2% | 0.344% in playback, 0.786% in the LMS pass (VDD) | 014 | met |
| EM at 1.25 times the currents, own check | under 0.42 of each DC limit | worst wire 57.0% in playback, 70.3% in the LMS pass | 014 | met |
| Scan shift through all four chains, final netlist | pass | pass, chains of 1040, 1040, 1040 and 1039 flops | 014 | met |
| BIST finds a stuck cell in each SRAM, own check | every RAM | every RAM | 014 | met |
| DRC with seal ring and fill | no marker | pass, 3 of 3 items | 014 | met |
| LVS | pass | 27 of 27 items | 014 | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 groups pass, slack fails, routing open | 014 | open |

The clock report, the IR and EM excerpts of both windows are in doc/reports (run014_clocks.txt,
run014_ir_em_playback.txt and run014_ir_em_pass.txt), with the LMS pass's drop maps in doc/images, and the pinout
of all 70 pads is doc/pinout.rst. The LMS pass draws more than playback, because both capture RAMs and one or two
envelope RAMs are read in every stream cycle, so IR drop and EM are judged at both windows. The branch-by-branch
comparison of the tree stage's estimates with sign-off's extraction is in runs/012.

The BIST defect check (scripts/bist_defects.py) puts a stuck cell into the SRAM model, which the sign-off bench must
not do, so it runs among the own checks and not in the bench, and its catches do not count towards the mutant bar.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the RTL's sign-off groups (`signoff run signoff/velvetleaf.toml --only lock,design,bench,coverage,mutants`)
and, beside them, from an empty build folder, synthesis, floorplan, macro placement, scan flop replacement, the
power grid and placement, the placed timing of each mode (which fails below its floor or on an unconstrained
endpoint), the early sign-off of the placed database, and the floorplan and scan check. It took 6.1 minutes on
commit 5ca01dd (placed setup -0.411 ns against the -0.57 ns floor).

Single stages: `make synth`, `make floorplan`, `make macros`, `make scan`, `make grid`, `make place`, `make timing`,
`make early`, `make check-floorplan`, `make picture`, `make probe` (a global route of the placed database with its
slack and detours), then `make cts`, `make scan-hold`, `make route`, `make eco`, `make final`, `make gds`,
`make views` and `make routed-picture`. Each stage saves its database in build/velvetleaf and reruns only when the
content of its inputs changes. The ECO stage runs up to three rounds, each on sign-off's own extraction of its input
(`signoff run ... --only parasitics`), until one has nothing to repair; a round whose result has an open net, a
route violation or an antenna net hands on its input, and ECO_APPLY=0 passes the routed database through.

`make signoff` rebuilds everything from a clean build folder to the GDS, runs every sign-off check
(`signoff run signoff/velvetleaf.toml --record`, modes func, shift and bist at the slow, typical and fast corners),
writes runs/signoff.csv, and then runs the own checks (`make own-checks`: scan shift through every chain, four-state
reset, BIST defects, utilization, the clock budget on sign-off's extraction, IR drop and EM from the sign-off grid
solve, the clock route widths, and no wire above Metal5). It is not part of CI. Run 014 took 120 minutes on eight
threads (flow and views about 50, sign-off 71, own checks 7), with another run's sign-off beside it; the clean-checkout
repeat of release 1.0 took 116 minutes on eight. `make views` writes the GDS, LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF for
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
