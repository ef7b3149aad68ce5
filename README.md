# Velvetleaf-PTX

Velvetleaf-PTX is an eight-channel pulse synthesizer for MRI parallel transmit. It plays complex drive envelopes
from on-chip memory through an 8x8 complex decoupling matrix onto a 16-bit sample bus at 87.5 MHz, captures the
forward and reflected waves that the front end returns, and re-estimates the matrix between pulses with an LMS
pass. The chip is flat, in IHP SG13G2, with a 70-pad ring, ten SRAM macros and 34,464 standard cells at one MAC
lane after synthesis (buffers left out), 49,416 on the final layout with the clock tree, repair, ties, antenna
diodes and 101 groups of spare cells for metal-only changes. Release 1.5 builds the layout for a 100 MHz speed
grade and signs it off at both grades; the 100 MHz grade misses its capture window by 0.22 ns.

Velvetleaf-PTX-1K is its short-pulse derivative, built from the same sources with four 1024x64 envelope RAMs in
place of the 2048x64 (a pulse window of up to 1024 vectors) on a smaller outline, 3,310 x 2,450 um against
3,310 x 3,130 um. Its top cell is velvetleaf_1k. Release 1.6 adds it, signed off at 87.5 MHz with the chip's cause alone open (see below).

<img src="doc/images/routed.png" width="380" alt="Routed chip: SRAM columns at the sides, capture RAMs at both ends of the middle column">

The picture is the routed chip of release 1.5 before fill (Metal2 blue, Metal3 red, Metal4 green, Metal5 orange,
TopMetal1 and TopMetal2 grey), made by `flow/scripts/routed_picture.py` from run 031's GDS.

## Status

Release 1.5 is one layout, built for 100 MHz from synthesis on and signed off at 87.5 MHz and at 100 MHz by one
whole run (runs/031-release-1.5.rst): run 031, `make signoff NUM_CORES=8 SIGNOFF_CORES=14` on a clean checkout of
commit 7b1f0c7 with an empty build folder, 3 hours 40 minutes in all (flow 48 minutes, then each grade's sign-off, own checks
and LMS pass in turn). Its layout is run 028's, to the checksum of the final DEF and netlist and on every GDS layer.
Its verdict lines:

- 87.5 MHz: `SIGNOFF OPEN velvetleaf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`
- 100 MHz: `SIGNOFF OPEN velvetleaf_100 (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record`

Only SIGNOFF PASS is signed off, so the chip is not signed off. At 87.5 MHz what is open is routing's top_layer item
alone, on its 'tool:' row in tb/pending, as in every release since 1.2: the item counts ports, and a padded chip's
ports are its bond pads, whose own 70 um TopMetal2 squares it flags on all 50 signal pads. The own check
scripts/top_layer.tcl stands in for it and passes (no signal or clock wire runs above Metal5). It was tried again
in runs 028, 029 and 031 with the same result.

The 100 MHz grade is not closed. Every path of the core, the SRAMs, BIST, the sample and north outputs, the ring
and the TAP meets 10 ns, and hold is met in every mode, but the capture window misses setup at slow by 0.223 ns
(capture_data[13] to capture_word[13], 17 endpoints in func and bist). Its best period is 10.223 ns, 97.8 MHz. Zero
slack asks the capture registers clocked about 3.53 ns after the core_clk pin, past the 3.5 ns insertion limit,
and the rest of the window (the board's 6.5 ns, 4.38 ns in the fe_clk pad into 10 pF, 0.80 ns in the input pad,
the port drive, OCV and uncertainty) is fixed. Four builds at 10 ns (runs/024) moved it from -0.421 ns on release
1.4's layout to -0.304, -0.209 and -0.149 ns: the layout built at 10 ns with the capture leaf later, capture
registers on sg13g2_sdfbbp_1 (0.08 ns less setup) and the scan inputs' setup given a second cycle where scan enable
is held at 0, and the leaf pushed to a buf_8 head, which broke the insertion limit (3.564 ns). The release keeps
the buf_16 head (latest capture pin 3.459 ns). The grade's rows in tb/pending say so.

| Release | Commit | Run | Rebuilt by | Verdict |
|---|---|---|---|---|
| 1.0 | 7fdd176 | 011 (clean checkout of 07cbed9) | `make signoff` at 07cbed9 | SIGNOFF FAIL on clocks alone (alarm register's clock slew 156.0 ps) |
| 1.1 | 5ca01dd | 014 (clean checkout of 92887e3) | `make signoff` at 92887e3 | SIGNOFF FAIL on slack alone (shift hold -0.014 ns at fast); routing open on the 'tool:' row |
| 1.2 | bea715d (records after b9d4a6d) | 017 (clean checkout of b9d4a6d) | `make signoff` at b9d4a6d; its layout alone by `make eco-base BASE_COMMIT=b9d4a6d`, which matched runs/017-gds-layers.txt on every layer | SIGNOFF OPEN on the routing 'tool:' row alone |
| 1.3 | b2789e2 (records and the bench's final test follow) | 019 (`make eco-signoff` on a clean checkout of b2789e2) | `make eco-signoff` at b2789e2, which rebuilds release 1.2's base from the netlist committed there | SIGNOFF OPEN on the routing 'tool:' row alone |
| 1.4 | b655a07 | 023 (clean checkout of b655a07) | `make signoff` at b655a07 | SIGNOFF OPEN on the routing 'tool:' row alone |
| 1.5 | 7b1f0c7 | 031 (clean checkout of 7b1f0c7; layout first built in run 028 at cd1a690) | `make signoff` at 7b1f0c7 | 87.5 MHz: SIGNOFF OPEN on the routing 'tool:' row alone; 100 MHz: OPEN on top_layer and on the capture window's slack row (best period 10.223 ns) |
| 1.6 (Velvetleaf-PTX-1K) | ad984de | 037 (clean checkout of ad984de) | `make signoff-1k` at ad984de; the chip at the same commit by `make gds` (run 038, equal to release 1.5) | SIGNOFF OPEN velvetleaf_1k on the routing 'tool:' row alone |

### Release 1.7, in progress

Release 1.7 adds a trigger holdoff guard (HOLDOFF, HOLDOFF_LEFT and STATUS[24] trigger_holdoff; interface, section
Trigger holdoff), to be built into both released layouts as a functional ECO that holds every base cell. The RTL,
the interface and the specification, the model and the bench have the guard from commit f6c532f on. The released
layouts are still release 1.5's and 1.6's, rebuilt by `make eco-base BASE_COMMIT=ad984de` (the chip against
runs/031-gds-layers.txt, the derivative with `DESIGN=velvetleaf_1k` against runs/037-gds-layers.txt). A full `make
signoff` at this commit builds a new layout from the new RTL, which is not a released one and has not been run.

What stands at this commit:

- Function, on the RTL with the guard (RTL groups of sign-off, in a scratch folder at the bench's commit 38955bd):
  bench 17 of 17 at both envelope depths and at exactly 10.000 ns for the 100 MHz grade, coverage 97.629% lines
  and 94.473% branches, mutants 26 of 30 with control 18 of 20 at both depths; `make ci` passed on clean clones
  of d17b26e and 06b2a95 in 16.6 and 16.5 minutes.
- The ECO stage (flow/scripts/eco_patch.py, eco_logic.tcl, eco_route.tcl, eco_reroute.tcl, eco_logic_repair.tcl;
  `make gds PATCH=flow/eco/DESIGN.patch`; release targets `make eco-release` and `make eco-release-1k`) and its
  sign-off configurations, generated by flow/scripts/eco_config.py once the patches are final. Its trials on both
  bases are runs/039. The rectified patches (chip 903 new cells and 499 removed, derivative 638 and 302) route
  clean in the final layout after one cleanup round, but on sign-off's extraction the new paths miss setup by
  -1.621 ns on the chip at 10 ns and -2.419 ns on the derivative at 11.428 ns before repair, and the repair rounds
  have not yet run through. No release target and no sign-off check of the ECO has run, so release 1.7 has no
  verdict, and the issue's targets for it are not measured.

Every figure below is run 031's unless a row says otherwise; each equals run 029's on run 028's database. Later
commits make the sources and the stages build the derivative as well. The chip rebuilt from them is release 1.5's:
at commit e551981 (run 034) its synthesized netlist, final DEF and final netlist have release 1.5's checksums and
its GDS equals runs/031-gds-layers.txt on every layer, and so does its ECO with the fix of commit 63c8391 (run 036).
From 63c8391 the own clock report reads each grade's sign-off constraints, and at 100 MHz it reads the capture
window at -0.223 ns, as sign-off does.

### Targets

| Target | Specification | Release 1.4 (run 023) | Release 1.5 at 87.5 MHz | Release 1.5 at 100 MHz | State |
|---|---|---|---|---|---|
| Setup slack, func and bist, slow | 0 or better | +0.078 ns | +0.238 ns | -0.223 ns (capture window; best period 10.223 ns) | met at 87.5 MHz, open at 100 MHz |
| Hold slack, func and bist, fast | 0 or better | +0.034 ns | +0.060 ns | +0.060 ns | met |
| Hold slack, shift, fast (20 MHz) | 0 or better | +0.034 ns | +0.060 ns | +0.060 ns | met |
| Setup slack, shift, slow | 0 or better | +7.093 ns (release 1.3) | +4.520 ns | +3.092 ns | met |
| Capture registers, setup at slow and hold at fast (own clock report) | met | +0.078 ns, +0.776 ns | +0.238 ns, +0.663 ns (3.340 to 3.459 ns) | -0.262 ns in run 031 on an SCD pin, without sign-off's multicycle path; -0.223 ns, as sign-off, on run 031's extraction with the constraints of 63c8391; +0.663 ns | met at 87.5 MHz, open at 100 MHz |
| Output registers, setup at slow and hold at fast (own clock report) | met | +0.358 ns, +0.297 ns | +0.585 ns, +0.234 ns (2.010 to 2.635 ns) | +0.086 ns, +0.234 ns (2.010 to 2.635 ns) | met |
| Clock insertion, slow, on sign-off's extraction | at most 3.5 ns (aim 3.35 ns) | 3.292 ns | 3.459 ns (capture leaf) | 3.459 ns | met |
| fe_clk at its pad, slow | at most 1.1 ns | 0.722 ns | 0.720 ns | 0.720 ns | met |
| Clock slew at the registers, typical | at most 150 ps | 100.9 ps | 95.8 ps | 95.8 ps | met |
| Core power in playback (power_mw less pad_power_mw, func, typical) | at most 26.13 mW at 87.5 MHz | 25.01 mW | 24.87 mW | 28.43 mW | met at 87.5 MHz |
| Core power in the LMS pass | at most 60.57 mW at 87.5 MHz | 54.97 mW | 54.74 mW | 62.64 mW | met |
| Power in playback, pads in |  | 56.37 mW | 56.23 mW | 64.34 mW |  |
| Clock network in playback (the check's clock part) |  | 6.55 mW | 6.49 mW | 7.41 mW |  |
| IR drop at 1.25 times the power, own check | at most 2% | 0.325% playback, 0.761% LMS pass | 0.328% playback, 0.756% LMS pass | 0.375% playback, 0.865% LMS pass | met |
| EM at 1.25 times the currents, own check | under 0.42 of each LEF DC limit | 46.1% of the bar in playback, 69.2% in the LMS pass | 46.0% of the bar in playback, 68.7% in the LMS pass | 52.7% of the bar in playback, 78.7% in the LMS pass | met |
| Cycles per drive vector | at most 64 at one lane | 64 | 64 | 64 (bench at 9.98 ns) | met |
| Trigger latency, worst phase | at most 32 cycles | 20 | 20 | 20 | met |
| Bench, all runs (bench held as released) | all pass | 17 of 17 | 17 of 17 items | 17 of 17 at 9.98 ns | met |
| Line and branch coverage | 90% | 3 of 3 items | 3 of 3 items (97.6% lines, 94.3% branches) | 3 of 3 items (97.6% lines, 94.3% branches) | met |
| Mutants caught, all modules | 26 of 30 | 26 of 30 | 26 of 30 (86.7%), control 17 of 20 (85%) | 26 of 30 (86.7%), control 18 of 20 (90%) | met |
| Gate-level bench, synthesized and final netlist | all pass | 24 of 24 | 24 of 24 items | 24 of 24 items | met |
| Equivalence and rtl | pass | equiv 6 of 6, rtl 6 of 6 | equiv 6 of 6 items, rtl 6 of 6 items | equiv 6 of 6, rtl 6 of 6 | met |
| Cells at synthesis | about 30,000 planned | 34,378 | 34,464 (4,178 flops, 18 clock gates) | same netlist | see the specification |
| Die | frozen at RTL freeze | 3310 x 3130 um | 3310 x 3130 um, core 2549.76 x 2362.5 um | same | met |
| Utilization of the final core, spares in | 53% within 0.5 points | 52.95% | 52.85% | same | met |
| Spare cells | about 1.5 to 2%, every register within about 250 um | 1.83% of 49,796, within 227 um | 909 in 101 groups, 1.84% of 49,416, within 224 um | same | met |
| Scan shift through all four chains, final netlist | pass | 1040 x 4 | 1045, 1044, 1044, 1044 | same | met |
| Slew, capacitance, fanout, antenna, DRC, LVS | none over, clean | pass | electrical 28 of 28 items, antenna, DRC 3 of 3 items, LVS 27 of 27 items | electrical 28 of 28, antenna, DRC, LVS pass | met |
| Full sign-off | SIGNOFF PASS | OPEN on the top_layer 'tool:' row alone | SIGNOFF OPEN on the routing 'tool:' row alone | OPEN: top_layer and the capture window | open |

Closed at 87.5 MHz: every limit of release 1.4 is held on the 100 MHz layout: the function (bench, coverage,
mutants, gate-level bench on both netlists, equiv, rtl), setup and hold in every mode at both corners, clocks,
electrical, antenna, parasitics, DRC, LVS, crossings, structure, power and IR, and every own check, with core power
in playback and in the LMS pass inside the power job's bounds.

Open:

- routing top_layer ('tool:' rows in tb/pending, both grades): the item counts ports, and a padded chip's ports are
  its bond pads, whose own 70 um TopMetal2 squares it flags on all 50 signal pads. It cannot serve a chip whose
  routing stops at Metal5. The own check scripts/top_layer.tcl stands in for it and passes.
- the 100 MHz grade's capture window (tb/pending velvetleaf_100:slack, and the own clock report at 100 MHz): -0.223
  ns at slow, best period 10.223 ns, after the attempts above.
- the released layouts' bench reached its ring and capture_short phase cases only through drift between core_clk
  and its 50 ns ring clock, so the 100 MHz grade ran at 9.98 ns. From commit 38955bd the bench places the ring
  clock's edges itself and runs that grade at exactly 10.000 ns, and its ignored triggers rise at several phases of
  both clocks; both hold for the RTL with the guard, not for the released layouts' netlists, which were not run
  again.
- clock estimates (own row in tb/pending): the tree stage's placement estimate reads the branches early against
  sign-off's extraction, against about 0.05 ns asked (runs/012). On run 031's final database the 45 gate and
  read-gate branches read 0.05 to 0.21 ns early on their means and the ordinary registers 0.318 ns early at their
  latest pin, the largest gap; the test clock muxes read 0.04 and 0.11 ns late (flow/scripts/clock_compare.tcl,
  runs/031-clock-compare.txt). Release 1.4's tree read 0.05 to 0.23 ns early (largest gap 0.265 ns).

### Velvetleaf-PTX-1K, release 1.6

The derivative is the chip with the envelope depth ``ENV_DEPTH`` set to 1024 in its design file (design_1k.json),
built by the same stages with its own settings (flow/designs/velvetleaf_1k.mk) and signed off at 87.5 MHz by
signoff/velvetleaf_1k.toml. The host-visible differences (ENV_START and ENV_LENGTH widths, the window's wrap at
1024, the unmapped 0x6000 to 0x7FFF, the 1024-row BIST sweep) are in the interface document, section
Velvetleaf-PTX-1K; its plan, outline and clock plan in the specification, section Velvetleaf-PTX-1K; its pinout
in doc/pinout_1k.rst.

<img src="doc/images/routed_1k.png" width="300" alt="Routed derivative: the chip's three columns on a core 673 um shorter">

The picture is the derivative's routed layout before fill, made by `flow/scripts/routed_picture.py` from run 035's
GDS, whose layers run 037's GDS equals.

Release 1.6 is one whole run of the derivative's release target (runs/037-release-1.6.rst): run 037, `make
signoff-1k NUM_CORES=8 SIGNOFF_CORES=14` on a clean checkout of commit ad984de with an empty build folder. Its
verdict:

- `SIGNOFF OPEN velvetleaf_1k (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`

Only SIGNOFF PASS is signed off, so the derivative is not signed off. What is open is routing's top_layer item
alone, on its 'tool:' row in tb/pending, the chip's cause: the 50 signal pads' own TopMetal2 squares. The own check
top_layer passes. Run 038, the chip's `make gds` on a clean checkout of the same commit, gave release 1.5's
synthesized netlist (c06ea240), final DEF and netlist, and its GDS equals runs/031-gds-layers.txt on every layer,
so the chip stays as released. The first whole run of the target (run 033) had failed on one capture path behind a
buffer that the ECO put in front of capture_data[0]'s pad; commit 63c8391 mends it (runs/033).

| Target | Specification | Release 1.5 at 87.5 MHz (run 031) | Release 1.6, Velvetleaf-PTX-1K (run 037) | State |
|---|---|---|---|---|
| Die area | at most 8,500,000 um2 (goal) | 10,360,300 um2 | 8,109,500 um2 (3,310 x 2,450 um) | met |
| Utilization, spares in | 53% within 0.5 points | 52.85% | 52.53% | met |
| Setup, func and bist, slow, typical, fast | 0 or better | +0.238 ns at slow | +0.133, +1.518, +2.153 ns | met |
| Hold, func and bist, slow, typical, fast | 0 or better | +0.060 ns at fast | +0.185, +0.111, +0.033 ns | met |
| Shift at 20 MHz, setup at slow and hold at fast | 0 or better | +4.520 ns, +0.060 ns | +4.572 ns, +0.033 ns | met |
| Capture window, setup at slow and hold at fast (own clock report) | met | +0.238 ns, +0.663 ns | +0.144 ns, +0.703 ns (3.374 to 3.427 ns) | met |
| Output window | met | +0.585 ns, +0.234 ns | +0.303 ns, +0.247 ns | met |
| Clock insertion, slow | at most 3.5 ns | 3.459 ns | 3.427 ns | met |
| fe_clk at its pad, slow | at most 1.1 ns | 0.720 ns | 0.697 ns | met |
| Clock slew, typical | at most 150 ps | 95.8 ps | 123.4 ps | met |
| Core power in playback | beside release 1.5 | 24.87 mW | 24.59 mW | measured |
| Core power in the LMS pass | beside release 1.5 | 54.74 mW | 51.06 mW | measured |
| IR drop at 1.25 times, playback and LMS pass | at most 2% | 0.328%, 0.756% | 0.326%, 0.695% | met |
| EM at 1.25 times, playback and LMS pass | under 0.42 of the LEF limit | 46.0%, 68.7% of the bar | 60.0%, 89.5% of the bar | met |
| Scan chains, final netlist | four balanced, pass | 1045, 1044, 1044, 1044 | 1041, 1041, 1040, 1040 | met |
| Spare cells | 1.5 to 2%, within about 250 um | 1.84%, 224 um | 1.57%, 239 um | met |
| Cells at synthesis | against the chip's | 34,464 | 34,169 (4,163 registers) | reported |
| Bench, coverage, mutants | all pass, 90%, 26 of 30 | 17 of 17, pass, 26 of 30 | 17 of 17, 97.6% lines and 94.3% branches, 26 of 30, control 17 of 20 | met |
| Trigger latency, cycles a vector | at most 32, 64 | 20, 64 | 20, 64 | met |
| Electrical, antenna, DRC, LVS, gatesim, equiv | clean | pass | pass (LVS 27 of 27, gatesim 24 of 24, DRC 3 of 3) | met |
| Full sign-off | SIGNOFF PASS | OPEN on the 'tool:' row | OPEN on the 'tool:' row alone | open |

Open for the derivative: the top_layer 'tool:' row (tb/pending velvetleaf_1k:routing:top_layer). Its EM figure in
the LMS pass, 89.5% of the bar on a Metal1 followpin above capture_ram1, is the highest of any release, and its
utilization stands 0.03 points above the window's floor.

### Release 1.4's power breakdown

scripts/power_breakdown.py sums the sign-off power check's own instance table by part and walks the clock network
back from every clock pin (runs/020 for release 1.3, runs/023-release-1.4.rst for release 1.4; reports in doc/reports).

| Part, playback (mW) | Release 1.3 (run 019) | Release 1.4 (run 023) |
|---|---|---|
| Total | 60.394 | 56.372 |
| Pads | 31.361 | 31.362 |
| Core | 29.033 | 25.010 |
| Clock | 10.685 | 6.551 |
| Sequential | 8.187 | 8.137 |
| Combinational | 5.613 | 5.772 |
| Macro | 4.549 | 4.549 |
| Internal, switching, leakage | 26.755, 33.621, 0.018 | 23.079, 33.276, 0.017 |
| Core in the LMS pass | 60.571 (total 74.676) | 54.970 (total 69.076) |

| Clock network in playback, by part | Release 1.3: cells, mW | Release 1.4: cells, mW, cell kinds |
|---|---|---|
| Tree leaves, ungated | 156, 2.825 | 151, 1.576 (123 buf_4, 24 buf_8, 4 buf_16) |
| Tree upper levels, ungated | 36, 1.557 | 30, 1.112 (15 buf_16, 13 buf_8, 2 buf_4) |
| Register group buffers | 35, 0.744 | 31, 0.424 (14 buf_8, 14 buf_4, 3 buf_16) |
| Long-wire repeaters, ungated | 61, 1.272 | 64, 1.015 (29 buf_8, 23 buf_16, 12 buf_4) |
| Chain buffers, ungated | 294, 1.204 | 355, 0.595 (341 buf_1, 14 buf_4) |
| Tree leaves, gated | 418, 1.718 | 418, 0.841 (394 buf_4, 23 buf_8, 1 inv_1) |
| Tree upper levels, gated | 51, 0.515 | 52, 0.253 (37 buf_8, 13 buf_4, 2 buf_16) |
| Long-wire repeaters, gated | 10, 0.035 | 9, 0.022 (7 buf_8, 2 buf_4) |
| Heads | 5, 0.304 | 5, 0.264 (5 buf_16) |
| Gate and mux drivers | 51, 0.178 | 49, 0.145 (49 buf_16) |
| Clock gates (slgcp) | 49, 0.095 | 47, 0.092 (47 slgcp_1) |
| Test clock muxes | 2, 0.002 | 2, 0.002 (2 mux2_2) |
| Trunk, root and fe_clk tap | 2, 0.060 | 2, 0.061 (2 buf_16) |
| Output leaves | 5, 0.058 | 5, 0.056 (5 buf_8) |
| Clock network, walked from the clock pins | 1175, 10.565 | 1220, 6.459 |

The clock network's saving comes from three changes, each judged at the tree stage with release 1.3's activity
before a whole run (runs/020): buffers sized to their load (a leaf of buf_4 draws about a quarter of a buf_16's
internal power), the spare flops on the nearest ungated register leaf or in groups of their own (16 groups of
ungated registers and 15 of spare flops, where release 1.3 had 35 mixed), and buf_1 chains. A fourth was set
aside: spare flops with their clock tied off would save about 0.4 mW more, but a register with no clock fails
sign-off's constrained check.

Closed: power recovery (core power in playback 13.9% below release 1.3, the LMS pass below it too), the
function (bench, coverage, mutants, gate-level bench on both netlists, equiv, rtl), setup and hold in every mode at
both corners, clocks, electrical, antenna, parasitics, DRC, LVS, crossings, structure, power and IR, and every own
check.

Open:

- routing top_layer ('tool:' row in tb/pending): the item counts ports, and a padded chip's ports are its bond pads,
  whose own 70 um TopMetal2 squares it flags on all 50 signal pads. It cannot serve a chip whose routing stops at
  Metal5. The own check scripts/top_layer.tcl stands in for it and passes: no signal or clock wire runs above Metal5.
  Tried again in runs 021 to 023 with the same result.
- clock estimates (own row in tb/pending): the tree stage's placement estimate reads the branches early against
  sign-off's extraction, against about 0.05 ns asked (runs/012). The new tree does not close it: on run 023's final database the core_clk branches read 0.05 to 0.23 ns early on their means (largest gap 0.265 ns, at a branch's latest pin) and the test clock muxes 0.02 to 0.07 ns late (flow/scripts/clock_compare.tcl), where release 1.1's tree read 0.10 to 0.27 ns early.
- the bench's test of triggers ignored during a pulse runs at one ring-clock phase only (seed 1). The bench is held
  as released, so this stays listed.

The clock reports, the IR and EM excerpts and the power breakdowns of both grades are in doc/reports (run031_*),
from run 031's build with the committed generators. The path classes at 10 ns, before and after, are in
runs/024-path-classes.txt.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the RTL's sign-off groups (`signoff run signoff/velvetleaf.toml --only lock,design,bench,coverage,mutants`,
then `signoff run signoff/velvetleaf_100.toml --only lock,design,bench` for the 100 MHz grade and
`signoff run signoff/velvetleaf_1k.toml --only lock,design,bench` for the derivative) and, beside them,
from an empty build folder, synthesis, floorplan, macro placement, scan flop replacement, the power grid and
placement at 10 ns, the placed timing of each mode (which fails below its floor, 5% of the period, or on an
unconstrained endpoint), the early sign-off of the placed database, and the floorplan and scan check. It took 11.0 minutes on a clean clone of commit 63c8391, with HOME empty, beside the first minutes of runs 037 and 038 (placed setup
-0.234 ns against the -0.50 ns floor, the capture window in the placement estimate; 8.4 minutes at 9e390ab with
nothing beside it).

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
metal-only change, so its configuration has no [frozen]. Run 031 built the layout in 48 minutes. Each sign-off holds about 15 GB, and its DRC, simulator and compiler jobs add to it: two side by side went past the machine's 47 GB (run 030's 100 MHz sign-off was killed for memory so, with nothing else running), so the grades run one after the other at SIGNOFF_CORES = 14 jobs each, as run 023's sign-off ran alone. `make own-checks-selftest` runs each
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
