===================================================
Run 012: the clock tree rebuilt, trials to sign-off
===================================================

Trials of the hand-built tree on the frozen netlist, judged at the tree stage by the flow's own estimates and,
after routing, on sign-off's extraction (``signoff run --only parasitics`` as the ECO stage runs it) with the own
clock report (scripts/clock_report.tcl). They decided the tree of release 1.1 and the move of fe_clk along the
east side. Trials A to C ran the tree stage alone on run 011's placement; trials D and E ran ``make eco`` to the
first ECO round at eight threads.

Cause
-----

Run 011 balanced every branch up to its latest by chains of buf_4, and the latest was a gated subtree 2.5 ns below
the root. The tool's binary tree put seven levels of buf_16 below the LMS gate, where groups of eight need three,
and its top level wandered across the core (the gates' head reached the LMS gate through four levels over
1.1 mm). The status gate clocked registers in the middle of the core and the alarm register beside its north pad,
1.83 mm away. On sign-off's extraction insertion was 3.899 ns, and the capture registers could not come in: fe_clk
reached its pad at 1.040 ns, and capture setup at slow needs the capture clock at least 2.37 ns after that.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Figures
   * - A, tree stage
     - trees of fanout eight built by hand, each gate driving eight buffers itself
     - a gate (drive strength 1) took 0.8 ns into its eight buffers; each gate now drives one buf_16 beside it
   * - B, tree stage
     - fe_clk on a path of its own from the core_clk pad, two buf_16 repeaters, pad in the middle of the east side
     - fe_clk at its pad at 1.113 ns against 1.004 ns tapped from the trunk (estimates); the trunk tap stayed
   * - C, tree stage
     - fe_clk pad moved to the north end of the east side, tap beside the trunk buffer, no repeater or one
     - fe_clk at its pad at 0.792 ns with no repeater, 0.891 ns with one (estimates), against 1.004 ns
   * - D, routed, pads of run 011
     - hand-built tree with gate copies, trunk tap in channel B
     - sign-off's extraction: fe_clk pad 1.118 ns, capture 3.470 to 3.568 ns with setup -0.010 ns, insertion 3.568 ns;
       the capture leaf's long wires along the south edge spread it over 0.1 ns
   * - E, routed, commit 9c8192f
     - fe_clk at the north end of the east side, repeaters on clock wires over 600 um, ungated registers in 0.5 mm
       groups, capture aimed 2.25 ns after the fe_clk pad
     - sign-off's extraction: fe_clk pad 0.722 ns, capture 3.172 to 3.267 ns with setup +0.044 ns, insertion
       3.267 ns, output registers setup +0.321 ns and hold +0.309 ns at fast, worst register clock slew 102 ps at
       typical; own clock report PASS

Trial E's first ECO round on sign-off's extraction put one chain buffer in front of the worst capture leaf for
the 0.05 ns setup margin, and its second round found nothing to repair (setup +0.426 ns, hold +0.038 ns, every
core_clk pin within its window). On the ECO's result the own clock report passed with capture 3.198 to 3.306 ns
and +0.067 ns of setup, insertion 3.306 ns, and the own clock route check passed: the route stage and the ECO
widened five pin-access stubs of the trunk and the fe_clk route to the rule's 0.4 um. Release 1.1 aims the
capture leaf at 2.28 ns after the pad instead of 2.25 ns.

Estimates against sign-off's extraction
---------------------------------------

flow/scripts/clock_compare.tcl reads one routed database three ways at slow: sign-off's SPEF, the placement
estimate that the tree stage builds on (flow/scripts/rc.tcl), and a global route of the same database. On run
011's final database the placement estimate read the branches 0.10 to 0.31 ns early and the test clock muxes'
branches up to 0.18 ns late. No single pair of clock wire values does better than 0.196 ns on every branch (45
pairs tried), because the extraction reads the tree's routes about 1.3 times as long as estimated, with about 20
vias a millimetre at 20 ohm, while the hand-built output leaves run straight on Metal4 and Metal5. The values in
rc.tcl were therefore kept. The global-route estimate came within 0.07 ns on 25 of 29 points.

On trial E's routed database (excerpt, ns, slow, branch means):

.. code-block:: text

   point                                pins  sign-off  placement  global route
   pad_fe_clk/c2p                          1     0.722      0.803        0.753
   registers (ungated, 12 groups)        972     2.788      2.597        2.816
   capture                                17     3.215      3.066        3.285
   output                                 19     2.263      2.120        2.332
   macros                                 20     2.014      1.882        2.067
   u_core.u_lms.u_gate.u_cell_copy_8     128     2.790      2.566        2.775
   u_core.g_coefficient[0] read copy 1    32     2.921      2.657        2.900
   u_ring_clk_mux.u_cell                 114     1.499      1.646        1.607

The placement estimate reads the new tree 0.10 to 0.27 ns early and the test muxes' branches up to 0.15 ns late.
The global-route estimate agrees within 0.05 ns on most branches and within 0.09 ns on all core_clk branches but
the ring clock mux's (0.11 ns). The tree stage still balances on the placement estimate, and the port leaves are
aimed with offsets measured on sign-off's extraction. The ECO's clock step then corrects any leaf outside its
window on sign-off's extraction of the routed database.

Not run
-------

Trials A to C were not routed. Trial D and E's databases did not go through sign-off's timing, DRC or LVS; their
figures are the own clock report's and the ECO's on sign-off's extraction.
