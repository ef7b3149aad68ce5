Velvetleaf-PTX interface
========================

Velvetleaf-PTX talks to four parties. The scanner sends a trigger and gets pulse status on the north side. The
front-end board receives the decoupled drive samples on the east side and returns the measured forward and reflected
waves on the south side, both on fe_clk. The host reaches every register and memory through a serial register ring
on the west side, where the IEEE 1149.1 TAP also sits. Everything here is what can be seen at the pins and through
the ring, and it is the reference for the testbench. The arithmetic behind the sample values and the LMS update is
defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 14 52

   * - Port
     - Dir
     - Width
     - Timed on
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 87.5 MHz (100 MHz in the 100 MHz grade)
   * - rst_n
     - in
     - 1
     - asynchronous
     - Chip reset, active low
   * - trigger
     - in
     - 1
     - asynchronous
     - A rising edge starts a pulse
   * - pulse_active
     - out
     - 1
     - fe_clk
     - High while the words of a pulse leave
   * - alarm
     - out
     - 1
     - fe_clk
     - OR of the sticky status bits
   * - rf_unblank
     - out
     - 1
     - fe_clk
     - High from pulse acceptance to the last word
   * - sample_data
     - out
     - 16
     - fe_clk
     - Drive sample words. Bits 3:0 are scan outputs in test mode.
   * - sample_strobe
     - out
     - 1
     - fe_clk
     - High in each cycle that carries a word
   * - fe_clk
     - out
     - 1
     -
     - core_clk forwarded to the board
   * - capture_data
     - in
     - 16
     - fe_clk
     - Capture words. Bits 3:0 are scan inputs in test mode.
   * - capture_strobe
     - in
     - 1
     - fe_clk
     - High in each cycle that carries a word. Scan enable in test mode.
   * - ring_clk
     - in
     - 1
     -
     - Ring clock, 20 MHz
   * - ring_frame
     - in
     - 1
     - ring_clk
     - High for the 88 bits of a frame
   * - ring_din
     - in
     - 1
     - ring_clk
     - Frame bits from the previous node
   * - ring_dout
     - out
     - 1
     - ring_clk
     - Frame bits to the next node, two ring_clk cycles later
   * - tck
     - in
     - 1
     -
     - Test clock, 10 MHz at most
   * - tms, tdi
     - in
     - 1 each
     - tck rising
     - TAP mode select and data in
   * - tdo
     - out
     - 1
     - tck falling
     - TAP data out, always driven
   * - test_mode
     - in
     - 1
     - static
     - Selects scan test

Port timing
~~~~~~~~~~~

Every output drives 10 pF. Each budget is the time taken outside the chip, against the named clock at its own pin.
The minimum on every budget is 0 ns, so a signal may change at the clock edge itself.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget outside the chip
   * - sample_data, sample_strobe
     - fe_clk rising
     - 7.4 ns (65% of the period) before the next edge; 6.5 ns in the 100 MHz grade
   * - capture_data, capture_strobe
     - fe_clk rising
     - 7.4 ns (65%) after the launching edge; 6.5 ns in the 100 MHz grade
   * - pulse_active, alarm, rf_unblank
     - fe_clk rising
     - 4.0 ns before the next edge
   * - ring_frame, ring_din, ring_dout
     - ring_clk rising
     - 22.5 ns (45%) each way
   * - tms, tdi, tdo
     - tck rising
     - 22.5 ns each way
   * - rst_n, trigger, test_mode
     -
     - asynchronous or static

A sample word launched from one rising edge of fe_clk is therefore captured by the board at the next rising edge.
A capture word launched by the board from one rising edge of fe_clk is taken by the chip at the next rising edge.

Sample bus
----------

sample_strobe is high in exactly the cycles in which sample_data carries a word. The words of one vector leave in
this order: channel 0 I, channel 0 Q, channel 1 I, channel 1 Q, and so on up to channel 7 Q, 16 words in all.
Vectors follow in play order. The board counts words modulo 16 from the first strobe of a pulse.

Words of one vector may have gaps between them, but in steady state exactly one vector leaves every ``8K`` cycles
(64 cycles at the one lane built; the specification gives K for each lane count). A pulse carries
``16 * ENV_LENGTH * (REPEAT+1)`` words, with an ENV_LENGTH of 0 counted as 2048. When no pulse plays, sample_data and
sample_strobe are 0.

Status outputs
--------------

- **pulse_active** is high from the cycle of the first sample word of a pulse to the cycle of its last word, both
  included.
- **rf_unblank** is high from the cycle after a trigger is accepted up to the cycle of the last word of the pulse. It
  therefore rises before pulse_active and falls with it.
- **alarm** is the OR of the sticky bits STATUS[24:16]. It stays high until the host clears them by writing ones.
  Release 1.6 and earlier have no bit 24 and OR STATUS[23:16].

Trigger
-------

The trigger pin passes a two-flop synchronizer, and a rising edge of the synchronized signal is a trigger event.
The trigger pin must stay high, and then low, for at least two core_clk periods (22.9 ns, 20 ns at the 100 MHz
grade). It is sampled as a level, so a shorter pulse can be missed without any status bit.

- An event while the chip is idle, or while the LMS engine waits for captures or runs a pass, is **accepted**. A pass
  in progress, or armed and waiting for its captures, is aborted in the same cycle without an update. LMS_STATUS records the abort, and sticky
  STATUS.update_aborted raises alarm. The specification gives the shortest spacing from the 128th capture sample to
  the next trigger that lets a pass complete.
- An event while a pulse plays is **ignored** and sets sticky STATUS.trigger_ignored. If the last word of a pulse
  leaves in cycle h, pulse_active is low from cycle h+1. An event from the pulse's acceptance up to cycle h+1 is
  ignored, and an event in cycle h+2 or later is accepted. The event's cycle is that of the synchronized edge.
- An event during memory BIST is ignored and sets sticky STATUS.trigger_in_bist.
- An event outside BIST and outside a pulse while a holdoff interval runs (section Trigger holdoff) is ignored and
  sets sticky STATUS.trigger_holdoff. It starts no pulse, arms no capture, aborts no LMS pass and swaps in no pending
  update.

At acceptance the chip does the following, in this order:

1. For every matrix whose UPDATE_PENDING bit is set, it flips the active-copy bit and clears the pending bit. A pass
   that completes and passes the swap rule in the cycle of acceptance counts as pending here, so its update is
   swapped in by this trigger.
2. It samples CONTROL.matrix, CONTROL.capture_enable and CONTROL.update_enable. A later write to CONTROL acts from
   the next accepted trigger.
3. It starts playback of the window ENV_START to ENV_START+ENV_LENGTH-1 (addresses wrap at 2048), REPEAT+1 times,
   from the active copy of the selected matrix.
4. If capture_enable is set, it arms capture and restarts the word count at 0. If update_enable is also set, it arms
   an LMS pass on the selected matrix.

The first word reaches the pins at most 32 core cycles after the trigger pin rises, at the worst phase of the trigger
against core_clk.

Trigger holdoff
~~~~~~~~~~~~~~~

From release 1.7 the chip can enforce a minimum interval from the end of one pulse to the next accepted trigger, so
that a trigger line that fires too fast (stuck or chattering) cannot drive the RF chain beyond its duty cycle. The
guard stands behind the scanner's own duty-cycle supervision, not in place of it.

HOLDOFF (0x000F) sets the interval in steps of 256 core cycles: 2.926 us a step at 87.5 MHz and 2.56 us at 100 MHz,
up to 65,535 steps (191.7 ms at 87.5 MHz, 167.8 ms at 100 MHz). HOLDOFF = 0 turns the guard off, and the chip then
behaves cycle for cycle as release 1.6. With HOLDOFF = N above 0:

- **Ends that start an interval.** Every end of an accepted pulse starts one, since the RF chain was driven up to
  that end:

  - the last word. If it leaves in cycle h, the interval covers cycles h+2 to h+1+256N. An event in cycle h+1 is
    trigger_ignored, as in release 1.6; an event in cycles h+2 to h+1+256N is trigger_holdoff; an event in cycle
    h+2+256N, the first cycle after the interval, is accepted.
  - a soft reset that stops the pulse. If the soft reset's clear first finds the pulse playing in cycle s (any
    cycle from the one after the acceptance up to cycle h), the interval covers cycles s+1 to s+256N.
  - a BIST run that stops the pulse. If STATUS.bist_active first finds the pulse playing in cycle s, the interval
    covers cycles s+1 to s+256N. Events during the run set trigger_in_bist, as before; events after it and inside
    the interval set trigger_holdoff.

- **A running interval** counts down in core cycles whatever else happens. A soft reset and a BIST run leave it
  running, because the RF chain's duty cycle does not reset with the datapath; only rst_n ends it at once. An LMS
  pass runs on through the interval, since the ignored events do not abort it.
- **Writes of HOLDOFF.** A write of 0 ends a running interval, and one that starts in the cycle of the write: a host
  that turns the guard off expects the next trigger to be accepted. A write of another value leaves a running
  interval as it is and sets the length of the intervals that start after the write, as a write of CONTROL acts from
  the next trigger. An event in the cycle of the write still finds the interval running. A write during BIST is
  ignored with status busy, as every write is.
- **HOLDOFF_LEFT** (0x0018, read-only) reads the steps left of the running interval: N from its first cycle for 256
  cycles, then one less every 256 cycles, and 0 from the first cycle after it or when none runs. A read gives the
  value in the cycle that the core samples it, so two reads a frame apart differ by the steps between them.
- **trigger_holdoff** (STATUS[24], sticky) is set in the cycle of an event that the guard ignores. It follows the
  rule of every sticky bit: writing 1 clears it, an event in the cycle of that write wins, and a soft reset clears
  it with the other sticky bits. It raises alarm.

The guard adds no cycle to an accepted trigger: the latency stays at most 32 core cycles at the worst phase (20 at
one lane) and a vector takes 64 cycles.

Capture bus
-----------

capture_strobe marks a valid 16-bit word on capture_data. One capture sample is 32 words. For q = 0 to 3 the board
sends this group of eight, with f the forward and r the reflected wave:

.. list-table::
   :header-rows: 1

   * - Word in the group
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Value
     - f[2q].I
     - f[2q].Q
     - f[2q+1].I
     - f[2q+1].Q
     - r[2q].I
     - r[2q].Q
     - r[2q+1].I
     - r[2q+1].Q

Words count only while capture is armed. The first word of a capture is the one that the chip takes at the first
rising edge after the cycle of acceptance, the edge that ends that cycle. Capture stays armed after the pulse ends,
until the next accepted trigger, a soft reset or a BIST run. An accepted trigger that ends a capture of fewer than
128 complete samples sets sticky STATUS.capture_short. Samples 0 to 127 are stored. Later words are counted but not
stored. The 129th and every later complete sample set sticky STATUS.capture_overrun, also after the host has cleared
it. CAPTURE_COUNT counts the complete samples since capture was armed, saturating at 255, and reads 0 while capture
is not armed.

Register ring
-------------

Frame
~~~~~

A frame is 88 bits, sampled on rising edges of ring_clk while ring_frame is high. Each field is sent LSB first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0 to 7
     - hop (8)
   * - 8 to 15
     - command (8): 0x01 read, 0x02 write, any other value is an error and makes no access
   * - 16 to 31
     - word address (16)
   * - 32 to 47
     - response slot (16), ignored on input
   * - 48 to 79
     - data (32)
   * - 80 to 87
     - status (8)

Frames must be separated by at least 8 ring_clk cycles with ring_frame low, so that a write's handshake into the core
completes before the next frame.

Node behaviour
~~~~~~~~~~~~~~

The node repeats ring_din on ring_dout two ring_clk cycles later: a bit sampled at one rising edge leaves after the
next, and the next node samples it at the edge after that. The node does not drive ring_frame, which reaches the
next node from the master directly. Outside frames ring_dout is 0.

The node decrements the hop field on the fly, with the borrow running from the LSB.

- A frame that arrives with a hop other than 0 passes with the hop decremented and every other bit unchanged.
- A frame that arrives with hop 0 is **served** by this node and leaves with hop 0xFF. Its command and address pass
  unchanged. The response slot of a served frame carries no defined value and the master ignores it.

A served read replaces the data field with the read data. A served write passes the data field unchanged, and the
write takes effect after the frame's last data bit. Both replace the status field:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Read data
     - Effect
   * - 0x01
     - ok
     - the word
     - done
   * - 0x03
     - busy, memory BIST running
     - not defined
     - none
   * - 0x05
     - error, bad command, or unmapped address outside BIST
     - 0
     - none

A served frame with a bad command leaves with data 0. During BIST every read or write is answered busy, unmapped
addresses included, and a bad command is answered error.

A read raises its request into the core domain after the last address bit (bit 31). Its data is back before the
first data bit (bit 48) leaves, 16 ring cycles (800 ns) later. The core needs at most about 35 core cycles (400 ns)
for the access, including the wait for a free RAM cycle, plus the two synchronizers. A write raises its request after
bit 79, and the core acknowledges it at most about 20 core cycles (230 ns) later, well inside the frame spacing. Its
status depends only on the address and on whether BIST is running, so it is known when the status field leaves.

A frame that starts before the previous frame's handshake has finished is passed on as if it were addressed to a
later node and has no effect. A correct master never sends one.

Register map
------------

Addresses are word addresses, and every word is 32 bits. Every register resets to 0 under rst_n. Bits not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 15 18 12 55

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x564C_02nn, where nn is LANES (0x564C_0201 at the one lane built). Byte 1 is the revision: 02 has the
       trigger holdoff; 01 (0x564C_0101, release 1.6 and earlier) has not.
   * - 0x0001
     - CONTROL
     - RW
     - See below
   * - 0x0002
     - STATUS
     - RO, W1C
     - See below
   * - 0x0003
     - ENV_START
     - RW
     - [10:0] first envelope address of the window
   * - 0x0004
     - ENV_LENGTH
     - RW
     - [11:0] vectors in the window, 1 to 2048. 0 reads back as 0 and plays 2048.
   * - 0x0005
     - REPEAT
     - RW
     - [15:0] the window plays REPEAT+1 times
   * - 0x0006
     - CAPTURE_FIRST
     - RW
     - [23:0] play index of the vector that capture sample 0 belongs to
   * - 0x0007
     - CAPTURE_STRIDE
     - RW
     - [15:0] play indices between capture samples. 0 is taken as 1.
   * - 0x0008
     - LMS_STEP
     - RW
     - [3:0] step exponent s
   * - 0x0009
     - OUT_SAT_COUNT
     - RO, write clears
     - Output parts saturated, a saturating 32-bit count
   * - 0x000A
     - ERR_SAT_COUNT
     - RO, write clears
     - Error parts saturated in the last pass
   * - 0x000B
     - COEF_SAT_COUNT
     - RO, write clears
     - Coefficient parts saturated in the last pass
   * - 0x000C
     - CAPTURE_COUNT
     - RO
     - [7:0] complete capture samples since capture was armed, saturating at 255. 0 while capture is not armed.
   * - 0x000D
     - LMS_CYCLES
     - RO
     - Core cycles of the last completed pass
   * - 0x000E
     - LMS_STATUS
     - RO
     - Outcome of the last pass, see below
   * - 0x000F
     - HOLDOFF
     - RW
     - [15:0] trigger holdoff interval in steps of 256 core cycles, 0 off (section Trigger holdoff; release 1.7)
   * - 0x0010 to 0x0017
     - LOOP_CORR
     - RW
     - g[0] to g[7], complex Q2.14
   * - 0x0018
     - HOLDOFF_LEFT
     - RO
     - [15:0] steps left of the running holdoff interval, 0 when none (release 1.7)
   * - 0x1000 to 0x11FF
     - coefficients
     - RW
     - ``0x1000 + copy*256 + m*64 + i*8 + j``
   * - 0x2000 to 0x27FF
     - captures
     - RW
     - ``0x2000 + n*16 + kind*8 + i``, kind 0 forward, 1 reflected
   * - 0x4000 to 0x7FFF
     - envelopes
     - RW
     - ``0x4000 + a*8 + i``, vector a, channel i

Any other address is unmapped. Its reads return 0 with status error, and its writes are ignored with status error.
Complex words hold I in bits 31:16 and Q in bits 15:0.

.. list-table:: CONTROL
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - capture_enable
     - Arm capture at the next accepted trigger
   * - 1
     - update_enable
     - With capture_enable, arm an LMS pass at the next accepted trigger
   * - 5:4
     - matrix
     - Matrix played by the next accepted trigger
   * - 8
     - soft_reset
     - Writing 1 resets the core datapath. Reads 0. The same write sets the other fields.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Kind
   * - 0
     - pulse_active
     - live
   * - 1
     - lms_busy, an LMS pass is armed or running
     - live
   * - 2
     - bist_active
     - live
   * - 7:4
     - update_pending[3:0], one bit a matrix
     - live
   * - 11:8
     - active_copy[3:0], one bit a matrix
     - live
   * - 16
     - trigger_ignored
     - sticky
   * - 17
     - trigger_in_bist
     - sticky
   * - 18
     - update_rejected
     - sticky
   * - 19
     - update_cancelled
     - sticky
   * - 20
     - output_saturated
     - sticky
   * - 21
     - capture_overrun, a complete sample past the 128th
     - sticky
   * - 22
     - update_aborted, a trigger aborted a pass
     - sticky
   * - 23
     - capture_short, a trigger ended a capture of fewer than 128 samples (release 1.3)
     - sticky
   * - 24
     - trigger_holdoff, an event came inside a holdoff interval (release 1.7)
     - sticky

Writing 1 to a sticky bit clears it. Writes to the live bits have no effect. An event that sets a sticky bit in the
cycle of a write of 1 to that bit wins: the bit is set after the write. Every sticky bit follows this rule.

capture_short is set by an accepted trigger that finds capture armed with fewer than 128 complete samples
(CAPTURE_COUNT below 128), in the cycle of acceptance. It is set whether or not the pulse that armed the capture also
armed an LMS pass, and with update_aborted when the trigger also aborts that pass. It is not set at exactly 128 samples
or more (past 128, capture_overrun is set instead), nor when capture is not armed: CONTROL.capture_enable was clear
at the trigger that would have armed it, or a soft reset or a BIST run has ended the capture. A soft reset clears it
with the other sticky bits. Release 1.2 reads 0 in bit 23 and leaves alarm low in this case.

.. list-table:: LMS_STATUS
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - The pass completed
   * - 1
     - The pass was aborted by a trigger
   * - 2
     - The pass or its pending update was cancelled by a ring write
   * - 3
     - The pass was rejected
   * - 4
     - Rejected because a play index was out of range

LMS_STATUS reads 0 from the start of a pass until the pass ends. While a pass waits for its captures it keeps the
outcome of the pass before. A pass with a play index out of range is rejected and ends when its 75 cycles of division
end: update_rejected is set, lms_busy falls, LMS_STATUS reads 0x18, LMS_CYCLES keeps its value, and a later trigger
aborts nothing. A pass rejected for its capture count or for saturation completes, and LMS_STATUS reads 0x09.

ERR_SAT_COUNT is zero exactly when no error part saturated in the last pass. Its value otherwise depends on how often
the engine recomputes an error, and only zero against nonzero is specified. COEF_SAT_COUNT counts each of the 128
coefficient parts at most once.

Memory windows
~~~~~~~~~~~~~~

Ring writes change one 32-bit half of a 64-bit row, through the macro's bit mask. The other half is kept.

- **Envelopes.** Envelope RAM k holds vector a at address a, channel 2k in bits 63:32 and channel 2k+1 in bits 31:0.
- **Coefficients.** Each matrix m has its own active-copy bit. The ring's copy field names the copy relative to that
  bit at the time of the access (0 the active copy, 1 the other). Physical copy b is coefficient_ram(2b) and
  coefficient_ram(2b+1) side by side. Matrix m uses rows 16m to 16m+15 of both copies, and row ``16m + 2i + h``
  holds ``C[i][4h]`` to ``C[i][4h+3]``. RAM 2b holds ``C[i][4h]`` in bits 63:32 and ``C[i][4h+1]`` in bits 31:0,
  and RAM 2b+1 holds ``C[i][4h+2]`` and ``C[i][4h+3]``.
- **Captures.** Sample n uses rows 4n to 4n+3. capture_ram0 row ``4n+q`` holds ``f[2q]`` in bits 63:32 and
  ``f[2q+1]`` in bits 31:0, and capture_ram1 holds ``r[2q]`` and ``r[2q+1]`` the same way.

Requests that meet
------------------

Every RAM has one port. Its masters are served in a fixed priority, and the ring always comes last. Every other master
leaves each RAM free for at least one cycle in sixteen, so a ring access always completes inside its frame.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Ring and sequencer on an envelope RAM during a pulse
     - The sequencer goes first and the ring takes a free cycle. A ring write inside the playing window takes effect
       at once, and which vector first plays the new value is free. Writes outside the window do not affect the
       pulse.
   * - Ring and lanes on a coefficient RAM during a pulse
     - The lanes go first. A ring write to the active copy of the playing matrix takes effect at once, and which
       vector first uses it is free. Writes to other matrices, or to the other copy, do not affect the pulse.
   * - Ring and deserializer on a capture RAM
     - The deserializer goes first. When both write one row, the later write wins and the order is free. A ring read
       of a sample being captured returns its old or new value.
   * - Ring and LMS engine on any RAM
     - The engine goes first and leaves one idle cycle in sixteen for the ring. A ring read of the other copy of the
       matrix under update returns the old or the new value of each coefficient.
   * - Ring write to either copy of matrix m while its pass is armed or runs
     - The pass is aborted without an update and lms_busy falls. update_cancelled is set and LMS_STATUS bit 2
       records it (0x04).
   * - Ring write to either copy of matrix m while UPDATE_PENDING[m] is set
     - The pending bit is cleared, no swap follows, and update_cancelled is set. When m is the matrix of the last
       pass, LMS_STATUS bit 2 records it beside bit 0. The write lands in the copy that it names.
   * - Ring write to envelope RAM, capture RAM, LOOP_CORR, LMS_STEP, CAPTURE_FIRST, CAPTURE_STRIDE, ENV_START or
       ENV_LENGTH while a pass is armed or runs
     - The pass is aborted without an update, lms_busy falls, update_cancelled is set and LMS_STATUS reads 0x04. A
       pass armed at a pulse's acceptance is cancelled by such a write during that pulse as well. The same writes
       after the pass has completed leave a pending update alone.
   * - Ring write that cancels a pass, in the same core cycle as an acceptance that arms one
     - The write is taken to come before the acceptance and leaves the new pass alone. If the acceptance also aborts
       an earlier pass that the write cancels, that pass reads aborted (LMS_STATUS 0x02), and update_cancelled is
       set beside update_aborted.
   * - Ring write to a copy of matrix m in the same core cycle as a trigger acceptance that swaps m
     - The order is free. Either the write comes first (the pending bit is cleared, update_cancelled is set, no swap,
       and the copy is named against the old bit), or the swap comes first (the bit flips, nothing is cancelled, and
       the copy is named against the new bit).
   * - Ring write to CONTROL during a pulse or pass
     - The pulse and pass keep the matrix and enables sampled at their acceptance.
   * - Trigger during a pulse
     - Ignored, with trigger_ignored and alarm.
   * - Trigger while a pass waits for captures or runs
     - Accepted. The pass is aborted in the same cycle without an update, LMS_STATUS bit 1 records it, and sticky
       update_aborted raises alarm. Pending updates of other matrices are applied at this acceptance.
   * - Trigger accepted in the cycle in which a pass completes
     - The pass counts as completed. If it meets the swap rule, this acceptance flips the matrix's active-copy bit,
       UPDATE_PENDING stays clear, and LMS_STATUS reads completed. A trigger one cycle earlier aborts the pass, and
       one cycle later finds the update pending and swaps it.
   * - Trigger during memory BIST
     - Ignored, with trigger_in_bist and alarm.
   * - Ring access during memory BIST
     - Every read or write gets status busy and has no effect, unmapped addresses and a soft-reset write included.
       A bad command gets status error.
   * - BIST run and pending updates
     - A BIST run whose mask holds a coefficient RAM clears every pending update. Any other run leaves them, and the
       next accepted trigger swaps them in.

The host must not change ENV_START, ENV_LENGTH or REPEAT while a pulse plays, and starts a BIST run only while
STATUS bits 0 and 1 are low and no ring frame is in flight. The outcome of either for a pulse or pass in progress is
not specified, and a ring write that meets the start of a BIST run may report ok and still have no effect.

Resets at the ports
-------------------

The specification gives each reset's minimum length and its scope. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reset meets
     - Outcome
   * - rst_n and a ring frame
     - The frame is cut. While the ring domain is in reset it serves no frame and drives ring_dout low, and a frame
       that began before the release is neither served nor passed on. A frame whose first bit is sampled on the fourth
       or a later rising edge of ring_clk after rst_n rises is served.
   * - rst_n and a ring-to-core handshake
     - Both ends are reset. A read returns nothing. A write may or may not have reached its register, which is reset
       either way, or its RAM word, which is undefined after rst_n.
   * - rst_n and the trigger or capture bus
     - Words and trigger edges during the reset are dropped. A trigger edge that the synchronizer sees on the fourth
       or a later core_clk edge after rst_n rises is handled normally. Capture stays disarmed until the next accepted
       trigger.
   * - rst_n and the TAP
     - The TAP is held in Test-Logic-Reset. It follows tms from the fourth rising edge of tck after rst_n rises.
   * - rst_n, or Test-Logic-Reset, during memory BIST
     - The run ends and every RAM's contents are undefined. BIST_STATUS reads done 0 afterwards.
   * - Soft reset and the ring
     - The write that carries the soft reset completes normally with status ok. The reset lasts 4 core cycles, far
       less than the frame spacing, so the next access never meets it. An access that did would wait and complete
       after the reset.
   * - Soft reset and a pulse
     - The pulse stops and pulse_active and rf_unblank fall. Words already past the serializer may still leave. Once
       the reset ends, sample_data and sample_strobe are 0.
   * - Soft reset and capture or an LMS pass
     - Capture is disarmed, words during the reset are dropped, and a pass ends without an update. Pending updates,
       sticky bits, counters, CAPTURE_COUNT, LMS_CYCLES and LMS_STATUS are cleared. Configuration registers,
       active-copy bits and every RAM keep their contents.
   * - Test-Logic-Reset and the core
     - No effect on the core or the ring, except that it ends a BIST run.

A trigger that is high when a reset ends may be taken as a rising edge. The scanner should keep trigger low across a
reset.

TAP
---

The TAP follows IEEE 1149.1 without TRST. The instruction register is 4 bits long and captures 0b0001. After reset
the instruction is IDCODE. tdo changes on the falling edge of tck and is always driven. Its value outside Shift-IR
and Shift-DR is not defined.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
   * - EXTEST
     - 0000
     - boundary scan
     - 42
   * - SAMPLE/PRELOAD
     - 0001
     - boundary scan
     - 42
   * - IDCODE
     - 0010
     - IDCODE
     - 32
   * - BIST_CTRL
     - 1000
     - BIST control
     - 11
   * - BIST_STATUS
     - 1001
     - BIST status
     - 12
   * - BYPASS
     - 1111 and every other code
     - bypass
     - 1

IDCODE is 0x2565_0001: version 2, part number 0x5650, manufacturer field 0 (assigned at integration) and bit 0 set.
Version 2 has the trigger holdoff; version 1 (0x1565_0001, release 1.6 and earlier) has not.

.. list-table:: BIST_CTRL (loaded at Update-DR, captures its own value)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - run
   * - 10:1
     - RAM mask, one bit a RAM: 0 to 3 envelope_ram0..3, 4 to 7 coefficient_ram0..3, 8 and 9 capture_ram0..1

.. list-table:: BIST_STATUS (sampled at Capture-DR)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - busy, a run is in progress
   * - 1
     - done
   * - 11:2
     - fail, one bit a RAM in the order of the mask

A BIST run is requested by loading BIST_CTRL with run set and the RAMs to test in the mask. Every bit of BIST_CTRL
must stay unchanged while run is 1. The host polls BIST_STATUS until done is 1 and then reads fail, which is valid
only while done is 1. A run is in progress while BIST_STATUS.busy (and STATUS.bist_active) is 1. From done on,
triggers and ring accesses are served as outside BIST, and loading run 0 clears done. Each masked RAM gets March C-
with a solid zero and then a solid ones background, and a RAM with any miscompare has its fail bit set. The contents
of the tested RAMs are undefined after the run.

A run that rst_n stops is the exception. Each tested RAM then keeps what the march has written so far, and ring
reads after the reset return it. The march reaches the RAM pins 11 to 13 core cycles after the rising edge of tck
that leaves Update-DR with run set. Its first element writes zeros to every row of the sweep, one core cycle a row,
and the second reads each row and writes it to ones, two core cycles a row, from row 0 upwards. The sweep has 2048
rows when the mask holds an envelope RAM, else 512 when it holds a capture RAM, else 64, and a RAM skips the rows it
does not have. When rst_n falls n core cycles after that tck edge while the second element runs, the rows below
``(n - S - 14) / 2`` hold all ones and the rows above ``(n - S - 12) / 2`` hold all zeros, with S the sweep. The
rows in between may hold either value.

Boundary scan
~~~~~~~~~~~~~

The register has 42 cells. Bit 0 is nearest tdo and shifts out first, and bit 41 is nearest tdi. An input cell
captures its pin. An output cell captures the core's value and, under EXTEST, drives the pin from its update stage.
There are no control cells, because every output pad is always driven. Boundary-scan tests run with rst_n high and
test_mode low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Pin
     - Cell
   * - 0
     - rst_n
     - input
   * - 1
     - trigger
     - input
   * - 2
     - pulse_active
     - output
   * - 3
     - alarm
     - output
   * - 4
     - rf_unblank
     - output
   * - 5 to 20
     - sample_data[0] to sample_data[15]
     - output
   * - 21
     - sample_strobe
     - output
   * - 22 to 37
     - capture_data[0] to capture_data[15]
     - input
   * - 38
     - capture_strobe
     - input
   * - 39
     - ring_frame
     - input
   * - 40
     - ring_din
     - input
   * - 41
     - ring_dout
     - output

tck, tms, tdi, tdo, test_mode, core_clk, ring_clk and fe_clk have no cells.

Test mode
---------

test_mode is static. While it is high:

- capture_data[3:0] are the scan inputs of the four chains, sample_data[3:0] their scan outputs, and capture_strobe
  is scan enable.
- The ring and TAP flops are clocked by core_clk, and every reset synchronizer is bypassed by rst_n.
- The boundary-scan output muxes pass the functional or scan value, and neither Test-Logic-Reset nor the soft reset
  acts.

Velvetleaf-PTX-1K
-----------------

Velvetleaf-PTX-1K is the short-pulse derivative. It has the same ports, pads, clocks, modes, registers and
behaviour as Velvetleaf-PTX, with four envelope RAMs of 1024 vectors (RM_IHPSG13_1P_1024x64_c2_bm_bist) in place of
2048, so that a pulse window holds up to 1024 vectors, 0.749 ms at 64 cycles a vector and 87.5 MHz. Its top cell is
velvetleaf_1k. The envelope depth D is one setting of the RTL (``ENV_DEPTH``, 2048 on Velvetleaf-PTX and 1024 on
the derivative), and every field and address below follows it. Everything not listed here is as stated above with
D = 2048 read as D = 1024.

.. list-table:: What follows the envelope depth
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Velvetleaf-PTX (D = 2048)
     - Velvetleaf-PTX-1K (D = 1024)
   * - ENV_START (0x0003)
     - [10:0], first envelope address of the window
     - [9:0]. Bit 10 reads 0 and ignores writes, as every bit not listed does.
   * - ENV_LENGTH (0x0004)
     - [11:0], vectors in the window, 1 to 2048. 0 reads back as 0 and plays 2048.
     - [10:0], vectors in the window, 1 to 1024. 0 reads back as 0 and plays 1024. Bit 11 reads 0 and ignores
       writes.
   * - ENV_LENGTH above D
     - 2049 to 4095 play ``ENV_LENGTH mod 2048`` vectors
     - 1025 to 2047 play ``ENV_LENGTH mod 1024`` vectors (the field read back is as written). The host keeps the
       length within 1 to D.
   * - Window addresses
     - ENV_START to ENV_START+ENV_LENGTH-1, wrapping at 2048
     - wrapping at 1024: a window from 1000 of 100 vectors plays addresses 1000 to 1023 and then 0 to 75
   * - LMS play addresses
     - ``ENV_START + (p_n mod ENV_LENGTH)``, wrapping at 2048
     - wrapping at 1024
   * - Envelope memory window
     - 0x4000 to 0x7FFF, ``0x4000 + a*8 + i`` for vector a below 2048
     - 0x4000 to 0x5FFF for vector a below 1024. 0x6000 to 0x7FFF is unmapped: a read returns 0 with status
       error (0x05) and a write is ignored with status error, so a host that writes a vector beyond the depth is
       told so and no stored vector changes.
   * - Pulse length
     - ``16 * ENV_LENGTH * (REPEAT+1)`` words, an ENV_LENGTH of 0 counted as 2048
     - the same, with ENV_LENGTH counted as played: 0 counts as 1024, and 1025 to 2047 count modulo 1024
   * - BIST sweep
     - 2048 rows when the mask holds an envelope RAM
     - 1024 rows when the mask holds an envelope RAM, else 512, else 64. The march and its timing per row are the
       same; a defect in the last word of an envelope RAM (row 1023) sets its fail bit.
   * - ID (0x0000) and IDCODE
     - 0x564C_0201 and 0x2565_0001 (0x564C_0101 and 0x1565_0001 up to release 1.6)
     - the same. A host tells the parts apart by writing ENV_START with 0x7FF and reading it back: 0x7FF on
       Velvetleaf-PTX, 0x3FF on the derivative.

CAPTURE_FIRST and CAPTURE_STRIDE count play indices, not addresses, and keep their widths. The swap rule's bound
``ENV_LENGTH * (REPEAT+1)`` uses the window length as played. The trigger latency, the vector rate, the pass length
(LMS_CYCLES) and every port budget are those of Velvetleaf-PTX.
