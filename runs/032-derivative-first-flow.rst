Run 032: the derivative's first flow
====================================

Run 032 was the first flow of Velvetleaf-PTX-1K, ``make DESIGN=velvetleaf_1k gds NUM_CORES=8`` in the working tree
of commit 138edca, started at 15:27 with an empty build folder. It was stopped by hand at 15:49 during the detailed
route, once the commit of the release run (e551981, run 033) was ready, since run 033 builds the same netlist (its
top module header is written literally, which changes only the netlist's source attributes). Its record is the
floorplan, the tree and the global route.

Floorplan
---------

The derivative's first netlist, synthesized at 11.428 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip (release 1.5, at 10 ns)
     - Derivative (run 032)
   * - Cells after synthesis, buffers out
     - 34,464
     - 34,171
   * - Flops, clock gates
     - 4,178, 18
     - 4,163, 18
   * - Cell area
     - 484,757 um2
     - 482,732 um2
   * - Core
     - 2,549.76 x 2,362.50 um
     - 2,550 x 1,689.66 um, 52.987% by the chip's rule
   * - Die
     - 3,310 x 3,130 um
     - 3,310 x 2,450 um = 8,109,500 um2
   * - Channel B
     - 570.4 um
     - 478.0 um

The floorplan stage froze this outline in flow/designs/velvetleaf_1k.mk. The east cluster, centred on channel B,
would have started 367.8 um up its side and ended past the north-east corner, so the stage shifted it 27.8 um down
to end flush with the corner (sample_data[0] at 340 um, the I/O supply pad above fe_clk ending at 2,130 um).

Tree and global route
---------------------

The tree stage's estimate, beside the chip's in run 031:

.. list-table::
   :header-rows: 1

   * - Point, slow corner, placement estimate
     - Chip (run 031)
     - Derivative (run 032)
   * - Clock root input
     - 0.718 ns
     - 0.686 ns
   * - fe_clk pad input
     - 0.803 ns
     - 0.762 ns
   * - Capture pins after the pad
     - 2.427 to 2.463 ns
     - 2.429 to 2.556 ns
   * - Insertion (latest pin)
     - 3.266 ns (capture_word[11])
     - 3.318 ns (capture_word[11])

On run 031 sign-off read the chip's insertion 0.193 ns later than this estimate (3.459 ns), so the derivative's
capture leaf is expected near the 3.5 ns limit on sign-off's extraction. The ECO stage's clock step, which aims
the insertion at 3.45 ns on sign-off's extraction, judges it in the release run.

Setup after the tree was +0.121 ns at slow and hold +0.032 ns at fast. The global route had no overflow on any
layer (Metal2 24.3%, Metal3 29.2%, Metal4 11.6%, Metal5 11.5% of the resource), and its repair took setup from
-0.555 to +0.336 ns. The spare stage placed 85 groups (52 grid, 16 channel, 16 dense, 1 reach), 765 spare cells,
with every register within 244 um of a group. The detailed route left 45 antenna nets for the diode rounds (34 on
the chip in run 031) when the run was stopped.
