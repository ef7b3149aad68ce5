=====================================================
Run 020: where the power goes, and tree-stage trials
=====================================================

Release 1.3 (run 019) draws 60.39 mW in playback on the sign-off power check (mode func, typical corner,
playback window), 31.36 mW of it in the pad cells, so the core draws 29.03 mW. The LMS pass draws 74.68 mW, of which
14.11 mW is pads and 60.57 mW core (``--only power`` with the LMS window on run 019's final database, this run). The
release 1.4 target is a core power in playback of at most 26.13 mW, 10% below 29.03 mW, with the LMS pass no higher
than 60.57 mW.

Breakdown of release 1.3
------------------------

``scripts/power_breakdown.py`` sums sign-off's own per-instance table (power/instances.tsv) by part. The clock
network is every cell met walking back from a clock pin through buffers, clock gates and clock muxes. The full
reports are doc/reports/run019_power_breakdown.txt (playback) and doc/reports/run019_power_breakdown_lms.txt.

.. list-table:: Sign-off power check's parts, release 1.3 (mW)
   :header-rows: 1

   * - Part
     - Playback
     - LMS pass
   * - Total
     - 60.394
     - 74.676
   * - Pads
     - 31.361
     - 14.105
   * - Core (total less pads)
     - 29.033
     - 60.571
   * - Clock
     - 10.685
     - 14.031
   * - Sequential
     - 8.187
     - 13.562
   * - Combinational
     - 5.613
     - 8.365
   * - Macro
     - 4.549
     - 24.613
   * - Internal
     - 26.755
     - 52.572
   * - Switching
     - 33.621
     - 22.086
   * - Leakage
     - 0.018
     - 0.018

.. list-table:: Clock network of release 1.3 in playback
   :header-rows: 1

   * - Part
     - Cells
     - mW
   * - Ungated tree leaves (buf_16)
     - 156
     - 2.825
   * - Ungated upper levels (buf_16)
     - 36
     - 1.557
   * - Register group buffers (buf_16)
     - 35
     - 0.744
   * - Ungated long-wire repeaters (buf_16)
     - 61
     - 1.272
   * - Balance chains (buf_4)
     - 294
     - 1.204
   * - Gated tree leaves (buf_16), mostly the lanes'
     - 418
     - 1.718
   * - Gated upper levels and repeaters (buf_16)
     - 61
     - 0.550
   * - Heads (buf_16)
     - 5
     - 0.304
   * - Gate and mux drivers (buf_16)
     - 51
     - 0.178
   * - Clock gates (slgcp_1) and test clock muxes
     - 51
     - 0.097
   * - Trunk, root, fe_clk tap, output leaves
     - 7
     - 0.118

The register clock pins take only 0.63 mW of the clock nets' switching (0.5 C V^2 times the check's transition
rate). Most of the clock power is the buf_16s' own internal power (12.6 uW each in an ungated leaf) and their 17 fF
inputs. The 101 spare flops draw 0.37 mW themselves and sit on 65 leaves, 26 of which clock spare flops alone. In
the LMS pass the gated leaves draw 4.16 mW, since the LMS engine's gate is then on.

By unit (every cell but pads, clock network, spares and SRAMs), the lanes' datapath draws 8.04 mW in playback and
every other unit 1.2 mW or less. The LMS engine draws 0.20 mW there, since its clock gate is closed. The SRAM macros
draw 4.55 mW.

Causes weighed
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Cause
     - Expected saving
     - Decision
   * - Every tree buffer a buf_16, whatever its load
     - 2.85 mW with leaves of buf_4, 3.24 mW with upper levels of buf_8 too (what-if on run 019's final database,
       same parasitics and activity)
     - taken: each buffer starts at buf_4 and steps up while a clock pin it drives sees more than 0.15 ns of slew at
       slow, or its loads see the clock more than 0.06 ns later than its earliest sibling's
   * - Spare flops spread the ungated registers over the core (35 register groups where there were 12)
     - about 1.5 mW (release 1.2 against run 015)
     - taken: each spare flop joins the nearest ungated register leaf with a free load within 300 um, the rest
       form groups of their own on the register head
   * - Balance chains of buf_4
     - 0.7 mW with buf_1, which is as slow into its own kind
     - taken for the branch chains; the port leaves keep buf_4 chains
   * - Spare flops with their clock tied off
     - 0.4 mW more
     - set aside: an unclocked register pin is listed by check_setup (seen on run 019's database with one spare
       flop's clock on its tie), so sign-off's constrained check would fail
   * - Spare flops on gated leaves that are closed in playback (LMS, BIST)
     - 0.4 mW more
     - set aside (design review C20): a metal-only change would then need a new clock connection
   * - Delay cells (dlygate4sd3_1) for the chains
     - less than buf_1 per ns (5.9 against 6.9 uW/ns)
     - set aside: their delay grows 2.15 times from fast to slow, the tree's buffers 1.83 times
   * - A gating gap in the units
     - none found: the LMS engine, BIST and the register file's gates are closed in playback
     - none needed

Tree-stage trials
-----------------

Each trial ran the tree stage (``make cts``, four threads) on one placement of commit 51a8371's RTL, built by this
commit's floorplan and placement stages. Power is ``scripts/power_probe.tcl`` at the typical corner on the
placement estimate, with run 019's sign-off activity, and clock cells that the activity does not name take the
activity of their branch above. The probe of run 019's base tree database reads 10.751 mW of clock power, against
10.685 mW at sign-off on the final database. Only the clock part is compared: the new netlist's logic cells carry
other names than run 019's, so its logic power on that activity means nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Trial
     - Clock mW
     - Skew ns
     - Chains
     - What it showed
   * - Release 1.3's tree (run 019's base)
     - 10.751
     - 0.165
     - 279
     - 35 register groups, every buffer a buf_16
   * - a: sizes from buf_4, spare flops on any nearest leaf with a free load
     - 6.557
     - 0.475
     - 221
     - 16 register groups; 18 spare flops on gated leaves, some behind repeaters 0.6 mm away; the capture branch's
       repeaters resized too
   * - b: a, with the review's fixes (ungated leaves within 150 um, port branches kept, siblings within 0.03 ns)
     - 7.894
     - 0.191
     - 277
     - 343 buffers stepped up for their siblings, 20 groups of spare flops alone
   * - c: b, siblings within 0.06 ns
     - 7.360
     - 0.211
     - 309
     - 156 buf_8 instead of 343
   * - d: c, spare flops within 300 um
     - 7.159
     - 0.241
     - 276
     - 60 spare flops on register leaves, 41 in 15 groups of their own
   * - e: d, spare flops at any distance
     - 7.036
     - 0.492
     - 225
     - the far spare flops behind repeaters, up to 3.06 ns
   * - f: d, with buf_1 chains (the flow of commit 51a8371)
     - 6.544
     - 0.202
     - 305 + 14
     - chains 0.48 mW against 1.14 mW; setup +0.040 ns and hold +0.031 ns at the tree stage

Trial f went into the release run. Its capture pins lie 2.298 to 2.334 ns after the fe_clk pad at slow (release
1.3's base tree: 2.286 to 2.322 ns) and its output pins 1.227 to 1.488 ns (1.225 to 1.486 ns), so the port
branches keep their place. The 4.21 mW saved at the tree stage is 14.5% of release 1.3's core power, which leaves
room for what routing and the ECO add. Nothing here was judged on sign-off's extraction; the release run is the
measure.
