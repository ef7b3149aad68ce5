=========================================
Run 017: the release run for version 1.2
=========================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` on a clean clone of commit b9d4a6d with an empty build folder, 114
minutes on eight threads (flow and views about 45, sign-off 66, own checks 4, the first 20 minutes beside the tail of
run 016 and the sign-off beside the LMS pass's power run). Against run 016 the tie nets are split after the register moves and
the ECO rejects a round only for adding antenna nets (runs/016). The tool's verdict line:

.. code-block:: text

   SIGNOFF OPEN velvetleaf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is routing's top_layer, the 'tool:' row in tb/pending, tried again here with the same result.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - slack, every mode at slow, typical and fast
     - pass, 60 of 60. func and bist: setup +0.061 ns at slow (capture_data[3] to capture_word[3]), hold +0.048 ns
       at fast; output setup +0.331 ns at slow, output hold +0.295 ns at fast. shift: setup +7.093 ns at slow, hold
       +0.030 ns at fast (u_core.u_memory_bist.collar[2].u_collar.fail to u_jtag_tap.dr_shift[3])
   * - ECO
     - round 1: one clock edit (a chain buffer in front of the capture leaf clock_tree_clock_capture_0_3, outside
       its window) and 15 shift endpoints under 0.03 ns at
       fast, one antenna net after its route mended by its first diode round; round 2: four more shift endpoints;
       round 3 had nothing to repair (setup +0.116 ns, hold +0.048 ns in func)
   * - antenna
     - pass, 0 nets (route stage: 34, 1, 1, 0 after its diode rounds)
   * - clocks
     - pass, 21 of 21: worst register clock slew 61.5 ps at typical (spare_083_flop/CLK)
   * - routing
     - open on top_layer alone; 0 router violations
   * - drc, lvs
     - drc pass, 3 of 3 (67 min); lvs pass, 27 of 27
   * - gatesim, bench, coverage, mutants, equiv, rtl, crossings, structure
     - pass (gatesim 24 of 24, bench 17 of 17, mutants 26 of 30, equiv 6 of 6 on 4,160 registers, structure with
       no allow entry for the spares)
   * - electrical, parasitics, corners, sdc, constrained, exceptions, grid, placement, macros, size, goals
     - pass
   * - power and IR, playback window
     - 60.4 mW (clock network 10.7 mW); own check at 1.25 times: VDD 0.356%, VSS 0.334%; EM worst wire 69.3%
   * - power and IR, LMS pass (``--only power,ir -D power_test=lms``, own output folder)
     - 74.7 mW; own check at 1.25 times: VDD 0.793%, VSS 0.593%; EM worst wire 68.9%
   * - own checks
     - all pass: scan shift through four chains (1040, 1040, 1040, 1039 flops; 101 spare flops not scanned),
       four-state reset, BIST defects, utilization 53.26%, clock budget, IR, EM, clock routes, top layer, spares
   * - record
     - N/A by the tool on a recording run: runs/signoff.csv written, and committed

Spare cells
-----------

From the final database (own check and scripts/spare_table.tcl): 101 groups (68 grid, 16 channel, 16 dense, 1
reach), 909 spare cells and 303 tie cells, 18,142 um2, among 49,298 standard cells without fill and decap (1.84%).
Every register and clock gate (4,209) lies within 227 um of a group centre; the farthest is
u_core.g_capture[1].u_ram.read_data[13]. The table of groups is in the integration notes.

Clock budget on sign-off's extraction
-------------------------------------

doc/reports/run017_clocks.txt: insertion 3.327 ns at slow on the capture leaf, capture registers 3.198 to 3.327 ns
with 0.061 ns of setup at slow and 0.779 ns of hold at fast, output registers 2.203 to 2.712 ns with 0.331 ns of
setup at slow and 0.295 ns of hold at fast, fe_clk at its pad at 0.724 ns. flow/scripts/clock_compare.tcl on the
final database: ungated registers 2.534 to 2.912 ns, gated branches 2.615 to 2.861 ns, so 0.378 ns over all
ordinary registers (run 014: 0.284 ns). The spare flops make 35 groups of ungated registers where runs 014 and 015
had 12, and the first balance pass put in 260 chain buffers where they put in 182.

After the run, ``make own-checks-selftest`` on this build (scan shift with its two broken netlists, four-state
reset, utilization, clock budget, IR, EM, clock routes, top layer and the spare groups) saw every check fail on its
broken input. ``.ci/run`` on a clean clone of d936512, whose flow is this run's, passed in 6.1 minutes.
