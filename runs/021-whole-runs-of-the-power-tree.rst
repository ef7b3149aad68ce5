=================================================
Runs 021 and 022: whole runs of the power tree
=================================================

Both are ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` on a clean clone with an empty build folder. Each failed
sign-off on one item, and each fix went into the flow before the release run.

Run 021, commit 51a8371
-----------------------

The first whole run of the tree of runs/020 (trial f). The tree stage gave the same figures as the trial at four
threads: 16 groups of ungated registers, 60 spare flops on register leaves and 41 in 15 groups of their own, 738
sized buffers (561 buf_4, 151 buf_8, 26 buf_16) and 305 buf_1 chain buffers.

.. code-block:: text

   SIGNOFF FAIL velvetleaf (not signed off): 27 passed; failed: antenna; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The antenna item failed on one net, clock_repeater_17, a buf_8 that the tree put on the long wire from the macros head's leaf to
envelope[2]'s A_BIST_CLK, 420 um from the pin:

.. code-block:: text

   Net: clock_repeater_17
     Pin:   u_core.g_envelope\[2\].u_ram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
       Layer: Metal3
         Cumulative area ratio:  416.13
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Three diode rounds of the route stage put three diodes in the row in front of the pin, and every ECO round two more
rounds, but the net stayed over the rule. The diodes stand about 35 um from the pin, in the first row past the halo,
which suggests that they join the net above the pin's Metal3 island; the wires were not traced further. Fix (commit b151fd5, design review C26): a buffer
whose only load is an SRAM clock pin stands in the first row in front of the pin, so its own diffusion is on the
pin's island, and the buffers that drive SRAM clock pins keep buf_16. On run 020's placement the route stage then
ended with 0 antenna nets after its second diode round.

Everything else passed. Playback drew 56.32 mW, 24.94 mW in the core by the instance table (release 1.3: 29.01 mW the
same way), and the LMS pass 69.04 mW. Slack passed 60 of 60 (setup +0.079 ns at slow, hold +0.038 ns at fast in
func and shift), clocks 21 of 21, DRC 3 of 3, LVS 27 of 27, gatesim 24 of 24, and every own check. The EM check read
46.5% of the bar in playback (release 1.2: 69.3%) and 69.0% in the LMS pass.

Run 022, commit b151fd5
-----------------------

.. code-block:: text

   SIGNOFF FAIL velvetleaf (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The antenna item passed. The clocks item failed its slew at typical on two register pins:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 150.06 ps (at most 150), u_core.g_envelope[0].u_ram.pin_address[3]$_DFFE_PP_/CLK; 2 of 4262 pins over

Both pins hang on clock_tree_clock_registers_group_7_0_4, a buf_4 whose eight registers are six beside it and two
120 um away across the edge of an SRAM, so its routed wire runs round the macro. On sign-off's extraction its pins
read 142 to 150 ps at typical and 0.238 to 0.243 ns at slow. Every other register clock pin read 101 ps or less at
typical and 0.161 ns or less at slow. The tree stage's placement estimate had put that leaf under its bar of
0.15 ns at slow.

Fix (commit b655a07, design review C27): the ECO counts a register clock pin over 0.20 ns of slew at slow on
sign-off's extraction as a pin over a limit, so its driver is sized up with the others. Its first round on a copy of
run 022's routed database sized the leaf to buf_8 (``eco: clock_tree_clock_registers_group_7_0_4 sized up from
sg13g2_buf_4 to sg13g2_buf_8``), and on a new extraction of the result no register clock pin read more than 101 ps
at typical (``clock pins: 4262; over 120 ps 0``). The tree stage's bar stays at 0.15 ns: a bar of 0.13 ns would
have stepped up leaves across the core for one leaf that only the route shows.

Everything else passed: power 56.369 mW in playback, 25.007 mW in the core by the check's pad figure, clock
6.547 mW; slack 60 of 60; antenna, DRC, LVS, gatesim, mutants, coverage and equiv pass.
