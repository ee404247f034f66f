Respin ECO
==========

Run respin-2 applies the respin's changes A and B to the routed base of commit
c26c08a as a metal-only ECO. ``make respin`` runs ``eco/respin.tcl`` in the
place-and-route program on the base's ``6_final.odb`` with its extraction, and
then the open flow's final report and GDS merge on the result. The patched RTL
is synthesized beside it for the equivalence check. The ECO took 12 s, 7 s of
them in routing, on 8 threads. The final report and the GDS merge took 30 s
more, and the synthesis of the patched RTL 11 s.

How the script finds its cells
------------------------------

Nets and registers are found by the names that synthesis keeps: the hook nets
of the base RTL (``status_resend``, ``response_held``, ``result_srr``,
``found_read``, ``status_write``, ``status_read``) and the output nets of
registers. A register's pins are reached through the net it drives. Spares are
found by their wiring, never by name. A spare gate is a NAND2, NOR2, AOI21,
OAI21, MUX2, XOR2, INV or BUF whose inputs are all tied, directly or through
repair buffers, and whose output drives nothing. A spare flop is an
``sg13g2_sdfrbpq_1`` with D tied low and RESET_B tied high, clocked from
``clk``, whose Q feeds only the scan chain.

Spares are taken in the order of the logic, from the loads back to the sources
for change A, and from the sources forward for the set term of change B. Of
the free spares of a master, the script takes the one with the least weighted
distance to the nearest placed pin of every net it joins. A net with less than
2 ns of setup slack in the base counts up to five times, so the C3 decision's
term gets the nearest spares. A spare's inputs are moved off their tie nets,
and a spare flop keeps its clock, scan enable, scan input and its Q connection
to the chain. Where a net already has the 8 loads that the kit allows, a spare
buffer takes over the existing load nearest to the new one, and the new load
joins the buffer. Every net that gained or lost a pin, the tie nets included,
loses its wires and is routed again incrementally. The script stops if routing
changes the number of cells.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Function
     - Spares
     - Place (um)
   * - A, port 0
     - AOI21 of the C3 stage's iu_status bit (``c3[48]``), ``response_held`` and ``status_resend``, then INV onto the term's loads
     - ``spare_57_gate_4``, ``spare_57_gate_8``
     - 538.1, 756.0
   * - A, port 1
     - as port 0
     - ``spare_269_gate_4``, ``spare_259_gate_8``
     - 2,244.0, 756.0 and 2,158.6, 756.0
   * - B, port 0, set term
     - NAND2 of SRR and hit, NAND2 of READ and class bit 1, NOR2 of class bits 2 and 0, NOR2, NAND2
     - ``spare_121_gate_1``, ``spare_104_gate_1``, ``spare_104_gate_3``, ``spare_121_gate_3``, ``spare_104_gate_0``
     - 1,027.7, 763.6 and 934.6, 763.6
   * - B, port 0, sticky bit
     - NAND2 clear, NAND2 hold, NAND2 next state, flop, and a BUF that gives the reset net room
     - ``spare_172_gate_0``, ``spare_172_gate_1``, ``spare_155_gate_0``, ``spare_172_flop_0``, ``spare_172_gate_9``
     - 1,329.6, 759.8 and 1,224.5, 759.8
   * - B, port 1, set term
     - as port 0
     - ``spare_286_gate_0``, ``spare_270_gate_0``, ``spare_269_gate_2``, ``spare_270_gate_2``, ``spare_269_gate_0``
     - 2,320.3, 759.8 and 2,254.1, 858.1
   * - B, port 1, sticky bit
     - NAND2 clear, NAND2 hold, NAND2 next state, flop
     - ``spare_173_gate_1``, ``spare_173_gate_0``, ``spare_189_gate_1``, ``spare_172_flop_1``
     - 1,323.8, 869.4 and 1,430.4, 763.6
   * - B, read path
     - AOI21, NAND2, NAND2 onto D of ``access_read_data[7]``, and a BUF that gives ``status_read[0]`` room
     - ``spare_173_gate_4``, ``spare_174_gate_0``, ``spare_174_gate_1``, ``spare_173_gate_9``
     - 1,334.9, 854.3 and 1,326.2, 963.9

The respin uses 25 gates and 2 flops from 12 of the 430 groups (57, 104, 121,
155, 172, 173, 174, 189, 259, 269, 270 and 286). Change A takes 4 gates.

.. list-table::
   :header-rows: 1

   * - Kind
     - Free in the base
     - Used
     - Left
   * - NAND2
     - 860
     - 14
     - 846
   * - NOR2
     - 860
     - 4
     - 856
   * - AOI21
     - 430
     - 3
     - 427
   * - INV
     - 430
     - 2
     - 428
   * - BUF
     - 430
     - 2
     - 428
   * - OAI21, MUX2, XOR2
     - 430 each
     - 0
     - 430 each
   * - ``clk`` scan flop
     - 859
     - 2
     - 857

The base places 860 ``clk`` spare flops. Its routed repair resized one of
them (``spare_364_flop_0``) to ``sg13g2_sdfrbpq_2`` on its scan path, so the
script does not count it. The five ``ring_clk`` spare flops are left out, as
both changes are in the ``clk`` domain.

Nets rerouted
-------------

The script made 25 nets and rerouted 71: the 25 new ones, the 21 base nets
that the new gates read, the base D net of ``access_read_data[7]``, the two
``clk``-domain reset nets of the flops, the 18 tie nets that lost a pin, the
two spare flops' scan nets and the two full nets that lost a load to a
buffer. Against the base DEF, 73 nets have other wiring. The router moved
two that the script did not touch (``net5788`` and
``u_port1.u_context.newest[13]``) to make room.

Timing
------

Slack is at the slow corner for setup and the fast corner for hold, on the
script's own extraction, under the flow's constraints.

.. list-table::
   :header-rows: 1

   * - Path
     - Base setup (ns)
     - Respin setup (ns)
     - Respin hold (ns)
   * - C3 status term of port 0 (change A)
     - 2.462
     - 2.127
     - 0.640
   * - C3 status term of port 1 (change A)
     - 1.525
     - 1.287
     - 0.604
   * - Set term into the sticky bit, port 0
     - (new)
     - 4.420
     - 0.406
   * - Set term into the sticky bit, port 1
     - (new)
     - 4.143
     - 0.422
   * - Read path into ``access_read_data[7]``
     - (new)
     - 3.341
     - 0.381
   * - Whole block
     - 0.91
     - 0.89
     - 0.06 (0.06 in the base)

Both C3 terms keep more than the 0.6 ns that the plan holds for the respin.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make compare-gds``, base against respin
     - pass: the 10 layers below Metal1 in the files are equal, and so are the 545,835 placed cells
   * - Sign-off ``frozen``
     - pass: no cell added, removed, resized or moved, and placement, base layers, clock tree, pins, pin order and outline as in the base
   * - Sign-off ``equiv``, respin netlist against the patched RTL's synthesis
     - pass, 6 of 6 items
   * - Sign-off ``slack``, ``electrical``, ``antenna``, ``routing``
     - pass (39, 19, 1 and 6 items)
   * - ``make scan-shift`` on the respin netlist
     - pass, 8 chains, 19,101 flops
   * - ``make reset-x`` on the patched RTL and the respin netlist
     - pass
   * - ``make check-layout`` on the respin DEF
     - pass
   * - Sign-off ``drc``, the kit's main rules
     - pass, 3 of 3 items (19 minutes)
   * - Sign-off ``lvs``
     - pass, 11 of 11 items (16 minutes)

The comparison also lists the metal that changed, for the record.

.. list-table::
   :header-rows: 1

   * - Layer
     - Removed (um2)
     - Added (um2)
   * - Metal2
     - 50.51
     - 111.88
   * - Via1
     - 0.49
     - 1.36
   * - Via2
     - 2.83
     - 5.90
   * - Metal3
     - 208.78
     - 410.43
   * - Via3
     - 1.19
     - 3.14
   * - Metal4
     - 49.23
     - 310.58
   * - Via4
     - 0.14
     - 1.99
   * - Metal5
     - 36.62
     - 359.47

Metal1, TopMetal1 and TopMetal2 are unchanged. ``make compare-gds-test`` was
run on the base GDS. The comparison failed on its copy with one
``sg13g2_a21o_1`` moved by a site (Activ, GatPoly, Cont and pSD differ, and the
cell is named as moved), and on its copy with that cell swapped for
``sg13g2_a21o_2`` (Activ, GatPoly and Cont differ, and the cell is named as
resized).

.. code-block:: text

   MOVED sg13g2_a21o_1 at (983.040, 873.180) m90 to sg13g2_a21o_1 at (983.520, 873.180) m90
   RESIZED sg13g2_a21o_1 at (983.040, 873.180) m90 is now sg13g2_a21o_2

What failed first
-----------------

The first version of change A rewired the loads of a kept net that decoded
RSP_SENT alone. On the base of commit c5d4e0f the equivalence check found 176
registers of the C3 stage (``newest`` of both ports) whose next state differed
from the patched RTL. Synthesis had given that net the loads of another term
that also needs RSP_SENT, so widening it changed more than the status case.
The hook now holds the SRR kind as well (``status_resend``), and change A
reads the C3 stage's iu_status bit for the held case. Change B passed the
same check on that base unchanged.

The first run on the base of commit c26c08a passed ``equiv``, ``frozen`` and
``slack``, but ``electrical`` failed on fanout at every corner in both modes.

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst _065967_/Y 9 (at most 8), load_slew15894/X 9 (at most 8)

The driver of ``status_read[0]`` and a leaf of the ``clk``-domain reset tree
each had 8 loads in the base, and the read path's AOI21 and a sticky flop made
the ninth. The script now gives a full net a spare buffer, as described above,
and all four checks pass.

What was not checked
--------------------

``make signoff-respin`` was not run from a clean clone. Its parts were run one
by one on the base of commit c26c08a: ``make respin respin-synth``, the
sign-off checks in the table, ``scan-shift``, ``reset-x``, ``check-layout``
and ``compare-gds``. The other sign-off checks of the respin (the bench and
its coverage and mutants on the patched RTL, gate-level simulation, ``rtl``,
``structure``, ``crossings``, ``placement``, ``grid``, ``power``, ``ir``,
``clocks``, ``sdc``, ``corners`` and the rest) were not run on it. The run of
``frozen``, ``equiv``, ``electrical``, ``slack`` and ``antenna`` was stopped
before it wrote its figures, so the frozen check's counts (no cell added,
removed, resized or moved, 69 nets rerouted) are those of the first run on
this base, before the two buffers were added.

As on the base, the kit's extra DRC rules and its density rules were not run,
and the SRAMs are black boxes to DRC and LVS.

The comparison of the GDS files takes polygons only, so text labels on the
layers below Metal1 are not compared. The flow's GDS names no instance, so a
cell is known by its master, place and orientation.

The iu_status bit of the C3 stage register (``c3[48]``) follows from the
field order of the stage's packed structure. A field added after it in the RTL
moves the bit, and only the equivalence check would show that.

Two runs of ``make respin`` on the same base write the same DEF. Their GDS
files differ in bytes, as the stream holds the time it was written.

Respin on the base of release 1.1
---------------------------------

Run signoff-respin-2 is ``make signoff-respin SIGNOFF_ARGS=--record`` at commit 29fd8ef, on the recovered
base of signoff-9. The ECO script is unchanged and found its nets and spares by query on the new netlist.
Synthesis, the planned trees and the timed placement had moved most cells, so its choices differ from
release 1.0's.

.. code-block:: text

   ECO: C3 status term of port 0, 1.289 ns of setup slack after the change
   ECO: C3 status term of port 1, 1.552 ns of setup slack after the change
   ECO: tree_0_0_936_net is full, so spare_172_gate_9/A moves behind a buffer
   ECO: 29 spares rewired, 74 nets rerouted, 7 s in all, 4 s to route

A spare flop of change B takes its reset from a leaf of the planned reset tree, which already held eight
pins, so the ECO put a spare buffer in front of it. Every check of the respin's sign-off passed but
rebuilt, whose committed views were still release 1.0's; they were renewed in the next commit. The frozen
check counted no cell added, removed, resized or moved and 75 nets rerouted. The comparison of the two
GDS files found the 10 layers below Metal1 and all 558,089 placed cells equal.

.. list-table::
   :header-rows: 1

   * - Spare
     - Used
     - Left
   * - NAND2
     - 14
     - 846
   * - NOR2
     - 4
     - 856
   * - AOI21
     - 3
     - 427
   * - INV
     - 2
     - 428
   * - BUF
     - 4
     - 426
   * - OAI21, MUX2, XOR2
     - 0
     - 430 each
   * - ``clk`` flops
     - 2
     - 857, and one that repair upsized
   * - ``ring_clk`` flops
     - 0
     - 4

Respin on the base of release 1.2
---------------------------------

Run signoff-respin-3 is ``make signoff-respin SIGNOFF_ARGS=--record`` on the rebuilt base of signoff-10,
with the respin's patch applied on top of the fixed RTL. The script now finds the C3 status field by a
query (``make respin-query-test``) in place of its bit index. On both ports the status term's gate reads
``c3[48]``, as before.

.. code-block:: text

   ECO: u_port0.u_context.status_resend reads u_port0.u_context.c3[48] on pin B of sg13g2_and2_1 _104734_
   ECO: u_port1.u_context.status_resend reads u_port1.u_context.c3[48] on pin B_N of sg13g2_nor2b_1 _109166_
   ECO: C3 status term of port 0, 1.392 ns of setup slack after the change
   ECO: C3 status term of port 1, 1.361 ns of setup slack after the change
   ECO: 28 spares rewired, 73 nets rerouted, 9 s in all, 6 s to route

Three nets were full, so a spare buffer took part of their loads: a leaf of the planned reset tree, and
both ports' ``status_read`` nets. The respin's sign-off passed with ``--record``, the frozen check counted
no change of placement, base layers, clock tree, pins, pin order or outline, and the comparison below
Metal1 found the 10 layers, all 555,722 placed cells and all 56 labels equal. Spares used: 14 NAND2,
4 NOR2, 3 AOI21, 2 INV, 3 BUF and 2 ``clk`` flops, which leaves 846, 856, 427, 428, 427 and 857. The
C3 decision keeps 1.024 ns of setup slack at sign-off (``make path-groups`` on the respin).

Respin on the bases of release 1.5
----------------------------------

The same patch and ECO script ran on the new routed base of each grade (``make respin``, runs layout15-3
and layout15-4). The locked limits now hold every net to 1.0 ns of slew, and the first ECO of layout15-3
left the set term of port 1's outside bit, a spare nand2 across 800 um to the register file, at 1.675 ns
(117.5 MHz) and 1.228 ns (125 MHz) at sign-off's slow corner. The script now cuts each new net that runs
over 350 um with spare buffers, and gives a spare input over 150 um from the driver of an existing net a
chain of spare buffers that starts beside the driver, since the 125 MHz grade's kept ``found_read`` net of
port 1 reached 1.76 ns with a spare 334 um from its nor2. It stops when a touched net has over 0.88 ns of
slew at its own extraction; with the buffers turned off it stopped on ``spare_302_gate_1/Y`` at 1.489 ns.

.. code-block:: text

   ECO: C3 status term of port 0, 1.220 ns of setup slack after the change      (117.5 MHz)
   ECO: C3 status term of port 1, 1.461 ns of setup slack after the change
   ECO: 49 spares rewired, 116 nets rerouted, 11 s in all, 7 s to route
   ECO: C3 status term of port 0, 1.418 ns of setup slack after the change      (125 MHz)
   ECO: C3 status term of port 1, 1.895 ns of setup slack after the change
   ECO: 38 spares rewired, 94 nets rerouted, 11 s in all, 7 s to route

Spares used in the 117.5 MHz grade: 14 NAND2, 4 NOR2, 3 AOI21, 2 INV, 24 BUF and 2 ``clk`` flops, which
leaves 846, 856, 427, 428, 406 and 858; the 125 MHz grade uses 13 BUF and the same others. Both respins
passed the partial sign-offs rec117rb and rec125rb, electrical included.
