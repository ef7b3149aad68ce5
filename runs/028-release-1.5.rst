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
scan_inputs.tcl, tb/pending and documents changed, so ``make signoff`` at 64778b2 builds the same layout.

Verdicts
--------

VERDICTS

Figures
-------

FIGURES
