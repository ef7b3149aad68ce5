Velvetleaf-PTX integration notes
================================

Velvetleaf-PTX is a complete chip with a 70-pad ring of SG13G2 I/O cells, corner cells, pad fillers, a seal ring and
fill. It has 50 signal pads, 12 core supply pads and 8 I/O supply pads. The core runs from 1.2 V (1.08 V to 1.32 V
over the corners) and the pads from 3.3 V (3.0 V to 3.6 V), so every signal at the pins has 3.3 V levels. This note
covers what the board and the system need. The function of each pin is specified in the interface document.

Pinout
------

Each side is listed with its pad cells. The order and coordinates of every pad, its direction and its reset state
are in the pinout table (doc/pinout.rst), which scripts/pinout.py writes from the final database's views (run 017). fe_clk and its IOVSS and IOVDD pads stand at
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

The peak core draw is the LMS pass. At 87.5 MHz it takes 54.74 mW without the pads (68.85 mW in all), against
24.87 mW in playback with capture (56.23 mW with the pads), from the sign-off power checks of run 031 at the typical
corner. At the 100 MHz grade the same windows take 62.64 mW (78.75 mW) and 28.43 mW (64.34 mW). The 100 MHz LMS pass
is about 52 mA from VDD, 65 mA at the 1.25 margin of the specification, or about 11 mA a VDD pad. The pad cells
account for 14.1 mW in the pass and 31.36 mW in playback at 87.5 MHz, most of it the outputs into their 10 pF loads.

Board loads
-----------

Every output is timed into 10 pF. The status, sample and ring outputs and tdo use 16 mA drivers. fe_clk uses a
30 mA driver for a faster edge, which the capture round trip needs. A larger load slows the pad edges that the port
budgets of the interface document are built on, and it must be checked against them.

Both front-end buses are timed against fe_clk as it leaves its own pad. The board must clock its sample receivers and
its capture drivers from fe_clk. The 65% budget on each bus is the board's share, for its isolators and connector in
both directions, and the board's own paths must fit it: 7.43 ns at 87.5 MHz, and 6.5 ns for a board that runs the
chip at the 100 MHz grade (specification, Release 1.5, the 100 MHz speed grade).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - core_clk
     - 87.5 MHz in operation (100 MHz for the 100 MHz grade), 20 MHz in scan shift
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
and stitched by placement. Their lengths and order come with the final netlist. The spare flops (see Spare cells)
are on no chain.

Memory BIST
~~~~~~~~~~~

Memory BIST runs at speed on core_clk and is controlled through the TAP with test_mode low and rst_n high:

1. Load the BIST_CTRL instruction (1000) and shift in run 1 with the mask of the RAMs to test (all ten: 0x7FF).
2. Load BIST_STATUS (1001) and shift it out repeatedly until done (bit 1) is 1.
3. Read the fail bits (11:2). A 0 means the RAM passed.
4. Load BIST_CTRL again and shift in 0, which clears done.

A run is in progress while BIST_STATUS.busy (and STATUS.bist_active) is 1. The chip then ignores triggers (with
alarm) and answers every ring read or write busy. From done on, triggers and ring accesses are served as outside
BIST. The tested RAMs must be reloaded afterwards.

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
- The spare flop's clock pin is on the ungated core_clk tree: on the nearest leaf of the ungated registers within
  300 um, or on a leaf of a group of spare flops alone (the table gives each flop's leaf). A change that uses it
  makes no new clock connection, and the leaf's load and skew stay those of the sign-off figures. A change that
  needs a gated register builds the enable into the flop's D with the group's mux2, as the design's own enabled
  registers do, since moving a clock pin would change the frozen clock tree. Its D and RESET_B come off their tie
  and onto the new nets, RESET_B onto the same reset as the registers beside it. The change's new paths are then
  timed at slow and fast on the new extraction (``make eco-paths``), hold included, against that leaf's latency.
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

Worked example: STATUS.capture_short in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 added one sticky status bit on release 1.2's layout (specification, Release 1.3, the capture_short
change). From release 1.4 the bit is in the RTL and its nine spares are spare again. We made the change in these
steps, and the next metal-only change can follow them with its own edit list on release 1.4's layout, rebuilt from
its commit by ``make eco-base``:

1. The interface, the specification, the RTL and the bench get the function first, and the bench passes on the RTL.
2. ``make synth`` gives the new netlist. The equivalence check of release 1.2's final database against it lists what
   changed: the next states of alarm and core_rdata[23], and one register without a partner, capture_short.
3. Each changed cone is traced in release 1.2's final database to the nets that already carry its inputs
   (status_write, core_wdata[23], soft_reset, accept, armed, capture_count[7], the address-2 select of the read data).
   Gate and net names of the database are not those of the new netlist, so each net is found by its function: the
   other sticky bits use status_write and soft_reset in the same way, and bit 22 of the read data uses the same
   select.
4. The spares come from the table below, nearest the nets they join: groups 018 and 019 beside the status registers
   and the capture counter, and the dense group 097 between them. Nets whose wires reach Metal5 are avoided where a
   buffer of the same signal stays lower (soft_reset is taken from net880, not net882).
5. The edit list (flow/eco/capture_short.eco) names the spares, the new nets with the RTL signal that each carries,
   and every pin that moves. The spare flop's RESET_B goes onto the reset net of the registers beside it.
6. The equivalence check on the edited database, before any routing, proves the edit against the new netlist (20 s).
7. ``make final gds EDITS=flow/eco/capture_short.eco`` applies the list on the base's final database and routes the
   24 touched nets alone on Metal2 to Metal4, with every other net held. The stage then measures each marker of its
   scratch route in the final database and stops on one that the layout has. ``make eco-signoff`` at commit b2789e2 does
   all of it from an empty build folder, base included, and signs off with signoff/velvetleaf_eco.toml, whose [frozen] keeps
   the cells, pins, outline and clock tree and the TopVia1, TopMetal1, TopVia2 and TopMetal2 layers. The supply-wire
   check then compares every VDD and VSS wire and via on Metal1 to Metal5 with the base's.

The own spare check reads the same edit list and fails on a spare that left its ties without being listed. In
release 1.4 no spare is used, and the table below gives each spare flop's clock leaf.

The groups, from the final database of the release run (generated by scripts/spare_table.tcl):

.. spare table begin

.. Generated by scripts/spare_table.tcl from run 031's final database; do not edit by hand.

From run 031's final database: 101 groups (1 reach, 16 dense, 16 channel, 68 grid), 909 spare cells and 303 tie cells (18142 um2) among 49416 standard cells (fill and decap left out): 1.84% spare; every register and clock gate within 224 um of a group centre (farthest u_core.g_capture[1].u_ram.read_data[49]$_DFF_P_), 4223 of 4223 within 250 um.

Reason: grid, a point of the 220 um grid; channel, a point in a side column's pin channel; dense, the centre of
a run of the lanes', the LMS engine's or the sequencer's registers; reach, at a register that was over 250 um from
every other group (placement stage, flow/scripts/spares.tcl).

.. list-table::
   :header-rows: 1
   :widths: 7 6 9 7 41 14 10 6

   * - Group
     - Reason
     - Centre (um)
     - Box (um)
     - Spare cells
     - Tie cells
     - Nearest unit
     - Distance (um)
   * - spare_001
     - grid
     - 445, 463
     - 33 x 11
     - spare_001_aoi21 (sg13g2_a21oi_1), spare_001_buf (sg13g2_buf_8), spare_001_flop (sg13g2_sdfrbpq_1) on clock_registers_group_17, spare_001_inv (sg13g2_inv_1), spare_001_mux2 (sg13g2_mux2_1), spare_001_nand2 (sg13g2_nand2_1), spare_001_nor2 (sg13g2_nor2_1), spare_001_oai21 (sg13g2_o21ai_1), spare_001_xor2 (sg13g2_xor2_1)
     - spare_001_tie_1, spare_001_tie_2, spare_001_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 410
   * - spare_002
     - grid
     - 665, 465
     - 33 x 8
     - spare_002_aoi21 (sg13g2_a21oi_1), spare_002_buf (sg13g2_buf_8), spare_002_flop (sg13g2_sdfrbpq_1) on clock_registers_group_20, spare_002_inv (sg13g2_inv_1), spare_002_mux2 (sg13g2_mux2_1), spare_002_nand2 (sg13g2_nand2_1), spare_002_nor2 (sg13g2_nor2_1), spare_002_oai21 (sg13g2_o21ai_1), spare_002_xor2 (sg13g2_xor2_1)
     - spare_002_tie_1, spare_002_tie_2, spare_002_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 199
   * - spare_003
     - grid
     - 885, 463
     - 33 x 11
     - spare_003_aoi21 (sg13g2_a21oi_1), spare_003_buf (sg13g2_buf_8), spare_003_flop (sg13g2_sdfrbpq_1) on clock_registers_group_20, spare_003_inv (sg13g2_inv_1), spare_003_mux2 (sg13g2_mux2_1), spare_003_nand2 (sg13g2_nand2_1), spare_003_nor2 (sg13g2_nor2_1), spare_003_oai21 (sg13g2_o21ai_1), spare_003_xor2 (sg13g2_xor2_1)
     - spare_003_tie_1, spare_003_tie_2, spare_003_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 84
   * - spare_004
     - grid
     - 1105, 465
     - 33 x 8
     - spare_004_aoi21 (sg13g2_a21oi_1), spare_004_buf (sg13g2_buf_8), spare_004_flop (sg13g2_sdfrbpq_1) on clock_registers_group_20, spare_004_inv (sg13g2_inv_1), spare_004_mux2 (sg13g2_mux2_1), spare_004_nand2 (sg13g2_nand2_1), spare_004_nor2 (sg13g2_nor2_1), spare_004_oai21 (sg13g2_o21ai_1), spare_004_xor2 (sg13g2_xor2_1)
     - spare_004_tie_1, spare_004_tie_2, spare_004_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 79
   * - spare_005
     - grid
     - 1325, 465
     - 33 x 8
     - spare_005_aoi21 (sg13g2_a21oi_1), spare_005_buf (sg13g2_buf_8), spare_005_flop (sg13g2_sdfrbpq_1) on clock_registers_group_21, spare_005_inv (sg13g2_inv_1), spare_005_mux2 (sg13g2_mux2_1), spare_005_nand2 (sg13g2_nand2_1), spare_005_nor2 (sg13g2_nor2_1), spare_005_oai21 (sg13g2_o21ai_1), spare_005_xor2 (sg13g2_xor2_1)
     - spare_005_tie_1, spare_005_tie_2, spare_005_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 82
   * - spare_006
     - grid
     - 1545, 463
     - 33 x 11
     - spare_006_aoi21 (sg13g2_a21oi_1), spare_006_buf (sg13g2_buf_8), spare_006_flop (sg13g2_sdfrbpq_1) on clock_registers_group_21, spare_006_inv (sg13g2_inv_1), spare_006_mux2 (sg13g2_mux2_1), spare_006_nand2 (sg13g2_nand2_1), spare_006_nor2 (sg13g2_nor2_1), spare_006_oai21 (sg13g2_o21ai_1), spare_006_xor2 (sg13g2_xor2_1)
     - spare_006_tie_1, spare_006_tie_2, spare_006_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 101
   * - spare_007
     - grid
     - 1765, 465
     - 33 x 8
     - spare_007_aoi21 (sg13g2_a21oi_1), spare_007_buf (sg13g2_buf_8), spare_007_flop (sg13g2_sdfrbpq_1) on clock_registers_group_21, spare_007_inv (sg13g2_inv_1), spare_007_mux2 (sg13g2_mux2_1), spare_007_nand2 (sg13g2_nand2_1), spare_007_nor2 (sg13g2_nor2_1), spare_007_oai21 (sg13g2_o21ai_1), spare_007_xor2 (sg13g2_xor2_1)
     - spare_007_tie_1, spare_007_tie_2, spare_007_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 107
   * - spare_008
     - grid
     - 1985, 465
     - 33 x 8
     - spare_008_aoi21 (sg13g2_a21oi_1), spare_008_buf (sg13g2_buf_8), spare_008_flop (sg13g2_sdfrbpq_1) on clock_registers_group_22, spare_008_inv (sg13g2_inv_1), spare_008_mux2 (sg13g2_mux2_1), spare_008_nand2 (sg13g2_nand2_1), spare_008_nor2 (sg13g2_nor2_1), spare_008_oai21 (sg13g2_o21ai_1), spare_008_xor2 (sg13g2_xor2_1)
     - spare_008_tie_1, spare_008_tie_2, spare_008_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 84
   * - spare_009
     - grid
     - 2205, 463
     - 33 x 11
     - spare_009_aoi21 (sg13g2_a21oi_1), spare_009_buf (sg13g2_buf_8), spare_009_flop (sg13g2_sdfrbpq_1) on clock_registers_group_22, spare_009_inv (sg13g2_inv_1), spare_009_mux2 (sg13g2_mux2_1), spare_009_nand2 (sg13g2_nand2_1), spare_009_nor2 (sg13g2_nor2_1), spare_009_oai21 (sg13g2_o21ai_1), spare_009_xor2 (sg13g2_xor2_1)
     - spare_009_tie_1, spare_009_tie_2, spare_009_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 76
   * - spare_010
     - grid
     - 2425, 465
     - 33 x 8
     - spare_010_aoi21 (sg13g2_a21oi_1), spare_010_buf (sg13g2_buf_8), spare_010_flop (sg13g2_sdfrbpq_1) on clock_registers_group_22, spare_010_inv (sg13g2_inv_1), spare_010_mux2 (sg13g2_mux2_1), spare_010_nand2 (sg13g2_nand2_1), spare_010_nor2 (sg13g2_nor2_1), spare_010_oai21 (sg13g2_o21ai_1), spare_010_xor2 (sg13g2_xor2_1)
     - spare_010_tie_1, spare_010_tie_2, spare_010_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 89
   * - spare_011
     - grid
     - 2645, 465
     - 33 x 8
     - spare_011_aoi21 (sg13g2_a21oi_1), spare_011_buf (sg13g2_buf_8), spare_011_flop (sg13g2_sdfrbpq_1) on clock_registers_group_23, spare_011_inv (sg13g2_inv_1), spare_011_mux2 (sg13g2_mux2_1), spare_011_nand2 (sg13g2_nand2_1), spare_011_nor2 (sg13g2_nor2_1), spare_011_oai21 (sg13g2_o21ai_1), spare_011_xor2 (sg13g2_xor2_1)
     - spare_011_tie_1, spare_011_tie_2, spare_011_tie_3 (sg13g2_tielo)
     - u_core.capture_word
     - 193
   * - spare_012
     - grid
     - 2865, 465
     - 33 x 8
     - spare_012_aoi21 (sg13g2_a21oi_1), spare_012_buf (sg13g2_buf_8), spare_012_flop (sg13g2_sdfrbpq_1) on clock_registers_group_23, spare_012_inv (sg13g2_inv_1), spare_012_mux2 (sg13g2_mux2_1), spare_012_nand2 (sg13g2_nand2_1), spare_012_nor2 (sg13g2_nor2_1), spare_012_oai21 (sg13g2_o21ai_1), spare_012_xor2 (sg13g2_xor2_1)
     - spare_012_tie_1, spare_012_tie_2, spare_012_tie_3 (sg13g2_tielo)
     - u_core.sample_data
     - 56
   * - spare_013
     - grid
     - 1326, 903
     - 35 x 15
     - spare_013_aoi21 (sg13g2_a21oi_1), spare_013_buf (sg13g2_buf_8), spare_013_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_3_0_1, spare_013_inv (sg13g2_inv_1), spare_013_mux2 (sg13g2_mux2_1), spare_013_nand2 (sg13g2_nand2_1), spare_013_nor2 (sg13g2_nor2_1), spare_013_oai21 (sg13g2_o21ai_1), spare_013_xor2 (sg13g2_xor2_1)
     - spare_013_tie_1, spare_013_tie_2, spare_013_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 3
   * - spare_014
     - grid
     - 1545, 903
     - 33 x 15
     - spare_014_aoi21 (sg13g2_a21oi_1), spare_014_buf (sg13g2_buf_8), spare_014_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_2_0_4, spare_014_inv (sg13g2_inv_1), spare_014_mux2 (sg13g2_mux2_1), spare_014_nand2 (sg13g2_nand2_1), spare_014_nor2 (sg13g2_nor2_1), spare_014_oai21 (sg13g2_o21ai_1), spare_014_xor2 (sg13g2_xor2_1)
     - spare_014_tie_1, spare_014_tie_2, spare_014_tie_3 (sg13g2_tielo)
     - u_core.g_capture[0].u_ram
     - 2
   * - spare_015
     - grid
     - 1765, 902
     - 33 x 19
     - spare_015_aoi21 (sg13g2_a21oi_1), spare_015_buf (sg13g2_buf_8), spare_015_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_8_0_5, spare_015_inv (sg13g2_inv_1), spare_015_mux2 (sg13g2_mux2_1), spare_015_nand2 (sg13g2_nand2_1), spare_015_nor2 (sg13g2_nor2_1), spare_015_oai21 (sg13g2_o21ai_1), spare_015_xor2 (sg13g2_xor2_1)
     - spare_015_tie_1, spare_015_tie_2, spare_015_tie_3 (sg13g2_tielo)
     - u_core.g_capture[1].u_ram
     - 5
   * - spare_016
     - grid
     - 1985, 907
     - 33 x 8
     - spare_016_aoi21 (sg13g2_a21oi_1), spare_016_buf (sg13g2_buf_8), spare_016_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_8_0_10, spare_016_inv (sg13g2_inv_1), spare_016_mux2 (sg13g2_mux2_1), spare_016_nand2 (sg13g2_nand2_1), spare_016_nor2 (sg13g2_nor2_1), spare_016_oai21 (sg13g2_o21ai_1), spare_016_xor2 (sg13g2_xor2_1)
     - spare_016_tie_1, spare_016_tie_2, spare_016_tie_3 (sg13g2_tielo)
     - u_boundary_scan
     - 133
   * - spare_017
     - grid
     - 1326, 1128
     - 35 x 11
     - spare_017_aoi21 (sg13g2_a21oi_1), spare_017_buf (sg13g2_buf_8), spare_017_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_3_0_1, spare_017_inv (sg13g2_inv_1), spare_017_mux2 (sg13g2_mux2_1), spare_017_nand2 (sg13g2_nand2_1), spare_017_nor2 (sg13g2_nor2_1), spare_017_oai21 (sg13g2_o21ai_1), spare_017_xor2 (sg13g2_xor2_1)
     - spare_017_tie_1, spare_017_tie_2, spare_017_tie_3 (sg13g2_tielo)
     - u_core.u_registers
     - 6
   * - spare_018
     - grid
     - 1545, 1123
     - 33 x 15
     - spare_018_aoi21 (sg13g2_a21oi_1), spare_018_buf (sg13g2_buf_8), spare_018_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_3_0_2, spare_018_inv (sg13g2_inv_1), spare_018_mux2 (sg13g2_mux2_1), spare_018_nand2 (sg13g2_nand2_1), spare_018_nor2 (sg13g2_nor2_1), spare_018_oai21 (sg13g2_o21ai_1), spare_018_xor2 (sg13g2_xor2_1)
     - spare_018_tie_1, spare_018_tie_2, spare_018_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 9
   * - spare_019
     - grid
     - 1764, 1126
     - 34 x 8
     - spare_019_aoi21 (sg13g2_a21oi_1), spare_019_buf (sg13g2_buf_8), spare_019_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_8_0_15, spare_019_inv (sg13g2_inv_1), spare_019_mux2 (sg13g2_mux2_1), spare_019_nand2 (sg13g2_nand2_1), spare_019_nor2 (sg13g2_nor2_1), spare_019_oai21 (sg13g2_o21ai_1), spare_019_xor2 (sg13g2_xor2_1)
     - spare_019_tie_1, spare_019_tie_2, spare_019_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 6
   * - spare_020
     - grid
     - 1985, 1126
     - 33 x 8
     - spare_020_aoi21 (sg13g2_a21oi_1), spare_020_buf (sg13g2_buf_8), spare_020_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_12_0_1, spare_020_inv (sg13g2_inv_1), spare_020_mux2 (sg13g2_mux2_1), spare_020_nand2 (sg13g2_nand2_1), spare_020_nor2 (sg13g2_nor2_1), spare_020_oai21 (sg13g2_o21ai_1), spare_020_xor2 (sg13g2_xor2_1)
     - spare_020_tie_1, spare_020_tie_2, spare_020_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 78
   * - spare_021
     - grid
     - 1324, 1348
     - 31 x 11
     - spare_021_aoi21 (sg13g2_a21oi_1), spare_021_buf (sg13g2_buf_8), spare_021_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_4, spare_021_inv (sg13g2_inv_1), spare_021_mux2 (sg13g2_mux2_1), spare_021_nand2 (sg13g2_nand2_1), spare_021_nor2 (sg13g2_nor2_1), spare_021_oai21 (sg13g2_o21ai_1), spare_021_xor2 (sg13g2_xor2_1)
     - spare_021_tie_1, spare_021_tie_2, spare_021_tie_3 (sg13g2_tielo)
     - u_core.u_registers
     - 8
   * - spare_022
     - grid
     - 1545, 1344
     - 33 x 11
     - spare_022_aoi21 (sg13g2_a21oi_1), spare_022_buf (sg13g2_buf_8), spare_022_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_3_0_9, spare_022_inv (sg13g2_inv_1), spare_022_mux2 (sg13g2_mux2_1), spare_022_nand2 (sg13g2_nand2_1), spare_022_nor2 (sg13g2_nor2_1), spare_022_oai21 (sg13g2_o21ai_1), spare_022_xor2 (sg13g2_xor2_1)
     - spare_022_tie_1, spare_022_tie_2, spare_022_tie_3 (sg13g2_tielo)
     - u_core.u_registers
     - 3
   * - spare_023
     - grid
     - 1765, 1348
     - 33 x 11
     - spare_023_aoi21 (sg13g2_a21oi_1), spare_023_buf (sg13g2_buf_8), spare_023_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_12_0_1, spare_023_inv (sg13g2_inv_1), spare_023_mux2 (sg13g2_mux2_1), spare_023_nand2 (sg13g2_nand2_1), spare_023_nor2 (sg13g2_nor2_1), spare_023_oai21 (sg13g2_o21ai_1), spare_023_xor2 (sg13g2_xor2_1)
     - spare_023_tie_1, spare_023_tie_2, spare_023_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 8
   * - spare_024
     - grid
     - 1983, 1344
     - 36 x 11
     - spare_024_aoi21 (sg13g2_a21oi_1), spare_024_buf (sg13g2_buf_8), spare_024_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_12_0_2, spare_024_inv (sg13g2_inv_1), spare_024_mux2 (sg13g2_mux2_1), spare_024_nand2 (sg13g2_nand2_1), spare_024_nor2 (sg13g2_nor2_1), spare_024_oai21 (sg13g2_o21ai_1), spare_024_xor2 (sg13g2_xor2_1)
     - spare_024_tie_1, spare_024_tie_2, spare_024_tie_3 (sg13g2_tielo)
     - u_core.u_memory_bist
     - 5
   * - spare_025
     - grid
     - 445, 1569
     - 33 x 8
     - spare_025_aoi21 (sg13g2_a21oi_1), spare_025_buf (sg13g2_buf_8), spare_025_flop (sg13g2_sdfrbpq_1) on clock_registers_group_19, spare_025_inv (sg13g2_inv_1), spare_025_mux2 (sg13g2_mux2_1), spare_025_nand2 (sg13g2_nand2_1), spare_025_nor2 (sg13g2_nor2_1), spare_025_oai21 (sg13g2_o21ai_1), spare_025_xor2 (sg13g2_xor2_1)
     - spare_025_tie_1, spare_025_tie_2, spare_025_tie_3 (sg13g2_tielo)
     - u_core.g_coefficient[2].u_ram
     - 217
   * - spare_026
     - grid
     - 665, 1569
     - 33 x 8
     - spare_026_aoi21 (sg13g2_a21oi_1), spare_026_buf (sg13g2_buf_8), spare_026_flop (sg13g2_sdfrbpq_1) on clock_registers_group_25, spare_026_inv (sg13g2_inv_1), spare_026_mux2 (sg13g2_mux2_1), spare_026_nand2 (sg13g2_nand2_1), spare_026_nor2 (sg13g2_nor2_1), spare_026_oai21 (sg13g2_o21ai_1), spare_026_xor2 (sg13g2_xor2_1)
     - spare_026_tie_1, spare_026_tie_2, spare_026_tie_3 (sg13g2_tielo)
     - u_core.g_coefficient[2].u_ram
     - 215
   * - spare_027
     - grid
     - 885, 1569
     - 33 x 8
     - spare_027_aoi21 (sg13g2_a21oi_1), spare_027_buf (sg13g2_buf_8), spare_027_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_4_0_2, spare_027_inv (sg13g2_inv_1), spare_027_mux2 (sg13g2_mux2_1), spare_027_nand2 (sg13g2_nand2_1), spare_027_nor2 (sg13g2_nor2_1), spare_027_oai21 (sg13g2_o21ai_1), spare_027_xor2 (sg13g2_xor2_1)
     - spare_027_tie_1, spare_027_tie_2, spare_027_tie_3 (sg13g2_tielo)
     - u_jtag_tap
     - 81
   * - spare_028
     - grid
     - 1104, 1569
     - 34 x 15
     - spare_028_aoi21 (sg13g2_a21oi_1), spare_028_buf (sg13g2_buf_8), spare_028_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_4_0_2, spare_028_inv (sg13g2_inv_1), spare_028_mux2 (sg13g2_mux2_1), spare_028_nand2 (sg13g2_nand2_1), spare_028_nor2 (sg13g2_nor2_1), spare_028_oai21 (sg13g2_o21ai_1), spare_028_xor2 (sg13g2_xor2_1)
     - spare_028_tie_1, spare_028_tie_2, spare_028_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 5
   * - spare_029
     - grid
     - 1325, 1569
     - 31 x 15
     - spare_029_aoi21 (sg13g2_a21oi_1), spare_029_buf (sg13g2_buf_8), spare_029_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_5, spare_029_inv (sg13g2_inv_1), spare_029_mux2 (sg13g2_mux2_1), spare_029_nand2 (sg13g2_nand2_1), spare_029_nor2 (sg13g2_nor2_1), spare_029_oai21 (sg13g2_o21ai_1), spare_029_xor2 (sg13g2_xor2_1)
     - spare_029_tie_1, spare_029_tie_2, spare_029_tie_3 (sg13g2_tielo)
     - u_core.u_sequencer
     - 7
   * - spare_030
     - grid
     - 1545, 1567
     - 33 x 11
     - spare_030_aoi21 (sg13g2_a21oi_1), spare_030_buf (sg13g2_buf_8), spare_030_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_6, spare_030_inv (sg13g2_inv_1), spare_030_mux2 (sg13g2_mux2_1), spare_030_nand2 (sg13g2_nand2_1), spare_030_nor2 (sg13g2_nor2_1), spare_030_oai21 (sg13g2_o21ai_1), spare_030_xor2 (sg13g2_xor2_1)
     - spare_030_tie_1, spare_030_tie_2, spare_030_tie_3 (sg13g2_tielo)
     - u_core.u_sequencer
     - 16
   * - spare_031
     - grid
     - 1764, 1569
     - 32 x 30
     - spare_031_aoi21 (sg13g2_a21oi_1), spare_031_buf (sg13g2_buf_8), spare_031_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_8, spare_031_inv (sg13g2_inv_1), spare_031_mux2 (sg13g2_mux2_1), spare_031_nand2 (sg13g2_nand2_1), spare_031_nor2 (sg13g2_nor2_1), spare_031_oai21 (sg13g2_o21ai_1), spare_031_xor2 (sg13g2_xor2_1)
     - spare_031_tie_1, spare_031_tie_2, spare_031_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 6
   * - spare_032
     - grid
     - 1985, 1567
     - 33 x 11
     - spare_032_aoi21 (sg13g2_a21oi_1), spare_032_buf (sg13g2_buf_8), spare_032_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_12_0_7, spare_032_inv (sg13g2_inv_1), spare_032_mux2 (sg13g2_mux2_1), spare_032_nand2 (sg13g2_nand2_1), spare_032_nor2 (sg13g2_nor2_1), spare_032_oai21 (sg13g2_o21ai_1), spare_032_xor2 (sg13g2_xor2_1)
     - spare_032_tie_1, spare_032_tie_2, spare_032_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 20
   * - spare_033
     - grid
     - 2208, 1565
     - 33 x 15
     - spare_033_aoi21 (sg13g2_a21oi_1), spare_033_buf (sg13g2_buf_8), spare_033_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_12_0_8, spare_033_inv (sg13g2_inv_1), spare_033_mux2 (sg13g2_mux2_1), spare_033_nand2 (sg13g2_nand2_1), spare_033_nor2 (sg13g2_nor2_1), spare_033_oai21 (sg13g2_o21ai_1), spare_033_xor2 (sg13g2_xor2_1)
     - spare_033_tie_1, spare_033_tie_2, spare_033_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 21
   * - spare_034
     - grid
     - 2425, 1567
     - 33 x 11
     - spare_034_aoi21 (sg13g2_a21oi_1), spare_034_buf (sg13g2_buf_8), spare_034_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_13_0_4, spare_034_inv (sg13g2_inv_1), spare_034_mux2 (sg13g2_mux2_1), spare_034_nand2 (sg13g2_nand2_1), spare_034_nor2 (sg13g2_nor2_1), spare_034_oai21 (sg13g2_o21ai_1), spare_034_xor2 (sg13g2_xor2_1)
     - spare_034_tie_1, spare_034_tie_2, spare_034_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 6
   * - spare_035
     - grid
     - 2645, 1569
     - 33 x 8
     - spare_035_aoi21 (sg13g2_a21oi_1), spare_035_buf (sg13g2_buf_8), spare_035_flop (sg13g2_sdfrbpq_1) on clock_registers_group_31, spare_035_inv (sg13g2_inv_1), spare_035_mux2 (sg13g2_mux2_1), spare_035_nand2 (sg13g2_nand2_1), spare_035_nor2 (sg13g2_nor2_1), spare_035_oai21 (sg13g2_o21ai_1), spare_035_xor2 (sg13g2_xor2_1)
     - spare_035_tie_1, spare_035_tie_2, spare_035_tie_3 (sg13g2_tielo)
     - u_boundary_scan
     - 181
   * - spare_036
     - grid
     - 2865, 1569
     - 33 x 8
     - spare_036_aoi21 (sg13g2_a21oi_1), spare_036_buf (sg13g2_buf_8), spare_036_flop (sg13g2_sdfrbpq_1) on clock_registers_group_31, spare_036_inv (sg13g2_inv_1), spare_036_mux2 (sg13g2_mux2_1), spare_036_nand2 (sg13g2_nand2_1), spare_036_nor2 (sg13g2_nor2_1), spare_036_oai21 (sg13g2_o21ai_1), spare_036_xor2 (sg13g2_xor2_1)
     - spare_036_tie_1, spare_036_tie_2, spare_036_tie_3 (sg13g2_tielo)
     - u_core.sample_data
     - 57
   * - spare_037
     - grid
     - 445, 1788
     - 33 x 8
     - spare_037_aoi21 (sg13g2_a21oi_1), spare_037_buf (sg13g2_buf_8), spare_037_flop (sg13g2_sdfrbpq_1) on clock_registers_group_19, spare_037_inv (sg13g2_inv_1), spare_037_mux2 (sg13g2_mux2_1), spare_037_nand2 (sg13g2_nand2_1), spare_037_nor2 (sg13g2_nor2_1), spare_037_oai21 (sg13g2_o21ai_1), spare_037_xor2 (sg13g2_xor2_1)
     - spare_037_tie_1, spare_037_tie_2, spare_037_tie_3 (sg13g2_tielo)
     - u_core.g_coefficient[0].u_ram
     - 78
   * - spare_038
     - grid
     - 665, 1786
     - 33 x 11
     - spare_038_aoi21 (sg13g2_a21oi_1), spare_038_buf (sg13g2_buf_8), spare_038_flop (sg13g2_sdfrbpq_1) on clock_registers_group_25, spare_038_inv (sg13g2_inv_1), spare_038_mux2 (sg13g2_mux2_1), spare_038_nand2 (sg13g2_nand2_1), spare_038_nor2 (sg13g2_nor2_1), spare_038_oai21 (sg13g2_o21ai_1), spare_038_xor2 (sg13g2_xor2_1)
     - spare_038_tie_1, spare_038_tie_2, spare_038_tie_3 (sg13g2_tielo)
     - u_core.g_coefficient[0].u_ram
     - 79
   * - spare_039
     - grid
     - 885, 1788
     - 33 x 8
     - spare_039_aoi21 (sg13g2_a21oi_1), spare_039_buf (sg13g2_buf_8), spare_039_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_4_0_3, spare_039_inv (sg13g2_inv_1), spare_039_mux2 (sg13g2_mux2_1), spare_039_nand2 (sg13g2_nand2_1), spare_039_nor2 (sg13g2_nor2_1), spare_039_oai21 (sg13g2_o21ai_1), spare_039_xor2 (sg13g2_xor2_1)
     - spare_039_tie_1, spare_039_tie_2, spare_039_tie_3 (sg13g2_tielo)
     - u_core.g_coefficient[0].u_ram
     - 52
   * - spare_040
     - grid
     - 1107, 1786
     - 36 x 19
     - spare_040_aoi21 (sg13g2_a21oi_1), spare_040_buf (sg13g2_buf_8), spare_040_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_4_0_5, spare_040_inv (sg13g2_inv_1), spare_040_mux2 (sg13g2_mux2_1), spare_040_nand2 (sg13g2_nand2_1), spare_040_nor2 (sg13g2_nor2_1), spare_040_oai21 (sg13g2_o21ai_1), spare_040_xor2 (sg13g2_xor2_1)
     - spare_040_tie_1, spare_040_tie_2, spare_040_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 19
   * - spare_041
     - grid
     - 1325, 1784
     - 32 x 15
     - spare_041_aoi21 (sg13g2_a21oi_1), spare_041_buf (sg13g2_buf_8), spare_041_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_4_0_5, spare_041_inv (sg13g2_inv_1), spare_041_mux2 (sg13g2_mux2_1), spare_041_nand2 (sg13g2_nand2_1), spare_041_nor2 (sg13g2_nor2_1), spare_041_oai21 (sg13g2_o21ai_1), spare_041_xor2 (sg13g2_xor2_1)
     - spare_041_tie_1, spare_041_tie_2, spare_041_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 26
   * - spare_042
     - grid
     - 1545, 1784
     - 33 x 15
     - spare_042_aoi21 (sg13g2_a21oi_1), spare_042_buf (sg13g2_buf_8), spare_042_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_8, spare_042_inv (sg13g2_inv_1), spare_042_mux2 (sg13g2_mux2_1), spare_042_nand2 (sg13g2_nand2_1), spare_042_nor2 (sg13g2_nor2_1), spare_042_oai21 (sg13g2_o21ai_1), spare_042_xor2 (sg13g2_xor2_1)
     - spare_042_tie_1, spare_042_tie_2, spare_042_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 8
   * - spare_043
     - grid
     - 1766, 1786
     - 35 x 11
     - spare_043_aoi21 (sg13g2_a21oi_1), spare_043_buf (sg13g2_buf_8), spare_043_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_2, spare_043_inv (sg13g2_inv_1), spare_043_mux2 (sg13g2_mux2_1), spare_043_nand2 (sg13g2_nand2_1), spare_043_nor2 (sg13g2_nor2_1), spare_043_oai21 (sg13g2_o21ai_1), spare_043_xor2 (sg13g2_xor2_1)
     - spare_043_tie_1, spare_043_tie_2, spare_043_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 8
   * - spare_044
     - grid
     - 1986, 1790
     - 33 x 19
     - spare_044_aoi21 (sg13g2_a21oi_1), spare_044_buf (sg13g2_buf_8), spare_044_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_2, spare_044_inv (sg13g2_inv_1), spare_044_mux2 (sg13g2_mux2_1), spare_044_nand2 (sg13g2_nand2_1), spare_044_nor2 (sg13g2_nor2_1), spare_044_oai21 (sg13g2_o21ai_1), spare_044_xor2 (sg13g2_xor2_1)
     - spare_044_tie_1, spare_044_tie_2, spare_044_tie_3 (sg13g2_tielo)
     - u_core.u_memory_bist
     - 31
   * - spare_045
     - grid
     - 2205, 1788
     - 33 x 15
     - spare_045_aoi21 (sg13g2_a21oi_1), spare_045_buf (sg13g2_buf_8), spare_045_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_5, spare_045_inv (sg13g2_inv_1), spare_045_mux2 (sg13g2_mux2_1), spare_045_nand2 (sg13g2_nand2_1), spare_045_nor2 (sg13g2_nor2_1), spare_045_oai21 (sg13g2_o21ai_1), spare_045_xor2 (sg13g2_xor2_1)
     - spare_045_tie_1, spare_045_tie_2, spare_045_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 17
   * - spare_046
     - grid
     - 2423, 1786
     - 36 x 19
     - spare_046_aoi21 (sg13g2_a21oi_1), spare_046_buf (sg13g2_buf_8), spare_046_flop (sg13g2_sdfrbpq_1) on clock_registers_group_31, spare_046_inv (sg13g2_inv_1), spare_046_mux2 (sg13g2_mux2_1), spare_046_nand2 (sg13g2_nand2_1), spare_046_nor2 (sg13g2_nor2_1), spare_046_oai21 (sg13g2_o21ai_1), spare_046_xor2 (sg13g2_xor2_1)
     - spare_046_tie_1, spare_046_tie_2, spare_046_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 5
   * - spare_047
     - grid
     - 2645, 1788
     - 33 x 8
     - spare_047_aoi21 (sg13g2_a21oi_1), spare_047_buf (sg13g2_buf_8), spare_047_flop (sg13g2_sdfrbpq_1) on clock_registers_group_31, spare_047_inv (sg13g2_inv_1), spare_047_mux2 (sg13g2_mux2_1), spare_047_nand2 (sg13g2_nand2_1), spare_047_nor2 (sg13g2_nor2_1), spare_047_oai21 (sg13g2_o21ai_1), spare_047_xor2 (sg13g2_xor2_1)
     - spare_047_tie_1, spare_047_tie_2, spare_047_tie_3 (sg13g2_tielo)
     - u_core.g_coefficient[1].u_ram
     - 78
   * - spare_048
     - grid
     - 2865, 1788
     - 33 x 8
     - spare_048_aoi21 (sg13g2_a21oi_1), spare_048_buf (sg13g2_buf_8), spare_048_flop (sg13g2_sdfrbpq_1) on clock_registers_group_31, spare_048_inv (sg13g2_inv_1), spare_048_mux2 (sg13g2_mux2_1), spare_048_nand2 (sg13g2_nand2_1), spare_048_nor2 (sg13g2_nor2_1), spare_048_oai21 (sg13g2_o21ai_1), spare_048_xor2 (sg13g2_xor2_1)
     - spare_048_tie_1, spare_048_tie_2, spare_048_tie_3 (sg13g2_tielo)
     - u_core.sample_data
     - 71
   * - spare_049
     - grid
     - 445, 2007
     - 33 x 8
     - spare_049_aoi21 (sg13g2_a21oi_1), spare_049_buf (sg13g2_buf_8), spare_049_flop (sg13g2_sdfrbpq_1) on clock_registers_group_19, spare_049_inv (sg13g2_inv_1), spare_049_mux2 (sg13g2_mux2_1), spare_049_nand2 (sg13g2_nand2_1), spare_049_nor2 (sg13g2_nor2_1), spare_049_oai21 (sg13g2_o21ai_1), spare_049_xor2 (sg13g2_xor2_1)
     - spare_049_tie_1, spare_049_tie_2, spare_049_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[0].u_ram
     - 63
   * - spare_050
     - grid
     - 665, 2007
     - 33 x 8
     - spare_050_aoi21 (sg13g2_a21oi_1), spare_050_buf (sg13g2_buf_8), spare_050_flop (sg13g2_sdfrbpq_1) on clock_registers_group_25, spare_050_inv (sg13g2_inv_1), spare_050_mux2 (sg13g2_mux2_1), spare_050_nand2 (sg13g2_nand2_1), spare_050_nor2 (sg13g2_nor2_1), spare_050_oai21 (sg13g2_o21ai_1), spare_050_xor2 (sg13g2_xor2_1)
     - spare_050_tie_1, spare_050_tie_2, spare_050_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[0].u_ram
     - 62
   * - spare_051
     - grid
     - 885, 2007
     - 33 x 8
     - spare_051_aoi21 (sg13g2_a21oi_1), spare_051_buf (sg13g2_buf_8), spare_051_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_7_0_3, spare_051_inv (sg13g2_inv_1), spare_051_mux2 (sg13g2_mux2_1), spare_051_nand2 (sg13g2_nand2_1), spare_051_nor2 (sg13g2_nor2_1), spare_051_oai21 (sg13g2_o21ai_1), spare_051_xor2 (sg13g2_xor2_1)
     - spare_051_tie_1, spare_051_tie_2, spare_051_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[0].u_ram
     - 15
   * - spare_052
     - grid
     - 1105, 2003
     - 33 x 23
     - spare_052_aoi21 (sg13g2_a21oi_1), spare_052_buf (sg13g2_buf_8), spare_052_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_7_0_5, spare_052_inv (sg13g2_inv_1), spare_052_mux2 (sg13g2_mux2_1), spare_052_nand2 (sg13g2_nand2_1), spare_052_nor2 (sg13g2_nor2_1), spare_052_oai21 (sg13g2_o21ai_1), spare_052_xor2 (sg13g2_xor2_1)
     - spare_052_tie_1, spare_052_tie_2, spare_052_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[0].u_ram
     - 2
   * - spare_053
     - grid
     - 1326, 2005
     - 34 x 11
     - spare_053_aoi21 (sg13g2_a21oi_1), spare_053_buf (sg13g2_buf_8), spare_053_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_7_0_6, spare_053_inv (sg13g2_inv_1), spare_053_mux2 (sg13g2_mux2_1), spare_053_nand2 (sg13g2_nand2_1), spare_053_nor2 (sg13g2_nor2_1), spare_053_oai21 (sg13g2_o21ai_1), spare_053_xor2 (sg13g2_xor2_1)
     - spare_053_tie_1, spare_053_tie_2, spare_053_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 8
   * - spare_054
     - grid
     - 1546, 2007
     - 35 x 15
     - spare_054_aoi21 (sg13g2_a21oi_1), spare_054_buf (sg13g2_buf_8), spare_054_flop (sg13g2_sdfrbpq_1) on clock_registers_group_27, spare_054_inv (sg13g2_inv_1), spare_054_mux2 (sg13g2_mux2_1), spare_054_nand2 (sg13g2_nand2_1), spare_054_nor2 (sg13g2_nor2_1), spare_054_oai21 (sg13g2_o21ai_1), spare_054_xor2 (sg13g2_xor2_1)
     - spare_054_tie_1, spare_054_tie_2, spare_054_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 29
   * - spare_055
     - grid
     - 1765, 2007
     - 33 x 8
     - spare_055_aoi21 (sg13g2_a21oi_1), spare_055_buf (sg13g2_buf_8), spare_055_flop (sg13g2_sdfrbpq_1) on clock_registers_group_27, spare_055_inv (sg13g2_inv_1), spare_055_mux2 (sg13g2_mux2_1), spare_055_nand2 (sg13g2_nand2_1), spare_055_nor2 (sg13g2_nor2_1), spare_055_oai21 (sg13g2_o21ai_1), spare_055_xor2 (sg13g2_xor2_1)
     - spare_055_tie_1, spare_055_tie_2, spare_055_tie_3 (sg13g2_tielo)
     - u_core.u_memory_bist
     - 78
   * - spare_056
     - grid
     - 1985, 2007
     - 33 x 8
     - spare_056_aoi21 (sg13g2_a21oi_1), spare_056_buf (sg13g2_buf_8), spare_056_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_4, spare_056_inv (sg13g2_inv_1), spare_056_mux2 (sg13g2_mux2_1), spare_056_nand2 (sg13g2_nand2_1), spare_056_nor2 (sg13g2_nor2_1), spare_056_oai21 (sg13g2_o21ai_1), spare_056_xor2 (sg13g2_xor2_1)
     - spare_056_tie_1, spare_056_tie_2, spare_056_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 16
   * - spare_057
     - grid
     - 2206, 2005
     - 35 x 19
     - spare_057_aoi21 (sg13g2_a21oi_1), spare_057_buf (sg13g2_buf_8), spare_057_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_6, spare_057_inv (sg13g2_inv_1), spare_057_mux2 (sg13g2_mux2_1), spare_057_nand2 (sg13g2_nand2_1), spare_057_nor2 (sg13g2_nor2_1), spare_057_oai21 (sg13g2_o21ai_1), spare_057_xor2 (sg13g2_xor2_1)
     - spare_057_tie_1, spare_057_tie_2, spare_057_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[1].u_ram
     - 6
   * - spare_058
     - grid
     - 2425, 2007
     - 33 x 8
     - spare_058_aoi21 (sg13g2_a21oi_1), spare_058_buf (sg13g2_buf_8), spare_058_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_6, spare_058_inv (sg13g2_inv_1), spare_058_mux2 (sg13g2_mux2_1), spare_058_nand2 (sg13g2_nand2_1), spare_058_nor2 (sg13g2_nor2_1), spare_058_oai21 (sg13g2_o21ai_1), spare_058_xor2 (sg13g2_xor2_1)
     - spare_058_tie_1, spare_058_tie_2, spare_058_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[1].u_ram
     - 35
   * - spare_059
     - grid
     - 2645, 2007
     - 33 x 8
     - spare_059_aoi21 (sg13g2_a21oi_1), spare_059_buf (sg13g2_buf_8), spare_059_flop (sg13g2_sdfrbpq_1) on clock_registers_group_31, spare_059_inv (sg13g2_inv_1), spare_059_mux2 (sg13g2_mux2_1), spare_059_nand2 (sg13g2_nand2_1), spare_059_nor2 (sg13g2_nor2_1), spare_059_oai21 (sg13g2_o21ai_1), spare_059_xor2 (sg13g2_xor2_1)
     - spare_059_tie_1, spare_059_tie_2, spare_059_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[1].u_ram
     - 63
   * - spare_060
     - grid
     - 2865, 2007
     - 33 x 8
     - spare_060_aoi21 (sg13g2_a21oi_1), spare_060_buf (sg13g2_buf_8), spare_060_flop (sg13g2_sdfrbpq_1) on clock_registers_group_31, spare_060_inv (sg13g2_inv_1), spare_060_mux2 (sg13g2_mux2_1), spare_060_nand2 (sg13g2_nand2_1), spare_060_nor2 (sg13g2_nor2_1), spare_060_oai21 (sg13g2_o21ai_1), spare_060_xor2 (sg13g2_xor2_1)
     - spare_060_tie_1, spare_060_tie_2, spare_060_tie_3 (sg13g2_tielo)
     - u_core.sample_data
     - 56
   * - spare_061
     - grid
     - 1325, 2226
     - 33 x 15
     - spare_061_aoi21 (sg13g2_a21oi_1), spare_061_buf (sg13g2_buf_8), spare_061_flop (sg13g2_sdfrbpq_1) on clock_registers_group_28, spare_061_inv (sg13g2_inv_1), spare_061_mux2 (sg13g2_mux2_1), spare_061_nand2 (sg13g2_nand2_1), spare_061_nor2 (sg13g2_nor2_1), spare_061_oai21 (sg13g2_o21ai_1), spare_061_xor2 (sg13g2_xor2_1)
     - spare_061_tie_1, spare_061_tie_2, spare_061_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 59
   * - spare_062
     - grid
     - 1545, 2226
     - 33 x 8
     - spare_062_aoi21 (sg13g2_a21oi_1), spare_062_buf (sg13g2_buf_8), spare_062_flop (sg13g2_sdfrbpq_1) on clock_registers_group_28, spare_062_inv (sg13g2_inv_1), spare_062_mux2 (sg13g2_mux2_1), spare_062_nand2 (sg13g2_nand2_1), spare_062_nor2 (sg13g2_nor2_1), spare_062_oai21 (sg13g2_o21ai_1), spare_062_xor2 (sg13g2_xor2_1)
     - spare_062_tie_1, spare_062_tie_2, spare_062_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 94
   * - spare_063
     - grid
     - 1765, 2226
     - 33 x 8
     - spare_063_aoi21 (sg13g2_a21oi_1), spare_063_buf (sg13g2_buf_8), spare_063_flop (sg13g2_sdfrbpq_1) on clock_registers_group_28, spare_063_inv (sg13g2_inv_1), spare_063_mux2 (sg13g2_mux2_1), spare_063_nand2 (sg13g2_nand2_1), spare_063_nor2 (sg13g2_nor2_1), spare_063_oai21 (sg13g2_o21ai_1), spare_063_xor2 (sg13g2_xor2_1)
     - spare_063_tie_1, spare_063_tie_2, spare_063_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 98
   * - spare_064
     - grid
     - 1985, 2225
     - 33 x 11
     - spare_064_aoi21 (sg13g2_a21oi_1), spare_064_buf (sg13g2_buf_8), spare_064_flop (sg13g2_sdfrbpq_1) on clock_registers_group_29, spare_064_inv (sg13g2_inv_1), spare_064_mux2 (sg13g2_mux2_1), spare_064_nand2 (sg13g2_nand2_1), spare_064_nor2 (sg13g2_nor2_1), spare_064_oai21 (sg13g2_o21ai_1), spare_064_xor2 (sg13g2_xor2_1)
     - spare_064_tie_1, spare_064_tie_2, spare_064_tie_3 (sg13g2_tielo)
     - u_core.g_capture[0].u_ram
     - 216
   * - spare_065
     - grid
     - 1326, 2440
     - 27 x 19
     - spare_065_aoi21 (sg13g2_a21oi_1), spare_065_buf (sg13g2_buf_8), spare_065_flop (sg13g2_sdfrbpq_1) on clock_registers_group_28, spare_065_inv (sg13g2_inv_1), spare_065_mux2 (sg13g2_mux2_1), spare_065_nand2 (sg13g2_nand2_1), spare_065_nor2 (sg13g2_nor2_1), spare_065_oai21 (sg13g2_o21ai_1), spare_065_xor2 (sg13g2_xor2_1)
     - spare_065_tie_1, spare_065_tie_2, spare_065_tie_3 (sg13g2_tielo)
     - u_core.g_capture[0].u_ram
     - 1
   * - spare_066
     - grid
     - 1546, 2442
     - 34 x 15
     - spare_066_aoi21 (sg13g2_a21oi_1), spare_066_buf (sg13g2_buf_8), spare_066_flop (sg13g2_sdfrbpq_1) on clock_registers_group_28, spare_066_inv (sg13g2_inv_1), spare_066_mux2 (sg13g2_mux2_1), spare_066_nand2 (sg13g2_nand2_1), spare_066_nor2 (sg13g2_nor2_1), spare_066_oai21 (sg13g2_o21ai_1), spare_066_xor2 (sg13g2_xor2_1)
     - spare_066_tie_1, spare_066_tie_2, spare_066_tie_3 (sg13g2_tielo)
     - u_core.g_capture[0].u_ram
     - 5
   * - spare_067
     - grid
     - 1765, 2440
     - 29 x 19
     - spare_067_aoi21 (sg13g2_a21oi_1), spare_067_buf (sg13g2_buf_8), spare_067_flop (sg13g2_sdfrbpq_1) on clock_registers_group_28, spare_067_inv (sg13g2_inv_1), spare_067_mux2 (sg13g2_mux2_1), spare_067_nand2 (sg13g2_nand2_1), spare_067_nor2 (sg13g2_nor2_1), spare_067_oai21 (sg13g2_o21ai_1), spare_067_xor2 (sg13g2_xor2_1)
     - spare_067_tie_1, spare_067_tie_2, spare_067_tie_3 (sg13g2_tielo)
     - u_core.g_capture[0].u_ram
     - 1
   * - spare_068
     - grid
     - 1985, 2442
     - 33 x 15
     - spare_068_aoi21 (sg13g2_a21oi_1), spare_068_buf (sg13g2_buf_8), spare_068_flop (sg13g2_sdfrbpq_1) on clock_registers_group_29, spare_068_inv (sg13g2_inv_1), spare_068_mux2 (sg13g2_mux2_1), spare_068_nand2 (sg13g2_nand2_1), spare_068_nor2 (sg13g2_nor2_1), spare_068_oai21 (sg13g2_o21ai_1), spare_068_xor2 (sg13g2_xor2_1)
     - spare_068_tie_1, spare_068_tie_2, spare_068_tie_3 (sg13g2_tielo)
     - u_core.g_capture[0].u_ram
     - 4
   * - spare_069
     - channel
     - 445, 1189
     - 33 x 11
     - spare_069_aoi21 (sg13g2_a21oi_1), spare_069_buf (sg13g2_buf_8), spare_069_flop (sg13g2_sdfrbpq_1) on clock_registers_group_18, spare_069_inv (sg13g2_inv_1), spare_069_mux2 (sg13g2_mux2_1), spare_069_nand2 (sg13g2_nand2_1), spare_069_nor2 (sg13g2_nor2_1), spare_069_oai21 (sg13g2_o21ai_1), spare_069_xor2 (sg13g2_xor2_1)
     - spare_069_tie_1, spare_069_tie_2, spare_069_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[2].u_ram
     - 43
   * - spare_070
     - channel
     - 665, 1191
     - 33 x 8
     - spare_070_aoi21 (sg13g2_a21oi_1), spare_070_buf (sg13g2_buf_8), spare_070_flop (sg13g2_sdfrbpq_1) on clock_registers_group_24, spare_070_inv (sg13g2_inv_1), spare_070_mux2 (sg13g2_mux2_1), spare_070_nand2 (sg13g2_nand2_1), spare_070_nor2 (sg13g2_nor2_1), spare_070_oai21 (sg13g2_o21ai_1), spare_070_xor2 (sg13g2_xor2_1)
     - spare_070_tie_1, spare_070_tie_2, spare_070_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[2].u_ram
     - 44
   * - spare_071
     - channel
     - 885, 1191
     - 33 x 8
     - spare_071_aoi21 (sg13g2_a21oi_1), spare_071_buf (sg13g2_buf_8), spare_071_flop (sg13g2_sdfrbpq_1) on clock_registers_group_24, spare_071_inv (sg13g2_inv_1), spare_071_mux2 (sg13g2_mux2_1), spare_071_nand2 (sg13g2_nand2_1), spare_071_nor2 (sg13g2_nor2_1), spare_071_oai21 (sg13g2_o21ai_1), spare_071_xor2 (sg13g2_xor2_1)
     - spare_071_tie_1, spare_071_tie_2, spare_071_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[2].u_ram
     - 26
   * - spare_072
     - channel
     - 1105, 1191
     - 33 x 8
     - spare_072_aoi21 (sg13g2_a21oi_1), spare_072_buf (sg13g2_buf_8), spare_072_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_1_0_12, spare_072_inv (sg13g2_inv_1), spare_072_mux2 (sg13g2_mux2_1), spare_072_nand2 (sg13g2_nand2_1), spare_072_nor2 (sg13g2_nor2_1), spare_072_oai21 (sg13g2_o21ai_1), spare_072_xor2 (sg13g2_xor2_1)
     - spare_072_tie_1, spare_072_tie_2, spare_072_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[2].u_ram
     - 13
   * - spare_073
     - channel
     - 2207, 1191
     - 36 x 8
     - spare_073_aoi21 (sg13g2_a21oi_1), spare_073_buf (sg13g2_buf_8), spare_073_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_9_0_1, spare_073_inv (sg13g2_inv_1), spare_073_mux2 (sg13g2_mux2_1), spare_073_nand2 (sg13g2_nand2_1), spare_073_nor2 (sg13g2_nor2_1), spare_073_oai21 (sg13g2_o21ai_1), spare_073_xor2 (sg13g2_xor2_1)
     - spare_073_tie_1, spare_073_tie_2, spare_073_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[3].u_ram
     - 15
   * - spare_074
     - channel
     - 2425, 1191
     - 33 x 8
     - spare_074_aoi21 (sg13g2_a21oi_1), spare_074_buf (sg13g2_buf_8), spare_074_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_9_0_4, spare_074_inv (sg13g2_inv_1), spare_074_mux2 (sg13g2_mux2_1), spare_074_nand2 (sg13g2_nand2_1), spare_074_nor2 (sg13g2_nor2_1), spare_074_oai21 (sg13g2_o21ai_1), spare_074_xor2 (sg13g2_xor2_1)
     - spare_074_tie_1, spare_074_tie_2, spare_074_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[3].u_ram
     - 39
   * - spare_075
     - channel
     - 2645, 1191
     - 33 x 8
     - spare_075_aoi21 (sg13g2_a21oi_1), spare_075_buf (sg13g2_buf_8), spare_075_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_9_0_5, spare_075_inv (sg13g2_inv_1), spare_075_mux2 (sg13g2_mux2_1), spare_075_nand2 (sg13g2_nand2_1), spare_075_nor2 (sg13g2_nor2_1), spare_075_oai21 (sg13g2_o21ai_1), spare_075_xor2 (sg13g2_xor2_1)
     - spare_075_tie_1, spare_075_tie_2, spare_075_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[3].u_ram
     - 44
   * - spare_076
     - channel
     - 2865, 1189
     - 33 x 11
     - spare_076_aoi21 (sg13g2_a21oi_1), spare_076_buf (sg13g2_buf_8), spare_076_flop (sg13g2_sdfrbpq_1) on clock_registers_group_26, spare_076_inv (sg13g2_inv_1), spare_076_mux2 (sg13g2_mux2_1), spare_076_nand2 (sg13g2_nand2_1), spare_076_nor2 (sg13g2_nor2_1), spare_076_oai21 (sg13g2_o21ai_1), spare_076_xor2 (sg13g2_xor2_1)
     - spare_076_tie_1, spare_076_tie_2, spare_076_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[3].u_ram
     - 43
   * - spare_077
     - channel
     - 445, 2034
     - 33 x 8
     - spare_077_aoi21 (sg13g2_a21oi_1), spare_077_buf (sg13g2_buf_8), spare_077_flop (sg13g2_sdfrbpq_1) on clock_registers_group_19, spare_077_inv (sg13g2_inv_1), spare_077_mux2 (sg13g2_mux2_1), spare_077_nand2 (sg13g2_nand2_1), spare_077_nor2 (sg13g2_nor2_1), spare_077_oai21 (sg13g2_o21ai_1), spare_077_xor2 (sg13g2_xor2_1)
     - spare_077_tie_1, spare_077_tie_2, spare_077_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[0].u_ram
     - 37
   * - spare_078
     - channel
     - 665, 2034
     - 33 x 8
     - spare_078_aoi21 (sg13g2_a21oi_1), spare_078_buf (sg13g2_buf_8), spare_078_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_7_0_1, spare_078_inv (sg13g2_inv_1), spare_078_mux2 (sg13g2_mux2_1), spare_078_nand2 (sg13g2_nand2_1), spare_078_nor2 (sg13g2_nor2_1), spare_078_oai21 (sg13g2_o21ai_1), spare_078_xor2 (sg13g2_xor2_1)
     - spare_078_tie_1, spare_078_tie_2, spare_078_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[0].u_ram
     - 36
   * - spare_079
     - channel
     - 885, 2034
     - 33 x 8
     - spare_079_aoi21 (sg13g2_a21oi_1), spare_079_buf (sg13g2_buf_8), spare_079_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_7_0_2, spare_079_inv (sg13g2_inv_1), spare_079_mux2 (sg13g2_mux2_1), spare_079_nand2 (sg13g2_nand2_1), spare_079_nor2 (sg13g2_nor2_1), spare_079_oai21 (sg13g2_o21ai_1), spare_079_xor2 (sg13g2_xor2_1)
     - spare_079_tie_1, spare_079_tie_2, spare_079_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[0].u_ram
     - 29
   * - spare_080
     - channel
     - 1105, 2034
     - 33 x 8
     - spare_080_aoi21 (sg13g2_a21oi_1), spare_080_buf (sg13g2_buf_8), spare_080_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_7_0_7, spare_080_inv (sg13g2_inv_1), spare_080_mux2 (sg13g2_mux2_1), spare_080_nand2 (sg13g2_nand2_1), spare_080_nor2 (sg13g2_nor2_1), spare_080_oai21 (sg13g2_o21ai_1), spare_080_xor2 (sg13g2_xor2_1)
     - spare_080_tie_1, spare_080_tie_2, spare_080_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[0].u_ram
     - 26
   * - spare_081
     - channel
     - 2205, 2034
     - 33 x 8
     - spare_081_aoi21 (sg13g2_a21oi_1), spare_081_buf (sg13g2_buf_8), spare_081_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_6, spare_081_inv (sg13g2_inv_1), spare_081_mux2 (sg13g2_mux2_1), spare_081_nand2 (sg13g2_nand2_1), spare_081_nor2 (sg13g2_nor2_1), spare_081_oai21 (sg13g2_o21ai_1), spare_081_xor2 (sg13g2_xor2_1)
     - spare_081_tie_1, spare_081_tie_2, spare_081_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[1].u_ram
     - 21
   * - spare_082
     - channel
     - 2425, 2034
     - 33 x 8
     - spare_082_aoi21 (sg13g2_a21oi_1), spare_082_buf (sg13g2_buf_8), spare_082_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_9, spare_082_inv (sg13g2_inv_1), spare_082_mux2 (sg13g2_mux2_1), spare_082_nand2 (sg13g2_nand2_1), spare_082_nor2 (sg13g2_nor2_1), spare_082_oai21 (sg13g2_o21ai_1), spare_082_xor2 (sg13g2_xor2_1)
     - spare_082_tie_1, spare_082_tie_2, spare_082_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[1].u_ram
     - 32
   * - spare_083
     - channel
     - 2646, 2034
     - 35 x 8
     - spare_083_aoi21 (sg13g2_a21oi_1), spare_083_buf (sg13g2_buf_8), spare_083_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_16_0_6, spare_083_inv (sg13g2_inv_1), spare_083_mux2 (sg13g2_mux2_1), spare_083_nand2 (sg13g2_nand2_1), spare_083_nor2 (sg13g2_nor2_1), spare_083_oai21 (sg13g2_o21ai_1), spare_083_xor2 (sg13g2_xor2_1)
     - spare_083_tie_1, spare_083_tie_2, spare_083_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[1].u_ram
     - 37
   * - spare_084
     - channel
     - 2865, 2034
     - 33 x 8
     - spare_084_aoi21 (sg13g2_a21oi_1), spare_084_buf (sg13g2_buf_8), spare_084_flop (sg13g2_sdfrbpq_1) on clock_registers_group_31, spare_084_inv (sg13g2_inv_1), spare_084_mux2 (sg13g2_mux2_1), spare_084_nand2 (sg13g2_nand2_1), spare_084_nor2 (sg13g2_nor2_1), spare_084_oai21 (sg13g2_o21ai_1), spare_084_xor2 (sg13g2_xor2_1)
     - spare_084_tie_1, spare_084_tie_2, spare_084_tie_3 (sg13g2_tielo)
     - u_core.g_envelope[1].u_ram
     - 36
   * - spare_085
     - dense
     - 1838, 1457
     - 33 x 19
     - spare_085_aoi21 (sg13g2_a21oi_1), spare_085_buf (sg13g2_buf_8), spare_085_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_12_0_6, spare_085_inv (sg13g2_inv_1), spare_085_mux2 (sg13g2_mux2_1), spare_085_nand2 (sg13g2_nand2_1), spare_085_nor2 (sg13g2_nor2_1), spare_085_oai21 (sg13g2_o21ai_1), spare_085_xor2 (sg13g2_xor2_1)
     - spare_085_tie_1, spare_085_tie_2, spare_085_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 5
   * - spare_086
     - dense
     - 1827, 1733
     - 33 x 26
     - spare_086_aoi21 (sg13g2_a21oi_1), spare_086_buf (sg13g2_buf_8), spare_086_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_11_0_6, spare_086_inv (sg13g2_inv_1), spare_086_mux2 (sg13g2_mux2_1), spare_086_nand2 (sg13g2_nand2_1), spare_086_nor2 (sg13g2_nor2_1), spare_086_oai21 (sg13g2_o21ai_1), spare_086_xor2 (sg13g2_xor2_1)
     - spare_086_tie_1, spare_086_tie_2, spare_086_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 10
   * - spare_087
     - dense
     - 2191, 1520
     - 35 x 23
     - spare_087_aoi21 (sg13g2_a21oi_1), spare_087_buf (sg13g2_buf_8), spare_087_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_12_0_8, spare_087_inv (sg13g2_inv_1), spare_087_mux2 (sg13g2_mux2_1), spare_087_nand2 (sg13g2_nand2_1), spare_087_nor2 (sg13g2_nor2_1), spare_087_oai21 (sg13g2_o21ai_1), spare_087_xor2 (sg13g2_xor2_1)
     - spare_087_tie_1, spare_087_tie_2, spare_087_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 5
   * - spare_088
     - dense
     - 2255, 1750
     - 33 x 15
     - spare_088_aoi21 (sg13g2_a21oi_1), spare_088_buf (sg13g2_buf_8), spare_088_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_15_0_5, spare_088_inv (sg13g2_inv_1), spare_088_mux2 (sg13g2_mux2_1), spare_088_nand2 (sg13g2_nand2_1), spare_088_nor2 (sg13g2_nor2_1), spare_088_oai21 (sg13g2_o21ai_1), spare_088_xor2 (sg13g2_xor2_1)
     - spare_088_tie_1, spare_088_tie_2, spare_088_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 4
   * - spare_089
     - dense
     - 1501, 1028
     - 35 x 8
     - spare_089_aoi21 (sg13g2_a21oi_1), spare_089_buf (sg13g2_buf_8), spare_089_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_2_0_8, spare_089_inv (sg13g2_inv_1), spare_089_mux2 (sg13g2_mux2_1), spare_089_nand2 (sg13g2_nand2_1), spare_089_nor2 (sg13g2_nor2_1), spare_089_oai21 (sg13g2_o21ai_1), spare_089_xor2 (sg13g2_xor2_1)
     - spare_089_tie_1, spare_089_tie_2, spare_089_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 6
   * - spare_090
     - dense
     - 1403, 1469
     - 32 x 19
     - spare_090_aoi21 (sg13g2_a21oi_1), spare_090_buf (sg13g2_buf_8), spare_090_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_5, spare_090_inv (sg13g2_inv_1), spare_090_mux2 (sg13g2_mux2_1), spare_090_nand2 (sg13g2_nand2_1), spare_090_nor2 (sg13g2_nor2_1), spare_090_oai21 (sg13g2_o21ai_1), spare_090_xor2 (sg13g2_xor2_1)
     - spare_090_tie_1, spare_090_tie_2, spare_090_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 12
   * - spare_091
     - dense
     - 1797, 1168
     - 33 x 8
     - spare_091_aoi21 (sg13g2_a21oi_1), spare_091_buf (sg13g2_buf_8), spare_091_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_8_0_21, spare_091_inv (sg13g2_inv_1), spare_091_mux2 (sg13g2_mux2_1), spare_091_nand2 (sg13g2_nand2_1), spare_091_nor2 (sg13g2_nor2_1), spare_091_oai21 (sg13g2_o21ai_1), spare_091_xor2 (sg13g2_xor2_1)
     - spare_091_tie_1, spare_091_tie_2, spare_091_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 18
   * - spare_092
     - dense
     - 1845, 1376
     - 31 x 15
     - spare_092_aoi21 (sg13g2_a21oi_1), spare_092_buf (sg13g2_buf_8), spare_092_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_12_0_1, spare_092_inv (sg13g2_inv_1), spare_092_mux2 (sg13g2_mux2_1), spare_092_nand2 (sg13g2_nand2_1), spare_092_nor2 (sg13g2_nor2_1), spare_092_oai21 (sg13g2_o21ai_1), spare_092_xor2 (sg13g2_xor2_1)
     - spare_092_tie_1, spare_092_tie_2, spare_092_tie_3 (sg13g2_tielo)
     - u_core.g_lane[0].u_lane
     - 5
   * - spare_093
     - dense
     - 1278, 1652
     - 33 x 23
     - spare_093_aoi21 (sg13g2_a21oi_1), spare_093_buf (sg13g2_buf_8), spare_093_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_5_0_7, spare_093_inv (sg13g2_inv_1), spare_093_mux2 (sg13g2_mux2_1), spare_093_nand2 (sg13g2_nand2_1), spare_093_nor2 (sg13g2_nor2_1), spare_093_oai21 (sg13g2_o21ai_1), spare_093_xor2 (sg13g2_xor2_1)
     - spare_093_tie_1, spare_093_tie_2, spare_093_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 6
   * - spare_094
     - dense
     - 1362, 1920
     - 33 x 15
     - spare_094_aoi21 (sg13g2_a21oi_1), spare_094_buf (sg13g2_buf_8), spare_094_flop (sg13g2_sdfrbpq_1) on clock_registers_group_27, spare_094_inv (sg13g2_inv_1), spare_094_mux2 (sg13g2_mux2_1), spare_094_nand2 (sg13g2_nand2_1), spare_094_nor2 (sg13g2_nor2_1), spare_094_oai21 (sg13g2_o21ai_1), spare_094_xor2 (sg13g2_xor2_1)
     - spare_094_tie_1, spare_094_tie_2, spare_094_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 10
   * - spare_095
     - dense
     - 1676, 1699
     - 36 x 11
     - spare_095_aoi21 (sg13g2_a21oi_1), spare_095_buf (sg13g2_buf_8), spare_095_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_11_0_12, spare_095_inv (sg13g2_inv_1), spare_095_mux2 (sg13g2_mux2_1), spare_095_nand2 (sg13g2_nand2_1), spare_095_nor2 (sg13g2_nor2_1), spare_095_oai21 (sg13g2_o21ai_1), spare_095_xor2 (sg13g2_xor2_1)
     - spare_095_tie_1, spare_095_tie_2, spare_095_tie_3 (sg13g2_tielo)
     - u_core.u_sequencer
     - 4
   * - spare_096
     - dense
     - 1582, 2003
     - 31 x 15
     - spare_096_aoi21 (sg13g2_a21oi_1), spare_096_buf (sg13g2_buf_8), spare_096_flop (sg13g2_sdfrbpq_1) on clock_registers_group_27, spare_096_inv (sg13g2_inv_1), spare_096_mux2 (sg13g2_mux2_1), spare_096_nand2 (sg13g2_nand2_1), spare_096_nor2 (sg13g2_nor2_1), spare_096_oai21 (sg13g2_o21ai_1), spare_096_xor2 (sg13g2_xor2_1)
     - spare_096_tie_1, spare_096_tie_2, spare_096_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 5
   * - spare_097
     - dense
     - 1349, 1410
     - 31 x 23
     - spare_097_aoi21 (sg13g2_a21oi_1), spare_097_buf (sg13g2_buf_8), spare_097_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_4, spare_097_inv (sg13g2_inv_1), spare_097_mux2 (sg13g2_mux2_1), spare_097_nand2 (sg13g2_nand2_1), spare_097_nor2 (sg13g2_nor2_1), spare_097_oai21 (sg13g2_o21ai_1), spare_097_xor2 (sg13g2_xor2_1)
     - spare_097_tie_1, spare_097_tie_2, spare_097_tie_3 (sg13g2_tielo)
     - u_core.u_registers
     - 6
   * - spare_098
     - dense
     - 1690, 1276
     - 32 x 11
     - spare_098_aoi21 (sg13g2_a21oi_1), spare_098_buf (sg13g2_buf_8), spare_098_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_10_0_5, spare_098_inv (sg13g2_inv_1), spare_098_mux2 (sg13g2_mux2_1), spare_098_nand2 (sg13g2_nand2_1), spare_098_nor2 (sg13g2_nor2_1), spare_098_oai21 (sg13g2_o21ai_1), spare_098_xor2 (sg13g2_xor2_1)
     - spare_098_tie_1, spare_098_tie_2, spare_098_tie_3 (sg13g2_tielo)
     - u_core.u_lms
     - 9
   * - spare_099
     - dense
     - 1486, 1620
     - 33 x 11
     - spare_099_aoi21 (sg13g2_a21oi_1), spare_099_buf (sg13g2_buf_8), spare_099_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_10, spare_099_inv (sg13g2_inv_1), spare_099_mux2 (sg13g2_mux2_1), spare_099_nand2 (sg13g2_nand2_1), spare_099_nor2 (sg13g2_nor2_1), spare_099_oai21 (sg13g2_o21ai_1), spare_099_xor2 (sg13g2_xor2_1)
     - spare_099_tie_1, spare_099_tie_2, spare_099_tie_3 (sg13g2_tielo)
     - u_core.u_sequencer
     - 15
   * - spare_100
     - dense
     - 1576, 1697
     - 33 x 15
     - spare_100_aoi21 (sg13g2_a21oi_1), spare_100_buf (sg13g2_buf_8), spare_100_flop (sg13g2_sdfrbpq_1) on clock_tree_clock_registers_group_6_0_17, spare_100_inv (sg13g2_inv_1), spare_100_mux2 (sg13g2_mux2_1), spare_100_nand2 (sg13g2_nand2_1), spare_100_nor2 (sg13g2_nor2_1), spare_100_oai21 (sg13g2_o21ai_1), spare_100_xor2 (sg13g2_xor2_1)
     - spare_100_tie_1, spare_100_tie_2, spare_100_tie_3 (sg13g2_tielo)
     - u_core.u_sequencer
     - 6
   * - spare_101
     - reach
     - 1883, 2735
     - 33 x 19
     - spare_101_aoi21 (sg13g2_a21oi_1), spare_101_buf (sg13g2_buf_8), spare_101_flop (sg13g2_sdfrbpq_1) on clock_registers_group_30, spare_101_inv (sg13g2_inv_1), spare_101_mux2 (sg13g2_mux2_1), spare_101_nand2 (sg13g2_nand2_1), spare_101_nor2 (sg13g2_nor2_1), spare_101_oai21 (sg13g2_o21ai_1), spare_101_xor2 (sg13g2_xor2_1)
     - spare_101_tie_1, spare_101_tie_2, spare_101_tie_3 (sg13g2_tielo)
     - u_core.u_registers
     - 4

.. spare table end

What was not checked
--------------------

- The chip is not signed off. Release 1.5's sign-off at 87.5 MHz is open on routing's top_layer alone, as in every
  release since 1.2, because its check cannot serve a padded chip; the project's own top-layer check stands in for
  it and passes. The README and tb/pending give the reason and the figures.
- The 100 MHz grade is not closed: its capture window misses setup at slow by about 0.22 ns, so the chip is rated at
  87.5 MHz, and a board that runs it near 100 MHz does so outside its sign-off (specification, Release 1.5).
- The SRAMs are the kit's black boxes in DRC and LVS, and their timing comes from the kit's Liberty views.
- The pads' electrical behaviour beyond their Liberty tables (ESD, latch-up, simultaneous switching on the sample
  bus) was not simulated.
- Velvetleaf-PTX-1K (release 1.6) has the chip's pads, supplies, clocking and test (its pinout is
  doc/pinout_1k.rst). It is not signed off either: its sign-off is open on the same top_layer item alone
  (runs/037). Its spare-cell table is not in these notes; the own check's table is in its build
  (own_checks/spare_table.rst).
- No silicon exists. Every figure here comes from the layout and its sign-off runs.
