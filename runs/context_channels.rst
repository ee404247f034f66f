Context channel routing
=======================

The first global route of run signoff-5 (commit 090f806) ended with 854 tracks
of overflow on 527 gcell edges, two of them short of tracks outright, and the
router only got there after starting again with the upper layers allowed off
their tracks. Signoff-4 had 403 tracks for a small RTL change, so the context
channels were close to their limit. The runs below were judged at the first
global route (``make global-route``) and none went on to detailed routing.
Every run used 8 threads, the slow and fast corners and seed 7.

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Netlist
     - Flow
   * - signoff-5
     - the sign-off build of 090f806
     - 090f806
     - as committed there
   * - ch-0
     - ``build/flow_ch/base``
     - signoff-5's
     - as committed (reproduces signoff-5)
   * - ch-1
     - ``build/flow_ch/run1``
     - signoff-5's
     - 200 um context channel, a 30 um lane west of each column with rows
       in it, density caps, tie cells of at most eight loads
   * - ch-2
     - ``build/flow_ch/run2``
     - signoff-5's
     - ch-1 with the lane's rows cut and milder caps
   * - ch-3
     - ``build/flow_ch/run3``
     - signoff-5's
     - ch-2 with a 50 um lane and a cap in the strip beside each east end
   * - base of c5d4e0f
     - the base build of commit c5d4e0f
     - c5d4e0f
     - as committed
   * - ch-4
     - ``build/flow_ch/final2``
     - c5d4e0f with the respin's kept nets, 79,246 cells
     - ch-3 with the extra spare groups mended, the flow left in the tree
   * - ch-5
     - ``build/flow_ch/run5``
     - c5d4e0f
     - ch-3 with the channel cap at 85% (not kept)

Cause
-----

The overflow lay in two places. About 450 tracks were at the east end of
port 1's context channel, on horizontal edges, and about 280 on vertical edges
in the 10 um between port 0's lower context macro and the west edge of the die.

.. code-block:: text

   signoff-5, first global route, worst edge at each place
   violation type: Vertical congestion
           comment: capacity:18 usage:31 congestion:13
           bbox = (0.0000, 950.4000) - (7.2000, 957.6000) on Layer -
   violation type: Horizontal congestion
           comment: capacity:12 usage:16 congestion:4
           bbox = (2138.4000, 957.6000) - (2145.6000, 964.8000) on Layer -

The macros block Metal1 to Metal4, so every net between a context channel and
the rest of the block leaves through one of the channel's two ends, and the
nets to the classifier then turn south around the lower context macro. The
route guides of signoff-5 show 529 nets crossing the east end of port 1's
channel on Metal3 (252) and Metal5 (286). At 160 um the end offers about 190
Metal3 tracks and 270 Metal5 tracks after the layer adjustments and the Metal5
straps. Of those nets, 205 run to the strip east of the column, most of them
C3 results, rewind commands (``u_recovery.g_rewind[1].command``) and transfer
registers of the transmit sequencer, and 142 to logic below the column. The
placer filled the channel like any other area, to 57% at port 0 and 67% at
port 1, and pulled transmit-sequencer and recovery registers into port 1's
channel end.

Port 0's column stood against the west side of the die, so the west end of
its channel opened onto the 10 um die margin, where the router counts 18
vertical tracks. The nets from the west half of that channel to port 0's
classifier took that way. Port 1's channel has the other half's strip on its
west side and had no such trouble.

The Metal5 straps (a pair every ten rows) and the supply via stacks under the
TopMetal1 straps take tracks at the channel ends too, but no more than
elsewhere, and the grid was left as it is. The extra spare groups stood up to
the east end of each channel and now stop short of it.

Fix
---

``flow/floorplan.tcl`` makes the context channel 200 um wide, moving the lower
context macros 40 um south into the south band. It stands each column 105
sites (50.4 um) east of the west side of its half and cuts the rows out of
that lane, from below the lower context macro to the north edge, so that the
lane carries wires alone. It caps the density of each context channel during
global placement with partial blockages: the placer may fill 75% of the
channel's area, and 55% of the last 80 um at either end and of an 80 um wide
strip beside the east end, which reaches 80 um below the lower context macro.
``flow/global_place.tcl`` drops the caps after global placement, because the
legalizer reads a partial blockage as a hard one. In the first try of ch-1 it
moved the cells out of the capped areas (486 um at most, 10% more wire
length) and then failed on the capture registers that stand FIRM inside
them.

Ch-1 cleared the channel ends but sent about 100 nets down a 40 um lane whose
rows still held cells, and the caps of 50% and 30% left the channels at 36%.
Cutting the rows (ch-2) halved the lane's overflow. Ch-2 also gave Metal2 in
the lane the adjustment of the upper layers, but the router's capacity there
stayed at 16 tracks a gcell, since a region adjustment only removes capacity,
and that setting was dropped. A 50 um lane (ch-3) cleared the lane. Raising
the channel cap to 85% (ch-5) gave 57 tracks in port 1's channel and 370 in
all, so 75% was kept. Up to ch-5 the search for the context macros in
``flow/global_place.tcl`` also matched cells inside the SRAM wrappers, and the
extra spare groups stood bunched in the middle third of each channel. Ch-4
has them spread along it as planned.

.. code-block:: text

   ch-4, first global route
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          327407        149338           45.61%             0 /  5 / 172
   Metal3          606872        261533           43.10%             2 /  0 / 22
   Metal4          800184        290837           36.35%             0 /  2 / 30
   Metal5         1095987        251636           22.96%             1 /  0 /  2
   Total          2830450        953344           33.68%             3 /  7 / 226

   signoff-5, first global route
   Metal2          325932        139772           42.88%             0 / 10 / 341
   Metal3          606820        263696           43.46%             3 /  0 / 344
   Metal4          944711        311781           33.00%             0 /  3 / 69
   Metal5         1094595        254197           23.22%             1 /  0 / 83
   Total          2972058        969446           32.62%             4 / 13 / 837

Results
-------

Regions are counted from the router's congestion report (tracks over the
adjusted capacity, by gcell), whose totals are those of the layer tables
above (837 tracks for signoff-5, where the router's own summary counts 854).
The strip is the 160 um east of a column, from 100 um below to 10 um above the
lower context macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - ch-3
     - base of c5d4e0f
     - ch-4
   * - First global route, overflow (tracks on edges)
     - 854 on 527, 2 short
     - 286 on 217
     - 797 on 581
     - 226 on 174
   * - Router started again with upper layers off their tracks
     - yes
     - no
     - yes
     - no
   * - Context channels, port 0 and port 1 (tracks)
     - 29 and 416
     - 0 and 56
     - 134 and 57
     - 1 and 1
   * - West margin or lane of port 0 (tracks)
     - 194
     - 0
     - 173
     - 0
   * - Strips beside the lower context macros (tracks)
     - 37 and 38
     - 144 and 46
     - 169 and 53
     - 108 and 97
   * - Elsewhere (tracks)
     - 123
     - 40
     - 210
     - 19
   * - Worst edge (capacity, usage)
     - 18, 31 at the west margin
     - 10, 17 at port 0's strip
     - 18, 30 at the west margin
     - 10, 17 at port 0's strip
   * - After the global-route repair (tracks on edges)
     - 792 on 658
     - not recorded
     - not recorded
     - 169 on 145
   * - Placed worst setup slack, reset recovery and ``clk`` data (ns)
     - +0.872 and +0.514 (ch-0)
     - not recorded and +0.147
     - +0.697 and +1.037
     - +0.475 and +0.768
   * - Placed slack into the C3 registers (ns)
     - 1.765 (ch-0)
     - 1.785
     - 2.047
     - 1.788
   * - Placed cells, share of the free core
     - 50.2% (ch-0)
     - 50.1%
     - 50.7%
     - 50.6%
   * - Cell density of the context channels, port 0 and port 1
     - 57% and 67%
     - 45% and 49%
     - not measured
     - 43% and 48%

Placed timing is ``make place-timing`` under the functional constraints at
the slow corner. The C3 figure is the worst slack into ``newest``,
``result_*`` and ``tag_busy`` of both context managers. Ch-3's worst path was
one select net of port 0's window read, driven by a single-strength inverter
over a long wire (+0.147 ns), which later runs did not repeat. Against the
committed flow on the same RTL, ch-4 loses 0.22 ns on the reset recovery into
port 1's window registers, 0.27 ns on ``clk`` data and 0.26 ns into the C3
registers. In the wider channel the capture registers drive longer wires to
the C2 logic. In ``build/flow_ch/final``, ch-3's flow on c5d4e0f (260 tracks
on 199 edges), ``read_low[25]`` reached its first gate 0.95 ns after the
clock. The C3 registers keep more than 1 ns above the 0.6 ns that the respin
needs.

.. image:: ../doc/images/congestion_signoff5.png
   :width: 640

.. image:: ../doc/images/congestion.png
   :width: 640

The maps (``make congestion-image``) show signoff-5 and ch-4. The remaining
overflow is vertical, at the east end of each lower context macro, where the
nets from the channel's east end turn south past the macro's corner. The
gcells there lie partly over the macro and count 10 tracks against 17 in the
open.

Spare tie cells
---------------

Each spare group had one tie-low cell for its 21 gate inputs and the D pins of
its flops. The gates are under dont_touch, so repair split off the flops' D
pins behind a buffer, 451 buffers in ch-0. Each group now has three tie-low
cells of at most eight inputs each, and one tie-high for the flops' resets.
The tie nets of ch-4 hold 7 or 8 inputs (865 nets of 8, 425 of 7) and 2 or 3
resets, and no cell other than a spare drives or buffers any of them, at
placement and after global routing. The repair no longer warns of tie cells
with too many loads at any stage.

.. code-block:: text

   ch-4, check-spares on 3_place.def
   PASS  spare share (at least 3%)  4300 gates and 865 flops in 430 groups, 5165 of 99486 instances without fill and decap, 5.19%
   PASS  spare groups complete  430 groups with every function and two flops
   PASS  spare reach (every site within 80 um)  1973876 sites in 711 rows, farthest 76.0 um at (1404.7, 1411.8)
   PASS  spare flops on clocks and chains  860 on clk, 5 on ring_clk

The moved columns leave 430 groups, against 455 in signoff-5.
``make check-floorplan`` passes on ch-4, with the columns at x 60.48 and
1455.36 um and the context channels at 200 um.

Not checked
-----------

No run went past global routing, so detailed routing, hold after the tree,
IR drop with the moved macros and sign-off were not run on this floorplan.
The remaining 226 tracks, at the corners of the lower context macros, were not
worked on. Ch-0 was not repeated on the new RTL, and the base of c5d4e0f
stands in for it. The C3 margin is a placed figure, not a sign-off one.
