========================================
Run 016: the first whole run with spares
========================================

``make signoff NUM_CORES=7 SIGNOFF_CORES=7`` on a clean clone of commit c35b51a (the spare cells) with an empty
build folder, 111 minutes on seven threads, beside run 015 on eight for its first hour. The tool's verdict line:

.. code-block:: text

   SIGNOFF FAIL velvetleaf (not signed off): 26 passed; failed: antenna, slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

What failed and why
-------------------

- antenna: one net over the rule, ``_76969__split353_net`` on Metal2 at the RESET_B pin of
  u_core.g_capture[0].u_ram.read_data[35] (ratio 228.69 against 200). It is a tie net of placement's tie
  splitting, which ran before the read registers moved to their SRAM pins: it grouped five lane and LMS registers
  near (1800, 2068) um with that read register, which then moved about 400 um north. The route stage put six
  diodes at the pin and the net stayed over the rule. The placed database of this run had 149 tie nets that
  reach more than 150 um, up to 1.24 mm, and so did run 015's; there the diodes sufficed.
- slack: shift hold -0.044 ns at fast (u_core.sample_strobe to u_boundary_scan.shift_stage[21], 7 of 14,724
  endpoints). The ECO's first round mended them (ten endpoints under 0.03 ns) but was rejected, because its result
  still had that antenna net, and the ECO hands on its input whenever a round's result has one. The final database
  is therefore the routed one, without the shift-hold repair.

The fix, commit b9d4a6d: ties are split after the read registers and port cells have moved, and a group ends where
the next pin is more than 100 um from its first (no tie net then reaches more than 116 um on the same placement), and
an ECO round is rejected only if it adds antenna nets.

What passed with the spares in
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - spares (own check)
     - 101 groups, 909 spare cells and 303 tie cells among 49,192 standard cells (1.85%), every register within 227
       um of a group centre
   * - structure, equiv, rtl, crossings
     - pass, with no allow entry for the spares; equiv 6 of 6 (4,160 registers)
   * - gatesim, bench, coverage, mutants
     - pass (gatesim 24 of 24 on the final netlist with the spares)
   * - drc, lvs
     - drc pass, 3 of 3 (60 min); lvs pass, 27 of 27
   * - clocks
     - pass, 21 of 21: worst register clock slew 70.8 ps at typical (spare_078_flop/CLK)
   * - setup, functional hold
     - setup +0.071 ns at slow (capture registers), functional hold passes at fast
   * - power
     - 60.4 mW in playback (run 015: 58.5 mW), clock network 10.7 mW (run 015: 9.2 mW): the spare flops make 35 groups
       of ungated registers in place of 12, with 261 chain buffers at the first balance pass in place of 182
   * - own checks
     - all pass: scan shift (four chains of 1040, 1040, 1040 and 1039 flops, 101 spare flops not scanned),
       utilization 53.25%, clock budget (insertion 3.318 ns, capture setup +0.071 ns), IR 0.357%, EM worst wire
       68.8% (run 015: 57.0%, the same Metal1 rail beside the clock root), clock routes, top layer
