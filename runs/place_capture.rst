Placement with the capture registers at the SRAM pins
======================================================

Run place-4 places the full-size block on the planned outline, with the RTL of
commit 513d56a and the flow as committed with this record. It is the run that
shows the placed timing goal met. It used 8 threads, the slow and fast
corners and the layout constraints, and took 2 minutes from synthesis to
legal placement.

What changed since place-3
--------------------------

Place-3 missed by 0.099 ns, on the read of a window SRAM into its capture
register. As in place-2, the placer had left those registers up to a few
hundred microns from the macro, and the output pin drove the wire through a
repair buffer. A hook before global placement (``flow/capture.tcl``) now puts
each register that an ``A_DOUT`` pin loads in one of the two rows next to the
macro's halo, under its pin, even bits in the first row and odd bits in the
second, and marks it FIRM so that the placer and the legalizer leave it
there. The floorplan check now holds every one of these 512 registers within
100 um of its pin, and fails on a turned macro or a moved register.

The scan chains are also ordered afresh. Each of the seven ``clk`` chains runs
out from the scan pins through one sector of the die and back through the
next, and the ``ring_clk`` chain runs out and back among its flops, so that
both ends of every chain lie near the west edge. The grid and the outline are
unchanged from commit c2c56ee.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - Worst slack, functional constraints, slow corner (ns)
     - -0.099
     - +0.749 (recovery, reset tree); +0.79 on ``clk`` data
   * - Total negative slack (ns)
     - not recorded
     - 0
   * - Worst slack into the C3 decision's registers (ns)
     - 0.40
     - 1.68
   * - Capture registers, farthest from their pin
     - several hundred um
     - 20 um
   * - Cell area after legal placement, and share of the free core
     - not recorded
     - 1,909,342 um2, 50.3%
   * - Global placement overflow
     - not recorded
     - 0.099
   * - Spare cells
     - not recorded
     - 6,304 in 450 groups, 7.3% of instances
   * - Scan chains (flops)
     - not recorded
     - 2,643 to 2,644 on each ``clk`` chain, 114 on ``ring_clk``

Timing is with ideal clocks and wires estimated from placement, scan flops
and clock gates in, 5% derate and 0.25 ns setup uncertainty. The worst
``clk`` data path now ends in the classifier:

.. code-block:: text

   max_delay/setup group clk
   u_port1.u_classifier.dma_rx_data[5]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    7.75    6.96    0.79 (MET)

The worst C3 path runs from ``c3_select_newest`` through the bypass select
and the key compare into ``newest[37]``, and arrives at 6.20 ns against 7.88
ns required.

The worst slack of all is a recovery check at the end of the reset tree:

.. code-block:: text

   u_reset_sync_clk.sync_stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)        0.307
   load_slew17226/X (sg13g2_buf_8)  ... 45 buffers in series ...
   u_port1.u_tx_sequencer.u_window.sram_write$_DFF_PP0_/RESET_B       7.273
   library recovery time -0.239, clock uncertainty -0.250
   slack (MET)  0.749

The synchronized reset drives all 17,716 flops, and placement's repair has
built it as a chain of 45 buffers in series rather than a tree. It meets the
clock, but the chain is fragile against the clock tree's latency. It is left
to the clock-tree stage, which must build that net as a balanced buffer tree.

Checks on this placement
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make equivalence-place``
     - proved equal to the RTL, 15 s
   * - ``make early``
     - SIGNOFF PARTIAL, with lock, exceptions, constrained and sdc passed (87 s)
   * - ``make check-floorplan``
     - PASS, 12 checks
   * - ``make check-floorplan-test``
     - 6 of 6 bad inputs fail as they should

Not checked here: hold, clock trees, routing, extraction and the fast corner,
which wait for the first full pass.
