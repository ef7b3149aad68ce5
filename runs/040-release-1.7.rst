Runs 040 and 041: release 1.7, a new layout of the repaired RTL
================================================================

Release 1.7 builds the chip (run 040) and the derivative Velvetleaf-PTX-1K (run 041) again from the RTL with the
trigger holdoff and with the repairs of the LMS update state, together with the BIST mask's one-cycle crossing
bound and the hand-off SDC of every mode (design review C56 to C60). The functional ECO of the trigger holdoff on
release 1.5's and 1.6's layouts (runs/039) is not used: its new paths still missed setup by about 1 ns after its
repair rounds, and a new build closes with the flow's own repair.

Both layouts come from one clean clone with an empty build folder, threads pinned: the chip at NUM_CORES=8 and the
derivative at NUM_CORES=6, side by side.

The RTL repairs
---------------

- A BIST run cleared every pending update, whatever its mask. memory_bist.sv now gives bist_coefficients, high while
  a run whose mask holds a coefficient RAM is in progress, and control_registers.sv clears update_pending on it
  alone.
- The ring writes that cancel a pass were formed from the running states (DIVIDE to FINISH), so a pass that was
  armed and waited for its captures used whatever the host wrote meanwhile. The cancel is now formed from lms_busy,
  and lms_engine.sv ends a waiting pass on it with LMS_STATUS 0x04.
- The division's play-index bound was compared with the live REPEAT. lms_engine.sv now takes REPEAT at the
  acceptance that arms the pass (armed_repeat, 16 flops) and compares with it.
- flow/constraints/functional.tcl bounds the BIST mask's paths into core_clk to one core period with
  set_max_delay -ignore_clock_latency, where every tck crossing had half a tck period (50 ns). The core takes the
  mask two core cycles after the synchronizer's first stage samples the request, so the bound leaves a cycle for
  the synchronizer. On the synthesized netlist the bound applies to the ten u_jtag_tap.bist_mask registers
  (max_delay 11.43 ns at 87.5 MHz), and the other tck crossings keep 50 ns.
- ``make views`` writes the SDC of every mode for every signed-off grade (flow/scripts/mode_sdc.py and
  handoff_sdc.tcl).

The bench's lms run now ends with lms_state, which takes the three cases of the defect report at both depths. Its
checks failed on the RTL before the repair and pass after it. The ring phase run had put its envelope writes into
pulses that arm a pass and expected the pass to complete; under the repaired rule such a write cancels the armed
pass, so those writes now go into a last pulse that arms none.

Commits
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - What
   * - 1dc293f
     - the RTL repairs and the mask's bound
   * - 553ed1a
     - hand-off SDC of every mode and grade; the flows of runs 040 and 041 start here
   * - e571a67
     - interface and specification corrections (documents only)
   * - 22b6837
     - the ECO moves register clock pins left over the clock bar behind a buf_16 leaf to a sibling leaf; the ECO,
       final, GDS and views stages of both designs are redone here
   * - 68b3931
     - the bench's lms_state cases (bench, model and generated cases only); the sign-offs run here

The bench's new cases
---------------------

lms_state runs at the end of the bench's lms run, after a fresh reset, since the sign-off tool takes at most twelve
runs and all twelve are used; ``+test=lms_state`` runs it alone, and ``+test=armed_cancel``, ``repeat_bound`` and
``pending_bist`` each case. On the RTL before the repair, at both depths (the 1024 lines differ only in time):

.. code-block:: text

   BENCH FAIL armed pass, ENV_START written after the pulse: STATUS expected 00080000, seen 00000002 (mask 01ff0ff7) at 1159560.9 ns
   BENCH FAIL ... ENV_START written after the pulse: LMS_STATUS expected 00000004, seen 00000001
   BENCH FAIL ... ENV_START written after the pulse: 8 of 8 words of lms_state_arm wrong, first 1100 expected fc5dfc09, seen 062c0d0d
   BENCH FAIL REPEAT 0 written while the pass waits: STATUS expected 00000010, seen 00040000 (mask 01ff0ff7) at 1215660.9 ns
   BENCH FAIL ... while the pass waits: 9 of 12 words of lms_state_update wrong, first 000e expected 00000001, seen 00000018
   BENCH FAIL BIST of envelope_ram0, 1 and 3 with an update pending: STATUS expected 00000080, seen 00000000 (mask 01ff0ff7) at 2032810.9 ns
   BENCH FAIL trigger after BIST runs that kept the update: STATUS expected 00000800, seen 00000000 (mask 00000ff7)

- armed_cancel: a 128-vector pulse on matrix 0 whose captures arrive after its last word, cancelled in turn by
  ENV_START written after the pulse, by a write to the other copy of the matrix, and during the pulse by LOOP_CORR
  and by an envelope word of the playing window. lms_busy falls and update_cancelled is set at the write, and after
  the 128 samples LMS_STATUS reads 0x04 and the other copy is unchanged. The bench stops at ten errors, so on the old
  RTL the fourth variant (the other copy) was shown failing in a run of its own.
- repeat_bound: REPEAT 0 written after the last word while the pass waits, and again timed into the pass's 75 cycles
  of division (the write's request lands 13 cycles after the last capture word at 11.428 ns, 10 at 10 ns, checked by
  the bench). The update is pending with LMS_STATUS 0x01 and equals the model's, and the next pulse plays the swapped
  matrix word for word.
- pending_bist: with an update pending on matrix 3, mask 0x080 (coefficient RAM 3) clears it and the next trigger
  swaps nothing; masks 0x00B and 0x300 keep it, and the next trigger swaps it in.

Each new check was also seen to fail once on a planted fault in a scratch copy of the bench, but the alarm check of
the new read task, which is the one of expect_read. Not tested: the cancelling writes of LMS_STEP, CAPTURE_FIRST,
CAPTURE_STRIDE, ENV_LENGTH, a capture word and the active copy while a pass is armed, the same-cycle rule with an
acceptance, and BIST masks other than 0x080, 0x00B and 0x300. Coefficients are compared at eight positions a copy,
and case 1's last pulse is not compared word for word, since its envelopes are undefined after the run. A BIST run
that starts while a pass waits (lms_engine.sv line 263) stays uncovered; the interface does not allow it.

On the repaired RTL the bench passes 17 of 17 at 2048, at 1024 and at 10 ns for the 100 MHz grade; coverage 97.6% of
lines (1197 of 1226) and 94.5% of branches (549 of 581); mutants 26 of 30, control 18 of 20 (survivors 100,
lms_engine.sv line 232, and 109, memory_bist.sv line 240), in a scratch sign-off at 68b3931's bench. The runs'
simulated time went from 54.1 to 59.1 ms, and sign-off notes that the runs take 42 s in all, over the 40 s it
advises for gatesim and mutants.

The runs
--------

The flows started at 08:20 on commit 553ed1a, beside the bench's scratch runs: the derivative's
``make gds views DESIGN=velvetleaf_1k NUM_CORES=6`` ended at 09:22 and the chip's ``make gds views NUM_CORES=8`` at
09:37. Placement and
the tree closed as before: at 10 ns the chip's tree stage read setup +0.020 ns and the repaired global route +0.222
ns on the flow's estimates, and its ECO closed in three rounds. The chains are 1059, 1059, 1059 and 1058 flops.

A scratch sign-off of parasitics, slack and clocks on each final database then passed the derivative (setup +0.183
ns, hold +0.037 ns) and failed the chip's clocks at both grades on one leaf:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 212 s
         fail slew/func/typ_1p20V_25C: 175.15 ps (at most 150), u_core.g_coefficient[1].u_ram.pin_data[57]$_DFFE_PP_/CLK; 3 of 4337 pins over

The leaf clock_tree_clock_registers_group_18_0_7, already sized up to a buf_16 by the ECO's first round, sat above
coefficient_ram1 with five of its eight registers, and its wire to the other three, below the macro, ran 500 um east
round the macro's end and back (0.211 pF of wire). The ECO had left it ("drives a clock net and has no larger
size"). Commit 22b6837 moves such pins to the nearest leaf below the same branch head with room under the fanout
limit and no macro between its driver and them. The ECO, final, GDS and views stages were redone on the routed
databases: on the chip the second round moved the three pins to clock_tree_clock_registers_group_18_0_2 (a buf_4
with five loads, 151 um away on the same side), and the third round found nothing to repair (setup +0.113 ns, hold
+0.042 ns at 10 ns on sign-off's extraction, no pin over a limit). The derivative's ECO moves no pin, and its final
DEF (1ee9b241) and netlist (838b2f65) are unchanged. The chip's final DEF is e65bd0dd and its netlist eadb9a7b, from
the synthesized netlist 9f03449b; the derivative's synthesized netlist is 65846697.

At 68b3931 ``make gds`` rebuilt nothing in either build folder. The first sign-off of the chip started at 10:59 and
was killed by the kernel's OOM killer 38 minutes in, with every item that had finished passing but routing's
top_layer row, when a ``.ci/run`` on another clone ran beside it: the sign-off's own process held 16 GB, and its
gate-level and mutant compilers take up to 8 GB each. Its DRC processes, left running, were ended by hand, and so was
the CI run. From then on the sign-offs ran one at a time, the derivative first, each beside the previous grade's
own checks and LMS-pass power only, whose OOM score was raised so that they would go first.

The chip's second sign-off ran from 13:13 to 14:37 (DRC 5004 s, the longest item), beside the derivative's own
checks and LMS-pass power and the partial runs at 100 MHz below. The derivative's sign-off ran from 11:37 to 13:13
(DRC 5697 s), slowed by the runs beside it until 12:01.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN velvetleaf (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN velvetleaf_1k (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL velvetleaf_100 (not signed off): 10 passed; open: slack; not applicable: lock; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL velvetleaf_100 (not signed off): 5 passed; not run: lock, coverage, mutants, gatesim, ...   (design, bench, parasitics, power, ir)

   OPEN  routing      4 of 5 items passed
         fail top_layer: 50 nets above Metal5: alarm on TopMetal2 at 1875.000 3025.000 um, capture_data[0] on TopMetal2 at 840.000 105.000 um, ...
   OPEN  slack        58 of 60 items passed      (velvetleaf_100)
         fail setup/func/slow_1p08V_125C: -0.20181 ns (at least 0), capture_data[13] to u_core.capture_word[13]$_DFF_P_/D; 17 of 10668 endpoints miss

Only SIGNOFF PASS is signed off, so neither layout is signed off. At 87.5 MHz both are open on routing's top_layer
'tool:' row alone, the 50 signal pads' own TopMetal2 squares; the own check top_layer passes on both. lock reads not
applicable because the runs' clone had no lock folder beside it; in the project's checkout ``signoff run
signoff/velvetleaf_1k.toml --only lock`` passes 2 of 2. The 100 MHz grade's full sign-off was not run: after the
first sign-off of the chip was lost, the chip at 87.5 MHz went first, and the grade had two partial runs on the same
layout (``--only lock,design,bench,parasitics,slack,clocks,crossings,constrained,exceptions,sdc,corners,electrical``
and ``--only design,bench,parasitics,power,ir``), its LMS-pass power (``make power-lms GRADE=_100``), the own clock
report and the own IR and EM checks. Its gate-level bench, coverage, mutants and the layout checks were not run at
10 ns; coverage, mutants and the layout checks were taken to be the same at both grades and ran in the 87.5 MHz
sign-off. For mutants that was wrong (runs/042, which signs off the grade in full).
runs/signoff.csv holds run 040's and run 041's rows; its velvetleaf_100 rows are still release 1.5's, since no
recording run was made at 100 MHz.

Figures
-------

On sign-off's extraction of each final database, at slow, typical and fast unless a row names an own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip at 87.5 MHz (run 040)
     - Chip at 100 MHz (run 040, partial)
     - Velvetleaf-PTX-1K (run 041)
     - Releases 1.5 / 1.6 (runs 031 / 037)
   * - Setup in func and bist at slow, typical, fast
     - +0.255, +1.578, +2.184 ns
     - -0.202, +1.103, +1.700 ns
     - +0.183, +1.537, +2.162 ns
     - +0.238 / +0.133 ns at slow
   * - Hold in func and bist at slow, typical, fast
     - +0.152, +0.086, +0.042 ns
     - +0.152, +0.086, +0.042 ns
     - +0.259, +0.145, +0.060 ns
     - +0.060 / +0.033 ns at fast
   * - Shift at 20 MHz, setup at slow and hold at fast
     - +4.243 ns, +0.041 ns
     - +2.815 ns, +0.041 ns
     - +4.620 ns, +0.037 ns
     - +4.520 / +4.572 ns, +0.060 / +0.033 ns
   * - Insertion at slow, fe_clk pad input (own clock report)
     - 3.462 ns, 0.721 ns
     - 3.462 ns, 0.721 ns
     - 3.449 ns, 0.697 ns
     - 3.459 / 3.427 ns, 0.720 / 0.697 ns
   * - Capture window: registers after the core_clk pin, setup at slow, hold at fast
     - 3.362 to 3.462 ns, +0.255 ns, +0.665 ns
     - the same registers, -0.202 ns, +0.665 ns
     - 3.376 to 3.449 ns, +0.183 ns, +0.692 ns
     - +0.238 / +0.144 ns, +0.663 / +0.703 ns
   * - Output window: setup at slow, hold at fast
     - +0.610 ns, +0.221 ns
     - +0.110 ns, +0.221 ns
     - +0.462 ns, +0.269 ns
     - +0.585 / +0.303 ns, +0.234 / +0.247 ns
   * - Clock slew at the registers, typical
     - 127.4 ps
     - clocks 21 of 21
     - 138.6 ps
     - 95.8 / 123.4 ps
   * - Core power in playback (power_mw less pad_power_mw, typical)
     - 25.28 mW (clock part 6.78 mW)
     - 28.85 mW
     - 24.69 mW (clock part 6.41 mW)
     - 24.87 / 24.59 mW
   * - Core power in the LMS pass
     - 55.35 mW (clock part in playback 6.78 mW)
     - 63.21 mW
     - 51.17 mW
     - 54.74 / 51.06 mW
   * - IR drop at 1.25 times, playback and LMS pass (own check)
     - 0.325%, 0.748%
     - 0.371%, 0.854%
     - 0.291%, 0.643%
     - 0.328%, 0.756% / 0.326%, 0.695%
   * - EM at 1.25 times, playback and LMS pass, of the bar (own check)
     - 43.2%, 66.0%
     - 49.4%, 75.5%
     - 46.9%, 82.9% (the LMS pass on the Metal1 VDD followpin at y 699.30 um above capture_ram1, as in C55)
     - 46.0%, 68.7% / 60.0%, 89.5%
   * - Scan chains through scan shift, final netlist
     - 1059, 1059, 1059, 1058
     - the same netlist
     - 1055, 1055, 1055, 1055
     - 1045, 1044, 1044, 1044 / 1041, 1041, 1040, 1040
   * - Utilization, spares in (own check)
     - 53.00%
     - the same layout
     - 52.62%
     - 52.85% / 52.53%
   * - Spare cells
     - 909 in 101 groups, 1.82% of 49,988, within 226 um
     - the same layout
     - 765 in 85 groups, 1.56% of 49,123, within 239 um
     - 1.84%, 224 um / 1.57%, 239 um
   * - Cells at synthesis (buffers and ties aside), registers
     - 34,853, 4,236
     - the same netlist
     - 34,844, 4,221
     - 34,464, 4,178 / 34,169, 4,163
   * - Bench, coverage, mutants
     - 17 of 17, 97.635% and 94.492%, 26 of 30 and 18 of 20
     - bench 17 of 17 at 10.000 ns
     - 17 of 17, 97.635% and 94.492%, 26 of 30 and 18 of 20
     - 17 of 17, 26 of 30 / 17 of 17, 26 of 30
   * - Gate-level bench, equiv, rtl, LVS, DRC with density, antenna, electrical
     - gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, LVS 27 of 27, DRC 3 of 3, antenna, electrical 28 of 28
     - electrical 28 of 28; the others not run at 10 ns
     - gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, LVS 27 of 27, DRC 3 of 3, antenna, electrical 28 of 28
     - pass / pass

The GDS layer lists are runs/040-gds-layers.txt and runs/041-gds-layers.txt: against releases 1.5 and 1.6 every
base layer changed, since these are new layouts, and TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. The
hand-off SDC files were written for every mode: velvetleaf_func, _shift and _bist, velvetleaf_100_func, _shift and
_bist, and velvetleaf_1k_func, _shift and _bist. The func and bist files carry the mask's one-core-cycle bound
on its ten registers; the shift files have none, since shift mode times core_clk alone. The report
excerpts are doc/reports/run040_* and run041_1k_*.

Not run or not measured: the 100 MHz grade's full sign-off (above); ``make own-checks-selftest``; the clock
estimates against sign-off's extraction (flow/scripts/clock_compare.tcl); the derivative's followpin feeds
(scripts/followpin_feed.tcl). The ``make ci`` on a clean clone of 8586a26 was stopped for memory (above) after its
placement and placed timing had passed their floors (func and bist -0.234 ns against -0.50 ns, shift +2.325 ns);
``make early`` and ``make check-floorplan`` then passed on run 040's placed database (early sign-off 3 passed, floorplan
check passed), and the lock, design, bench, coverage and mutants groups of its RTL sign-off passed in the runs above
and in the project's checkout. ``.ci/run`` on a clean clone of d31194a, run alone but for the chip's last LMS-pass
power run, then passed in 20.7 minutes (``ci: rtl-signoff exit 0, flow-ci exit 0``).
