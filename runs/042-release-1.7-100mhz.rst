Run 042: the 100 MHz grade's full sign-off of release 1.7, and the bench's further LMS state cases
====================================================================================================

Run 040 gave the 100 MHz grade partial sign-offs only. This run signs off the same layout at 100 MHz in full, runs
the own checks at that grade and the own checks' self-tests, and adds bench cases for the writes that cancel an armed
pass and were not yet tested, a BIST mask with another coefficient RAM, and the pass length.

The full sign-off at 100 MHz
----------------------------

It ran alone, at 14 jobs, in run 040's clone brought to cbb1a47 (documents and records only since 68b3931), on run
040's final database (DEF checksum e65bd0dd, unchanged):

.. code-block:: text

   signoff run signoff/velvetleaf_100.toml -j 14 --record --out build/velvetleaf/signoff_100 \
     -D synth=build/velvetleaf/synth/1_2_yosys.v -D odb=build/velvetleaf/final/6_final.odb -D gds=build/velvetleaf/final/6_final.gds

   SIGNOFF OPEN velvetleaf_100 (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

It took 60 minutes, DRC the longest at 3,616 s. Both open checks are on the pending list: routing's top_layer item on
its 'tool:' row (the 50 signal pads' own TopMetal2 squares, as at 87.5 MHz), and slack on the capture window, which
misses setup at slow in func and bist by 0.202 ns (capture_data[13] to capture_word[13], 17 of 10,668 endpoints),
the figure of run 040's partial runs. Every other check passes, the gate-level bench, equiv, LVS, DRC, antenna,
power and IR among them, which had not run at 10 ns for release 1.7. doc/reports/run042_signoff_100.txt has the
check lines, and runs/signoff.csv now holds this run's velvetleaf_100 rows in place of release 1.5's.

.. list-table::
   :header-rows: 1

   * - Figure at 100 MHz
     - Run 042 (full)
     - Run 040 (partial)
     - Release 1.5 (run 031)
   * - Setup in func and bist at slow, typical, fast
     - -0.202, +1.103, +1.700 ns
     - the same
     - -0.223 ns at slow
   * - Hold at fast, func and shift
     - +0.042 ns, +0.041 ns
     - the same
     - +0.060 ns
   * - Shift at 20 MHz, setup at slow
     - +2.815 ns
     - the same
     -
   * - Core power in playback (power_mw 64.69 less pad_power_mw 35.84)
     - 28.85 mW
     - 28.85 mW
     - 28.43 mW
   * - Sign-off IR drop, VDD and VSS
     - 0.297%, 0.275%
     - not run in full
     -
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - not run
     -
   * - Bench, coverage, gatesim, LVS, DRC
     - 17 of 17, 97.635% and 94.492%, 24 of 24, 27 of 27, 3 of 3
     - bench 17 of 17
     -

The own checks at 100 MHz (``make own-checks GRADE=_100`` on this run's folder) give what run 040's did: the clock
report fails on the capture window at -0.202 ns (own row own_clock_report_100 in tb/pending) with insertion 3.462 ns,
and IR 0.371%, EM 49.4% of the bar, scan shift, reset, BIST defects, utilization 53.00%, clock routes, top_layer,
spares and scan_enable_held pass. The LMS pass's power at 100 MHz was not run again; run 040's 63.21 mW stands.

A mutant that survives at 10 ns
-------------------------------

At 87.5 MHz the control draw catches 18 of 20. At 10 ns it caught 17: mutant 99 (lms_engine.sv, UPDATE step 0's
``if (slot_free)`` inverted, so that each update step waits for slot 15) survived, where at 87.5 MHz the ring run
had caught it. The draw is the same at both grades but its outcome is not, so run 040's statement that mutants are
the same at both grades was wrong. The mutant makes each pass 287 cycles longer, and the bench accepted any LMS_CYCLES from 8,192 to 16,384
at one lane, although the specification fixes the length (10,038 cycles at one lane). From 8d6bca4 the bench checks
LMS_CYCLES against that length in the lms, ring and pass_end runs. In a scratch copy with the mutant written in by
hand, the 100 MHz bench fails:

.. code-block:: text

   FAIL  bench        14 of 17 items passed
         fail run/test=lms: BENCH FAIL LMS_CYCLES 10325, expected 10038 for LANES 1 at 3053810.9 ns
         fail run/test=ring: BENCH FAIL LMS_CYCLES 10325, expected 10038 for LANES 1 at 3514610.9 ns
         fail run/test=pass_end: BENCH FAIL LMS_CYCLES 10325, expected 10038 for LANES 1 at 908210.9 ns

The lengths for two and three lanes are in the check but never run, since every configuration has one lane.

The bench's further cases
-------------------------

The review run now ends with two parts (6fc0da2), ``+test=armed_cancel_more`` and ``+test=pending_bist_other_ram``
alone. They went into the review run, which took 3 s, so that the lms and ring runs (about 9 s each) grow no
longer.

- armed_cancel_more: the 128-vector pulse of armed_cancel, and after its last word, while the pass waits, one write
  of LMS_STEP (9), CAPTURE_FIRST (4), CAPTURE_STRIDE (2), ENV_LENGTH (4), a capture word (sample 17, once 64
  samples are in) or the active copy of matrix 0 (C[2][6]). lms_busy falls and update_cancelled is set at the write;
  after the samples LMS_STATUS reads 0x04, the other copy holds no update, and the register or word reads back as
  written. The generator asserts that each value would change the outcome of a pass that ignored the cancel (a
  different update, or a play index out of range).
- pending_bist_other_ram: with matrix 3's update pending, a BIST run of coefficient_ram0 alone (mask 0x010) clears
  it, as the specification says of any mask that holds a coefficient RAM, and the next pulse swaps nothing. Its last
  check assumes that RAMs outside the mask keep their contents, which the documents do not state.

On the RTL before 1dc293f (all four changed files of that commit, since the old three alone no longer fit
velvetleaf_core.sv) every armed_cancel_more case fails at both depths, each run alone with ``+cancel=N``:

.. code-block:: text

   BENCH FAIL armed pass, LMS_STEP written after the pulse: LMS_STATUS expected 00000004, seen 00000001
   BENCH FAIL armed pass, CAPTURE_FIRST written after the pulse: LMS_STATUS expected 00000004, seen 00000018
   BENCH FAIL armed pass, CAPTURE_STRIDE written after the pulse: LMS_STATUS expected 00000004, seen 00000018
   BENCH FAIL armed pass, ENV_LENGTH written after the pulse: LMS_STATUS expected 00000004, seen 00000018
   BENCH FAIL armed pass, capture word written after the pulse: 8 of 8 words of lms_state_arm wrong, first 1100 expected fc5dfc09, seen 0c4e0d02
   BENCH FAIL armed pass, active copy written after the pulse: 8 of 8 words of lms_state_arm wrong, first 1100 expected fc5dfc09, seen 0c4e0d02

pending_bist_other_ram passes on the old RTL, which cleared pending updates on every run and so was right for this
mask. It was seen to fail on a scratch copy of the current RTL whose bist_coefficients ignores coefficient_ram0:

.. code-block:: text

   BENCH FAIL BIST of coefficient_ram0 with matrix 3's update pending: STATUS expected 00000000, seen 00000080 (mask 00000ff7)

A cancel against an arming trigger
----------------------------------

The review run ends with a sweep (870900c, ``+test=cancel_meets_trigger`` alone) of the interface's same-cycle rule.
Pass A is armed by a one-window pulse and waits with no capture sample; a ring write of LOOP_CORR g[3] with the value
it holds meets the trigger of pulse B, which arms pass B, at trigger offsets 4 to 15 core cycles from the write's
bit 79 edge. The alarm pin rises at the first of update_cancelled (the write) and capture_short (the acceptance),
which locates both in time without an internal signal. Each offset is then judged from the registers while pulse B
plays and once its 128 samples are in:

.. list-table::
   :header-rows: 1

   * - Order
     - LMS_STATUS during B, at the end
     - Outcome
   * - write 1 to 6 cycles first
     - 0x04, 0x01
     - A cancelled, B completes with its update pending
   * - same cycle (offset 9 at 11.428 ns, 10 at 10 ns)
     - 0x02, 0x01
     - A aborted with update_cancelled beside update_aborted, B completes
   * - trigger 1 to 6 cycles first
     - 0x04, 0x04
     - A aborted, B cancelled, lms_busy low, the other copy kept

The bench passes 17 of 17 with it at all three configurations (``--only bench`` in a scratch clone). On a planted
fault that lets a write in the acceptance cycle end the new pass (lms_engine.sv, ``if (arm && !cancel)``) the review
run fails at the same cycle:

.. code-block:: text

   BENCH FAIL cancel meets trigger: trigger 0 cycles after the write (offset 9): neither, expected A aborted and cancelled, B completed (LMS_STATUS 02 then 02, STATUS 00c80001 then 00c80000, CAPTURE_COUNT 128, copy 1 kept)

On the RTL before 1dc293f it fails too, since no write cancels the waiting pass and the sweep cannot place the
write (``sweep from offset 4 to 15 misses the write``); the offsets are then printed but not judged. The review run
now takes about 5.8 s and ends at 14.4 ms of simulated time, against the bench's watchdog of 20 ms.

Function checks at the bench's new commit
-----------------------------------------

In run 040's clone at 8d6bca4, on the same layouts, one configuration at a time at 14 jobs:
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants,gatesim``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines, branches
     - Mutants, all and control
     - Gate-level bench
     - Bench runs, in all
   * - velvetleaf (87.5 MHz)
     - 17 of 17
     - 97.635%, 94.492%
     - 26 of 30, 18 of 20
     - 24 of 24
     - 24.9 s
   * - velvetleaf_100 (10 ns)
     - 17 of 17
     - 97.635%, 94.492%
     - 26 of 30, 18 of 20
     - 24 of 24
     - 26.1 s
   * - velvetleaf_1k
     - 17 of 17
     - 97.635%, 94.492%
     - 26 of 30, 18 of 20
     - 24 of 24
     - 23.2 s

Each verdict is ``SIGNOFF PARTIAL ... 5 passed; not applicable: lock``, lock for want of a lock folder beside the
clone. Mutant 99 is now caught at every configuration, by the pass_end run. The survivors are those of run 040:
3, 18, 26 and 29 of the whole draw, 100 and 109 of the control draw. The bench's runs took 24.9 s in all here with
nothing else running, against 43.3 s in run 040's sign-off beside other jobs.

At 870900c, with the same-cycle sweep, ``.ci/run`` on a clean clone passed in 20.2 minutes (bench 17 of 17 at all
three configurations, coverage 97.635% and 94.492%, mutants 26 of 30 and control 18 of 20 on the chip), and
``signoff run ... --only lock,design,bench,gatesim`` on the same layouts gave bench 17 of 17 and gatesim 24 of 24
for velvetleaf and velvetleaf_100 (side by side at 5 jobs each). The derivative's run beside them lost its bench
compile to the machine's memory (``c++: fatal error: Killed signal terminated program cc1plus``, an ERROR of the
bench, while its gatesim passed 24 of 24) and ran again alone: bench 17 of 17, gatesim 24 of 24, ``SIGNOFF PARTIAL velvetleaf_1k (not signed
off): 3 passed; not applicable: lock``. Coverage and mutants of the derivative and
of the 100 MHz grade were not run again at 870900c, whose bench differs from 8d6bca4's by the sweep alone.

Own checks' self-tests
----------------------

``make own-checks-selftest`` ran on run 040's chip database and its 87.5 MHz sign-off folder: every self-test saw
its check fail (doc/reports/run042_own_checks_selftest.txt). The supply-wire and marker self-tests need a metal-only
change's base and did not run.

Not done
--------

- BIST masks other than 0x080, 0x010, 0x00B and 0x300 have no case. The same-cycle rule is swept with one
  cancelling write (LOOP_CORR) and a waiting pass A, not with a running one.
- The swap rule's bound takes REPEAT at the arming acceptance and reads ENV_LENGTH live. Since an ENV_LENGTH write
  cancels an armed or running pass, the live value equals the one at acceptance whenever the bound is used, unless
  the write lands in the very cycle of the arming acceptance, which the sweep tests with LOOP_CORR alone. This is
  reasoning from the RTL and the interface, with no case of its own.
- The LMS pass's power at 100 MHz, the clock estimates and the derivative's followpin feeds were not run again.
