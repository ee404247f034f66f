Cell count and the number of recovery slots
===========================================

The requirements estimate about 31,000 cells and let the number of recovery
slots, ``RECOVERY_SLOTS``, move within 8 to 24 after a trial synthesis. This
record gives the counts of that synthesis and the choice that followed.

Every figure comes from synthesis at the slow corner with every register kept
(``set_register_policy keep``), as sign-off's RTL check needs, at the RTL of
commit b17e8b9 with only the parameter changed.

.. list-table::
   :header-rows: 1

   * - ``RECOVERY_SLOTS``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 8
     - 78,352
     - 17,714
     - 2,414,038
   * - 16
     - 80,426
     - 18,034
     - not recorded
   * - 24
     - 82,243
     - 18,354
     - 2,479,439

Each slot costs about 240 cells, so the parameter moves the count by 2.5% at
most. The design stays far off 31,000 cells at either bound. ``RECOVERY_SLOTS``
is set to 8, the bound nearest to the estimate, which allows 8 recoveries at a
time over both ports.

The first synthesis of the complete RTL, before the transmit sequencer was
reworked, gave 127,759 cells and 22,537 registers (``runs/flow_first_placement.rst``).
The rework cut the delay FIFO, the queues and the window's run table to what
the function needs and took the sequencer of one port from 41,007 to 21,856
cells.

Breakdown by unit
-----------------

Synthesis with the units kept apart, 8 slots, 79,313 cells in all. The areas of
the window and the context manager include their two macros each (300,205 and
186,360 um2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, port 0
     - Cells, port 1
     - Area, port 0 (um2)
   * - Transmit sequencer, without window and CRC
     - 11,595
     - 11,697
     - 246,097
   * - Header classifier
     - 9,705
     - 9,706
     - 168,441
   * - Retained-window manager
     - 9,032
     - 9,093
     - 434,548
   * - Exchange context manager
     - 4,952
     - 5,007
     - 288,524
   * - CRC-32
     - 1,728
     - 1,735
     - 22,375
   * - Recovery controller (shared)
     - 2,231
     -
     - 46,734
   * - Register file (shared)
     - 2,037
     -
     - 40,735
   * - Ring node (shared)
     - 454
     -
     - 8,270
   * - Top-level registers and glue
     - 341
     -
     - 3,372

Most cells are registers and the multiplexers in front of them. The largest
stores are the delay buffers (16 words on each path of each port), the eight
runs of each window, the build queues and the context pipeline's 128-bit
stages and bypass. None of them can shrink without dropping a function of the
specification, so the count is reported as it is and the outline is sized from
it (``doc/plan.rst``, Floorplan).
