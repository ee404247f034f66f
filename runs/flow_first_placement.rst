First placement of the full RTL
===============================

This record covers the first synthesis of the complete RTL and its first three
runs through global and detailed placement, on 2026-12-22. All three runs used 8
threads, the slow and fast corners, and the layout constraints. Timing is at
the slow corner with ideal clocks and wires estimated from placement, so it
says nothing yet about the clock tree or routing.

Synthesis
---------

With every register kept, synthesis gives 127,759 cells, 22,537 of them
registers, and 2.07 mm2 of standard cells beside 0.97 mm2 of SRAMs. The plan
counts on about 31,000 cells and 0.75 mm2, and the limits allow 62,000 cells,
so the netlist is four times the estimate. Its own estimate of the worst slack
is -1.48 ns (TNS -449 ns), on the CRC state of the transmit sequencer.

A second synthesis with the units kept apart gives the area of each unit. The
figures are for one port, and both ports agree within 1%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
   * - Transmit sequencer, without window and CRC
     - 27,117
     - 5,790
     - 476,097
   * - Retained-window manager, without its SRAMs
     - 16,802
     - 1,296
     - 206,844
   * - Header classifier
     - 9,694
     - 2,085
     - 170,286
   * - Exchange context manager, without its SRAMs
     - 6,938
     - 1,414
     - 118,630
   * - CRC-32
     - 1,474
     - 68
     - 20,981
   * - Recovery controller (shared)
     - 2,534
     - 650
     - 48,940
   * - Registers (shared)
     - 2,057
     - 528
     - 41,258
   * - Ring node (shared)
     - 469
     - 109
     - 8,477

The transmit sequencer alone is 0.95 mm2 for the two ports, more than the
plan gives the whole block. The window's descriptor comparisons are the
deepest logic (``run_start_offset`` to ``query_end``, -1.84 ns in the unit
run).

Outline for these runs
----------------------

The planned outline (2,086 x 1,315 um) cannot hold 2.07 mm2 of cells. Both
runs therefore sized the outline from the netlist with ``make place
OUTLINE_CELL_AREA=2430000``, which is the synthesized area times the plan's
growth from synthesis to routing. That gives a die of 3,026 x 1,901 um at the
same aspect ratio. The macro columns, channels, halos, pin order and grid
follow the same scripts as on the planned outline. The floorplan check
reports the outline and the utilization as faults, which is right: neither
run meets the planned floorplan.

Runs
----

Run 1 placed the netlist with the stock placement repair, which mends slew,
capacitance and fanout but not setup. The layout constraints also left
``scan_mode`` free, so the reset bypass of the shift mode was timed at the
functional clock.

.. code-block:: text

   max_delay/setup group asynchronous
   u_port0.u_tx_sequencer.u_window.check_inside$_DFFE_PP0P_/RESET_B   8.02  13.15  -5.13 (VIOLATED)
   max_delay/setup group clk
   u_port1.u_tx_sequencer.u_window.second_end[3]$_DFFE_PP0P_/D        7.84  11.48  -3.64 (VIOLATED)

The first path runs from ``scan_mode`` through the reset synchronizer's
bypass and the reset tree. In shift mode that path has a 40 ns clock, and in
functional mode ``scan_mode`` is 0, so it never needs the buffers that repair
would spend on it. Run 2 holds ``scan_mode`` at 0 in the layout constraints,
with the reason written beside it, and repairs setup on the global placement
before legal placement (``flow/resize.tcl``). Repair took the worst slack of
the layout constraints from -4.75 ns to -0.20 ns in 23 seconds, resizing
27,350 cells and adding 9,354 buffers while removing 14,005.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Worst slack, layout constraints (ns)
     - -5.13 (reset bypass), -3.64 on ``clk``
     - +0.090
   * - Total negative slack, layout constraints (ns)
     - -35,315
     - 0
   * - Worst slack, functional constraints (ns)
     - not measured
     - +0.227
   * - Cell and macro area after legal placement (um2)
     - 3,686,995
     - 3,622,566
   * - Spare cells
     - 6,893 (4.9% of instances)
     - 6,892 (4.9% of instances)
   * - Global placement overflow
     - 0.099
     - 0.099
   * - Placement checks (hook)
     - passed
     - passed

Run 2 meets the -0.43 ns goal for placed timing. The layout constraints leave
``scan_en`` free, so their worst paths are the scan enable tree, and the
functional constraints show the paths that matter. The worst of those is
the read of a window SRAM into its capture register:

.. code-block:: text

   u_port0.u_tx_sequencer.u_window.u_sram_upper.u_macro/A_DOUT[27] (RM_IHPSG13_1P_512x64_c2_bm_bist)  6.765
   max_cap8736/X (sg13g2_buf_2)   cap 0.212 pF                                                       7.227
   u_port0.u_tx_sequencer.u_window.upper_capture[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)                    7.490
   library setup time  -0.542,  clock uncertainty  -0.250
   slack (MET)  0.227

The 0.21 pF on the SRAM output shows that the placer left the capture
register far from its pin, where the plan asks for about 100 um. Endpoints
within 0.5 ns of the clock, by unit:

.. code-block:: text

   u_port0.u_classifier                     13    0.290  u_port0.u_classifier.dma_rx_sof$_DFFE_PP0P_/D
   u_port0.u_context                         1    0.400  u_port0.u_context.newest[53]$_DFFE_PP0P_/D
   u_port0.u_tx_sequencer                    1    0.440  u_port0.u_tx_sequencer.emit_data_q[12]$_DFFE_PP0P_/D
   u_port0.u_tx_sequencer.u_window          81    0.230  u_port0.u_tx_sequencer.u_window.upper_capture[27]$_DFF_P_/D
   u_port1.u_classifier                      8    0.340  u_port1.u_classifier.dma_rx_data[52]$_DFFE_PP0P_/D
   u_port1.u_tx_sequencer                    1    0.410  u_port1.u_tx_sequencer.reads_allowed[10]$_DFFE_PP0P_/D
   u_port1.u_tx_sequencer.u_window          40    0.250  u_port1.u_tx_sequencer.u_window.query_end[31]$_DFFE_PP0P_/D

The C3 decision (``u_context.newest``) has 0.40 ns, under the 0.6 ns that the
plan keeps for the respin.

Run 3, on newer RTL
-------------------

Later the same morning the RTL had shrunk to 80,426 cells, 18,034 registers and
140 clock gates, with 1.48 mm2 of standard cells (synthesis estimate -0.73 ns).
That is still 2.6 times the estimate and over the 62,000-cell ceiling, and
does not fit the planned outline either, so run 3 used the same outline as runs
1 and 2. Placement took 4 minutes 38 seconds. Setup repair took the layout
constraints from -3.23 ns to the end of its table in 18 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
   * - Functional WNS, slow corner (ns)
     - -0.099
   * - Functional TNS (ns)
     - -0.69
   * - Spare cells
     - 6,892 (7.7% of 89,687 instances)
   * - Cell utilization of the free core
     - 41.8%
   * - Scan chains (flops)
     - 2,701 to 2,702 on ``clk``, 114 on ``ring_clk``

The worst functional paths are now reset recovery, from
``u_reset_sync_clk.sync_stage2`` through the reset buffer tree to flops in port
1's context manager and transmit sequencer (-0.10 ns), which the clock tree
will shift. The worst ``clk`` data path is the end of chain 6, from a spare
flop at the east edge to ``scan_out[6]`` on the west edge (+0.14 ns against the
4.3 ns port budget). Chains that end near their pins would remove it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Placement hook: constraints read again, unconstrained endpoints, macros, legal placement, supplies
     - passed, and seen to fail on a misnamed port, on constraints without the link budgets, on a turned and an overlapping macro, and on an unconnected supply pin
   * - Floorplan check on the placed DEF
     - run 2 fails on outline and utilization, run 3 on the outline alone. Macros, keep-outs, pins, chains and layers pass
   * - Floorplan check test
     - 5 of 5 wrong layouts and settings caught
   * - Early sign-off on the placed DEF
     - lock, sdc, constrained and exceptions pass in runs 2 and 3 (SIGNOFF PARTIAL)
   * - Equivalence of the placed netlist and the RTL
     - no answer: the checker ran out of its 1,800 s budget, also with the resets named

The equivalence checker proved a smaller netlist with the same chains and
spares equal to its RTL in a second, and found a swapped pair of flop inputs
in it. On the full netlist it reported 9,583 registers of the reference
without a partner, so the reference and the netlist name the arrays apart.
That has to be settled before the check can serve in CI, by naming the
arrays alike or by checking unit by unit.

Not run
-------

Clock tree, routing, hold at the fast corner, IR drop and the power grid's
own check beyond connectivity were not run. The SRAM timing rests on the
kit's Liberty views for the slow and fast corners.
