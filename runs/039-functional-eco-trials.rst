Run 039: first trials of the functional ECO
===========================================

Release 1.7 puts the trigger holdoff (RTL commit f6c532f) into the two released layouts as a functional ECO. These
trials took the stage apart before any release target: each applies a patch to a base's final database with
flow/scripts/eco_logic.tcl, routes the touched nets in the scratch database of flow/scripts/eco_route.tcl with
every other wire held, splices them back and writes the final views (eco_splice.py, eco_final.tcl). The bases were
the layouts of runs 038 (the chip at ad984de, equal to release 1.5 on every GDS layer) and 037 (release 1.6), used
in place from their build folders. No sign-off check was run on any trial. Slack below is the flow's own extraction
in eco_final.tcl, at slow and fast, with the 10 ns constraints for the chip and 11.428 ns for the derivative, so it is
a guide, not sign-off's figure. Every trial ran at 8 threads.

Patches
-------

The first generator copied the fan-in cone of every changed root. Synthesis restructures the whole flat netlist on
any change, so the comparison is functional, by random simulation with justified columns, and the patch reuses
every base net of equal function and support. Because acceptance gates almost every register of the sequencer, the
capture unit, the LMS engine and the envelope RAM wrappers, that copied 1,913 cells for the chip. The second
generator corrects the base at internal nets instead. With the 42 new registers held at their reset value, a new
net that equals a base net marks a rectification point, and acceptance became one sg13g2_or2_1 on the base's own
net. The read-data bits, alarm and the status clock gate's enable are still copied from the new netlist below their
points.

.. list-table::
   :header-rows: 1

   * - Patch
     - New cells
     - New registers
     - Rewired pins
     - Removed cells
     - Reused base nets
   * - chip, cones copied
     - 1,913
     - 42
     - 428
     - 1,782
     - 1,455
   * - chip, rectified
     - 903
     - 42
     - 59
     - 499
     - 711
   * - derivative, rectified
     - 640
     - 42
     - 35
     - 307
     - 544

Each patch passed its own self-check at a second seed, and each was seen failing on planted faults (a dropped
connection, a wrong net, a swapped master, an overloaded base net). A miter of each patched base against the new
netlist, proved by ABC's fraig outside the flow, found no unequal root. Sign-off's equivalence check has not run.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch and stage
     - Route
     - Result
   * - t1
     - chip, cones copied; repair on the placement estimate, -5.667 to -2.602 ns
     - 3,974 nets, Metal2 to Metal4, 10 iterations
     - 2,420 markers left; setup -4.496 ns, hold +0.006 ns
   * - t2
     - chip, rectified; -0.713 to -0.476 ns on the estimate
     - 1,918 nets (982 new, 723 gaining a load, 213 losing one), 10 iterations
     - 1,117 markers, 1,093 of them on Metal2 between new and held nets
   * - t2m5
     - t2's edited database
     - Metal2 to Metal5, stopped at iteration 12
     - 1,064 markers, so Metal5 is not the cause
   * - t3
     - chip, rectified; held nets with Metal1 or Metal2 wires over a new cell routed again (612)
     - 2,530 nets, 30 iterations
     - 132 markers (125 Metal2 spacing, 7 shorts); setup -2.234 ns, hold -0.008 ns
   * - t4
     - derivative, rectified, as t3 (487 crossing nets)
     - 1,893 nets, 30 iterations
     - 102 markers; setup -2.924 ns, hold -0.275 ns
   * - t5
     - chip, rectified, as t3 with isolation buffers (633) on base nets whose new loads lie over 15 um away
     - 3,546 nets (996 crossing), 30 iterations
     - 158 markers, 13 of them in the final layout and 2 undecided; setup -1.621 ns, hold -0.004 ns; every miss now
       on a new path (holdoff_left D from the ring's write data, alarm, the status gate's enable), none on a base
       path
   * - t3, cleanup
     - t3's final database, the nets of its 10 real markers routed again (eco_reroute.tcl)
     - 10 nets, 1.5 minutes
     - 1 marker, in the final layout

What the trials decided:

- Copying whole cones cannot be routed around held wires, and it gave the worst setup. The rectified patch is the
  base of the stage.
- A new cell placed under a held net's Metal1 or Metal2 wire cannot reach its pins. Rerouting every held net that
  crosses a new cell took the markers from 1,117 to 132 (t2 to t3). The rest still stop a clean route.
- Two causes of the setup misses were read from the paths. First, base nets that the patch reads gain wire, and on
  weak drivers the base's own paths slow down: on t3, a path from the ring's core_addr[2] to u_lms.row[0] that met
  its 10 ns bound with +0.549 ns on the base missed it by -0.856 ns, because nor2_1 _56820_ went from 0.041 to
  0.086 pF. Second, the copied cones are chains of unit-size gates spread over up to 200 um, such as alarm's ten new
  gates on the derivative (-2.924 ns, one o21ai_1 driving 0.103 pF at 1.55 ns of slew). The isolation buffers of t5
  answer the first cause. For the second, the read mux, alarm and the status gate enable need one-gate corrections,
  as acceptance has, and the repair rounds on sign-off's extraction (eco_logic_repair.tcl, in the Makefile's stage)
  have not yet run on any trial.
- The eco_route.tcl report of routed nets stopped on a via shape that has neither a technology nor a block via
  behind it (t2). It now counts vias only, and it writes the routed DEF before the report.

Runs through the make stage
---------------------------

dev1 and dev2 ran the stage itself, `make gds PATCH=flow/eco/DESIGN.patch`, with build/base_velvetleaf and
build/base_velvetleaf_1k linked to run 038's and run 037's build folders (so the base was not rebuilt), at 8 and 6
threads. The stage derived each patch again and found it equal to the one `make patch` had written. Both patch
routes ended clean in the final layout after one cleanup round, and sign-off's own extraction of the result
(`signoff run ... --only parasitics`, PASS 3 of 3) gave the first figures on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Patch and stage
     - Route
     - Timing on sign-off's extraction, func, before repair
   * - dev1, chip
     - 903 cells, 633 isolation buffers, 996 crossing nets
     - 3,546 nets: 158 markers, 13 real and 2 undecided; after one cleanup round of 13 nets, none
     - setup -1.621 ns at slow (10 ns), hold -0.005 ns at fast
   * - dev2, derivative
     - 638 cells, 475 isolation buffers, 790 crossing nets
     - 2,672 nets: 113 markers, 9 real and 1 undecided; after one cleanup round, none
     - setup -2.419 ns at slow (11.428 ns), hold -0.259 ns at fast (holdoff_left[7] SCD)

The repair rounds stopped each time before routing, and each stop was mended in the scripts:

- the resizer's unbuffer move, and then its buffer move, crashed without a global route (signal 11 in
  GlobalRouter::getPinGridPositions);
- with a global route made in the round, the derivative's round took setup from -2.419 to -0.568 ns with 9 cells,
  but the chip's stopped on RSZ-0074 (a net whose global route reached 1 of its 8 pins);
- on the placement estimate with a 0.3 ns margin the chip's round found nothing to repair, since the estimate reads
  the new paths well above sign-off's extraction;
- remove_fillers refused the fill that the round had made dont_touch (ODB-0362).

The round now also sizes up, on sign-off's extraction itself, the new cells of each failing path, one drive step
at a time, keeping a step only where its endpoint gains. On dev1's database that took setup from -1.621 to -1.033
ns (49 steps on 30 cells, 62 nets to route again). That round's route, made before the repair rounds applied the
crossing-net rule, left 28 real markers of 40, so the rule now runs in the repair rounds as well
(flow/scripts/eco_crossing.tcl); a second round has not run.

The derivative's hold miss is a new register's scan input on its predecessor's base net, which hold repair may not
touch; from commit b85b8ea on the apply stage puts a delay cell of its own in front of each new scan input.

Open before the release targets can run: a clean route, setup and hold on sign-off's extraction after the repair
rounds, the sign-off checks of the ECO configurations (frozen, equivalence, DRC, LVS, antenna, electrical), and the
bases rebuilt by make eco-base in the release targets themselves.
