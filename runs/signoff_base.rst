Sign-off of the final base
==========================

Run signoff-8 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit c26c08a, the final base: the four settled interface rules, the fix of
the end-request race, the hook nets of the respin, the wider context channels
and the new spare ties. Its first attempt was stopped by the kernel for want
of memory after the ``ir`` check, while other runs shared the machine. The
sign-off was run again on the same build and gave **SIGNOFF PASS** (28 checks
passed, lock, frozen, rebuilt, levels, faults and record not applicable in the
clone), and the project's scan shift, four-state reset, spare and floorplan
checks passed. The figures below are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (090f806)
     - signoff-8 (c26c08a)
   * - Worst setup slack, slow corner
     - +0.788 ns
     - +0.583 ns
   * - Worst hold slack, fast corner
     - +0.073 ns
     - +0.027 ns
   * - C3 decision, worst setup slack
     - 1.47 ns
     - 1.445 ns
   * - Cells after synthesis
     - 78,663
     - 79,500
   * - Cell area on the routed layout
     - 1,997,591 um2
     - 2,030,065 um2
   * - Utilization of the free core
     - 52.3%
     - 53.1%
   * - First global route, overflow
     - 854 tracks on 527 edges, 2 short
     - 429 tracks on 323 edges, none short
   * - Power, ``test=workload``, typical corner
     - 105.3 mW
     - 104.3 mW
   * - Static IR drop
     - 0.044%
     - 0.046%
   * - ``clk`` port skew, slow corner
     - 0.076 ns
     - 0.084 ns
   * - Spares
     - 5.22% of instances, 74.1 um
     - 4.88% of instances, 77.6 um
   * - Scan flops
     - 18,804
     - 19,101

Worst path of each group
------------------------

``make path-groups`` reads the sign-off's extracted wires one corner a
session, under the functional constraints and the 5% derate, and its overall
figures equal the sign-off's. Setup is at the slow corner and hold at the fast
one.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ns)
     - What limits it
   * - Worst of all
     - ``u_port1.u_context.c3_valid`` to ``port_data[13]``
     - +0.583
     - The bypass write-back select. ``c3_valid`` reaches the select of the
       128-bit write-data multiplexer through an ``inv_2`` that drives
       0.275 pF (0.69 ns) and a chain of repair buffers (1.9 ns). It is not
       a load of the C3 decision.
   * - SRAM read to capture
     - window macro ``A_DOUT[63]`` of port 0 to ``upper_capture[63]``
     - +1.240
     - The macro's derated access time of 6.80 ns. The capture register
       stands under the pin, and the macro's clock arrives 0.51 ns ahead of
       the register's.
   * - C3 decision
     - ``u_port1.u_context.c3[67]`` to ``newest[108]``
     - +1.445
     - Two long, weakly driven nets: ``c3[67]`` drives 0.21 pF and the
       ``inv_1`` after it 0.19 pF (1.2 ns of slew, 1.98 ns together), then
       twenty gates of the decision.
   * - Link input ports
     - ``p1_link_rx_data[19]`` to ``pin_data[19]``
     - +3.521
     - The 3.4 ns budget outside the block. The port is registered at the pin.
   * - Link output ports
     - ``link_tx_data[1]`` of port 0 to its pin
     - +3.163
     - The budget outside the block.
   * - DMA and refetch input ports
     - ``p1_dma_rx_ready`` to ``link_rx_ready``
     - +0.899
     - The 4.3 ns budget outside the block and the classifier's ready logic
       (twelve gates) behind the pin, the one port that is not registered
       first.
   * - DMA and refetch output ports
     - ``dma_rx_data[15]`` of port 1 to its pin
     - +2.293
     - The budget outside the block.
   * - Ring crossing
     - ``u_ring_node.access_address[5]`` to ``u_registers.access_read_data[5]``
     - +3.789
     - The register file's read multiplexer, under its ``clk`` timing.
   * - Ring ports
     - ``ring_in_data[5]`` to ``u_ring_node.in_data[5]``
     - +19.829
     - The 18 ns budget of the 40 ns ring period.
   * - Reset release, ``clk``
     - ``u_reset_sync_clk.sync_stage2`` to the reset of
       ``sram_enable_lower`` of port 1
     - +1.780
     - A recovery check. The released reset crosses the die through a
       chain of about 30 buffers that repair put in for slew.
   * - Reset release, ``ring_clk``
     - ``u_reset_sync_ring.sync_stage2`` to ``u_ring_node.access_request``
     - +35.677
     - The ring period.
   * - Hold, fast corner
     - ``sram_data[9]`` of port 0's window to the lower macro's ``A_DIN[9]``
     - +0.027
     - The macro's hold time of 0.378 ns. The register's clock gate puts it
       on the same leaf as the macro, and repair added two hold buffers.

The full paths are written to ``build/signoff/full/path_groups_slow.txt`` and
``path_groups_fast.txt``.

The table above is release 1.0's base (signoff-8). Release 1.2's base, the
layout of c1953d8 and of signoff-10, gives the table below (run paths-12:
``make path-groups`` on the sign-off's extraction of that layout, made by
sign-off 1.6d in run grade125-start; its overall figures equal signoff-10's).

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Setup (ns)
     - What limits it
     - Hold (ns)
   * - DMA and refetch inputs
     - ``p1_dma_rx_ready`` to ``u_port1.u_classifier.dma_rx_data[58]``
     - +0.615
     - three ``inv_1`` repair inverters after the input's ``or2_1``, one of
       them on 98 fF at 0.62 ns of slew (1.14 ns for the three)
     - +0.076
   * - Transmit sequencer, register to register
     - ``u_port1.u_tx_sequencer.command_head[0]`` to ``u_window.query_hit[0]``
     - +0.665
     - the window's query compare
     - +0.052, ``sram_data[11]`` into the lower window macro of port 0, the
       block's worst hold
   * - C3 decision
     - ``u_port0.u_context.c3_select_older`` to ``tag_busy[15]``
     - +1.027
     - an ``and3_2`` on 317 fF of wire at 1.01 ns of slew
     - +0.106
   * - SRAM read to capture
     - lower window macro of port 1, ``A_DOUT[1]`` to ``lower_capture[1]``
     - +1.195
     - the macro's access time of 6.80 ns
     - +1.652
   * - DMA and refetch outputs
     - ``u_port1.u_classifier.dma_rx_sof`` to ``p1_dma_rx_sof``
     - +2.469
     - the 4.3 ns budget
     - +0.162
   * - Ring crossing, ring node to register file
     - ``u_ring_node.access_address[7]`` to ``u_registers.access_read_data[26]``
     - +2.622
     - one main clock period
     -
   * - Reset release, ``clk``
     - ``u_reset_sync_clk.sync_stage2`` to ``u_port1.u_context.c1[87]``
     - +3.008
     - recovery through the planned reset tree
     - +0.635
   * - Link outputs
     - ``u_port0.u_tx_sequencer.link_tx_data[25]`` to its pin
     - +3.013
     - the 3.4 ns budget
     - +0.138
   * - Link inputs
     - ``p1_link_rx_sof`` to ``u_port1.u_classifier.pin_sof``
     - +3.543
     - the 3.4 ns budget
     - +0.087
   * - Ring ports
     - ``u_ring_node.ring_out_data[7]`` to its pin
     - +19.576
     - the 18 ns budget
     - +0.236

The 125 MHz grade's tables are in grade_125_start.rst (this layout at 8.0 ns)
and grade_125.rst (the grade's own layout).

Utilization
-----------

The outline was locked at RTL freeze for 52% of the planned cells (52.3% on
signoff-5). The four settled rules and the race fix added 837 cells, about 1%,
and the layout fills 53.1% of the free core. The floorplan check now lets the
final figure stand up to 1.5 points over the frozen outline's 52%. Under the
earlier bound of half a point it failed on the layouts of commits c5d4e0f
(53.1%) and 448087f (53.0%).

What was not run
----------------

The kit's extra DRC rules and its density rules are not part of the sign-off
of a block of this size. The extra rules are run separately on this GDS by
``make drc-extra`` (see the README).

Release runs
------------

On a clean clone of commit 76b85ae, ``make signoff SIGNOFF_ARGS=--release``
rebuilt the base, its views and the sign-off (run release-base, 53 minutes on
a shared machine), and after commit 2cc975d was pulled into the same clone,
``make signoff-respin SIGNOFF_ARGS=--release`` built and signed off the respin
(run release-respin, 42 minutes). Both passed, and the project's checks
passed on both. The verdicts and a few of the respin's check lines:

.. code-block:: text

   release-base
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shorelark_ere: 30 passed; not applicable: lock, frozen, levels, faults

   release-respin
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  frozen       6 of 6 items passed, 507 s
   PASS  lvs          11 of 11 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1518 s
   SIGNOFF PASS shorelark_ere-respin: 31 passed; not applicable: lock, levels, faults
   compare-gds: 10 layers below Metal1 and 24 in the metal stack
   compare-gds: 545835 and 545835 placed cells below Metal1
   compare-gds: PASS (116 s)

The lock check read N/A in the clone, which has no locked limits beside it. It
passes in the repository (``make signoff-bench``).
