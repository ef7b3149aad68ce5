=============================================
Runs 024 to 027: the layout at 10 ns
=============================================

Four builds of the layout for the 100 MHz grade, each ``make place``, ``make timing`` and ``make gds`` at eight
threads (run 026 at six, from run 025's placement), then sign-off's parasitics, slack, clocks and electrical
groups at both grades on the final database. None was a release run. Each ran from a working tree between
commits 25ab0af and cd1a690, as listed below. The path classes of each are in runs/024-path-classes.txt, and
signoff's verdict lines below are from ``signoff run ... --only parasitics,slack,clocks,electrical``.

Where 10 ns failed before
-------------------------

Release 1.4's final database (run 023), re-timed with the 100 MHz constraints on sign-off's slow extraction, had
315 endpoints below zero in func and the same 315 in bist:

.. code-block:: text

   class                          endpoints  worst ns  cells  worst path
   SRAM address and write setup       176     -1.034     26   u_lms.row[2] -> g_envelope[2].u_ram.pin_data[38]
   LMS engine                          52     -0.999     36   u_registers.soft_reset_count[0] -> u_lms.divide_remainder[0]
   ring and TAP crossings              31     -0.957     30   u_ring_node.core_addr[2] -> u_lms.divide_remainder[0]
   control and sequencing              26     -0.789     27   u_registers.soft_reset_count[0] -> u_sequencer.position[2]
   capture input                       21     -0.421      2   capture_data[13] -> capture_word[13]
   MAC lane                             5     -0.378     27   g_lane[0].u_lane.conjugate_1 -> g_lane[0].u_lane.sum_i[30]
   sample outputs                       4     -0.142      6   sample_data[0] -> sample_data[0] pin

No SRAM read, BIST, clock gate enable or north output was below zero. The cell counts include the repair buffers of
a layout placed for 11.428 ns: the soft reset's path spent 1.7 ns in one fanout tree, and the lane's 4 ns in the
tree of conjugate_1. Most of these misses are wire and sizing. Placed at 10 ns with release 1.4's RTL (run 024's
placed database, ideal clocks), the core's worst paths were the envelope SRAM reads at -0.161 ns (macro and
register on one ideal clock), the lane at -0.036 ns and the soft reset at -0.027 ns.

The two port windows are another matter. A capture word leaves the board 6.5 ns after fe_clk reaches its pin
(5.105 ns at slow, 4.38 ns of that in the 30 mA pad into 10 pF) and reaches its register through 0.25 ns of port
drive and 0.80 ns of input pad, 12.65 ns after the core_clk edge. The register then needs 0.35 ns of uncertainty
and 0.37 ns of setup (sg13g2_sdfrbpq_1), so its clock must reach it about 3.7 ns after the core_clk pin, which is
beyond the 3.5 ns insertion limit.

Run 024: release 1.4's RTL at 10 ns
-----------------------------------

The flow read the 100 MHz constraints from synthesis on, with the capture leaf aimed at 2.42 ns after the fe_clk
pad (was 2.28) and the output leaves at 1.05 ns (was 1.33). Placement's estimate read -0.649 ns (capture), the tree
stage +0.100 ns on the core's paths, and the ECO closed the core on sign-off's parasitics.

.. code-block:: text

   velvetleaf_100: fail setup/func/slow_1p08V_125C: -0.30355 ns, capture_data[13] to u_core.capture_word[13]$_DFF_P_/D; 21 of 10520 endpoints miss
                   fail output_setup/func/slow_1p08V_125C: -0.063611 ns, u_core.sample_data[2]$_DFF_PN0_/Q to sample_data[2]; 3 of 22 endpoints miss
   velvetleaf:     figures: period_ns=11.428 setup_slack_ns=0.19625 hold_slack_ns=0.038505 (slack 60 of 60)

The capture registers read 3.340 to 3.415 ns, and the output registers 2.056 to 2.776 ns. The three sample misses
had each a delay cell of the shift-mode hold repair 210 um away on Q, so each Q took 0.52 ns into 0.054 pF where
its neighbours took 0.36 ns.

Run 025: RTL for 10 ns, capture registers with a lower setup
------------------------------------------------------------

The RTL changes of commit aa03403 (soft reset from registers loaded with the next count, one copy a unit group; the
LMS envelope select registered and the divider out of the clear priority; pipeline_row for the error selects; four
copies of the lane's conjugate flag; the sequencer's compares formed ahead of accept), and the capture registers on
sg13g2_sdfbbp_1, whose data setup at the pad's slew is 0.29 ns against 0.37 ns. 34,464 cells at synthesis (4,178
flops), against 34,380 for release 1.4.

.. code-block:: text

   velvetleaf_100: fail setup/func/slow_1p08V_125C: -0.2511 ns, capture_data[3] to u_core.capture_word[3]$_DFF_P_/SCD; 21 of 10553 endpoints miss
                   fail output_setup/func/slow_1p08V_125C: -0.091652 ns, u_core.sample_data[2]$_DFF_PN0_/Q to sample_data[2]; 2 of 22 endpoints miss
   velvetleaf:     figures: period_ns=11.428 setup_slack_ns=0.2487 hold_slack_ns=0.036608

The data inputs gained 0.09 ns (capture_data[13] -0.2086 ns), but the four chain heads' scan inputs, which the
same pads drive, have 0.34 ns of setup on this cell and became the worst. Their scan enable is held at 0 in func
and bist, so their value is never taken there: flow/constraints_100/scan_inputs.tcl first made them false for setup
and, after run 028's crossing check took the untimed pins for asynchronous inputs, gives them a second cycle for
setup with hold at the launching edge. The own check scan_enable_held proves the enable constant in both modes (it
fails in shift mode).

Run 026: capture aim 2.47 ns, output hold buffers beside their registers
------------------------------------------------------------------------

The capture trim kept the buf_16 head (2.442 ns in the stage's estimate), so the capture leaf did not move. The
shift-mode hold buffers on the output registers' Q were moved beside the registers (20 moved).

.. code-block:: text

   velvetleaf_100: fail setup/func/slow_1p08V_125C: -0.22464 ns, capture_data[13] to u_core.capture_word[13]$_DFF_P_/D; 26 of 10549 endpoints miss
   velvetleaf:     figures: period_ns=11.428 setup_slack_ns=0.23724 hold_slack_ns=0.031035

The outputs were met. Nine of the misses were envelope[3]'s reads at -0.009 ns, where the ECO's third round
stopped. In the tree stage's estimate the macros' clock pins ran from 1.745 to 2.095 ns (mean 1.906 ns, 0.68 ns
ahead of the registers' mean) and envelope[3]'s read registers at 2.558 to 2.593 ns, while the macros' address and
data inputs had 4.7 ns to spare on sign-off's extraction. The SRAM lead went from 0.75 to 0.95 ns for the release run.

Run 027: corrected placement estimate, exception in the flow, capture aim 2.50 ns
--------------------------------------------------------------------------------

The placement estimate had fe_clk tapped at the clock root, 0.35 ns later than the tap beside the trunk buffer that
the tree has had since release 1.1. Tapped there (trial on run 025's grid database at two threads), the placement
estimate read the capture window at -0.234 ns where it had read -0.616 ns, close to sign-off's, and the outputs at
-0.028 ns. The placement floor became 5% of the period (-0.50 ns at 10 ns).

.. code-block:: text

   velvetleaf_100: fail setup/func/slow_1p08V_125C: -0.1489 ns, capture_data[13] to u_core.capture_word[13]$_DFF_P_/D; 17 of 10548 endpoints miss
   velvetleaf:     fail setup/func/slow_1p08V_125C: -0.44878 ns, capture_data[0] to u_core.capture_word[0]$_DFF_P_/SCD; 4 of 10552 endpoints miss

The core closed (ECO +0.033 ns on sign-off's parasitics), the outputs had +0.059 ns, and only the capture window
missed at 100 MHz. Two faults came with it:

- The trim took a buf_8 capture head (2.531 ns against 2.442 ns with buf_16), and sign-off read the capture
  registers at 3.420 to 3.564 ns, over the 3.5 ns insertion limit. The release run aims at 2.45 ns, which keeps the
  buf_16 head.
- With the scan-input exception in the flow's constraints, repair hung each chain head's SCD behind a buf_1 on a
  long wire (0.12 pF, 0.59 ns), which the 87.5 MHz grade, with no such exception, missed by 0.449 ns. From commit
  cd1a690 only sign-off reads the exception; the flow keeps the four paths timed.

What limits the capture window
------------------------------

On run 025's numbers the capture registers meet setup at 100 MHz when clocked at 3.529 ns at slow as the own check
reads it (3.193 ns with the early derate). The limit is 3.5 ns, which leaves -0.026 ns with a capture leaf exactly
at the limit and no spread. Run 027 came closest inside the data path's reach (-0.149 ns at a 0.144 ns spread), but
broke the limit. The rest of the window is the board's 6.5 ns, the pads (4.38 ns out, 0.80 ns in), the port drive,
the OCV derate and the uncertainty, none of which this layout can change.
