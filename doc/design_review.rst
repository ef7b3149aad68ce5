Velvetleaf-PTX design review
============================

The plan was reviewed before any design work by reviewers who had no part in it and who were given only the
requirements and the plan. They worked concrete cases through it and reported only faults they could show. Findings
R1 to R12 come from that review, S1 to S5 from a second review of the fixed plan, R13 from our own loop study
of the LMS step, and L1 to L4 from a review of the change to one lane, read from the RTL and the documents. B1 was
found at gate level, C1 to C9 in the closure runs, and C10 to C15 in the clock tree's rebuild for release 1.1, C12 to C15 from a review of its budget and plan that hunted failures at mode changes, at the fast corner and against the budget. C16 to C18 come with the spare cells of release 1.2, C19 is release 1.3's metal-only change, C20 to C25 come from a review of release 1.4's clock power plan by a reviewer who had no part in it and read the requirements and the plan before the flow ran, C26 and C27 from release 1.4's whole runs, C28 to C37 from a review of the 100 MHz grade's timing plan by a reviewer who had no part in it and read the requirements and the plan before the flow changed, and C38 from the runs at 10 ns. C39 to C49 come from a review of the Velvetleaf-PTX-1K derivative's floorplan and clock plan by a reviewer who had no part in it and read the requirements and the plan before the derivative's first layout run, and C50 and C51 from its first runs. C56 to C60 come from a defect report on the LMS update state, the BIST mask's crossing and the hand-off views. Each fix is in the specification or the interface document. Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 28 11 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With contiguous outputs per lane, channels 0 and 4 finished together and channel 3 last. Channel order then
       cost 32 to 33 cycles of trigger latency, and completion order made the bus order depend on LANES.
     - blocks a requirement
     - Outputs interleaved over the lanes (lane l owns l, l+L, ...), so they complete in channel order at every
       LANES and the first word leaves after about 21 cycles.
     - workload and triggers print trigger_latency_cycles (goal 32). The reference model checks the order for
       LANES 1 to 3.
   * - R2
     - The swap exchanged whole banks of four matrices, but LMS updates only the played matrix. After an update of
       matrix 1 a pulse on matrix 0 played stale coefficients.
     - blocks function
     - One active-copy bit for each matrix. LMS writes only the played matrix's other copy and flips only its bit.
       Ring addresses name the active or the other copy.
     - lms plays the three other matrices after an update and reads both copies of each.
   * - R3
     - At a loop phase of 120 or 180 degrees the update drove the coefficients away from the answer and saturated
       them within two pulses, and the swap then played the runaway matrix.
     - blocks function
     - Host-loaded loop corrections g, with the convergence condition and the calibration in the specification. A
       swap only after a complete pass with exactly 128 samples and no saturation, otherwise alarm.
     - saturation (no swap, alarm). The convergence condition is checked on the reference model.
   * - R4
     - The error x - (f - r) spans -3 to 3 and wrapped in the 16-bit operand, and conj of Q = -1.0 negated to itself.
     - degrades
     - The error is saturated to Q1.15 and counted. The conjugate swaps add and subtract in the multiplier.
     - saturation, with an error above 1 and Q = 0x8000 in x.
   * - R5
     - The capture layout put f and r of one channel in different rows, which took two reads a sample and doubled
       the pass to 8192 cycles at two lanes.
     - minor
     - Row 4n+q holds f[2q], f[2q+1], r[2q] and r[2q+1], and the capture bus sends its words in that order.
     - lms prints lms_cycles.
   * - R6
     - In shift mode the instruction register, boundary-scan update stage and soft-reset flop shifted on core_clk. A
       flush of zeros loaded EXTEST, a decoded reset cleared part of a chain, and the flush started from X.
     - blocks an exit criterion
     - While test_mode is high the boundary-scan muxes pass the functional or scan value and no decoded reset acts.
       The scan-out mux sits nearest the pad.
     - Scan shift simulation of every chain on the final netlist from an unknown start, with zeros, ones and a
       random pattern.
   * - R7
     - Without TRST, either rst_n reset the TAP against common practice, or the instruction register powered up
       random and could drive rf_unblank and the sample bus until tck ran.
     - minor to serious
     - rst_n forces Test-Logic-Reset as the power-on reset. The deviation is recorded, and boundary scan runs with
       rst_n high.
     - Four-state Icarus run with no unknown control output after reset, and tap.
   * - R8
     - rst_n in mid-March dropped A_BIST_EN during an access. Test-Logic-Reset let separately synchronized controls
       reconverge on the wrong macro. A trigger during BIST could not meet 32 cycles.
     - degrades
     - One synchronized request. The mask is loaded at the same Update-DR edge, held while the request is high and
       taken two core cycles after the synchronizer's first stage, and its paths are bounded to one core cycle.
       Results are read behind a synchronized done. Memories are undefined after a reset during BIST. A trigger
       during BIST is ignored with alarm.
     - bist, with rst_n and Test-Logic-Reset in mid-March followed by a full pass, and a trigger during the run.
   * - R9
     - At the slow corner the fe_clk pad rise (4.24 to 4.37 ns) and the input pad fall (0.68 to 1.18 ns) were longer
       than assumed. The planned capture clock offset failed setup by 0.3 to 1.3 ns, and the leaf it needed exceeded
       the 3.5 ns insertion limit.
     - blocks sign-off
     - A clock budget from the core_clk pad through the fe_clk tap to a late capture leaf, and fe_clk on the 30 mA
       pad. A returned fe_clk is the fallback, and it needs a new review.
     - Sign-off timing of the capture ports in func and bist at slow and fast, and the insertion-delay script.
   * - R10
     - With a minimum output delay of 0, the output registers needed to be at least 0.48 ns after the fe_clk tap at
       the fast corner, but the plan allowed 0.1 ns and lost about 0.4 ns of hold.
     - degrades
     - Output registers 1.0 to 2.6 ns after the tap, never pulled early. Delay cells may stand before the pads.
     - Sign-off output hold at the fast corner for the sample and status ports.
   * - R11
     - The side column stack needed at least 2422 um, and 53% of a 2.55 by 2.40 mm core needed 0.775 mm2 of cells,
       more than the 0.57 to 0.65 mm2 estimated.
     - minor
     - The width stays 2.55 mm and the height follows from 53% at the freeze. Channels are derived from the macro
       stack.
     - Floorplan check in CI, and the utilization script at the freeze.
   * - R12
     - It was open whether the LEF's cut-layer DCCURRENTDENSITY is per via or per square micron.
     - open question
     - Per via, as the SG13G2 Process Specification gives it in section 2.15. Its narrow-line limits are derated too.
     - EM script, seen to fail once on a deliberately thin strap.
   * - S1
     - Nothing tied a captured sample to the envelope vector it measured, so a front end with a few vectors of delay
       taught the wrong matrix.
     - blocks function
     - CAPTURE_FIRST and CAPTURE_STRIDE give each sample's play index, and the pass starts only after the 128th
       sample.
     - review, with the capture delayed by several vectors and a stride of 2.
   * - S2
     - A ring write to a matrix between its pass and its swap was silently overwritten by the LMS result at the next
       trigger.
     - degrades
     - A ring write to either copy during the pass or while the update is pending cancels it, and so do writes to the
       pass's inputs during the pass, with a sticky status bit.
     - review, with writes before the swap and during the pass.
   * - S3
     - An asynchronous reset could cut an SRAM access and corrupt words that the host expected to keep.
     - degrades
     - rst_n leaves the memories undefined and the host reloads them. The soft reset is synchronous and keeps them.
     - resets, which reads the memories back after a soft reset.
   * - S4
     - The capture cycle of the scan test was timed in no mode.
     - blocks an exit criterion
     - Shift mode leaves scan enable free, so capture paths are timed on core_clk at 50 ns.
     - Sign-off timing in shift mode, and the scan shift simulation.
   * - S5
     - A trigger during playback had no defined outcome.
     - minor
     - It is ignored with a sticky bit and alarm, and triggers are accepted again from the cycle after pulse_active
       falls.
     - triggers, with a trigger in the cycle before and the cycle after pulse_active falls.
   * - R13
     - The planned step of 2^-(16+s) moved the matrix by about 0.1% of its error a pass at s = 0, so a loop study
       of 60 passes closed 5% of the distance and smaller corrections were rounded away.
     - degrades
     - The step is 2^-s, with s = 6 to 11 in use and the step condition stated. delta widens to 25 bits.
     - The reference model's loop study. lms, saturation and review check the pass bit-exactly at steps 0 and 8 to 10.
   * - L1
     - A trigger that aborted a running pass set only LMS_STATUS bit 1. No sticky bit and no alarm told the host
       that the update it armed had been lost.
     - degrades
     - Sticky STATUS bit 22, update_aborted, is set in the cycle of an acceptance that aborts a pass, and alarm is the
       OR of bits 22 to 16. Writing 1 clears it, and so do the soft reset and rst_n.
     - triggers, in which a trigger aborts a running pass and then one that waits for captures. Its STATUS reads
       check alarm against bits 22 to 16. pass_end, in which triggers abort running passes in each of their last
       six cycles.
   * - L2
     - LANES was set in two places that overrode each other, the RTL default and the flow's own setting, and the
       bench and design.json passed none. Changing one built a netlist that the bench, equivalence and RTL checks
       did not describe.
     - blocks sign-off
     - The top module's default is the one setting. The flow reads it from the RTL, passes no value of its own, and
       stops when a module's default or a value given to make differs.
     - The synthesis step's check, seen to fail on a module default of 2 and on LANES=2 given to make.
   * - L3
     - Every stream cycle of the LMS pass enabled all four envelope RAMs and both capture RAMs, although it used the
       words of one or two envelope RAMs.
     - minor
     - A stream cycle enables only the envelope RAMs of the row's own sample and of the lanes' columns, 1.75 of four
       on average at one lane. Both capture RAMs stay enabled, because every block forms its errors from f and r.
     - lms, saturation and review, which check each pass bit-exactly at the pins.
   * - L4
     - A trigger accepted in the cycle in which a pass completed cleared UPDATE_PENDING before the pass could set it.
       LMS_STATUS read completed, but the update was never swapped in.
     - degrades
     - A pass that completes in the cycle of acceptance counts as pending there, so that acceptance flips the
       matrix's active-copy bit and the pulse it starts plays the new copy. A ring write to that matrix in the same
       cycle is taken to come first and cancels the update.
     - pass_end. It takes the pass length from LMS_CYCLES and places one trigger per pass on each of the 13 cycles
       around the end. Every trigger must abort the pass or swap its update in at once, and the outcome must change
       exactly once, at the first cycle after the pass that the specification gives.
   * - B1
     - The TAP run played a pulse from envelope RAM that it had never loaded. From a random power-up state the words
       saturated the output and raised alarm, and the run's check after Test-Logic-Reset took alarm for a pin that
       the boundary-scan register still drove. The gate-level run failed from every random start.
     - blocks sign-off
     - The bench loads the vector it plays, because rst_n leaves SRAM contents undefined. The TAP itself returns
       every pin to its function at Test-Logic-Reset.
     - gatesim, test=tap from three random starts and from ones.
   * - C1
     - The capture macros stood over a shared 140 um channel whose 500 nets could leave only through the 78 um gaps
       beside the side columns, and the placer put other units' cells into channels A and C. Routes then ran round
       the macros, and setup on global-route parasitics fell from -0.45 ns to -6.13 ns.
     - blocks sign-off
     - capture_ram0 stands at the top of the middle column, so both capture pin edges face open logic, and channels
       A and C are exclusive regions during global placement.
     - Run 006, judged with make probe: -0.45 ns and 71 detoured nets, against -6.13 ns and 310.
   * - C2
     - One tie cell drove the RESET_B pins of hundreds of flops without a reset, and another the BIST masks of all
       ten SRAMs: up to 221.6 ns of slew.
     - blocks sign-off
     - Placement splits every tie net into groups of at most eight pins with a tie cell at each.
     - Run 008, electrical: no tie net among the slew misses.
   * - C3
     - repair_design after the tree cloned a clock gate for fanout and left the clone's clock pin open, so the alarm
       register took no clock in the final netlist.
     - blocks function
     - Every repair_design call joins a cloned gate's clock pin to its original's.
     - Run 008: constrained, structure and gatesim pass.
   * - C4
     - In shift mode the tester changed inputs at the clock edge, 3.4 ns before the late capture leaf clocked them.
     - blocks sign-off
     - The tester drives inputs 5 to 20 ns after each edge (integration notes, Scan).
     - Run 008, shift hold: the capture inputs are no longer among the misses.
   * - C5
     - Without Activ and GatPoly fill the die held 30.3% Activ and 14.0% GatPoly against 35% and 15%, and the kit's
       metal squares left core windows of 800 um at 12.5% against 25%.
     - blocks sign-off
     - Own fill in tiles for Activ, GatPoly and Metal1 to Metal5 (flow/scripts/fill.py).
     - DRC of run 008 with this fill: pass, no density marker.
   * - C6
     - In its MEMORY state control_registers took the RAM wrapper's grant, which the wrapper formed from the LMS
       engine's request of the same cycle. One cycle then ran from the LMS row registers in channel B to the
       wrappers beside their macros in the side columns and back to core_ack in the middle column: setup -0.557 ns
       (run 008) and -0.657 ns (run 009) at slow.
     - blocks sign-off
     - The wrappers register the grant (commit 8b89583). A ring write is acknowledged one cycle later, and a ring
       read samples the same edge as before.
     - Bench ring run: ring reads and writes meet playback and LMS passes in every phase. Run 010, setup.
   * - C7
     - The flow estimated wires with the platform's layer values and 2 ohm vias, and its extraction was the kit's
       single corner written under all three corner names. On run 009's routed database it read setup +0.313 ns at
       global route and +0.117 ns from its own extraction, where sign-off read -0.657 ns. The own clock report
       read the tree 0.9 ns shorter than sign-off's extraction does.
     - blocks sign-off
     - Layer and via values for each corner fitted to the kit's rules (flow/scripts/rc.tcl, 20 ohm vias), and
       extraction scaled by 1.12 at slow and 0.88 at fast as sign-off scales its own. The own clock report reads
       sign-off's extraction.
     - runs/010: the flow's extraction equals sign-off's on the 100 longest nets. Run 010, setup.
   * - C8
     - On run 009 the ECO's detailed route left the four nets of the clock trunk open (pad net, both trunk nets,
       the tap's net to its pad), though every other net stayed whole. Only sign-off's extraction showed it.
     - blocks sign-off
     - The ECO removes the trunk's wires before its incremental global route, so that they get guides and are
       routed whole with their double rule. Each round's result is checked for open nets (scripts/spef_opens.py),
       route violations and antenna nets, and a round that fails hands on its input.
     - Trial rounds on run 009's placement: 0 open nets after each. Run 010, parasitics and the ECO's rounds.
   * - C9
     - Antenna diodes went in after the last repair_design, so their load was never repaired: 7 slew pins at
       2.659 ns against 2.507 ns (run 009).
     - blocks sign-off
     - The ECO runs after the route stage's diodes, on sign-off's extraction, and its rounds go on until one has
       nothing to repair, so the diodes of one round are repaired in the next. A driver still over a limit is
       sized up, or buffered where no larger size exists.
     - Run 010, electrical.
   * - C10
     - The tool's binary tree was balanced up to its latest branch, a gated subtree 2.5 ns below the root, with
       seven levels of buf_16 below the LMS gate. The status gate clocked registers in the middle of the core and
       the alarm register beside its north pad, 1.83 mm away. On sign-off's extraction of run 011 insertion was
       3.899 ns against 3.5 ns and the alarm register's clock slew 156.0 ps against 150 ps at typical.
     - blocks sign-off
     - The tree is built by hand (flow/scripts/cts.tcl): each clock gate at the centre of its sinks and copied
       beside every group of them beyond 0.5 mm, trees of fanout eight, repeaters on clock wires over 600 um, the
       ungated registers in 0.5 mm groups, and chains only where a branch lies more than half the 0.12 ns skew
       target ahead of the latest.
     - Run 012 trial E: insertion 3.306 ns, ordinary registers up to 2.94 ns, worst register clock slew 102 ps at
       typical, all on sign-off's extraction. Run 014: clocks 21 of 21 (94.8 ps), insertion 3.329 ns, ordinary
       registers 2.630 to 2.914 ns, equiv and gatesim pass with the 31 copies.
   * - C11
     - fe_clk left the middle of the north side for the middle of the east side, about 2.5 mm of wire, and reached
       its pad 1.040 ns after the core_clk pin (run 011). Capture setup at slow needs the capture clock at least
       2.37 ns after that, which left the capture leaf 3.41 to 3.5 ns. A path of its own with two repeaters was
       slower than the shared trunk (1.113 against 1.004 ns, tree-stage estimates).
     - blocks sign-off
     - fe_clk and its two I/O supply pads moved to the north end of the east side, and a buf_16 tap beside the
       trunk buffer drives its route. The pinout changed for this.
     - Run 012 trial C (0.792 ns in the tree stage's estimate) and trial E (0.722 ns on sign-off's extraction,
       capture setup +0.067 ns after the ECO). Run 014: 0.722 ns, capture setup +0.093 ns.
   * - C12
     - The capture leaf's window on sign-off's extraction was about 0.09 ns wide (run 011), a chain buffer moves it
       by 0.13 ns, the tree stage read the leaf about 0.2 ns short of sign-off, and no stage after the tree could
       move it, since the fe_clk ports are left out of every repair.
     - blocks sign-off
     - The capture leaf is aimed from the fe_clk pad's time with the offset measured on sign-off's extraction, its
       head is sized for a finer step, and the ECO's clock step adds a chain buffer in front of a capture leaf
       whose setup margin on sign-off's extraction is under 0.05 ns. With fe_clk moved (C11) the window is 3.09
       to 3.5 ns.
     - Run 012 trial E: the ECO's first round added one buffer, and capture setup went from +0.044 to +0.067 ns.
       Run 014, own clock report: capture 3.226 to 3.329 ns, setup +0.093 ns at slow, hold +0.755 ns at fast.
   * - C13
     - Shift-mode hold is repaired once, in the scan-hold stage on estimates. The route stage and the ECO repair
       functional mode alone, and a clock edit of the ECO moves shift paths too. Run 011 kept only 0.039 ns of
       shift hold at fast after 0.1 ns of margin.
     - blocks sign-off
     - Runs 013 and 014 missed shift hold at fast by 0.004 and 0.014 ns (u_core.sample_data[7] into
       u_boundary_scan.shift_stage[12]), and a larger margin in the scan-hold stage made it worse. The ECO now reads
       shift hold at fast on sign-off's extraction and puts a delay cell in front of each endpoint under 0.03 ns
       whose functional setup has 1 ns to spare (commit cf9e601).
     - On run 014's routed database: seven endpoints mended in one round, sign-off slack 60 of 60, shift hold
       +0.035 ns at fast. Not yet in a whole run.
   * - C14
     - Sparse sinks (SRAMs, test clock muxes' trees, port registers along the die's edges) left clock wires up to
       2.3 mm long on one buffer, with 0.6 to 0.7 ns of input slew at typical at the output leaves (tree-stage
       estimate of a trial).
     - degrades
     - Every clock load more than 600 um from its driver gets a buf_16 halfway, repeated until each wire is shorter,
       and the ungated registers are cut into 0.5 mm groups, each balanced as a branch.
     - Run 012 trial E, clock_compare: ungated registers 2.713 to 2.941 ns on sign-off's extraction. Run 014,
       clocks and electrical pass.
   * - C15
     - An SRAM clock pin over its slew limit on sign-off's extraction would have made the ECO put a buf_4 behind
       the buf_16 that drives it, since no larger buffer exists. That weakens the edge and eats the SRAMs' lead.
       Run 011 read 279 ps at typical on coefficient[0] against the macro's 0.476 ns at slow.
     - degrades
     - The ECO leaves a clock driver that has no larger size as it is, and says so in its log.
     - Run 014, electrical 28 of 28.
   * - C16
     - The chip had no spare cells. A late logic fix in run 014's database, even one gate on an enable, needs a new
       transistor, and so new base layers and a full mask set.
     - degrades
     - 101 groups of nine spare cells (nand2, nor2, inv, aoi21, oai21, mux2, xor2, buf_8, scan flop with reset) with
       their tie cells, on a 220 um grid, in the side columns' pin channels, beside the lanes, LMS engine and
       sequencer, and where a register was still over 250 um away; dont_touch, spare flops on the core_clk tree and
       off the scan chains (specification, spare cells).
     - Run 017: spares own check (101 groups complete, held, tied, every register and clock gate within 227 um
       of a group), structure, equiv, gatesim, scan shift (spares off the chains), DRC and LVS pass with them.
   * - C17
     - Placement split the tie nets before the read registers and the port cells moved, so one group could join
       registers that later stood far apart: run 016's placement had 149 tie nets reaching over 150 um, up to
       1.24 mm, and one stayed over the antenna rule after six diodes (ratio 228.69 at a capture read register's
       RESET_B). Runs 014 and 015 had the same long nets, which their diodes happened to mend.
     - blocks sign-off
     - Ties are split after the moves, and a group ends where the next pin is more than 100 um from its first
       (commit b9d4a6d): no tie net reaches more than 116 um on the same placement.
     - Run 017: route stage 0 antenna nets after its diode rounds, sign-off antenna passes.
   * - C18
     - The ECO handed on its input whenever a round's result had an antenna net, even one that the input already
       had. In run 016 the first round mended ten shift endpoints under 0.03 ns, seven of them failing, and was thrown away for the net of C17, so the
       final database kept shift hold at -0.044 ns.
     - blocks sign-off
     - A round is rejected for adding antenna nets, not for keeping one (commit b9d4a6d).
     - Run 017: rounds 1 and 2 accepted (19 shift endpoints mended), shift hold +0.030 ns at fast.
   * - C19
     - A trigger that ended a capture of fewer than 128 samples raised no alarm and left no status bit in release
       1.2: a host learned of the short capture only by reading CAPTURE_COUNT after every pulse.
     - degrades
     - Sticky STATUS.capture_short (bit 23) raises alarm (interface, section Register ring), made as a metal-only
       change on release 1.2's layout with nine spare cells (specification, Release 1.3, the capture_short change).
     - Bench +test=capture_short on the RTL and at gate level, triggers ignored during a pulse among its cases, equiv
       of the final netlist against the resynthesised RTL, and frozen against release 1.2's rebuilt base (runs 018
       and 019).
   * - C20
     - The plan hung a spare flop that had no ungated register leaf nearby on the nearest leaf of any core_clk tree,
       gated ones included. On a BIST or LMS leaf, release 1.3's capture_short flop would run only while that gate
       is open, and moving its clock pin in a metal-only change breaks the [frozen] clock_tree item.
     - blocks function of a later change
     - A spare flop joins only an ungated register leaf with a free load within 300 um, and the others form groups
       of spare flops alone on the register head, so every spare flop stays on the free-running core_clk. The
       review asked for 150 um; at 300 um 60 of 101 flops join a leaf against 38, for 0.2 mW (run 020, trials c
       and d). The spare check fails on a spare flop whose clock is not reached from the register head through
       buffers alone (self-test: spare_001_flop on the LMS engine's gate).
     - Run 021: spare check on the final database; own-checks self-test.
   * - C21
     - The buffer sizing picked every long-wire repeater by name, including those below the capture and output
       heads, whose aims after the fe_clk pad were measured on sign-off's extraction with buf_16 stages. A buf_4
       stage's delay moves four times as much with its load, enough to spread the capture leaves by about 0.06 ns
       against 0.061 ns of setup margin.
     - blocks sign-off
     - Every buffer below the capture and output heads keeps its size (trial b on).
     - Run 020 trial f: capture pins 2.298 to 2.334 ns after the fe_clk pad (release 1.3's tree 2.286 to 2.322 ns).
       Run 021: capture setup at slow and output hold at fast on sign-off's extraction.
   * - C22
     - Balancing evens out branch means only. buf_4 leaves loaded from 10 to 80 fF spread by 0.09 ns at slow and
       0.04 ns at fast, about release 1.2's shift-mode hold margin of +0.030 ns.
     - degrades, can block sign-off
     - A buffer also steps up while its loads see the clock more than 0.06 ns later at slow than those of its
       earliest sibling. The review asked for 0.03 ns, which stepped up 343 buffers and cost 0.5 mW (trials b and
       c); 0.06 ns leaves about 0.025 ns at fast to the hold repair of the tree stage and the ECO.
     - Run 021: sign-off hold at fast in func and shift.
   * - C23
     - The sizing loop stopped after four passes, and a buffer two levels above a leaf that stepped twice could be
       left over the slew bar without a message.
     - degrades
     - The loop runs until no buffer steps up and stops the stage if it is still stepping after twelve passes; the
       buf_16s over the bar are listed.
     - Run 021: tree stage log; sign-off clock slew at typical.
   * - C24
     - With the new tree, this repository's stages no longer rebuild release 1.2's layout from its netlist, so a
       committed netlist cannot stand in for an earlier release.
     - degrades
     - The committed netlist leaves the repository. Each release is rebuilt from its own commit (README, Releases),
       and ``make eco-base`` builds a release's layout from its commit as the base of a metal-only change.
     - make eco-base from commit b9d4a6d against runs/017-gds-layers.txt (run 021's record).
   * - C25
     - The plan's breakdown gave the clock parts as 10.98 mW against the check's 10.69 mW.
     - degrades the record
     - The breakdown comes from scripts/power_breakdown.py alone, whose parts add up to the check's total or it
       fails; its clock network (10.565 mW) is every cell walked back from a clock pin, and the check's clock
       group (10.685 mW) is the tool's own.
     - doc/reports/run019_power_breakdown.txt; the script fails on a truncated instance table.
   * - C26
     - With the tree sized to its load, the long-wire repeater in front of envelope[2]'s A_BIST_CLK was a buf_8
       420 um from the pin. The route left the pin's Metal3 island at an antenna ratio of 416 against 200 through
       three diode rounds and every ECO round, since the diodes landed on another island (run 021).
     - blocks sign-off
     - A buffer whose only load is an SRAM clock pin stands in the first row in front of the pin, where its own
       diffusion is on the pin's island, and buffers that drive SRAM clock pins keep buf_16 (commit b151fd5).
     - Run 022 and the release run: route stage 0 antenna nets after the second diode round, sign-off antenna
       passes.
   * - C27
     - One leaf of buf_4 drove six registers beside it and two 120 um away across an SRAM's edge, whose routed wire
       ran round the macro. Its pins read 142 to 150.06 ps at typical against the 150 ps limit (run 022), where the
       tree stage's estimate had them under its 0.15 ns bar at slow, and every other register pin read 101 ps or
       less.
     - blocks sign-off
     - The ECO counts a register clock pin over 0.20 ns at slow on sign-off's extraction as a pin over a limit and
       sizes its driver up (commit b655a07). On a copy of run 022's routed database its first round sized that
       leaf to buf_8, and every register clock pin then read 101 ps or less at typical.
     - The release run: ECO log, sign-off clocks.
   * - C28
     - The plan keeps one vector per 64 cycles (1.5625 MS/s a channel at 100 MHz), where the requirements plan two
       lanes and 32 cycles, so the power case runs the lanes at half activity.
     - judged no fault
     - None. The requirements accept one to three lanes, the chip has one lane since L1 to L4, and both grades'
       locked goal is 64 cycles a vector. The power case is the bench's playback at the grade's period.
     - bench_vector_cycles 64 at both grades (make ci, release run).
   * - C29
     - The capture window cannot close inside the 3.5 ns insertion limit: at the limit it leaves -0.21 ns with
       sg13g2_sdfrbpq_1 and -0.11 ns with a lower-setup flop. The review proposed trimming 0.11 to 0.21 ns from the
       0.72 ns before the fe_clk pad.
     - blocks the grade
     - Capture registers on sg13g2_sdfbbp_1 (0.08 ns less setup), the capture leaf as late as the limit allows, and
       a second cycle for the scan inputs' setup where the scan enable is held (C38). The trim is not taken: of the 0.72 ns,
       0.22 ns is the board's drive into the core_clk pad and 0.14 ns the pad, and 0.26 ns is the buf_16 tap and
       1.6 mm of double-width wire to a pad that the grade keeps in place, over which a repeater costs more than it
       saves. The remainder is listed as the grade's best period.
     - Runs 024 to 027 (runs/024), the release run.
   * - C30
     - The requirements give the board 7.4 ns each way for its isolators and connector, which do not speed up with
       CORE_CLK; at 65% of 10 ns the board keeps 6.5 ns.
     - blocks the grade unless the board meets it
     - The grade's limits are locked at 65% of the period. The specification states that the front-end board of the
       100 MHz grade must meet 6.5 ns each way, as a datasheet would.
     - Sign-off's sdc check (port budgets no easier than the specification's) at both grades.
   * - C31
     - The plan's sample budget used two fe_clk figures and gave 7.71 ns where its formula gives 7.48 ns, and set no
       spread for the output registers.
     - degrades the plan
     - The 4.558 ns in the formula is fe_clk at its pin with the early derate already applied, so the required time
       is 10 + 4.558 - 0.35 + 0.094 (reconvergence) - 6.5 = 7.80 ns (run 024's path report). Both windows are now
       read from one fe_clk arrival by the own clock report. The spread came from hold buffers on three registers'
       Q 210 um away, which now stand beside their registers.
     - Runs 026 and 027 (outputs met, +0.059 ns at slow and +0.236 ns hold at fast in run 027).
   * - C32
     - The lane accumulator missed by 0.04 ns at placement with ideal clocks; a pipeline register changes its
       function.
     - risk
     - Four copies of the conjugate flag, one for each product half that it inverts, take the 4 ns fanout tree off
       the path with no added cycle. Carry-save accumulation was not needed.
     - Runs 025 to 027: no lane path below zero at 10 ns.
   * - C33
     - Moving the SRAM clocks ahead costs the macros' address, data and enable inputs their margin, which the plan
       did not give.
     - risk
     - Measured at 10 ns on run 026: 4.7 ns to spare on every macro input at slow, and hold at least 0.235 ns at
       slow. The SRAM lead went from 0.75 to 0.95 ns after envelope[3]'s reads missed by 0.009 ns.
     - Run 026 (runs/024), the release run's slack.
   * - C34
     - A later capture leaf and earlier output leaves cost hold at the fast corner, in func, bist and shift.
     - risk
     - Hold is repaired at both corners in every mode by the flow, and sign-off times it in all three.
     - Run 027: hold +0.048 ns at fast; capture hold +0.633 ns, output hold +0.236 ns; the release run.
   * - C35
     - Dynamic power grows by 1.143 at 100 MHz; the grid was shown only at 87.5 MHz.
     - risk
     - IR drop and EM are checked at 1.25 times the power of the 100 MHz bench in playback and in the LMS pass.
     - The release run's own checks at both grades.
   * - C36
     - The plan did not say how insertion is measured, and its capture aim left little room under the limit.
     - risk
     - Insertion is the latest register clock pin's arrival at slow with the late derate on sign-off's extraction
       (own clock report). Run 027's buf_8 capture head read 3.564 ns; the aim keeps the buf_16 head.
     - Runs 024 and 027, the release run's own clock report.
   * - C37
     - The 87.5 MHz grade cannot keep every release 1.4 figure on a layout rebuilt from a new synthesis.
     - degrades the record
     - The 87.5 MHz figures of release 1.5 are given beside release 1.4's, with every limit held.
     - README, the release run.
   * - C38
     - With the 100 MHz grade's setup exception on the chain heads' scan inputs in the flow's constraints, repair
       hung each SCD behind a buf_1 on a long wire, and the 87.5 MHz grade, which times those paths, missed setup
       by 0.449 ns (run 027). As a false path at sign-off, the four pins then counted as asynchronous inputs in the
       crossing check (run 028).
     - blocks sign-off
     - Sign-off reads flow/constraints_100/scan_inputs.tcl after the mode's SDC; the flow keeps the four paths timed
       (commit cd1a690). The exception is a multicycle path of two cycles for setup, with hold at the launching
       edge, so the paths stay timed against fe_clk. The own check scan_enable_held proves the scan enable held at
       0 in func and bist, and fails in shift mode.
     - The release run at both grades.
   * - C39
     - The derivative's clock plan gave the capture aim (2.45 ns after the fe_clk pad), a latest capture pin of 3.3
       to 3.45 ns and +0.238 ns of setup without saying which timing each figure was read on, and by the budget's
       run 011 relation the aim alone would leave about 0.08 ns.
     - risk
     - The plan gives each leaf's aim on the tree stage's placement estimate beside what sign-off read on the
       chip's extraction at 87.5 MHz (run 031: capture pins 3.340 to 3.459 ns, 2.62 to 2.74 ns after the pad,
       setup +0.238 ns); the estimate reads these leaves early (clock_estimates in tb/pending).
     - Run 037, the derivative's release run: capture setup and hold and insertion on sign-off's extraction (own clock
       report, slack).
   * - C40
     - The output leaf aim of 1.05 ns lies below the 1.33 ns of the chip's budget section, which runs 011 and 023
       extrapolate to about 0.11 ns of hold at fast.
     - risk
     - 1.05 ns is release 1.5's aim, set for the 100 MHz grade; on the chip at 87.5 MHz it gave +0.585 ns of setup
       and +0.234 ns of hold at fast (run 031). The plan says so.
     - Run 037, the derivative's release run: output window, hold at fast in every mode.
   * - C41
     - The plan gave the SRAM lead as 0.95 ns and spoke of the chip's lead, which the budget section gives as
       0.75 ns; the faster 1024x64 needs less.
     - degrades the record
     - The lead is release 1.5's 0.95 ns (C33), one value of the stage for both designs; the plan says why.
     - Run 037, the derivative's release run: SRAM reads and macro inputs in the slack check.
   * - C42
     - The derivative had no power, IR or EM figure of its own, and the chip's 9.5 mA a VDD pad at 1.25 times
       69.08 mW did not add up.
     - risk
     - No fault in the chip's figure: 9.5 mA is 1.25 times the 54.97 mW of core power in the LMS pass over 1.2 V
       and six VDD pads; the 69.08 mW include the pads' own 14.1 mW on the I/O supply. The derivative's IR and EM
       are solved on its own power in playback and in the LMS pass.
     - Run 037, the derivative's release run: power, ir and the own checks ir_drop and em_check in both windows.
   * - C43
     - Each 1024x64 is crossed by about half as many Metal5 straps as a 2048x64 at 75% of its energy an access, so
       the vias on its supply pins may carry 1.4 times the current.
     - risk
     - Measured, not assumed: the own EM check reads every via of the grid against its derated limit.
     - Run 037, the derivative's release run: em_check in the LMS pass.
   * - C44
     - Channel A's mouths end about 65 um below capture_ram0's halo and channel C's about 125 um above
       capture_ram1's, so the middle column's ends carry the envelope RAMs' nets in less room.
     - risk
     - Read at global route before detailed routing.
     - Run 032: global route with no overflow on any layer (Metal2 24.3%, Metal3 29.2% of the resource).
   * - C45
     - capture_ram0 stands at the north end, where the requirement asks the capture RAMs between the south capture
       pads and the LMS engine.
     - deviation
     - The south end has room for one capture RAM: below channel B only 301 to 651 um is free and channel C's
       mouths take 446 to 586 um of it. capture_ram1 stands there, between the capture pads and the LMS engine, and
       capture_ram0 keeps the chip's place at the north end (specification, Velvetleaf-PTX-1K).
     - Run 037, the derivative's release run: routing, slack.
   * - C46
     - The east side needs 1,800 um for 20 pads at 90 um and has 1,820 um on the planned die; the lowest sample pads
       sit about 690 um below channel B.
     - risk
     - The floorplan stage keeps a cluster inside its row at the 90 um pitch and stops when it does not fit, or when
       pads or bond pads overlap or pass the corners. On the 2,450 um die the east row has 1,810 um, and the
       cluster was shifted 27.8 um down to end flush with the north-east corner.
     - Run 032's floorplan stage; the derivative's release run: sample output setup, DRC.
   * - C47
     - With the chip's measured 31.5% of growth the final utilization would be 52.69%, near the 52.5% floor, and
       the spares add about 0.3 points.
     - risk
     - The outline was frozen from the derivative's own netlist (52.987% by the chip's rule of 33%).
     - Run 037, the derivative's release run: own utilization check on the final database.
   * - C48
     - Spare groups must reach registers at the outer ends of the fenced channels A and C.
     - risk
     - The spare stage puts channel points along the centre line of channels A and C, as on the chip.
     - Run 037, the derivative's release run: the spare check's farthest register.
   * - C49
     - The pulse length at ENV_LENGTH 1025 to 2047 was not said to be counted as played, the west side's spacing
       was not given, and two distances were off by about 30 um.
     - degrades the record
     - The interface counts ENV_LENGTH as played; the plan gives the west side and the corrected distances.
     - The bench's playback run at depth 1024 (ENV_LENGTH 1027 plays 6 vectors with REPEAT 1).
   * - C50
     - At depth 1024 sign-off's mutants simulated the unmutated RTL, 0 of 30 caught: the top's name came from a
       text macro, so sign-off did not find the top it replaces by the mutated netlist.
     - blocks sign-off
     - The derivative's top is written as a literal module name in the define's branch (commit b93f92d).
     - Mutants at depth 1024: 26 of 30, control 17 of 20.
   * - C51
     - In the derivative's first whole run (run 033) the ECO's first round put a buf_1 between capture_data[0]'s pad
       and all its loads, since the route stage's six diodes on the net's long branch to the boundary-scan logic
       took its fanout over eight. The buffer drove 125 fF at 0.64 ns of slew, and capture_word[0], the chain head
       beside the pad, missed setup at slow by 0.628 ns on SCD and 0.584 ns on D. The ECO's session, with both
       corners loaded, mixes fe_clk's latency and read +0.130 ns; its slow-corner capture session reads D pins
       alone.
     - blocks sign-off
     - After repair_design the ECO puts every capture register's D and SCD back on its pad's net when a buffer
       fed by the pad stands between them, and the buffer keeps the other loads (flow/scripts/eco.tcl, CAPTURE
       REGISTERS ON THEIR PADS). The chip's capture registers are on their pads' nets already, so its ECO does
       not change.
     - Run 035 (the ECO again on run 033's routed database) and run 036 (the chip's ECO again on run 034's).
   * - C52
     - The bench reached its ring and capture_short phase cases only through drift between core_clk and the 50 ns
       ring clock, so the 100 MHz grade's bench ran at 9.98 ns, faster than the grade.
     - degrades the record
     - The bench places the ring clock's edges against the core edges itself, and design_100.json runs it at
       exactly 10.000 ns (commit 38955bd).
     - The 100 MHz grade's bench: 17 of 17 at 10.000 ns on the RTL with the guard.
   * - C53
     - The test of triggers ignored during a pulse ran at one ring-clock phase (seed 1).
     - risk
     - Its ignored triggers, and the holdoff's, rise at set phases against both clocks inside the existing runs.
     - Bench at both depths: 17 of 17, mutants 26 of 30.
   * - C54
     - The derivative's check that no stored word changes on a write beyond the depth had not been seen failing on
       its own.
     - degrades the record
     - A scratch copy of the RTL that aliases 0x6000 onto 0x4000 and issues the write anyway makes it fail
       (``BENCH FAIL read 4000: expected 264ca243, seen d9b35dbc``). Aliasing alone changed no word, because the
       ring node never issues a write that the decode answers with error.
     - The derivative's ring run.
   * - C55
     - The derivative's EM in the LMS pass, 89.5% of the bar on a Metal1 VDD followpin above capture_ram1, is the
       thinnest margin of any release.
     - risk
     - scripts/followpin_feed.tcl names its feeds: the followpin at y 699.30 um runs 900 um from 1205.28 to 2105.76
       um with three Via1 stacks, at 1214.42, 1263.16 and 2094.76 um, so its 832 um over capture_ram1 is fed from
       its two ends, and the worst segment lies 0.52 um from the stack at 1263.16 um. The functional ECO holds
       every supply wire, so the feed stays.
     - Run 037's database; to be reported again after the ECO.
   * - C56
     - A BIST run whose mask held no coefficient RAM (envelope_ram0, 1 and 3) cleared a pending update of matrix 3
       without update_cancelled, and the next trigger swapped nothing.
     - degrades
     - Only a run whose mask holds a coefficient RAM clears the pending updates. Any other run leaves them for the
       next accepted trigger.
     - Bench run lms, whose lms_state part fails on the RTL before the repair, at both depths; sign-off's bench in runs 040 and 041. Bench run review clears matrix 3's update with coefficient_ram0 alone in the mask (runs/042).
   * - C57
     - A pass that was armed and waited for late captures was not cancelled by the writes that cancel a running
       pass. ENV_START written for the next pulse gave a pending update computed from vectors that were never
       played.
     - blocks function
     - The cancel is formed from lms_busy, so these writes cancel a pass from the acceptance that arms it, during
       its pulse and while it waits. STATUS bit 1 reads armed or running.
     - Bench run lms, whose lms_state part fails on the RTL before the repair, at both depths; sign-off's bench in runs 040 and 041. Bench run review takes the other cancelling writes while a pass waits, each failing on the RTL before the repair (runs/042).
   * - C58
     - REPEAT written for the next pulse while a pass waited, or in its division, moved the swap rule's bound. With
       REPEAT 0 the pass was rejected with LMS_STATUS 0x18, although play indices 0 to 127 had been played.
     - degrades
     - REPEAT is taken at the acceptance that arms the pass, and the bound uses that value.
     - Bench run lms, whose lms_state part fails on the RTL before the repair, at both depths; sign-off's bench in runs 040 and 041.
   * - C59
     - Every crossing from tck was bounded to 50 ns, on the grounds that the BIST mask is held while synchronized.
       The mask is loaded at the edge that raises the request and taken two core cycles after the synchronizer's
       first stage, so it has about 22.5 ns (19.6 ns at 100 MHz). A slower mask path would pass sign-off and test
       the wrong RAMs or sweep too few rows.
     - blocks sign-off
     - The mask's paths are bounded to one core cycle, as the ring's are (flow/constraints/functional.tcl), and
       each sign-off configuration gives that reason for the mask's qualified crossing. The request, the fail bits
       and the boundary-scan crossings keep half a tck period.
     - Runs 040 and 041, the release runs of the repaired RTL.
   * - C60
     - The hand-off views carried one func SDC, written with the 100 MHz grade's constraints, for a chip signed off
       at 87.5 MHz, and no shift or bist SDC.
     - degrades
     - ``make views`` writes the SDC of every mode (func, shift and bist) for each signed-off grade of the chip
       and for the derivative into final/views/sdc/, from the mode's files in the grade's sign-off configuration.
     - Runs 040 and 041, the release runs of the repaired RTL.
