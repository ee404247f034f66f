First full pass to GDS
======================

Run layout-1 takes the placement of run place-4 through clock trees, global
and detailed routing, fill and the GDS merge, and runs the layout, timing,
logic and deck groups of the sign-off on the result. It used the flow of commit
9f52c5d on 8 threads. Every layout stage together took about 10 minutes. The
sign-off run (``--only timing,layout,decks,logic``) took 25 minutes.

Clock trees
-----------

The first tree was built with the skew bound at 0.15 ns. The tree builder
then kept 194 ps back for legalizing and routing, and met the bound only by
delay padding: 48 levels, 7,213 buffers and 3.55 to 3.69 ns of latency. Each
clock gate then sat 1.1 ns earlier than its registers, which cost 1.3 ns on
the gating checks. Without a bound the builder spent 0.84 ns of skew on data
paths. A bound of 0.25 ns gives the tree that the runs use.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``ring_clk``
   * - Sinks
     - 18,514
     - 114
   * - Levels
     - 9 to 11
     - 6
   * - Latency at the slow corner (ns)
     - 1.61 to 1.88
     - 1.05 to 1.06
   * - Skew from the tree builder (ps)
     - 262
     - 10
   * - Clock buffers
     - 3,260 for both clocks
     -

The builder balances each SRAM clock pin with the registers. By the latest
arrival at the slow corner, every SRAM is clocked 82 to 138 ps before its
earliest capture register, so the hook that would move an SRAM pin up the
tree found nothing to do. After the tree the constraints are read again, so
that the port budgets follow the mean arrival, and repair took the worst slack
of the layout constraints to +0.033 ns with 1,151 hold buffers. Those
constraints ask 0.8 ns more of the C3 registers than sign-off does.

Global routing
--------------

Metal2 keeps 35% of its tracks for global routing, Metal3 50%, and Metal4 and
Metal5 85%, so that the detailed router has room for pin access. The first
global route ended with 432 tracks of overflow on 301 gcell edges, all within
the tracks that the adjustment holds back. Repair and the incremental routes
after it left 229 tracks on 171 edges.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          322910        152114           47.11%             0 /  5 / 299
   Metal3          603517        252016           41.76%             3 /  0 / 60
   Metal4          789182        303655           38.48%             0 /  2 / 52
   Metal5         1088602        243877           22.40%             1 /  0 / 21
   Total          2804211        951662           33.94%             4 /  7 / 432
   Tightest area (950.4, 892.8) (979.2, 921.6) um: 106% of what detailed routing can fill

.. image:: ../doc/images/congestion.png
   :width: 640

The map (``make congestion-image``) shows the congested gcells of that route
in magenta over the density of the placed cells. They lie at the east end of
the lower context macro of each port, where the C2 to C4 datapath of the
context channel turns into the strip, as the plan expected. A second run
gave the placer the same layer adjustments, so that its routability estimate
would spread the context channels. It ended with more overflow (567 tracks on
368 edges) and was not kept.

Detailed routing and finishing
------------------------------

Detailed routing started with 794 violations and reached none after eight
iterations, in 8 seconds. The router's antenna check found 262 nets, mended
with 264 jumpers and 17 diodes, and none afterwards. Fill uses
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only. The GDS merges the SRAM layouts.

Sign-off
--------

19 checks passed and 3 failed. Drawn and electrical checks were clean:

.. code-block:: text

   PASS  placement, macros, grid, antenna, routing, parasitics, corners
   PASS  drc (kit's main rules), lvs, ir (0.056% on VDD), power (105.6 mW, test=workload)
   PASS  clocks (port skew 0.14 ns at the slow corner), electrical, sdc, constrained, exceptions
   PASS  equiv, rtl, size
   FAIL  structure    4 unread inputs: p0_dma_tx_empty[0], p0_dma_tx_empty[1], p1_dma_tx_empty[0], p1_dma_tx_empty[1]
   FAIL  crossings    1752 crossings with no [[crossing]] entry
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.008417 ns, u_port0.u_tx_sequencer.u_window.sram_data[31]$_DFF_P_/Q
                      to u_port0.u_tx_sequencer.u_window.u_sram_upper.u_macro/A_DIN[31]; 2 of 37039 endpoints miss
   figures: die_area_um2=4.8673e+06 core_area_um2=4.7694e+06 cell_area_um2=1.9855e+06 wire_length_um=6.9569e+06
            power_mw=105.62 setup_slack_ns=0.426 hold_slack_ns=-0.008417

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - Unread inputs
     - ``empty`` on ``dma_tx`` is 0 or 4, since payloads are whole 4-byte
       words, so only its bit 2 is read
     - Listed under ``[[allow]]`` with that reason
   * - Crossings
     - The configuration had no entry for the ring handshake and the resets
     - Entries for the handshake's synchronizers, the data that it qualifies,
       and both reset synchronizers
   * - Hold into an SRAM data pin, 8 ps
     - The flow repairs hold with estimated wires and a margin of 0.1 ns.
       Sign-off extracts, and takes 12% off the capacitance at the fast corner.
     - Timing repair on the extracted routed layout after detailed routing,
       with 0.05 ns of hold margin (``tools/route_repair.tcl``). It added 158
       hold buffers, and left setup at +0.490 ns and hold at +0.101 ns by
       its own extraction.

The worst setup path runs from ``p0_dma_rx_ready`` to the classifier's output
register, at +0.426 ns. The registers of the C3 decision keep 1.07 ns, which
is over the 0.6 ns that the respin needs. The slowest hold at the slow corner
is +0.11 ns.

Not run in layout-1: the function group (bench, coverage, mutants, gate-level
simulation), which ran on its own and passed; the kit's extra DRC rules and
density, which the sign-off leaves to the release for a block of this size;
and the project's scan shift, four-state and spare checks, which were run on
the next layout (``runs/signoff_first.rst``).
