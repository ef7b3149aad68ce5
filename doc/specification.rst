Velvetleaf-PTX specification
============================

Velvetleaf-PTX is an eight-channel pulse synthesizer for MRI parallel transmit. Each drive vector (eight complex
samples) is multiplied by an 8x8 complex decoupling matrix that cancels coil mutual coupling, and the result is
streamed to the front-end board at 87.5 MHz. Between pulses the chip measures the forward and reflected waves and
re-estimates the matrix by block LMS on the same multipliers. It is a flat IHP SG13G2 chip with a 70-pad ring, ten
SRAMs and 34,215 cells after synthesis at one lane.

RTL freeze is declared at commit 5d654b7. The outline below is derived from its netlist and does not move. One change
to rtl/ came after the freeze, at commit 8b89583: the RAM wrappers register their ring grant. Sign-off's timing
report of runs 008 and 009 read setup -0.557 ns and -0.657 ns at the slow corner on the path from the LMS row
registers through the wrappers' grant into core_ack of control_registers, which crossed the chip twice in one core
cycle. The change adds ten flops, one in each wrapper. Figures marked *(estimate)* are computed from the plan rather
than measured. The ports, registers and all outcomes visible at the pins are specified in the Velvetleaf-PTX interface
document, and the pads and board use in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Module
     - Clock
     - Function
   * - ``envelope_sequencer``
     - core
     - Trigger synchronizer, pulse start, envelope address (start, length, repeats), vector register and the
       per-cycle sample select
   * - ``mac_lane`` (LANES of them)
     - core
     - Complex 16x16 multiply in two pipeline stages, then a one-cycle 40-bit complex accumulate
   * - ``serializer``
     - core
     - Round, saturate and emit 16 words a vector on the sample bus
   * - ``capture_deserializer``
     - core
     - Assemble capture words into 128-bit rows and write the capture RAMs
   * - ``lms_engine``
     - core
     - Block LMS update of the played matrix's other copy, using the lanes
   * - ``ring_node``, ``control_registers``
     - ring, core
     - Register ring node, four-phase handshake into the core domain, registers and memory access
   * - ``memory_bist``, ``bist_collar``
     - core
     - March C- on all ten SRAMs through the macros' BIST ports, requested from the TAP
   * - ``jtag_tap``, ``boundary_scan``
     - tck
     - IEEE 1149.1 TAP with BIST data registers
   * - wrappers
     -
     - ``envelope_ram``, ``coefficient_ram``, ``capture_ram``, ``clock_gate``, ``clock_mux``, ``synchronizer``,
       ``reset_synchronizer``

The number of lanes is the parameter ``LANES`` (1 to 3), set once as the default of the top module. We build one
lane, whose count (34,215 cells, 4,150 flops, 481,268 um2 without synthesis buffers) comes nearest the planned
30,000 cells. Two lanes counted 44,251 cells. One lane plays one vector every 64 cycles, which the requirements
accept.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Format
   * - Complex word
     - 32 bits, I in bits 31:16, Q in bits 15:0, each two's complement
   * - Samples x, outputs y, errors e
     - Q1.15
   * - Coefficients C, loop corrections g
     - Q2.14 (range -2 to 2)
   * - Product x * C
     - Q3.29, 32-bit real parts
   * - Accumulator
     - 40-bit two's complement, 29 fraction bits in playback, 30 in the LMS pass

Datapath and schedule
---------------------

Each output is ``y[i] = sum_j C[i][j] * x[j]`` (complex). With ``L = LANES`` each lane owns ``K = ceil(8/L)``
outputs, interleaved: lane ``l`` computes outputs ``l, l+L, l+2L`` and so on below 8. In cycle ``t = 8k + j`` of a
vector all lanes multiply the same sample ``x[j]``, each by its own ``C[l+kL][j]``. The sequencer therefore selects
``x[j]`` once and broadcasts 32 bits to all lanes. After ``j = 7`` the lanes hand outputs ``kL`` to ``kL+L-1`` to
the serializer and clear their accumulators. Outputs complete in channel order for any value of LANES, and the bus
order does not depend on it.

.. list-table:: Vector schedule at 87.5 MHz
   :header-rows: 1

   * - LANES
     - K
     - Cycles a vector (8K)
     - Sample rate a channel
     - Idle lane slots
   * - 1
     - 8
     - 64
     - 1.367 MS/s
     - none
   * - 2
     - 4
     - 32
     - 2.734 MS/s
     - none
   * - 3
     - 3
     - 24
     - 3.646 MS/s
     - lane 2 in group k = 2

The serializer forms ``y = sat16((acc + 2^13) >>> 14)`` for I and Q separately, which is round half up of
``acc/2^14`` saturated to 16 bits. Each part that saturates is counted in OUT_SAT_COUNT and sets the sticky
output_saturated bit. At most ``2L`` words leave in each group of eight cycles, well inside the one word a cycle that
the sample bus carries.

Each lane holds a double-buffered register of four coefficients. One 128-bit coefficient row serves one lane for four
cycles. L lanes use L of each four coefficient read slots, and the row layout does not depend on LANES.

Pulses and trigger latency
--------------------------

A pulse plays the envelope window from ENV_START for ENV_LENGTH vectors, REPEAT+1 times, with the matrix that
CONTROL selects, taken from that matrix's active copy. The acceptance rules for a trigger, the swap of pending
updates at acceptance and the rules for a trigger during playback, LMS and BIST are given with the trigger pin in the
interface document.

The trigger latency is counted from the trigger pin's rise to the first sample word at the pins, at the worst trigger
phase (the pin changing just after a core_clk edge). The limit is 32 core cycles.

.. list-table:: Trigger latency by stage
   :header-rows: 1

   * - Stage
     - Cycles
   * - Two-flop synchronizer and edge detect, worst phase
     - 3
   * - Pulse start and envelope address
     - 1
   * - SRAM read
     - 1
   * - Read register at the SRAM pins
     - 1
   * - Vector register
     - 1
   * - Sample select and broadcast
     - 1
   * - Multiply (two stages)
     - 2
   * - Accumulate channel 0 over j = 0 to 7
     - 8
   * - Hand-off to the serializer
     - 1
   * - Round and saturate
     - 1
   * - Output register
     - 1
   * - Total, plus the output pad
     - 21

The margin is 11 cycles (126 ns). A trigger during an LMS pass aborts the pass in the cycle of acceptance and adds no
cycle. The bench's workload run prints the measured count as ``FIGURE trigger_latency_cycles`` and the cycles a
vector as ``FIGURE vector_cycles``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Instances
     - Macro
     - Contents
   * - envelope_ram0..3
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - One vector at each address. RAM k holds channels 2k and 2k+1.
   * - coefficient_ram0..3
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Two copies, each a 128-bit row over two RAMs. Matrix m is in rows 16m to 16m+15 of each copy.
   * - capture_ram0..1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 128 samples a pulse, four rows a sample. RAM 0 holds forward waves, RAM 1 reflected waves.

The bit layout of each RAM is given with the memory windows in the interface document. Each RAM has its masters in
a fixed priority: the sequencer or lanes first, then the LMS engine, then the ring. The other masters leave
each RAM free for at least one cycle in sixteen. A ring access therefore completes within its frame and is not
retried. The wrapper issues the ring's access in a free cycle and raises its grant from a register in the next
cycle, and does not serve the request again while that grant is high. A ring read samples the read register at the
edge after the register is loaded. A functional read issued in the cycle after the ring's access loads it again at
that same edge, so no later edge is safe.

SRAM read path
~~~~~~~~~~~~~~

The 2048x64 macro has a clock-to-output delay of 9.0 ns at the slow corner in its Liberty model, and 9.45 ns with the
5% OCV derate. Against the 11.428 ns period less 0.35 ns of setup uncertainty this leaves 1.63 ns for the wire and
the setup of the next flop. That is too little for any logic, and each SRAM output goes straight into a read register
placed at the macro's pins. The functional path and the BIST compare both use this register. The SRAM clock pins are
taken 0.5 to 1.0 ns ahead of the logic clock, which raises the read margin to 2.1 to 2.6 ns. The macro inputs can
afford this because their setup times are negative or small. The smaller macros are faster and are treated the same
way.

All macros have A_DLY tied high and A_BIST_CLK on the A_CLK net. A_BIST_EN changes only while MEN is low on both
ports for a cycle before and after, as the macro requires.

Re-estimation
-------------

After a pulse that was accepted with CONTROL.capture_enable and CONTROL.update_enable both set, the LMS engine
updates the matrix ``m`` that this pulse played. The pass starts when the pulse has ended and the 128th capture
sample has arrived, and never earlier. It writes all 64 new coefficients into the other copy of matrix ``m`` and
leaves the active copy and the other three matrices alone.

Arithmetic
~~~~~~~~~~

For each captured sample ``n`` (0 to 127) the engine takes the envelope vector ``x_n`` with play index
``p_n = CAPTURE_FIRST + n * CAPTURE_STRIDE``. The play index counts vectors of the pulse in play order from 0,
repeats included, and its envelope address is ``ENV_START + (p_n mod ENV_LENGTH)``, wrapping at 2048. The forward
and reflected waves ``f_n`` and ``r_n`` come from capture RAM rows ``4n`` to ``4n+3``. All shifts below are
arithmetic, and each quantity is computed for I and Q separately.

1. ``d_I = f_I - r_I`` and ``d_Q = f_Q - r_Q`` (17-bit, Q2.15, exact).
2. ``p_I = g_I*d_I - g_Q*d_Q`` and ``p_Q = g_I*d_Q + g_Q*d_I`` (35-bit, Q4.29, exact).
3. ``e_I = sat16(x_I - ((p_I + 2^13) >>> 14))``, and the same for Q. Each saturated part increments ERR_SAT_COUNT.
4. ``acc[i][j] = sum_n e_n[i] * conj(x_n[j])``. The conjugate is formed by swapping the add and subtract in the
   multiplier, ``re = e_I*x_I + e_Q*x_Q`` and ``im = e_Q*x_I - e_I*x_Q``, and never by negating ``x_Q``, because
   -1.0 has no positive twin in Q1.15. Each product is Q2.30 in 32 bits, and the sum over 128 samples fits the
   40-bit accumulator.
5. ``delta = (acc + 2^(15+s)) >>> (16+s)`` for the real and imaginary part, with ``s`` = LMS_STEP (0 to 15). This is
   a step of ``2^-s`` in real units, and delta needs at most 25 bits.
6. ``C_new[i][j] = sat16(C[i][j] + delta)`` for each part. Each saturated part increments COEF_SAT_COUNT.

Pass schedule and length
~~~~~~~~~~~~~~~~~~~~~~~~

The lanes hold L coefficients at a time in their accumulators. A pass therefore works through the matrix in blocks
of one row ``i`` and one group ``g`` of columns ``gL`` to ``gL+L-1``, with ``8 * ceil(8/L)`` blocks in all. Each block
streams the 128 samples into the lanes at one a cycle, except in slot 15 of every sixteen, which is left for the
ring. It then drains the pipeline in 13 cycles and updates each of its columns in six cycles. The pass begins with
75 cycles of division for the play offsets and ends with one cycle that records the outcome. This gives about
``460 + 1196 * ceil(8/L)`` cycles. Slot 15 is counted from the pass's first cycle, so the length is fixed for each
lane count, 10,038 cycles at one lane. LMS_CYCLES reports the length of the last completed pass.

.. list-table:: Pass length at 87.5 MHz
   :header-rows: 1

   * - LANES
     - Blocks
     - LMS_CYCLES
     - Time
     - Source
   * - 1
     - 64
     - 10,038
     - 114.72 us
     - bench, run lms
   * - 2
     - 32
     - 5,249
     - 59.99 us
     - bench, run lms of run 001
   * - 3
     - 24
     - 4,051 *(estimate)*
     - 46.30 us
     - the schedule above, counted cycle by cycle

The pass starts two cycles after the core_clk edge that takes the last word of the 128th capture sample, or two
cycles after the edge that puts the pulse's last word on the pins if that comes later. We call the later of the two
the reference edge. Counted from 1 at the start, the last cycle of the pass is cycle LMS_CYCLES. A trigger event
in that cycle or earlier aborts the pass, and an event from the next cycle on finds it completed. At the trigger pin
this means that a pass completes only if the trigger rises more than LMS_CYCLES core cycles after the reference
edge, at any phase against core_clk. At one lane the shortest spacing is therefore just over 10,038 cycles
(114.72 us), and a trigger that rises one cycle earlier aborts the pass.

RAM enables in the pass
~~~~~~~~~~~~~~~~~~~~~~~

Each cycle of the pass enables only the SRAMs whose word it uses:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pass cycle
     - RAMs enabled
   * - Division, drain, the update steps between read and write, the outcome, and slot 15 of every sixteen
     - None. Slot 15 is left to the ring.
   * - Stream cycle of block (i, g), sample n
     - envelope_ram ``floor(i/2)`` for ``x_n[i]``, the envelope RAMs that hold channels ``gL`` to ``gL+L-1``, and
       capture_ram0 and capture_ram1 at row ``4n + floor(i/2)``
   * - Update, read of ``C[i][j]``
     - The one coefficient RAM of the active copy that holds ``C[i][j]``
   * - Update, write of the new ``C[i][j]``
     - The same RAM of the other copy

At one lane a stream cycle enables one envelope RAM when ``floor(i/2) = floor(g/2)`` and two otherwise, 1.75 on
average over a pass. The read registers of the other envelope RAMs keep their last word, which no stage of the pass
reads. Both capture RAMs are needed in every stream cycle, because the error of each block is formed again from
``f`` and ``r``.

Swap rule
~~~~~~~~~

When the pass completes, UPDATE_PENDING bit ``m`` is set if all of these hold:

- CAPTURE_COUNT was exactly 128 when the pass started, and no 129th sample arrived before it ended.
- Each play index ``p_n`` for n below 128 is below the number of vectors that the pulse which armed the pass played,
  ``ENV_LENGTH * (REPEAT+1)`` at its acceptance. REPEAT written later does not change it.
- No error part and no coefficient part saturated during the pass.

Otherwise the pass is rejected, the active copy stays, and sticky update_rejected raises alarm. A pass with a play
index out of range is rejected and ends when its 75 cycles of division end, and a pass rejected for its capture
count or for saturation completes. What each outcome leaves in STATUS, LMS_STATUS and LMS_CYCLES is given with
LMS_STATUS in the interface document.

A pending update is applied at the next accepted trigger, whichever matrix that trigger plays. A pass that completes
in the cycle of a trigger's acceptance already counts as pending there, so that trigger swaps it in and its pulse
plays the new copy when it plays matrix ``m``. Ring writes that cancel a pass or a pending update are listed in the
interface document.

Convergence and calibration of g
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``H`` be the coupling from the drive outputs to the measured net forward wave ``f - r``, and ``G`` the diagonal
matrix of the loop corrections ``g[i]``. One pass moves the matrix by ``mu * (I - G H C) R`` with
``R = sum_n x_n x_n^H`` and ``mu = 2^-s``. The deviation from the fixed point ``C = (G H)^-1`` decays when
every eigenvalue of ``G H`` has a positive real part and ``mu * lambda_R * |lambda|^2 < 2 * Re(lambda)`` holds for
each eigenvalue ``lambda`` of ``G H`` and ``lambda_R`` of ``R``. Without correction a loop phase of 120 or 180
degrees breaks the first condition, and the matrix runs away.

The host calibrates ``g`` before it enables updates. It drives each channel ``i`` alone with a known envelope,
captures it, and estimates the diagonal gain ``h_ii = sum_n d_n[i] conj(x_n[i]) / sum_n |x_n[i]|^2``. It then loads
``g[i] = 1 / h_ii`` in Q2.14. This makes the diagonal of ``G H`` equal to 1, and its eigenvalues stay in the right
half-plane while the off-diagonal coupling of each row sums to less than 1 in magnitude. Because ``g`` must fit
Q2.14, each channel needs a diagonal gain of more than 0.5.

With full-scale uncorrelated envelopes ``lambda_R`` is about 85 for 128 samples. With ``lambda = 1`` the step
condition then needs ``mu < 0.0235``, so LMS_STEP must be 6 or more. At 6 a pass removes most of the remaining error,
at 7 about half of it, and from 12 up a correction smaller than half a coefficient LSB is rounded away. We plan on 7.
The reference model's loop study (gain 0.4 at 120 degrees, 128 full-scale vectors) agrees. After 10 passes the
corrected loop's largest distance from its fixed point falls from 0.56 to 0.0001 at step 6, 0.002 at 7 and 0.04 at 8,
while it grows to 1.26 at step 5 and to 2.92 at 4. The uncorrected loop runs away at every step (2.78 to 3.25).
The plan's step of ``2^-(16+s)`` corrected about 0.1% a pass and was dropped for this reason (design review R13).

Capture
-------

Capture is armed at each accepted trigger while CONTROL.capture_enable is set, and stays armed after the pulse ends
until the next accepted trigger, a soft reset or a BIST run. A trigger that ends a capture of fewer than 128 complete
samples sets sticky STATUS.capture_short (bit 23, from release 1.3), which raises alarm: the host learns of a short
capture without reading CAPTURE_COUNT after every pulse. A capture that a soft reset or a BIST run ends does not set
it. The bit is a metal-only change on release 1.2's layout (section Release 1.3, the capture_short change). Samples 0 to 127 are stored and later words are counted
only. CAPTURE_FIRST and CAPTURE_STRIDE tie each stored sample to the envelope vector that was played for it. The front
end's delay between a drive vector and its capture is therefore a host setting and not a property of the chip.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - core_clk
     - north pad
     - 11.428 ns at 87.5 MHz, 10.0 ns at the 100 MHz grade (func, bist); 50 ns (shift)
     - closed at slow, 1.08 V, 125 C, insertion at most 3.5 ns
   * - fe_clk
     - core_clk, forwarded to the east pad
     - as core_clk
     - tapped at the core_clk pad
   * - ring_clk
     - west pad
     - 50 ns
     - asynchronous
   * - tck
     - west pad
     - 100 ns
     - asynchronous, tdo changes on the falling edge

Setup uncertainty is 0.35 ns and hold uncertainty 0.05 ns on all clocks, with 5% OCV at both corners. The ring and
TAP domains each pass through a ``clock_mux`` that selects core_clk while test_mode is high. In shift mode all
flops are therefore clocked by core_clk.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - Case analysis
     - Clocks
   * - func
     - 0
     - BIST enable low
     - core_clk, fe_clk, ring_clk, tck
   * - bist
     - 0
     - BIST enable high at the macros
     - as func, with the same port constraints
   * - shift
     - 1
     - none on scan enable (capture_strobe)
     - core_clk at 50 ns

Scan enable is left free in shift mode, so the shift paths and the capture cycle of the scan test are both timed on
core_clk at 50 ns.

Crossings are few. Ring requests reach the core domain by a four-phase request and acknowledge with held data, and
their paths are bounded to one core cycle. The TAP sends one BIST request through a two-flop synchronizer and loads
the RAM mask at the same Update-DR edge. The mask is held while the request is high, and the core takes it two core
cycles after the synchronizer's first stage samples the request, so its paths are bounded to one core cycle as
well. The request, the fail bits, which are read only behind a synchronized done, and the boundary-scan crossings are
bounded to half a tck period. The trigger passes a two-flop synchronizer. The other inputs are on core_clk or static.

I/O and clock budgets
~~~~~~~~~~~~~~~~~~~~~

Both front-end buses are timed against fe_clk at its own pin (the port budgets are in the interface document). At
the slow corner an output pad rises in 4.1 ns (IOPadOut30mA) to 4.3 ns (IOPadOut16mA) into 10 pF, and an input pad
falls in 0.7 to 1.2 ns. These delays set the clock tree.

The budget is stated on sign-off's extraction of the final database, at the slow corner and from the core_clk pin
unless a row says otherwise. Run 011 is the last tree built by the tool's binary tree builder and balanced up to
its latest branch, with fe_clk in the middle of the east side. Run 014 is release 1.1's hand-built tree with fe_clk
at the north end of the east side. Run 017 is release 1.2's, the same tree with the spare flops among its
ungated registers. Run 023 is release 1.4's, with buffers sized to their load (section Release 1.4, power recovery).

.. list-table::
   :header-rows: 1

   * - Point
     - Run 011
     - Run 014
     - Run 017
     - Run 023
     - Budget
   * - Trunk buffer input, behind the core_clk pad
     - 0.433 ns
     - 0.459 ns
     - 0.459 ns
     - 0.458 ns
     -
   * - Clock root
     - 0.755 ns
     - 0.772 ns
     - 0.764 ns
     - 0.767 ns
     - at most 0.8 ns
   * - fe_clk tap
     - 0.750 ns, on the trunk net in channel B
     - 0.459 ns, beside the trunk buffer
     - 0.459 ns
     - 0.458 ns
     -
   * - fe_clk pad input
     - 1.040 ns
     - 0.722 ns
     - 0.724 ns
     - 0.722 ns
     - at most 1.1 ns
   * - fe_clk port, into 10 pF
     - 5.368 ns
     - 5.105 ns
     - 5.109 ns
     - 5.105 ns
     -
   * - Capture registers
     - 3.471 to 3.497 ns, setup margin 0.063 ns; hold margin 0.791 ns at fast
     - 3.226 to 3.329 ns, setup margin 0.093 ns; hold margin 0.755 ns at fast
     - 3.198 to 3.327 ns, setup margin 0.061 ns; hold margin 0.779 ns at fast
     - 3.210 to 3.292 ns, setup margin 0.078 ns; hold margin 0.776 ns at fast
     - setup at slow and hold at fast met, latest at most 3.5 ns
   * - Sample and status output registers
     - 2.228 to 3.899 ns, setup margin 0.510 ns; hold margin 0.175 ns at fast
     - 2.194 to 2.735 ns, setup margin 0.323 ns; hold margin 0.297 ns at fast
     - 2.203 to 2.712 ns, setup margin 0.331 ns; hold margin 0.295 ns at fast
     - 2.189 to 2.808 ns, setup margin 0.358 ns; hold margin 0.297 ns at fast
     - setup at slow and hold at fast met
   * - Ordinary registers
     - up to 3.899 ns (the alarm register), core_clk skew 1.671 ns
     - 2.630 to 2.914 ns, skew 0.284 ns
     - 2.534 to 2.912 ns, skew 0.378 ns
     - 2.630 to 3.030 ns, skew 0.400 ns
     - aim 3.1 ns, skew target 0.12 ns between branch means
   * - SRAM clock pins
     - not read
     - 1.915 to 2.259 ns, mean 2.058 ns
     - 1.901 to 2.198 ns, mean 2.016 ns
     - 1.966 to 2.371 ns, mean 2.138 ns
     - aimed 0.75 ns ahead of the logic's branch means
   * - Any clock pin of core_clk
     - 3.899 ns
     - 3.329 ns (capture_word)
     - 3.327 ns (capture_word)
     - 3.292 ns (capture_word)
     - at most 3.5 ns, aim 3.35 ns

The capture path is the tightest. A word launched at an fe_clk edge crosses the fe_clk route and pad, 7.43 ns of
board and the input pad before it reaches its register, which then needs 0.37 ns of setup and the 0.35 ns
uncertainty. On run 011 a capture register met setup at slow when clocked at least 2.37 ns after the fe_clk pad
input (capture_word[10] had 0.063 ns to spare at 2.43 ns). The capture leaf is therefore set from the time at which
fe_clk reaches its pad, at least 2.38 ns after it, and its latest pin must stay within the 3.5 ns insertion limit.
With the pad reached at 1.04 ns that left the capture leaf 3.42 to 3.5 ns, above the 3.35 ns aim of the rest of the
tree.

The fe_clk route was the cost. From the core_clk pad in the middle of the north side to the fe_clk pad in the
middle of the east side it ran about 2.5 mm of double-width wire. A path of its own from a tap beside the trunk
buffer, with two buf_16 repeaters, reached the pad later than the shared trunk in the tree stage's estimate (1.113
against 1.004 ns), since over that length a stage costs more than it saves. The pad order therefore changed:
fe_clk and its two I/O supply pads stand at the north end of the east side, above sample_data[15], and a buf_16
tap beside the trunk buffer drives about 1.6 mm of double-width wire to it. In the tree stage's estimate fe_clk
then reaches its pad at 0.792 ns, 0.21 ns earlier, and the capture leaf may come in by as much. The sample bus and
its strobe keep their order below it, and no other pad moves.

The sample and status outputs are bounded from both sides. Hold at the fast corner (the fe_clk pad's rise of 1.81 ns
against a data pad's fall of 1.49 ns) needs the output registers about 0.34 ns after the fe_clk pad input there,
and setup at slow bounds them from above. Run 011 passed both with the registers 1.19 ns and more after the pad
input at slow and 0.51 ns and more at fast, so the tree aims at 1.33 ns at slow and keeps at least 0.41 ns at fast.

The ordinary tree is built by hand (flow/scripts/cts.tcl):

- Each clock gate stands at the centre of its sinks. A gate whose sinks spread over more than 0.5 mm gets a copy
  beside each group of them, on the same enable and test enable, so that the alarm register has a gate of its own
  beside its north pad.
- Every clock net gets a tree of fanout eight, the kit's limit, with a buffer at the centre of each group of sinks,
  where the tool's binary tree used seven levels below the LMS gate.
- From release 1.4 each buffer of the trees, the register groups, the long-wire repeaters and the fanout splits is
  sized to its load. It starts as sg13g2_buf_4 and steps up to buf_8 and buf_16 while a clock pin that it drives
  sees more than 0.15 ns of slew at slow on the placement estimate, or while its loads see the clock more than
  0.06 ns later than those of its earliest sibling. The trunk, the root, the fe_clk tap, the heads, the gates'
  drivers and every buffer below the capture and output heads stay sg13g2_buf_16, since the port aims were measured
  with them. Up to release 1.3 every buffer was a buf_16.
- A branch whose mean lies more than half the skew target ahead of the latest gets a chain of sg13g2_buf_1 (of
  sg13g2_buf_4 up to release 1.3) in front of its gate or head. The SRAMs stay 0.75 ns ahead of the logic, and the
  test clock muxes' shift paths get chains when early but do not set the latest branch.
- The capture and output heads get chains of sg13g2_buf_4 until they reach their aims after the fe_clk pad input.

The trial placement (run 002) measured 4.49 ns from the tap to the fe_clk pin at the slow corner and 1.99 ns at the
fast corner. Delay cells may stand in front of the output pads to meet hold. The ring inputs need about 1 ns of hold
delay at the fast corner. If the capture path still fails with this budget, the fallback is to clock the capture
registers from fe_clk returned through a bidirectional pad. That changes the architecture and needs a new review.

The core_clk trunk from its pad to the root and the fe_clk route to its pad use double width and double spacing for
electromigration life.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - Reset
     - Scope
     - Minimum length
     - Release
   * - rst_n (pin, low)
     - All domains. Forces the TAP to Test-Logic-Reset.
     - 250 ns low
     - Each domain through its own two-flop ``reset_synchronizer``
   * - Soft reset (CONTROL bit 8)
     - Core datapath alone
     - Self-timed, 4 core cycles
     - Synchronous
   * - Test-Logic-Reset
     - TAP alone
     - Five tck cycles with tms high
     - By the TAP state machine

The minimum of 250 ns is two periods of tck, the slowest clock, with margin. rst_n asserts asynchronously in all
domains, and each domain then leaves reset on its own clock. The core domain is free after two or three core_clk
edges, the ring domain after two or three ring_clk edges and the TAP after two or three tck edges. While test_mode is
high the synchronizers are bypassed and rst_n acts directly.

What each reset does alone:

- **rst_n**. All registers take their reset values. SRAM contents are undefined afterwards, because an asynchronous
  reset can cut an access in progress (a BIST access included), and the host reloads them.
- **Soft reset**. The sequencer, lanes, serializer, capture, LMS engine, counters, sticky status bits and pending
  updates are reset. The configuration registers, the active-copy bits and the SRAM contents survive. Flops that
  drive SRAM pins are reset synchronously, which is why no access is cut. The ring write that carries the soft reset
  completes normally.
- **Test-Logic-Reset**. The TAP alone is reset. The instruction becomes IDCODE and the BIST request falls, which ends
  a BIST run in progress. Memory contents are then undefined.
- **Ring domain**. It has no reset of its own. It is only held in reset by rst_n, during which it serves no frame and
  drives ring_dout low.

No port accepts a transfer while the logic behind it is in reset. The outcome at each port is given in the interface
document. While test_mode is high neither Test-Logic-Reset nor the soft reset acts, so TAP and register flops that
shift with the scan chains clear no chain and steer no pad.

Test
----

Scan
~~~~

All flops but the spare flops (see Spare cells) are on four balanced scan chains, stitched by placement after
global placement. No chain ends on the
first stage of a synchronizer. Scan flops are swapped in before the power grid. Clock gates (``clock_gate``, an
sg13g2_slgcp_1 with test enable on scan enable) gate each lane, the serializer, the capture path, the LMS engine, the
BIST logic and each register group. SRAM clock pins are not gated, and MEN gates the macros instead. The scan pins
are listed in the integration notes.

Memory BIST
~~~~~~~~~~~

``memory_bist`` runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with a solid background of
zeros and then of ones, at speed on core_clk, through each macro's BIST port. It is started and read through the TAP
(interface document). A BIST read issued at one edge has its data in the wrapper's read register after the next
edge, the same register the functional path uses. While BIST runs the functional ports are idle, ring accesses get a
busy status and triggers are ignored with alarm. A BIST run whose mask holds a coefficient RAM clears every pending
update, and any other run leaves them. A reset during BIST ends the run and leaves the memories undefined.

Boundary scan and the TAP reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary-scan register covers all signal pads except these eight, which are exceptions: tck, tms, tdi, tdo,
test_mode, core_clk, ring_clk and fe_clk. The TAP pins and test_mode control the test itself, and clock
pins are customarily left without cells. There are no control cells, because all output pads are always
driven.

The chip has no TRST pin. We deviate from IEEE 1149.1 in that rst_n forces Test-Logic-Reset asynchronously and serves
as the TAP's power-on reset, released through the tck synchronizer. Without it the instruction register could power
up holding an EXTEST-like code and drive rf_unblank and the sample bus until tck ran. Boundary-scan tests must
therefore run with rst_n high.

While test_mode is high the boundary-scan output muxes pass the functional or scan value, and the scan-out mux sits
nearest the pad.

Floorplan
---------

Every macro is 784.48 um wide with its pins on its lower edge, and Metal1 to Metal4 are blocked over it. The macros
are arranged so that each pin edge faces a logic channel and no signal has to cross a macro from north to south.

.. list-table:: Macro sizes
   :header-rows: 1

   * - Macro
     - Height
     - Count
     - Area
   * - 2048x64
     - 626.70 um
     - 4
     - 1.967 mm2
   * - 64x64
     - 64.36 um
     - 4
     - 0.202 mm2
   * - 512x64
     - 191.34 um
     - 2
     - 0.300 mm2
   * - Total
     -
     - 10
     - 2.469 mm2

The core is 2.55 mm wide: two side columns of 784.5 um macros at x 20 to 805 um and 1745 to 2530 um, and a 940 um
middle column between them. Its height gives 53% utilization (cells and macros over the core) on the final layout,
derived from the netlist at RTL freeze:

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - Term
     - Value
   * - Logic after synthesis, without synthesis buffers
     - 481,268 um2 (34,215 cells, 4,150 flops)
   * - Scan flops, 15 um2 more for each flop
     - 62,250 um2
   * - Tree, repair, hold buffers, ties and antenna diodes, 33% (31.5% measured to detailed routing, run 007)
     - 179,361 um2
   * - Cells on the final layout
     - 722,879 um2
   * - Macros
     - 2,468,696 um2
   * - Core height, ``(cells + macros) / (0.53 * 2550 um)`` rounded up to whole rows of 3.78 um
     - 2,362.50 um
   * - Core
     - 2,550 x 2,362.50 um = 6.024 mm2
   * - Die, with 380 um on each side for the pads (180 um), their bond pads and seal ring (140 um) and the core
       ring (60 um), rounded up to 10 um
     - 3,310 x 3,130 um = 10,360,300 um2

The floorplan stage sets the frozen core and die figures of this table. It still derives them from the netlist that
it reads and prints them with the utilization that the netlist has in the frozen core, and it stops when that
utilization lies outside the final window of 53% within half a point, the window that the utilization check holds
the final layout to. The registered ring grant (see above) grew the synthesized logic from 481,268 to 482,168 um2 (34,087
cells, 4,160 flops), which at 53% would give a core one row (3.78 um) taller and the same die. The frozen core holds
it at 53.001%, so the outline stays.

Each side column stacks, from the bottom, the 110 um south strip, a 2048x64 macro (MX), channel C (140 um), a 64x64
macro (MX), channel B, a 64x64 macro (R0), channel A (140 um), a 2048x64 macro (R0) and a 20 um margin. The middle
column holds capture_ram1 (MX) on the south strip and capture_ram0 (R0) under an 80 um north strip, so that both
capture pin edges face the open middle column.

.. list-table:: Regions
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - Channels A and C of both side columns
     - Only their envelope RAM's pin registers, read registers, tie cells and the gates that drive nothing else.
       Each is an exclusive region during global placement.
   * - Channel B, full width between the coefficient macros
     - Lanes, coefficient read registers along the four strips, LMS datapath, sequencer
   * - Middle column between the capture macros
     - Capture pin registers at both ends, deserializer, control registers, ring node, TAP, memory BIST, clock root
   * - South strip
     - Capture input registers in front of their pads
   * - North strip
     - Status output registers, trigger synchronizer and the clock trunk's start
   * - East end of channel B
     - Serializer output registers in front of the sample pads

Channels A and C are closed by macros on three sides, because Metal1 to Metal4 are blocked over each macro and Metal5
runs east-west. Their nets leave at the inner end, into the middle column. A mouth is 140 um high and gives about
160 Metal3 and 280 Metal5 tracks after the global router's reserve, against about 200 nets of one envelope RAM
(64 read data, 32 ring data, 11 address from each of four masters, controls and BIST). The gaps beside the capture
macros (78 um, about 160 Metal2 and Metal4 tracks each) carry only the 17 capture inputs from the south strip and the
few status and trigger nets of the north strip. Run 006 judged this arrangement at global route: no overflow, and
71 nets longer than twice their half perimeter, against 310 with the capture macros stacked over a shared channel.

Macros keep a 20 um halo, and the mouths of channels A and C get soft placement blockages. The clock trunk runs from
the north pad past capture_ram0 to the root at the centre of channel B. fe_clk is tapped beside the trunk buffer at
the north pad and runs along the core's north edge to its pad at the north end of the east side. Signals route on
Metal2 to Metal5.

The pad ring fits easily. The longest side (south, 23 pads at a pitch of 90 um) needs 2.07 mm, and the east side
needs 1.80 mm against a core height of 2.36 mm.

Spare cells
-----------

Once the masks are made, a logic fix that needs a new transistor means new base layers and a full mask set. The core
therefore carries groups of spare cells, so that a late fix changes only metal and vias. The cells are chosen for
the fixes that this chip is likely to need late:

.. list-table:: Spare group
   :header-rows: 1
   :widths: 14 22 64

   * - Kind
     - Cell
     - Late fix that it serves
   * - nand2, nor2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - a gate in a control path: an extra term on an enable, a strobe or a trigger qualifier; with the inverter, any
       two-input function
   * - inv
     - sg13g2_inv_1
     - an inverted or swapped enable, a reset or strobe of the wrong polarity
   * - aoi21, oai21
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - set and clear terms of a status bit, or an enable with a condition, in one stage
   * - mux2
     - sg13g2_mux2_1
     - a mux in front of a register: a new source or a hold path
   * - xor2
     - sg13g2_xor2_1
     - a bit of a status word or a compare, a conditional inversion
   * - buf
     - sg13g2_buf_8
     - a new or longer net of a change, such as an enable carried across a unit, within the slew limit
   * - flop
     - sg13g2_sdfrbpq_1
     - a register added to a path (a pipeline stage, a sticky status bit); the design's own scan flop with reset,
       so its timing is that of its neighbours

A group holds one cell of each kind, nine in all, and three sg13g2_tielo cells for its 21 inputs, since the kit's
fanout limit of 8 holds tie nets too. Every instance is named spare_<group>_<kind> or spare_<group>_tie_<k>, so the
one pattern spare_* finds them all. Every input is tied low, every output is open, and the flop is held in reset.

The groups go in after global placement and after the scan chains are stitched, before repair and legalization,
which places them with the rest (flow/scripts/spares.tcl):

- A square grid of 220 um over the core, centred on it, where its point lies in a row: none falls on a macro or in
  its 20 um halo, which has no rows. At 250 um the points lost to the macros left 27 registers more than 250 um from
  a group on run 014's placement; at 220 um three were left (the status output registers on the north strip).
- The pin channels of the side columns (channels A and C of both) hold the envelope RAMs' read and pin registers
  about 400 um from the nearest grid point. They are standard-cell rows, so each gets points along its centre line at
  the grid's x positions.
- The lanes, the LMS engine and the sequencer sit closer together than the grid in the middle of the core (1,876
  registers within about 1.2 x 1.3 mm on run 014's placement). Each is cut into runs of at most 150 registers, by
  halving across the longer side, and a group goes at the centre of each run.
- While a register still lies more than 250 um from every group, a group goes at the farthest one.

This gives 101 groups (68 grid, 16 channel, 16 dense, 1 reach): 909 spare cells and 303 tie cells, 18,142 um2. On
the final database of run 017 they are 1.84% of the 49,298 standard cells (fill and decap left out), and every
register and clock gate lies within 227 um of a group centre. The utilization of the core with the spares in is
53.26% (run 017; run 015 without them: 52.89%), inside the window of 53% within half a point that the utilization
check holds. The groups and their cells are listed in the integration notes.

The spare flops' clock pins are on the ungated core_clk tree, so a metal-only change that uses a spare flop makes
no new clock connection, and its clock is already in the skew and slew figures. A flop with a tied clock would be an
unclocked register for the timer, which sign-off's constrained check lists. Up to release 1.3 the tree stage built
the spare flops into the ungated registers' groups like any register. Spread over the core, they made 35 groups
where there were 12, with 260 chain buffers at the first balance pass against 182, and the clock network drew
10.7 mW in playback against 9.2 mW (runs 017 and 015). From release 1.4 the tree stage first builds the trees
without them. Each spare flop then joins the nearest leaf of the ungated registers that drives fewer than eight
clock pins and lies within 300 um, and the others are grouped on the register head in groups of spare flops alone.
No spare flop goes on a gated leaf, since a change that needs a free-running flop would then have to move its
clock pin, which a metal-only change must not do. The spare check fails on a spare flop whose clock is not reached
from the register head through buffers alone, and the spare table gives each flop's leaf. The spare flops are not
scanned: their scan enable and scan input are tied low, and they are on no chain.

Every spare and tie cell is dont_touch, so that repair, the ECO and the tree leave it alone; the tree alone releases
the spare flops while it moves their clock pins and holds them again at once. The supplies are joined before the
cells are held, since global connection skips a held cell. The integration notes give the table of groups from the
release run's final database and how a metal-only change uses a spare.

Release 1.3, the capture_short change
-------------------------------------

Release 1.3 adds STATUS.capture_short (interface, section Register ring) as a metal-only change on release 1.2's
layout. The base layers, the clock tree, the pins and the outline stay those of release 1.2, and only Metal1 to
Metal5 and Via1 to Via4 change.

Release 1.3 was built with release 1.2's synthesized netlist committed as a generated file, which ``make gds
BASE=1.2`` ran through that commit's layout stages. The stages are deterministic at a fixed thread count, so the
rebuilt base was release 1.2's layout, and the release run compared its GDS layer by layer with run 017's checksums
(runs/017-gds-layers.txt). From release 1.4 on, the tree stage builds another layout from the same netlist, so the
netlist left the repository. Release 1.3 is rebuilt with ``make eco-signoff`` at its own commit, b2789e2, and the
base of a later metal-only change is a release's layout rebuilt from its own commit by ``make eco-base``.

The change itself is an edit list (flow/eco/capture_short.eco) derived from the new RTL by hand. It maps the new
register's cone onto spare cells of three groups next to the nets they join:

.. list-table:: Spare cells of the change
   :header-rows: 1
   :widths: 22 78

   * - Cell
     - Function
   * - spare_019_nand2, spare_019_nor2
     - short_end, an accepted trigger that finds capture armed with CAPTURE_COUNT below 128 (capture_count[7] low)
   * - spare_018_nand2
     - no write of 1 to bit 23 in this cycle (status_write and core_wdata[23])
   * - spare_097_aoi21, spare_018_nor2
     - capture_short_next, the sticky bit's next state with the soft reset
   * - spare_018_flop
     - capture_short, on core_clk and reset by rst_n through the core reset tree
   * - spare_018_mux2
     - alarm's next state, the old next state OR capture_short_next (select and second input both on it)
   * - spare_018_inv, spare_018_aoi21
     - bit 23 of the STATUS read data, added to the term of CAPTURE_FIRST[23] and OUT_SAT_COUNT[23]

Two base pins move: the input of the first buffer of alarm's next-state chain, and input A_N of the gate that
merges bit 23's register terms. The new register runs on the ungated core_clk, as every spare flop does. Acceptance
is already in the status clock gate's enable, so alarm's register needs no new enable term. The edit is proved by
equivalence against the resynthesised RTL, and the bench tests the bit on the RTL and on the final netlist.

The layout stage (EDITS=list) applies the list to the base's final database, reads the result into a scratch
database, where every net that the list does not touch is held as special wiring, and routes only the touched nets.
Their wiring is then spliced into the edited layout, so that no other wire can move. Every touched net is routed again
whole, on Metal2 to Metal4 so that the Metal5 mask stays as it is, because a branch added to a kept wire meets it in
the middle of a segment, which extraction reads as open (trial t1 of run 018). In release 1.3 the new register is
not scanned, so the stuck-at faults that need it at a known value are not tested by the scan patterns. From release
1.4 it is an ordinary register of the RTL's netlist, scanned like its neighbours.

In runs 018 and 019 the rebuilt base was run 017's layout byte for byte, and run 019's final layout was run 018's.
The change routed 24 nets (the new ones 1.8 to 227 um long), changed the Metal1 to Metal4 and Via1 to Via3 masks,
left every supply wire on those layers as it was, and its new paths closed with +4.113 ns of setup at slow and
+0.354 ns of hold at fast on sign-off's extraction. Every other figure stayed release 1.2's.

The scratch route holds every untouched wire as a box that already includes the wire's end extension, and the router
treats such a box as if it were half a width longer at both ends. It therefore marks spacing to held wires that the
layout does not have (two markers on net1366 in runs 018 and 019, 0.180 um seen where 0.280 and 0.275 um are
drawn). A probe route that held every wire shortened by half its width at both ends ended with no marker, but
routed 21 of the 24 nets differently, so it is not in the flow, since it would change the layout. The ECO stage
instead measures every marker again in the final database.

Release 1.4, power recovery
---------------------------

Release 1.4 is a new base, built from the RTL for power with every other figure kept. Release 1.3 drew 29.03 mW in
the core in playback (the sign-off power check's total less its pads, mode func, typical corner), and its clock
network drew 10.69 mW of that (runs/020 gives the breakdown). Most of it was the buf_16s' own internal power and
their input capacitance. The register clock pins themselves took only 0.63 mW of the clock nets' switching.

Three changes to the tree stage take the clock network from 10.69 to 6.55 mW in playback (run 023):

- Every buffer of the trees, register groups, long-wire repeaters and fanout splits is sized to its load (section
  Clocks and modes). A leaf of buf_4 draws about a quarter of a buf_16's internal power.
- The spare flops join the nearest ungated register leaf with a free load within 300 um, and the others form
  groups of spare flops alone (section Spare cells). The ungated registers now make 16 groups, and the spare flops
  15 more, where release 1.3 had 35 mixed ones.
- The balance chains are of buf_1, which is as slow as buf_4 into its own kind for a third of its power.

A buffer whose only load is an SRAM clock pin stands in the first row in front of the pin and keeps buf_16, since
the SRAM abstracts carry no antenna areas (design review C26), and the ECO sizes up the driver of any register clock
pin over 0.20 ns at slow on sign-off's extraction (C27). Core power in playback is 25.01 mW, 13.9% below release
1.3's, and in the LMS pass 54.97 mW against 60.57 mW.

Tying the spare flops' clocks off would save about 0.4 mW more, but a register with no clock is listed by the
timer's setup check, which sign-off's constrained check fails. Delay cells for the chains were set aside, since
their delay grows 2.15 times from the fast to the slow corner where the tree's buffers grow 1.83 times. No clock
gating gap was found: the LMS engine's, BIST's and the register file's gates are closed in playback.

Release 1.5, the 100 MHz speed grade
------------------------------------

Release 1.5 is one layout, built for a 100 MHz speed grade and signed off at 87.5 MHz and at 100 MHz. The chip,
pads, outline and function are release 1.4's. Each grade has its own sign-off configuration (signoff/velvetleaf.toml
and signoff/velvetleaf_100.toml), design file and constraint folder (flow/constraints and flow/constraints_100); the
100 MHz files set core_period to 10.0 ns and source the 87.5 MHz ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - 87.5 MHz grade
     - 100 MHz grade
   * - CORE_CLK, FE_CLK
     - 11.428 ns
     - 10.0 ns
   * - Sample rate, one vector per 64 cycles
     - 1.37 MS/s a channel
     - 1.5625 MS/s a channel
   * - Sample bus (east), output delay against fe_clk at its pin
     - 7.43 ns (65%)
     - 6.5 ns (65%)
   * - Capture bus (south), input delay against fe_clk at its pin
     - 7.43 ns (65%)
     - 6.5 ns (65%)
   * - North outputs against fe_clk, into 10 pF
     - 4.0 ns
     - 4.0 ns
   * - Ring ports, TAP ports
     - 45% of RING_CLK (22.5 ns), 22.5 ns
     - as at 87.5 MHz
   * - Ring and TAP crossings into and out of the core
     - 11.428 ns, 50 ns
     - 10.0 ns, 50 ns
   * - Scan shift
     - 20 MHz
     - 20 MHz
   * - Trigger to first sample word
     - 20 cycles (at most 32)
     - 20 cycles (at most 32)

The front-end board of the 100 MHz grade must meet 65% of its period each way, 6.5 ns for its isolators and
connector where the 87.5 MHz grade gives it 7.43 ns.

The bench runs the 100 MHz grade at exactly 10.000 ns (design_100.json). CORE_CLK and RING_CLK are asynchronous,
and at 10.000 ns the two are phase-locked 5:1, so drift alone never reaches the ring and capture_short phase cases.
From release 1.7 the bench places the ring clock's edges against the core edges itself, stretching one low phase
of the ring clock by a set fraction of a core cycle, and its triggers rise at set phases against both clocks. Up to
release 1.6 it ran this grade at 9.98 ns, where the drift reached those cases.

Timing at 10 ns
~~~~~~~~~~~~~~~

Release 1.4's layout, re-timed at 10 ns on sign-off's extraction, had 315 endpoints below zero in each functional
mode (runs/024-path-classes.txt). Most were the wire and sizing of a layout placed for 11.428 ns, and placed at
10 ns the same RTL missed by 0.16 ns at worst in the core. The RTL still takes its deepest cones apart, with no
added cycle at any pin:

- The soft reset comes from seven registers loaded with the next value of its counter, one for each group of units
  (sequencer, lanes, capture, LMS engine, envelope RAMs, coefficient RAMs, register file), where it was a decode of
  the counter driving every unit's clear across the die.
- The LMS engine registers its envelope select when the row or group changes, keeps the divider outside the
  priority of clear, accept and stop (the divider's registers are restarted in WAIT and are don't-care after a pass
  ends early), and drives the error pipeline's selects from pipeline_row, one cycle behind row.
- Each lane has four copies of its conjugate flag, one for each product half that it inverts.
- The sequencer forms its position and repeat compares for both cases and lets accept choose between them.

The capture window sets the grade. A capture word is launched 6.5 ns after fe_clk reaches its pin (5.10 ns at
slow, 4.38 ns of that in the 30 mA pad into 10 pF) and reaches its register through 0.25 ns of port drive and
0.80 ns of input pad, 12.65 ns after the core_clk edge. With 0.35 ns of uncertainty and the register's setup, zero
slack asks the capture registers clocked at 3.53 ns after the core_clk pin as the own clock report reads it, past
the 3.5 ns insertion limit. The layout therefore:

- puts the 17 capture registers on sg13g2_sdfbbp_1, whose data setup at the pad's slew is 0.29 ns against
  0.37 ns for sg13g2_sdfrbpq_1;
- aims the capture leaf at 2.45 ns after the fe_clk pad input in the tree stage's estimate, with its buf_16 head,
  the latest aim that keeps the capture registers under the limit (a buf_8 head read 3.564 ns in run 027);
- gives the four chain heads' scan inputs, which the capture pins also drive, a second cycle for setup at 100 MHz
  in func and bist, where scan_enable (test_mode and capture_strobe) is held at 0, with hold kept at the launching
  edge (flow/constraints_100/scan_inputs.tcl, read by sign-off alone; the own check scan_enable_held proves the
  enable constant). The 87.5 MHz grade times these paths in one cycle and meets them.

The sample outputs take the output leaves at 1.05 ns after the fe_clk pad input (was 1.33 ns), with the floor of
0.41 ns at fast kept for hold, and the shift-mode hold buffers on an output register's Q stand beside the register.
The SRAMs run 0.95 ns ahead of the logic (was 0.75 ns), for the envelope reads, while their inputs keep over 4 ns
of setup at 10 ns.

On release 1.5's layout (run 031, as in run 029) every path meets 10 ns but the capture window's, which
misses setup at slow by 0.223 ns in func and bist. The 100 MHz grade is therefore not closed, and its best period
is 10.223 ns (97.8 MHz). Hold is met in every mode (+0.060 ns at fast), and the same layout meets every limit of
the 87.5 MHz grade. Runs 024 to 027 (runs/024) record the attempts and the rest of the window, none of which the
layout can change: the board's 6.5 ns, 4.38 ns in the fe_clk pad into 10 pF, 0.80 ns in the input pad, the port
drive, the 5% OCV and the 0.35 ns uncertainty. Closing the grade needs a change to the chip, such as capture
registers clocked from fe_clk returned through a bidirectional pad (section I/O and clock budgets), which needs
its own review.

Velvetleaf-PTX-1K, the short-pulse derivative
---------------------------------------------

Velvetleaf-PTX-1K is a lower-cost part for short pulses. It is built from the same RTL with the envelope depth
``ENV_DEPTH`` set to 1024 in its design file (design_1k.json), so its four envelope RAMs are
RM_IHPSG13_1P_1024x64_c2_bm_bist and a pulse window holds up to 1024 vectors, 0.749 ms at 64 cycles a vector and
87.5 MHz. Its top cell is velvetleaf_1k. The function, the lane count, the coefficient and capture RAMs, the 70 pads
on the same sides in the same order, the clocks, modes and I/O budgets, scan, BIST, the power, IR and EM limits and
the double-width trunks are the chip's. It is built and signed off at 87.5 MHz only, with the chip's constraints
(flow/constraints). The register fields and addresses that follow the depth, and what a host sees beyond it, are in
the interface document (section Velvetleaf-PTX-1K).

.. list-table:: Envelope macros
   :header-rows: 1

   * - Macro
     - Size
     - Clock to output at slow (Liberty)
   * - RM_IHPSG13_1P_2048x64_c2_bm_bist (chip)
     - 784.48 x 626.70 um
     - 8.99 to 9.13 ns
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist (derivative)
     - 784.48 x 336.46 um
     - 7.27 to 7.41 ns

The read path of the 1024x64 is 1.7 ns shorter, so the envelope read registers have that much more margin at the
same SRAM clock lead.

Plan
~~~~

The derivative keeps the chip's three columns, since its macros are the chip's but for the envelope RAMs' height,
and its data flow is the chip's. The figures below are the plan, computed before its first layout run *(estimate)*.

.. list-table:: Outline of the derivative
   :header-rows: 1
   :widths: 50 50

   * - Term
     - Value
   * - Cells on the final layout, the chip's rule on its netlist (484,757 um2, 4,178 flops, 1.33 for repair)
     - about 728,000 um2
   * - Macros (4 x 1024x64, 4 x 64x64, 2 x 512x64)
     - 1,557,943 um2
   * - Core height, ``(cells + macros) / (0.53 * 2550 um)`` in whole rows of 3.78 um
     - 1,693.44 um
   * - Core
     - 2,550 x 1,693.44 um = 4.318 mm2
   * - Die, 380 um on each side, height rounded up to 10 um
     - 3,310 x 2,460 um = 8,142,600 um2 (goal at most 8.5 mm2; the chip 10.36 mm2)

The derivative's first netlist (run 032: 34,171 cells, 4,163 flops, 482,732 um2) gave a core of 2,550 x 1,689.66
um, which the floorplan stage froze with a die of 3,310 x 2,450 um = 8,109,500 um2, at 52.987% by the chip's rule.
Its channel B is 478.0 um high. The core keeps the chip's width, which the three 784.48 um columns and their 78 um
gaps set, and is 673 um shorter.
The floorplan stage freezes the outline from the derivative's own netlist and stops when that netlist lies outside
53% within half a point, as it does for the chip.

- Each side column stacks, from the bottom, the 110 um south strip, a 1024x64 (MX), channel C (140 um), a 64x64
  (MX), channel B, a 64x64 (R0), channel A (140 um), a 1024x64 (R0) and a 20 um margin. Channel B is 478 um
  high (570 um on the chip). It holds the lane, its coefficient read registers along the four coefficient strips,
  the LMS datapath and the sequencer, between the envelope and coefficient RAMs of both columns.
- The middle column holds capture_ram1 (MX) on the south strip, between the capture pads and the LMS engine, and
  capture_ram0 (R0) under the 80 um north strip. Stacked over one shared channel, the two capture RAMs left a
  pocket whose wires ran up to four times their placed length on the chip (run 006), so capture_ram0 stays at the
  north end. On the shorter core its pins lie about 530 um from the centre of channel B, against 865 um.
- Channels A and C (140 um) carry the envelope RAMs' pin and read registers as on the chip, with the same mouths
  and fences. The serializer's output registers stand at the east end of channel B in front of the sample pads.
- North and south keep the chip's pad positions, since the die has the chip's width. East (20 pads) and west (15)
  are 680 um shorter. At the 90 um pitch the east cluster, centred on channel B as on the chip, would reach past
  the north-east corner, so it is shifted to lie inside its row at the same pitch. The west side's 11 signal and
  I/O supply pads fit centred on channel B, and its four core supply pads stay at its ends. fe_clk and its two I/O supply
  pads stay at the north end of the east side.
- The grid (Metal5, TopMetal1, TopMetal2), its pitches, and the 12 core supply pads at the ends of north, south and
  west are the chip's.

Clock plan:

- The core_clk pad is at the chip's position in the middle of the north side. The trunk runs past capture_ram0 to
  the root at the centre of channel B, about 0.87 mm against 1.2 mm on the chip, so the root comes about 0.1 ns
  earlier *(estimate)*.
- fe_clk is tapped beside the trunk buffer and runs along the core's north edge to its pad, about 1.5 mm of
  double-width wire against 1.6 mm, so it reaches its pad input at about 0.70 ns at slow, as on the chip
  (0.720 ns).
- The branches are built by the chip's tree stage with its aims, which are stated on the stage's placement
  estimate. That estimate reads the capture and output leaves early against sign-off's extraction (section
  Release 1.5 and the clock_estimates row of tb/pending), so each aim is given below with what sign-off read on the
  chip at 87.5 MHz (run 031).

.. list-table:: Leaves of the derivative's tree
   :header-rows: 1
   :widths: 22 26 52

   * - Leaf
     - Aim on the placement estimate
     - Chip at 87.5 MHz, sign-off's extraction (run 031)
   * - Capture registers
     - 2.45 ns after the fe_clk pad input
     - 3.340 to 3.459 ns after the core_clk pin (2.62 to 2.74 ns after the pad input at 0.720 ns), setup +0.238 ns
       at slow, hold +0.663 ns at fast
   * - Sample and status output registers
     - 1.05 ns after the pad input at slow, at least 0.41 ns at fast
     - 2.010 to 2.635 ns, setup +0.585 ns at slow, hold +0.234 ns at fast
   * - SRAM clock pins
     - 0.95 ns ahead of the logic's branch means
     - every SRAM read and macro input met at 87.5 and 100 MHz (design review C33)

The capture window at 87.5 MHz is 0.5 ns wider than at 100 MHz, and the chip's tree at these aims met it with
+0.238 ns while its latest capture pin stayed at 3.459 ns, under the 3.5 ns limit. With fe_clk reaching its pad at
about the chip's time, the derivative keeps the chip's aims and the stage that builds both. The output aim of
1.05 ns and the SRAM lead of 0.95 ns are release 1.5's, set for the 100 MHz grade (section Release 1.5). The
faster 1024x64 would allow a smaller lead, but the derivative keeps the stage's one value, which the chip met at
87.5 MHz with margin on every macro input.

What the plan leaves to the first runs, to be read at global route and on sign-off's extraction:

- Channel A's mouths end about 65 um below capture_ram0's halo and channel C's about 125 um above capture_ram1's
  (about 375 and 435 um on the chip), so the middle column's ends carry the envelope RAMs' nets beside the capture
  pin registers in less room. Overflow and detoured nets there are read at global route.
- The east row needs 1,800 um for its 20 pads at the 90 um pitch and has 1,820 um. The floorplan stage stops if a
  side's pads do not fit at that pitch. The lowest sample pads lie about 690 um below the centre of channel B
  (about 615 um on the chip).
- The cells added by the tree, repair and spares set the final utilization, which the chip's rule puts at 52.94%.
  The spare grid's channel points put groups inside channels A and C, as on the chip.
- IR drop and EM are solved on the derivative's own power in playback and in the LMS pass. Its envelope RAMs draw
  about 75% of the 2048x64's energy an access, but each is crossed by about half as many Metal5 straps, so the
  vias on their supply pins may carry more current than on the chip.

capture_ram0 stays at the north end because the south end has no room for it. Below channel B only the band from
301 to 651 um above the core's bottom is free, and channel C's mouths take 446 to 586 um of it, so a second
capture RAM there would push the envelope RAMs' nets into the 78 um gaps beside the middle column.

Derivative as built
~~~~~~~~~~~~~~~~~~~

These are release 1.6's figures, from its release run (run 037), beside release 1.5's at 87.5 MHz (run 031). Run
037 rebuilt the layout of run 035, the ECO run again on the first whole run's database with the capture registers
on their pads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip (run 031)
     - Derivative
   * - Die and core
     - 3,310 x 3,130 um, 2,549.76 x 2,362.50 um
     - 3,310 x 2,450 um (8.11 mm2), 2,549.76 x 1,689.66 um
   * - Utilization, spares in
     - 52.85%
     - 52.53%
   * - Setup in func and bist at slow, hold at fast
     - +0.238 ns, +0.060 ns
     - +0.133 ns, +0.033 ns
   * - Capture registers after the core_clk pin, setup at slow and hold at fast
     - 3.340 to 3.459 ns, +0.238 ns, +0.663 ns
     - 3.374 to 3.427 ns, +0.144 ns, +0.703 ns
   * - fe_clk pad input at slow, clock slew at typical
     - 0.720 ns, 95.8 ps
     - 0.697 ns, 123.4 ps
   * - Core power in playback and in the LMS pass (typical, 87.5 MHz)
     - 24.87 mW, 54.74 mW
     - 24.59 mW, 51.06 mW
   * - IR drop and EM at 1.25 times, LMS pass
     - 0.756%, 68.7% of the bar
     - 0.695%, 89.5% of the bar

The derivative draws 3.7 mW less in the LMS pass, all of it in the envelope RAMs (20.71 against 24.61 mW of macro
power), and about the same in playback, where the envelope RAMs are read once a vector. Its worst supply wire in
the LMS pass is a Metal1 VDD followpin in the middle column just above capture_ram1, where the derivative's logic is
densest. The pad positions are in doc/pinout_1k.rst (from run 033's views). Pad centres on the east side run from 380 um
(sample_data[0]) to 2,090 um (the I/O supply pad above fe_clk, with fe_clk at 2,000 um), and on the west side the
signal and I/O supply pads from 813 to 1,713 um, between its core supply pads at 460 and 550 um and at 1,890 and
1,980 um. North and south are the chip's.

Release 1.7, the trigger holdoff
--------------------------------

Release 1.7 adds a guard that keeps a stuck or chattering trigger line from driving the RF chain beyond its duty
cycle (interface, section Trigger holdoff). The scanner's own duty-cycle supervision stays the primary protection,
and the guard stands behind it. Release 1.7 is a new layout of the chip and of the derivative from the RTL with the
guard and with the repairs of the LMS update state (design review C56 to C58), built and signed off as the earlier
releases were (runs/040, and runs/042 for the 100 MHz grade). The 100 MHz grade's capture window still misses setup
at slow, by 0.202 ns on this layout.

Behaviour
~~~~~~~~~

HOLDOFF counts in steps of 256 core cycles with a 16-bit field. At 87.5 MHz a step is 2.926 us and the range is
191.7 ms, and at 100 MHz 2.56 us and 167.8 ms, so both grades reach 150 ms in steps of at most 3 us. HOLDOFF = 0
is the reset value and leaves the chip cycle for cycle as release 1.6, because the guard's only term in the
acceptance is a register that then stays low.

We chose the rules that a host would expect from a duty-cycle guard:

- Every end of an accepted pulse starts the interval: the last word, a soft reset that stops the pulse and a BIST
  run that stops it. The RF chain was driven up to each of them, so each must be followed by the rest time.
- After the last word the interval follows the settling cycle of release 1.6, so a trigger in cycle h+1 is still
  trigger_ignored and the interval covers cycles h+2 to h+1+256N. With N = 0 this is release 1.6's h+2 rule.
- A running interval is not shortened by a soft reset or a BIST run. A soft reset restarts the datapath and says
  nothing about how long the RF chain has rested. HOLDOFF itself is a setting like ENV_START and keeps its value
  through a soft reset.
- A write of 0 ends a running interval at once, since a host that turns the guard off expects the next trigger to
  be accepted. A write of another value applies from the next interval, as a write of CONTROL applies from the next
  trigger, so the host cannot cut a running interval short by writing a smaller value.
- A trigger inside the interval does nothing but set the sticky trigger_holdoff bit. It does not abort an LMS pass,
  so a pass can complete during the interval, and it swaps in no pending update.
- HOLDOFF_LEFT lets the host see when the guard will release. A read is taken in one core cycle, so it can be
  stale by the handshake time of the ring (below 0.5 us, less than a step).

The ID register's revision byte (0x564C_0201) and the IDCODE version (0x2565_0001) change with the guard, so a host
and a boundary-scan tester can tell a part with the guard from one without.

RTL
~~~

The sequencer holds the interval: a 16-bit count of steps left, an 8-bit prescaler and a register, holding, that is
set while the count is above zero. holding is the only new term of accept, and because it is a register the guard
adds no logic depth ahead of the acceptance, whose latency stays at 20 cycles at one lane. The control block holds
HOLDOFF and the sticky bit on the ungated core clock, as capture_short, and the sticky bit's event opens the status
clock gate for alarm. The change adds 42 registers and synthesis gives 43,339 cells against 43,084 (synthesis
buffers included, at commit f6c532f).

Functional ECO
~~~~~~~~~~~~~~

The guard was first to reach release 1.5's and 1.6's layouts as a functional ECO that holds every base cell: a
patch derived from the resynthesised RTL by flow/scripts/eco_patch.py (functional comparison by random and justified
vectors, correction at the points where a new net equals a base net, the new netlist's cones copied elsewhere),
placed with every base cell locked, routed on the touched nets alone and repaired on sign-off's extraction, with a
[frozen] sign-off configuration against the base. On both bases the new paths still missed setup by about 1 ns after
the repair rounds (runs/039), and release 1.7 is a new build instead. The stages stay in the tree and run at commit
ab02040, outside the release targets.

Power grid, IR drop and electromigration
----------------------------------------

The grid uses Metal1 followpins, Metal5 straps over each SRAM that cross its Metal4 supply pins, TopMetal1 and
TopMetal2 straps, and a TopMetal1 and TopMetal2 core ring fed only by the twelve core supply pads. The east side has
no core supply pads, and the east straps carry the longest current path.

The requirements name pulse playback at full vector rate, with full-scale uncorrelated envelopes on all channels and
capture running, as the peak case. The bench's workload run is that case and gives the activity for power. At one
lane the LMS pass draws more, and the limits are judged over its window as well. The limits hold at 1.25
times its power.

- **IR drop.** The limit is 2% per rail at 1.25 times the workload's power. Static drop scales linearly with current,
  and the bar at the workload's own power is 1.6% per rail. The design is flat, and the whole budget belongs to one
  level.
- **Electromigration.** Every core supply wire and via must stay under 70% of the technology LEF's DC limit after a
  derate to 60% for a 125 C junction over 15 years. That is ``0.6 * 0.7 = 0.42`` of each DCCURRENTDENSITY, held at
  1.25 times the workload's currents.

The cut-layer values are per via, as the SG13G2 Process Specification gives them in section 2.15 (Maximum Current
Densities). The same section's absolute limits for narrow lines are derated the same way.

.. list-table:: Derated current limits
   :header-rows: 1

   * - Layer
     - LEF DC limit
     - Derated (x 0.42)
   * - Metal1
     - 1 mA/um
     - 0.42 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.84 mA/um
   * - TopMetal1
     - 15 mA/um
     - 6.3 mA/um
   * - TopMetal2
     - 16 mA/um
     - 6.72 mA/um
   * - Via1 to Via4
     - 0.4 mA a via
     - 0.168 mA a via
   * - TopVia1
     - 1.4 mA a via
     - 0.588 mA a via
   * - TopVia2
     - 10 mA a via
     - 4.2 mA a via
   * - Metal1, width up to 0.36 um
     - 0.36 mA
     - 0.151 mA
   * - Metal2 to Metal5, width up to 0.3 um
     - 0.6 mA
     - 0.252 mA

Sign-off measured 56.37 mW over the workload's playback window, which plays random full-scale vectors on all eight
channels with capture running, and 69.08 mW over the first LMS pass of the lms run (run 023, release 1.4; release 1.3:
60.4 and 74.7 mW). At one lane the pass is the peak, because every stream cycle reads both capture RAMs and one or
two envelope RAMs (24.6 mW of macro power against 4.549 mW in playback), so IR drop and EM are judged at both
windows. At 1.25 times the pass's power each of the six VDD pads carries about 9.5 mA. The worst wire is then a
Metal1 followpin at 69.2% of its derated limit, and the static drop is 0.761% on VDD. In playback the worst
wire is at 46.1% and the drop 0.325%.

Verification
------------

A Python reference model and this specification come before the RTL. The self-checking testbench is written from the
specification by an engineer other than the RTL authors and compares every output word with the model. Its runs and
the review findings that each covers are listed in the design review. The bench prints ``FIGURE vector_cycles``,
``FIGURE trigger_latency_cycles`` and ``FIGURE lms_cycles``. The locked goals are at most 64 cycles a vector at one
lane and a trigger latency of at most 32 cycles over all runs.

Our own scripts cover what the sign-off command does not measure: a scan shift simulation through every chain on the
final netlist, a four-state Icarus run in which no control output is unknown after reset, utilization, clock insertion
and skew, electromigration against the derated limits, the double-width clock routes, and a floorplan check of pin
sides, keep-outs, macro orientation, chains and routing layers. Every multicycle or false path inside one clock has a
proof or a bench assertion.

The capture_short register of release 1.3 is a spare flop off the scan chains (its scan enable and scan input stay
tied low). A full-scan pattern set therefore cannot load or observe it, and by reasoning on the edit list (no fault
simulation has been run) these stuck-at faults are left untested: both faults on its output net eco_capture_short
and on the two gate inputs that it drives (spare_097_aoi21 A2 and spare_018_aoi21 A1), and on spare_018_aoi21 A2,
whose effect needs the register at 1. The register's own D, clock and reset pins are observed only through a second
capture cycle. The next-state logic ahead of it stays testable through alarm's register, which is scanned and takes
capture_short_next through spare_018_mux2. The bench tests the function itself on the RTL and at gate level.
