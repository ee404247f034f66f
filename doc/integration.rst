Shorelark-ERE integration notes
===============================

Shorelark-ERE is a hard block of 2,789.76 x 1,753.92 um in IHP SG13G2. It sits
between the two 4GFC port blocks and the register ring of the chip, runs on
``clk`` at 117.5 MHz and ``ring_clk`` at 25 MHz, and uses Metal1 to Metal5 for
signals and TopMetal1 for its supply pins. TopMetal2 is left to the chip. These
notes tell you what the chip must provide and what it can take from the block.
What the block does at its ports and registers is specified in the interface
document (Shorelark-ERE interface), and its structure in the design plan
(Shorelark-ERE design plan).

Views
-----

``make views`` builds the views of every revision whose routed layout exists:
the base, and the respin once it has been built. Each revision gets a folder of
its own under ``build/views/``, and ``make views-update`` copies the views that
integration takes into ``views/base/`` and ``views/respin/``. The sign-off holds
the committed copies to a fresh build, Liberty figures within 1% or 0.5 ps.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
     - Made by
   * - Layout, merged with the SRAM layouts
     - ``shorelark_ere.gds``
     - no
     - the flow's final stage, copied
   * - Abstract
     - ``shorelark_ere.lef``
     - yes
     - the place-and-route program's abstract writer
   * - Timing models, one a corner
     - ``shorelark_ere_slow_1p08V_125C.lib``, ``shorelark_ere_typ_1p20V_25C.lib``,
       ``shorelark_ere_fast_1p32V_m40C.lib``
     - yes
     - the place-and-route program, one session a corner
   * - Netlist for simulation and timing
     - ``shorelark_ere.v``
     - no
     - the place-and-route program, without fill cells
   * - Netlist for LVS
     - ``shorelark_ere_physical.v``
     - no
     - the place-and-route program, every cell and the supply connections
   * - Parasitics, one a corner
     - ``shorelark_ere_<corner>.spef``
     - no
     - OpenROAD's extractor with the platform's rules
   * - Constraints, one a mode
     - ``shorelark_ere_func.sdc``, ``shorelark_ere_shift.sdc``
     - yes
     - the project's constraints, read on the routed layout and written back as
       plain SDC

The fill cells are the only cells left out of the simulation and timing
netlist, because they touch no signal net. Tie cells stay, because they drive
logic, and so do the antenna diodes (52 in the 117.5 MHz grade and 101 in the
125 MHz grade), because each one loads its net and the parasitics name it. The kit's Verilog models cover both. Use the physical
netlist, which holds every placed cell and the supply connections, for LVS of
the chip.

The parasitics come from one extraction with the platform's rules, which are
typical. The slow corner scales every capacitance by 1.12 and the fast corner
by 0.88, as the sign-off does, through the ``C_UNIT`` line of each file. The
place-and-route program's own extractor read about 5% more capacitance (the
median over all nets), so it is not used for these views.

Each constraints file stands alone. It names no file of the sign-off
installation, and every port budget is written with ``-reference_pin`` on the
register nearest the mean clock arrival at all three corners, which is what the
project's constraints compute on the routed layout. Read it with the block's
netlist, since it names that register and the registers that carry the C3
margin.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads one corner alone, from the
functional constraints with their ``set_driving_cell`` lines taken out. With
several corners in one session the fast model would take the slow corner's
clock-to-output, and a driver on the clock port would be counted into every
arc. The models hold the functional mode (``scan_mode`` and ``scan_en`` at 0),
so the scan inputs carry no arcs. Time the shift mode flat, with the netlist,
the parasitics and ``shorelark_ere_shift.sdc``, which leaves ``scan_en`` free,
so that its paths are timed as well as the chains.

The setup and hold values of the inputs contain the block's own 5% derate,
because a chip-level timer does not derate a check arc. The clock-to-output
arcs are not derated, because your own derate applies to them as cell delays.
Each output has an early and a late clock-to-output arc, the early one in the
group with an ``sdf_cond``. The clock pins carry the tree's minimum and maximum
insertion delay at the slow corner for a sharp rising clock edge: 1.38 and
1.72 ns in the 117.5 MHz grade, 1.31 and 1.70 ns in the 125 MHz grade (the
views of release 1.8).
Build the chip's ``clk`` tree so that the block's registers and the port block's
registers meet, with these latencies counted.

The models time the inputs of a gate one by one, as the sign-off's timer does,
also where one signal reaches a gate through two of its inputs. The
place-and-route program would otherwise take such inputs as switching together,
which makes the early edge at the gate's output up to 30 ps sooner. At port 0,
``p0_dma_rx_ready`` reaches the register of ``dma_rx_eof`` through two inputs
of one AND-OR-invert gate, and the model then asked 34.5 ps more hold at the
slow corner than the signed-off block needs. The second input changes at the
earliest about 0.7 ns after the first, so the two never switch together there, and
the larger hold would only have cost hold buffers in the chip.

``make views`` holds every model to the block's own timing at its ports. For
each input that has a budget it compares the setup and hold margin for a rising
and a falling input, and for each output the early and late arrival, between
OpenSTA on the netlist with the corner's parasitics and OpenSTA on a top that
holds only the model. A figure must agree within 10 ps or 2%, whichever is
larger. The reset inputs have no budget and are not compared. The read-back
accepts an input without an input delay only if the mode's constraints bound it
with ``set_max_delay -ignore_clock_latency``, as they bound both resets.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures compared
     - Largest difference
     - Hold of ``p0_dma_rx_ready`` (rise), block and model
     - Result
   * - slow_1p08V_125C
     - 3,088
     - +4.3 ps, late arrival of ``p0_dma_rx_rx_id[14]`` (fall)
     - 0.8329 and 0.8330 ns
     - pass
   * - typ_1p20V_25C
     - 3,088
     - +2.1 ps, late arrival of ``p0_dma_rx_data[51]`` (fall)
     - 0.5624 and 0.5627 ns
     - pass
   * - fast_1p32V_m40C
     - 3,088
     - -1.5 ps, early arrival of ``ring_out_data[1]`` (rise)
     - 0.3856 and 0.3860 ns
     - pass

These figures come from the views of run signoff-5. Every hold figure now
agrees within 1.1 ps. With the gate's inputs taken as switching together, the
model's hold of ``p0_dma_rx_ready`` had been 0.8674, 0.5833 and 0.4008 ns.
``make views-test`` shows the check failing on copies of the slow model with one
setup value raised by 50 ps, one clock-to-output value raised by 80 ps and one
hold value lowered by 30 ps. Note that a hold error below 2% of the hold value
(16 ps at ``p0_dma_rx_ready`` at the slow corner) passes the check.

Pin order
---------

Every stream and refetch pin is on the south edge in Metal2, in the port
block's order, and every ring, reset, ring clock and scan pin is on the west
edge in Metal3. The table below was written by ``scripts/integration_tables.py``
from the routed DEF of run signoff-5. Positions are the pin centres along the
edge, measured from the block's lower left corner. South pins are 0.2 um wide
on a 3.36 um pitch, and port 1's groups repeat port 0's 1,394.88 um further
east. Within a group the pins run in the order of the interface document
(control signals and extra fields first, then ``data`` from bit 0), and each
bus starts at bit 0.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
     - From (um)
     - To (um)
   * - ``p0_link_rx``
     - south
     - Metal2
     - 72
     - 75.84
     - 314.40
   * - ``p0_dma_rx``
     - south
     - Metal2
     - 94
     - 317.76
     - 630.24
   * - ``p0_refetch``
     - south
     - Metal2
     - 56
     - 633.60
     - 818.40
   * - ``p0_dma_tx``
     - south
     - Metal2
     - 77
     - 821.76
     - 1077.12
   * - ``p0_link_tx``
     - south
     - Metal2
     - 72
     - 1080.48
     - 1319.04
   * - ``clk``
     - south
     - Metal2
     - 1
     - 1394.88
     - 1394.88
   * - ``p1_link_rx``
     - south
     - Metal2
     - 72
     - 1470.72
     - 1709.28
   * - ``p1_dma_rx``
     - south
     - Metal2
     - 94
     - 1712.64
     - 2025.12
   * - ``p1_refetch``
     - south
     - Metal2
     - 56
     - 2028.48
     - 2213.28
   * - ``p1_dma_tx``
     - south
     - Metal2
     - 77
     - 2216.64
     - 2472.00
   * - ``p1_link_tx``
     - south
     - Metal2
     - 72
     - 2475.36
     - 2713.92
   * - ``rst_n``
     - west
     - Metal3
     - 1
     - 21.00
     - 21.00
   * - ``ring_rst_n``
     - west
     - Metal3
     - 1
     - 25.20
     - 25.20
   * - ``ring_clk``
     - west
     - Metal3
     - 1
     - 29.40
     - 29.40
   * - ``ring_in_valid``
     - west
     - Metal3
     - 1
     - 33.60
     - 33.60
   * - ``ring_in_data``
     - west
     - Metal3
     - 8
     - 37.80
     - 67.20
   * - ``ring_out_valid``
     - west
     - Metal3
     - 1
     - 71.40
     - 71.40
   * - ``ring_out_data``
     - west
     - Metal3
     - 8
     - 75.60
     - 105.00
   * - ``scan_mode``
     - west
     - Metal3
     - 1
     - 109.20
     - 109.20
   * - ``scan_en``
     - west
     - Metal3
     - 1
     - 113.40
     - 113.40
   * - ``scan_in``
     - west
     - Metal3
     - 8
     - 117.60
     - 147.00
   * - ``scan_out``
     - west
     - Metal3
     - 8
     - 151.20
     - 180.60

West pins are 4.2 um apart. Run the script on a newer DEF to check the table:
``python3 scripts/integration_tables.py build/flow/results/6_final.def``.

Supply hookup
-------------

The block has two supply pins, ``VDD`` and ``VSS``, both on TopMetal1 and both
declared in the abstract. Each is a set of 37 vertical straps, 4.0 um wide,
running from y = 10.7 um to y = 1,743.2 um. A VSS strap starts at x = 28.08 um
and a VDD strap at x = 42.08 um, and the pair repeats every 75.6 um.

Your TopMetal2 straps run horizontally across the block and join the TopMetal1
pins by TopVia2 wherever they cross a pin of their own net. The block draws
nothing on TopMetal2, and its abstract has no obstruction on TopMetal1 or
TopMetal2, so every crossing can take vias. It blocks Metal1 to Metal5 over the
whole outline, so route no chip signal across the block. ``make views`` places
the abstract in a test top in OpenROAD, crosses it with TopMetal2 straps at a
75.6 um pitch and checks that the grid tool joins them. On the base of run
signoff-5 it placed 851 vias on each net, every TopMetal1 strap crossed by 23
straps.

The specification allows 3% of static drop on each rail, shared between the
block and the chip, because the two drops add. The sign-off measured 0.044% on
VDD and 0.036% on VSS in run signoff-5, with each TopMetal1 pin fed along its
whole length, which is what TopMetal2 straps at a pitch of about 75.6 um come
close to. Keep your straps at that pitch or closer over the block. The drop at a
wider pitch has not been analysed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period in func
     - Period in shift
     - Notes
   * - ``clk``
     - 8.51 ns
     - 40 ns
     - Main clock, on the south edge between the two ports. Every stream and the
       register file run on it.
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - Register ring clock, asynchronous to ``clk``, on the west edge.
   * - ``rst_n``
     - \-
     - \-
     - Reset of the ``clk`` domain, active low.
   * - ``ring_rst_n``
     - \-
     - \-
     - Reset of the ``ring_clk`` domain, active low.

The constraints drive both clock ports from an ``sg13g2_buf_8`` and allow
0.25 ns of setup and 0.05 ns of hold uncertainty. Each reset asserts
asynchronously and is released through a two-flop synchronizer of its own
domain, so the release may come at any time relative to the clock and takes
effect within three cycles. A reset of one domain leaves the other running.
After ``rst_n`` is released the block writes an idle context to all 256 indexes
of each port and keeps every ``ready`` output low until that is done
(``INIT_DONE`` in ``GLOBAL_STATUS``), so do not expect a transfer in the first
256 cycles. The resets have no budget in the constraints: each is bounded by
one period of its own clock, from the port to the synchronizer.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 8.51 ns, ``ring_clk`` 40 ns
   * - shift
     - 1
     - free, timed
     - both 40 ns

In shift mode ``scan_mode`` bypasses the reset synchronizers so that the tester
owns both resets. ``scan_en`` is not held there: the shift constraints time it
from its port to every scan flop's enable and every clock gate's test pin of
both clocks, for setup and hold, with the 10 ns budget below, because a scan
test switches it between shift and capture under the 40 ns clocks. Its input
delays are given from ``clk`` and from ``ring_clk``, so the 115 enables of
chain 7 are timed within ``ring_clk`` and the 19,245 of the ``clk`` domain
within ``clk``. ``make scan-enable`` checks that each of the 19,360 pins has
both checks.

.. list-table::
   :header-rows: 1

   * - Worst ``scan_en`` slack
     - 117.5 MHz
     - 125 MHz
   * - Setup at the slow corner, ``clk`` and ``ring_clk`` endpoints
     - 20.995 and 26.236 ns
     - 19.409 and 26.714 ns
   * - Hold at the fast corner, ``clk`` and ``ring_clk`` endpoints
     - 0.869 and 0.409 ns
     - 1.085 and 0.237 ns

The figures come from runs rec17-base and rec17-base-125. In the functional
mode ``scan_en`` takes its budget from ``clk`` alone. Hold both pins at 0 in
the field.

Scan chains
-----------

Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` through mux-D scan flops
(``sg13g2_sdfrbpq_1``), shifts on the rising edge and takes ``scan_en`` as its
enable. The lengths below were counted from the routed DEFs of release 1.8,
alike in both grades, by ``scripts/integration_tables.py``, which follows each
chain through the buffers and inverters that repair added. The scan shift
simulation of each release run shifts a pattern through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Scan flops each
   * - 0 to 6
     - ``clk``
     - 2,723 (chains 0, 1, 2, 4 and 5) or 2,724
   * - 7
     - ``ring_clk``
     - 116

No chain mixes clocks, and no chain ends on a synchronizer's first stage. The
19,179 flops include the spare flops.

Port budgets
------------

Every port is registered at the pin, apart from the ``ready`` inputs of the
outgoing streams. ``link_tx_ready`` passes one multiplexer level to its output
registers. ``refetch_ready`` loads the next waiting request into the refetch
channel's registers and frees its command's place, through a fanout tree to
those registers. ``dma_rx_ready`` also feeds the receive
buffer's flow control, through the word and frame-end counts into the
``link_rx_ready`` register. Their setup slack at the slow corner, after the budgets below:

.. list-table::
   :header-rows: 1

   * - Ready input
     - 117.5 MHz
     - 125 MHz
   * - ``pN_dma_rx_ready``
     - +0.622 ns
     - +0.331 ns
   * - ``pN_link_tx_ready``
     - +1.514 ns
     - +1.102 ns
   * - ``pN_refetch_ready``
     - +0.853 ns
     - +0.765 ns

The figures are the worst of both ports on the base of each grade (runs
rec18-base and rec18-base-125, ``make path-groups``). The load of the next
request is why the slack of ``refetch_ready`` is smaller than at release 1.5,
where it only cleared ``refetch_valid``. The worst setup path of both grades
is inside the block, from port 0's rewind command queue head into the
window's query.

The budgets below are the time outside the block, counted from the mean clock
arrival at the block's registers, with a hold budget of 0 at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Func budget
     - Driver
     - Load on outputs
   * - ``pN_link_rx_*``, ``pN_link_tx_*``
     - 3.4 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``pN_dma_rx_*``, ``pN_dma_tx_*``, ``pN_refetch_*``
     - 4.3 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``ring_in_*``, ``ring_out_*``
     - 18 ns of the 40 ns ring period
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``scan_*``
     - 4.3 ns in func, 10 ns in shift
     - ``sg13g2_buf_4``
     - 10 fF

The block assumes that the link layer abuts its south edge, so a link signal
crosses no more than its own wire, and that the buffer DMA sits across the port
block, within 4.3 ns of its registers. It also assumes the port block's part of
the stream rules in the interface document: ``valid`` never depends on
``ready``, ``empty`` is 0 or 4 on ``dma_tx`` (only bit 2 is read), the DMA
answers every refetch request that it takes with exactly one marked frame, and
it sends an exchange's FCP_RSP again only as the answer to a refetch. If
your port block needs a larger budget, time it flat with the netlist, the
parasitics and the constraints of the block, and tell the block owner.

Take a refetch request at any point that suits the DMA, for example at the end
of the frame that it is sending on ``dma_tx``. Requests are presented one at a
time, and nothing else in the block waits for ``refetch_ready``. The exchange
of a waiting request moved when its SRR was accepted, so its frames are
discarded until the marked answer arrives, and the slot's time-out frees the
slot but never drops the request (interface, Refetch).

Ring crossing
-------------

The block is one node of the chip's register ring, with node number
``RING_NODE`` (5 unless the top sets it). Connect ``ring_in_*`` to the previous
node's output and ``ring_out_*`` to the next node's input, all on
``ring_clk``. A packet for another node leaves two ``ring_clk`` cycles after it
arrives. The crossing from ``ring_clk`` to ``clk`` is inside the block, between
the ring node and the register file, through a request and acknowledge
handshake with two-flop synchronizers. The chip needs no crossing of its own for
the ring, but ``ring_clk`` must stay asynchronous to ``clk`` in the chip's
constraints (each direction bounded by one ``clk`` period, with no hold check),
as the block's constraints have it.

Spare cells
-----------

The block carries 430 spare groups for metal-only changes, 5.15% of its
instances without fill and decap (run signoff-9). Each group has ten gates with
their inputs tied (two NAND2, two NOR2, one each of AOI21, OAI21, MUX2, XOR2, INV
and BUF, all of drive 1) and two scan flops hung on the nearest ``clk`` leaf and
stitched into the chains. The groups beside the ring node hold a third flop, on
``ring_clk``. Each group's inputs are held by three tie-low cells of at most
eight loads and one tie-high cell for the flops' resets, so no buffer stands
between a tie cell and a spare input. The groups stand on a grid laid after
global placement, so every standard-cell site is within 80 um of a group (the
farthest was 78.8 um), and each context channel holds eight extra groups. Their
instances are named ``spare_<group>_gate_<n>`` and ``spare_<group>_flop_<n>``.

In the 117.5 MHz grade of release 1.8 the respin takes 35 gates and 2 ``clk``
flops (``runs/respin_eco.rst`` describes the script). 12 of the gates are
buffers that cut the change's long wires or carry loads of full nets, so that
no spare drives more than about 350 um and no small cell of the base takes a
long new wire.

.. list-table::
   :header-rows: 1

   * - Kind
     - In the base
     - Used by the respin
     - Left after the respin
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
     - 12
     - 418
   * - OAI21, MUX2, XOR2
     - 430 each
     - 0
     - 430 each
   * - ``clk`` flops
     - 860
     - 2
     - 858
   * - ``ring_clk`` flops
     - 4
     - 0
     - 4

Speed grades
------------

The block is delivered in two speed grades, built by one flow from the same
RTL: ``make ... GRADE=117.5`` (the default, the main grade) and
``make ... GRADE=125``. A chip takes one of them, in the same place: the
outline, pins, pin order, supply pins, macros and modes are the same, and so
are the register map and every latency in ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - What
     - 117.5 MHz grade
     - 125 MHz grade
   * - ``clk`` in func
     - 8.51 ns
     - 8.0 ns
   * - ``ring_clk``, scan shift
     - 40 ns
     - 40 ns
   * - Uncertainty and derate that the block was signed off with
     - 0.25 ns setup, 0.05 ns hold, 5% on cells and nets
     - the same
   * - Port budgets outside the block
     - link 3.4 ns, DMA and refetch 4.3 ns, ring 18 ns, from the mean clock
       arrival
     - the same nanoseconds, so the port block's own share of each port path
       is 0.51 ns shorter
   * - Views
     - ``views/base/``, ``views/respin/``
     - ``views_125/base/``, ``views_125/respin/``
   * - Build folders
     - ``build/flow``, ``build/respin``, ``build/views``
     - ``build/flow_125``, ``build/respin_125``, ``build/views_125``
   * - ``clk`` insertion delay, slow corner, sharp rising edge (min, max)
     - 1.38, 1.72 ns
     - 1.31, 1.70 ns
   * - Power on ``test=workload``, typical corner
     - 101.3 mW
     - 105.9 mW
   * - Spare groups
     - 430, 5.11% of instances
     - 430, 5.07% of instances

Release 1.8 lays out both grades again from its fixed RTL, so every view of
both grades and both revisions is new: take them all, and keep none of an
earlier release's.

What the chip must give the 125 MHz grade:

- ``clk`` at 8.0 ns with no more than 0.25 ns of setup and 0.05 ns of hold
  uncertainty, and a tree that meets the port block's registers with the
  grade's own insertion delays.
- The port budgets of the table above at 8.0 ns. The link layer and the buffer
  DMA keep their 3.4 ns and 4.3 ns outside the block, and so have 0.51 ns less
  of their own period than at 8.51 ns.
- The supply for 105.9 mW at the typical corner on the workload run, 5% more
  than the main grade.
- Firmware that sets slot time-outs in microseconds scales ``PRESCALE`` or
  ``TIMEOUT`` by 8.51 / 8.0, since each tick is counted in ``clk`` cycles.

What differs between the grades besides the period is the layout: synthesis
and repair at 8.0 ns give other cells, so the timing views, netlist, parasitics
and GDS are the grade's own and must not be mixed with the other grade's. The
spare groups are seeded on the same grid in both grades, with the same 430
names and functions, but legalization places them differently: the first gate
of a group stands 6.7 um from its place in the other grade at the median and
53.8 um at most, so take the spare map from the grade's own DEF. Both grades'
floorplans drop the macro placer's soft blockages across port 0's window
channel, which lets legalization keep that channel's cells where placement put
them. The respin is the same patch and the same ECO script,
applied to the grade's own routed base (40 spare gates and flops and 96 nets
in the 125 MHz grade, 37 and 91 in the main grade, release 1.8).

What the chip does
------------------

The block is finished with filler cells only. It has no metal or active fill,
and its density was not checked, because fill and density belong to the chip:
the chip's fill is drawn over the whole die, across the block's edges, and the
kit's density windows are judged over the die. Insert the chip's fill over the
block (Activ, GatPoly and Metal1 to TopMetal2) to meet the kit's density
rules, and run the kit's full DRC deck, extra rules included, on the chip. The
sign-off of a block of over 10,000 cells leaves the extra rules out, even at a
release. They were run once on the base's GDS (see the README for what
finished). The antenna diodes that the block needs are already inside it.

Respin
------

The metal-only respin is built from the base's routed database by ``make
respin``. It applies the RTL change to a copy of the sources, runs the ECO
script on the base layout to rewire spare cells and existing pins, and writes
the respin's database, netlist and GDS under ``build/respin/``. ``make
signoff-respin`` builds the base and the respin and runs the respin's sign-off
and the layout checks, and ``make compare-gds`` compares the layers below Metal1
of the two GDS files. After the respin is built, ``make views`` writes its views
beside the base's, with the same outline, pins and pin order.

Errata of releases 1.0 and 1.1
------------------------------

Release 1.2 corrects two faults of the RTL that releases 1.0 (commit 2cc975d)
and 1.1 (commit 37081f8) share, in both revisions. A chip that takes either
earlier release has them.

.. list-table::
   :header-rows: 1

   * - Erratum
     - What the host or the drive sees, and when
     - Workaround
   * - A recovery slot freed by a second end
     - A recovery whose FCP_XFER_RDY has left, or whose window rewind found
       nothing to resend, waits for its end to be looked up in the context.
       If the slot's timer runs out in those cycles, a second end of the same
       recovery is queued. The first end frees the slot, and when a new SRR
       of the same port takes that slot a few cycles later, the second end
       frees it again. The new recovery then runs without a slot:
       ``SLOT_BUSY`` shows the slot free, no ``SLOT_TIMEOUT`` comes when its
       timer would run out, and a later SRR can be given the same slot, so
       that a stop of one recovery can end the other and cut its
       retransmission short. If the new SRR is for the same exchange, the
       second end also ends its recovery in the context. The lookups wait
       long enough for this when an SRR pauses within its words on
       ``link_rx`` or the receive path is busy.
     - Program ``TIMEOUT`` long enough that no slot runs out before a
       transfer-ready or an empty rewind has ended, which leaves lost
       recoveries to the host's own timers.
   * - E_STAT bit 30 of a write after data past the burst end
     - A REC for a ``WRITE`` exchange whose host has sent more data than its
       last FCP_XFER_RDY asked for, or data with no FCP_XFER_RDY at all,
       answers bit 30 as 0, although the drive holds the sequence initiative.
       A host that trusts the bit waits for an FCP_XFER_RDY or an FCP_RSP
       that the drive may not send until the host acts.
     - The host can read the data transfer count of the same answer, which
       is correct: a count at or past the burst end means that no
       transfer-ready is outstanding.
