Velvetleaf-PTX integration notes
================================

Velvetleaf-PTX is a complete chip with a 70-pad ring of SG13G2 I/O cells, corner cells, pad fillers, a seal ring and
fill. It has 50 signal pads, 12 core supply pads and 8 I/O supply pads. The core runs from 1.2 V (1.08 V to 1.32 V
over the corners) and the pads from 3.3 V (3.0 V to 3.6 V), so every signal at the pins has 3.3 V levels. This note
covers what the board and the system need. The function of each pin is specified in the interface document.

Pinout
------

Each side is listed with its pad cells. The order and coordinates of every pad, its direction and its reset state
are in the pinout table (doc/pinout.rst), which scripts/pinout.py writes from the final database's views (run 014). fe_clk and its IOVSS and IOVDD pads stand at
the north end of the east side since release 1.1, above sample_data[15].

.. list-table:: North (12 pads)
   :header-rows: 1

   * - Pad
     - Cell
   * - core_clk
     - sg13g2_IOPadIn
   * - rst_n, trigger
     - sg13g2_IOPadIn
   * - pulse_active, alarm, rf_unblank
     - sg13g2_IOPadOut16mA
   * - 2 VDD, 2 VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - 1 IOVDD, 1 IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

.. list-table:: East (20 pads)
   :header-rows: 1

   * - Pad
     - Cell
   * - sample_data[15:0], sample_strobe
     - sg13g2_IOPadOut16mA
   * - fe_clk
     - sg13g2_IOPadOut30mA
   * - 1 IOVDD, 1 IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

.. list-table:: South (23 pads)
   :header-rows: 1

   * - Pad
     - Cell
   * - capture_data[15:0], capture_strobe
     - sg13g2_IOPadIn
   * - 2 VDD, 2 VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - 1 IOVDD, 1 IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

.. list-table:: West (15 pads)
   :header-rows: 1

   * - Pad
     - Cell
   * - ring_clk, ring_frame, ring_din
     - sg13g2_IOPadIn
   * - ring_dout
     - sg13g2_IOPadOut16mA
   * - tck, tms, tdi, test_mode
     - sg13g2_IOPadIn
   * - tdo
     - sg13g2_IOPadOut16mA
   * - 2 VDD, 2 VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - 1 IOVDD, 1 IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

No pad is bidirectional or tri-state, and there is no TRST pin.

Supplies
--------

The six VDD and six VSS pads on the north, south and west sides feed a TopMetal1 and TopMetal2 core ring, and they are
its only feed. The east side has no core supply pads. Each side has one IOVDD and one IOVSS pad for the pad ring,
eight in all. Every supply pad must be bonded. The IR-drop and electromigration limits in the specification assume
all twelve core pads, and the grid is not signed off for fewer.

The peak core draw is the LMS pass, 59 mW without the pads (72.8 mW in all), against 27 mW in playback with
capture (58.5 mW with the pads), from the sign-off power check of run 014 at the typical corner. That is about
49 mA from VDD, 61 mA at the 1.25 margin of the specification, or about 10 mA a VDD pad. The pad cells
account for 14 mW in the pass and 31 mW in playback in the same check, most of it the outputs into their 10 pF
loads.

Board loads
-----------

Every output is timed into 10 pF. The status, sample and ring outputs and tdo use 16 mA drivers. fe_clk uses a
30 mA driver for a faster edge, which the capture round trip needs. A larger load slows the pad edges that the port
budgets of the interface document are built on, and it must be checked against them.

Both front-end buses are timed against fe_clk as it leaves its own pad. The board must clock its sample receivers and
its capture drivers from fe_clk. The 65% budget on each bus is the board's share, for its isolators and connector in
both directions, and the board's own paths must fit it.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - core_clk
     - 87.5 MHz in operation, 20 MHz in scan shift
     - system oscillator, north pad
   * - fe_clk
     - as core_clk
     - the chip, east pad
   * - ring_clk
     - 20 MHz
     - ring master, west pad
   * - tck
     - 10 MHz at most
     - test controller, west pad

ring_clk and tck are asynchronous to core_clk and to each other. The chip makes no clock of its own, has no PLL, and
does not divide any clock. fe_clk runs whenever core_clk runs, also while the chip is in reset.

Reset
-----

rst_n is asynchronous and must be held low for at least 250 ns, with core_clk, ring_clk and tck running or stopped.
Each domain leaves reset only once its own clock runs.
After rst_n every register holds its reset value, the TAP is in Test-Logic-Reset, and the contents of every SRAM are
undefined. The host must reload envelopes, coefficients and loop corrections before the first pulse.

- The ring master and the scanner must wait after rst_n rises as the interface document gives (in ring_clk and
  core_clk edges), and the scanner must keep trigger low across a reset.
- A soft reset by ring write (CONTROL bit 8) clears the pulse, capture, LMS and status state but keeps the
  configuration and every memory. It returns the datapath to idle without a reload.

Test
----

Scan
~~~~

Scan test uses the functional pins while test_mode is high:

.. list-table::
   :header-rows: 1

   * - Pin
     - In test mode
   * - test_mode
     - held high for the whole test
   * - core_clk
     - scan clock, 20 MHz shift
   * - capture_strobe
     - scan enable
   * - capture_data[3:0]
     - scan inputs of chains 0 to 3
   * - sample_data[3:0]
     - scan outputs of chains 0 to 3
   * - rst_n
     - drives every reset directly

The tester changes every input from 5 to 20 ns after each rising edge of core_clk at the pin and strobes every
output 20 ns before the next one. The capture registers clock about 3.4 ns after the pin, so an input that changes at
the edge itself can break their hold time. tdo leaves on the falling edge and is strobed 10 ns before the next
rising edge.

The ring and TAP logic shift on core_clk in this mode, so ring_clk and tck may be left still. The chains are balanced
and stitched by placement. Their lengths and order come with the final netlist.

Memory BIST
~~~~~~~~~~~

Memory BIST runs at speed on core_clk and is controlled through the TAP with test_mode low and rst_n high:

1. Load the BIST_CTRL instruction (1000) and shift in run 1 with the mask of the RAMs to test (all ten: 0x7FF).
2. Load BIST_STATUS (1001) and shift it out repeatedly until done (bit 1) is 1.
3. Read the fail bits (11:2). A 0 means the RAM passed.
4. Load BIST_CTRL again and shift in 0 to end the run.

While the run is in progress the chip ignores triggers (with alarm) and answers every ring access busy. The tested
RAMs must be reloaded afterwards.

Boundary scan
~~~~~~~~~~~~~

Boundary scan covers every signal pin except tck, tms, tdi, tdo, test_mode, core_clk, ring_clk and fe_clk. It must
run with rst_n high, because rst_n holds the TAP in Test-Logic-Reset, and with test_mode low. Note that rst_n and
trigger have input cells, so EXTEST can observe both. The IDCODE manufacturer field is 0 and must be assigned at
integration.

Spare cells
-----------

The core carries groups of spare gates for metal-only changes: a fix made after the base layers are out changes
only metal and vias. Each group holds one each of sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1, sg13g2_a21oi_1,
sg13g2_o21ai_1, sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_buf_8 and the scan flop sg13g2_sdfrbpq_1, and the
sg13g2_tielo cells that hold its inputs (specification, spare cells, gives the mix and the spread). Every instance
of a group is named spare_<group>_<kind>, so spare_* finds them all, and each is dont_touch in the database.

- Every input of a spare is on a tie cell of its own group (spare_<group>_tie_<k>), every output is open. The spare
  flop is held in reset (RESET_B low), with D, SCD and SCE low.
- The spare flop's clock pin is on a leaf of the core_clk tree, built and balanced with the other registers, so a
  change that uses it makes no new clock connection, and the leaf's load and skew stay those of the sign-off
  figures. Its D and RESET_B come off their tie and onto the new nets, RESET_B onto the same reset as the registers
  beside it.
- The spare flops are not scanned: they are on no scan chain, and a change that uses one leaves that register
  untested by scan unless the chain is restitched, which changes the chain lengths given above.
- A change may touch the signal routing layers Metal1 to Metal5 and Via1 to Via4, and nothing below them: the
  cells, fill and decap stay where they are, and Activ, GatPoly, the implants and the contacts do not change. The
  grid on Metal5, TopMetal1 and TopMetal2 stays as it is.
- To take an input off its tie, remove the wire and via from the tie net to that pin and route the pin to its new
  net; a tie cell left with fewer loads, or none, may stay. To use an output, route it from its pin; the old net of
  a changed register input loses that load, and a driver left without loads may stay as a spare of its own.
- The router of the flow also reroutes neighbours and the clock trunk when it is run on the routed database, which
  would change masks that the fix does not need. Route the changed nets alone, with every other net held as
  special wiring in a scratch session from the DEF, and splice their wiring back. Then extract, time every mode at
  both corners, and run DRC and LVS on the new GDS.

The groups, from the final database of the release run (generated by scripts/spare_table.tcl):

.. spare table begin
.. spare table end

What was not checked
--------------------

- The chip is not signed off. The open items (setup and hold slack, slew, antenna, clock budget of the output
  registers) are listed with their figures in the README and in tb/pending.
- The SRAMs are the kit's black boxes in DRC and LVS, and their timing comes from the kit's Liberty views.
- The pads' electrical behaviour beyond their Liberty tables (ESD, latch-up, simultaneous switching on the sample
  bus) was not simulated.
- No silicon exists. Every figure here comes from the layout and its sign-off runs.
