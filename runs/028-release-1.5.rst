===========================================
Runs 028 and 029: release 1.5
===========================================

Run 028 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=7`` on a clean clone of commit cd1a690 with an empty build
folder. It built the layout for the 100 MHz grade in 48 minutes and started both grades' sign-off side by side.
Neither sign-off of run 028 gave a verdict of its own:

- The 100 MHz sign-off failed crossings: the setup false path on the four chain heads' scan inputs left those pins
  untimed, and the crossing check took capture_data[0] to [3] for asynchronous inputs. Commit 64778b2 gives them a
  second cycle for setup instead, with hold at the launching edge; flow/constraints_100/scan_inputs.tcl is read by
  sign-off alone, so the layout does not change.
- The 87.5 MHz sign-off was killed by the kernel's out-of-memory killer after its routing group, when a third
  sign-off of the same database was started beside the two (each holds about 15 GB). A second attempt was killed
  the same way while ``make routed-picture``, started on the release build, rebuilt the stages up to detailed
  routing because the hash of scan_inputs.tcl had changed; it was stopped there. The final database, GDS, netlist
  and SPEF (build/velvetleaf/final, written at 04:25 to 04:28) were not touched, and the rebuilt stages' reports
  (scan chains, spare points) come from the same inputs of the flow.

Run 029 is the sign-off of run 028's final database at both grades, ``make signoff-grade GRADE=`` and
``GRADE=_100`` on a clean clone of commit 64778b2 with its build folder linked to run 028's, each with --record,
then the own checks and the LMS pass of each grade. Between cd1a690 and 64778b2 only the sign-off file
scan_inputs.tcl, tb/pending, two comments of the own checks, scripts/path_classes.tcl (a report) and documents
changed (``git diff --stat cd1a690 64778b2``), so ``make signoff`` at 64778b2 runs the flow of cd1a690; it was not
run again from an empty folder.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN velvetleaf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN velvetleaf_100 (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

At 100 MHz the slack item is open on its pending row alone:

.. code-block:: text

   OPEN  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.22251 ns (at least 0), capture_data[13] to u_core.capture_word[13]$_DFF_P_/D; 17 of 10553 endpoints miss, by 3.05 ns in all
        fail setup/bist/slow_1p08V_125C: -0.22251 ns (at least 0), capture_data[13] to u_core.capture_word[13]$_DFF_P_/D; 17 of 10553 endpoints miss, by 3.05 ns in all

Every other endpoint meets 10 ns (path classes in runs/024-path-classes.txt: capture input alone, 17 endpoints in
each mode), so the grade's best period is 10.223 ns, 97.8 MHz. Run 028's own 100 MHz sign-off, with the false path,
had given the same slack and failed crossings on the four scan-input pins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 023)
     - 87.5 MHz
     - 100 MHz
   * - Setup, func and bist, slow
     - +0.078 ns
     - +0.238 ns
     - -0.223 ns (capture window)
   * - Hold, every mode, fast
     - +0.034 ns
     - +0.060 ns
     - +0.060 ns
   * - Capture registers (own clock report), setup at slow, hold at fast
     - +0.078 ns, +0.776 ns
     - +0.238 ns, +0.663 ns
     - -0.262 ns (an SCD path, which sign-off gives a second cycle), +0.663 ns
   * - Output registers (own clock report)
     - +0.358 ns, +0.297 ns
     - +0.585 ns, +0.234 ns
     - +0.086 ns, +0.234 ns
   * - Insertion, slow (own clock report)
     - 3.292 ns
     - 3.459 ns
     - 3.459 ns
   * - Clock slew at typical
     - 100.9 ps
     - 95.8 ps
     - 95.8 ps
   * - Core power in playback
     - 25.01 mW
     - 24.87 mW
     - 28.43 mW
   * - Core power in the LMS pass
     - 54.97 mW
     - 54.74 mW
     - 62.64 mW
   * - IR drop at 1.25 times, playback and LMS pass
     - 0.325%, 0.761%
     - 0.328%, 0.756%
     - 0.375%, 0.865%
   * - EM at 1.25 times, share of the bar, playback and LMS pass
     - 46.1%, 69.2%
     - 46.0%, 68.7%
     - 52.7%, 78.7%

The layout: 34,464 cells at synthesis (4,178 flops, 18 clock gates), 49,416 standard cells placed, utilization
52.85%, 909 spare cells in 101 groups (1.84%, every register within 224 um of a group), chains of 1045, 1044,
1044 and 1044 flops. The capture leaf has its buf_16 head at 2.450 ns after the fe_clk pad in the tree stage's
estimate (3.340 to 3.459 ns after the core_clk pin on sign-off's extraction), and the macros run 0.875 ns ahead of
the registers' mean. The ECO closed the core at 10 ns in three rounds on sign-off's parasitics (-0.034, -0.088,
then +0.106 ns), with one round of diodes after its first route.

The 87.5 MHz LMS pass is from the first attempt of run 029 at that grade, whose power run finished before its
sign-off was killed; the layout is the same. The GDS layers are in runs/028-gds-layers.txt.

Not done in this run: ``make own-checks-selftest`` on the release build (the scan_enable_held check was seen to fail
in shift mode by hand on run 025's database), and a whole ``make signoff`` at commit 64778b2 from an empty folder.
Both were done later, in run 031 at commit 7b1f0c7 (runs/031-release-1.5.rst).
