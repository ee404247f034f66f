Shorelark-ERE design plan
=========================

Shorelark-ERE is the Fibre Channel sequence-level error recovery engine of a
dual-port tape-drive interface chip. The drive is the FCP target, and each of
its two 4GFC port blocks holds a link layer and a buffer DMA. The engine sits in
both frame paths of both ports. It classifies every frame, tracks each
exchange's state, relative offset and sequence count, answers REC from the
exchange's context, carries out SRR by rewinding data, status or transfer-ready
to the requested offset, and keeps an FCP_RSP that asks for confirmation until
FCP_CONF arrives.

The block is built in IHP SG13G2 at 117.5 MHz, with eight single-port SRAM
macros and about 78,700 standard cells, and is later respun in metal only. What
you see at the ports and registers is specified in the interface document
(Shorelark-ERE interface). This document gives the structure behind it: units,
pipelines, memories, clocks, floorplan, power grid and timing budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Function
   * - Header classifier
     - ``ere_classifier``
     - one a port
     - Registers ``link_rx``, decodes the header and the REC and SRR payload,
       asks for the context decision once the last word has arrived, and
       forwards the frame to ``dma_rx`` through a delay buffer with the verdict
       on the last word.
   * - Exchange context manager
     - ``ere_context``
     - one a port
     - 256 contexts of 128 bits in two 256x64 macros, the request arbiter, the
       one-cycle accept decision, the two-entry bypass, the refetch tags and
       the initialization after reset.
   * - Retained-window manager
     - ``ere_window``
     - one a port, inside the transmit sequencer
     - The last 1,024 payload words sent, in two 512x64 macros, and the table of
       eight runs that maps an exchange's offset to a window address.
   * - Transmit sequencer
     - ``ere_tx_sequencer``, ``ere_crc32``
     - one a port
     - Delay FIFO, merge of built frames, retransmissions and live frames,
       header regeneration, CRC-32 at 64 bits a cycle, refetch requests.
   * - Port
     - ``ere_port``
     - ``u_port0``, ``u_port1``
     - The four units above for one port.
   * - Recovery controller
     - ``ere_recovery``
     - one, shared
     - ``RECOVERY_SLOTS`` slots with their timers, the slot reservation for each
       port and the rewind commands.
   * - Ring node
     - ``ere_ring_node``
     - one, ``ring_clk``
     - Byte-serial packets of the register ring and the crossing to ``clk``.
   * - Registers
     - ``ere_registers``
     - one, ``clk``
     - Control, timer settings, status and counters.
   * - Wrappers
     - ``ere_sram_512x64``, ``ere_sram_256x64``, ``ere_clock_gate``,
       ``ere_sync``, ``ere_reset_sync``
     - where used
     - Every macro, clock gate and synchronizer is instantiated through these.

The SRAM wrappers tie the BIST pins off, hold ``A_DLY`` at 1 as the macro's
datasheet asks, and hold the bit mask at all ones. The clock gate wraps
``sg13g2_slgcp_1`` and takes ``scan_en`` on its test pin.

Pipelines
---------

Receive path
~~~~~~~~~~~~

Each word from ``link_rx`` is registered at the pin. The classifier decodes the
three header words as they pass and captures the REC and SRR payload fields.
It asks for the context decision only when the last word has arrived with its
``err`` flag, so a frame that the link layer marks bad changes nothing. The
frame meanwhile fills a delay buffer deeper than the decision latency, and the
verdict joins the last word on its way to ``dma_rx``. The path keeps one word a
cycle.

Transmit path
~~~~~~~~~~~~~

Each word from ``dma_tx`` is registered at the pin and its header is parsed.
Frames wait in a delay FIFO for the merge, which picks at each frame boundary a
built frame first, then a retransmission, then the next live frame. The context
operation of a live frame is issued a few cycles before the previous frame
ends, so that its result is back when the first word leaves and context updates
follow the order of transmission. The header is then regenerated, the CRC is
computed in two stages, and the word leaves from the ``link_tx`` output
register. Live FCP_DATA payload of read exchanges is written into the window as
it is sent. Resent words are read from it.

A full-size frame is 268 words. With one word a cycle and the lookup overlapped
with the previous frame, back-to-back full-size frames take 268 cycles each,
two fewer than the 270 of the requirement.

Context pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0 request
     - The arbiter picks one request. SRR and REC lookups come first. The index
       and key are registered into both macros.
   * - C1 read
     - Both 256x64 macros read (5.15 ns at the slow corner).
   * - C2 capture
     - Each data output is registered at the macro's pins, with no logic between.
   * - C3 decide
     - The request's index is compared with the two bypass entries, the newest
       of three 128-bit contexts is selected, the 16-bit key and the 32-bit
       offset are compared, and the accept decision and the next context are
       formed.
   * - C4 write back
     - The new context is written in the first cycle that the macro is free.

The bypass holds the two newest C3 results until newer results replace them,
whether they have been written or not, and the newer entry wins when both have
the request's index. The key is compared only after the selection, so an entry
left by an exchange whose index has since been reused can never be revived. A
read may enter C1 only when every update older than the two bypass entries is
already in the macros. The classifier flags an SRR at its first payload word,
and from then until the SRR has taken C0 the port's arbiter starts no ordinary
request. The state, offset and key fields sit in the low word, so the decision's
critical bits come from one macro.

SRR budget
~~~~~~~~~~

The requirement allows 8 cycles from an SRR's last word to the rewind command.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Last word of the SRR registered at ``link_rx``.
   * - 1
     - The classifier presents the lookup.
   * - 2
     - C0, with the SRR first in the arbiter.
   * - 3
     - C1.
   * - 4
     - C2.
   * - 5
     - C3: accept decision, with the window check and the slot reservation
       prepared in earlier cycles.
   * - 6
     - The slot is allocated in ``ere_recovery``.
   * - 7
     - The rewind command is registered in the transmit sequencer.

One cycle is spare. An assertion in ``ere_port`` checks the bound on every SRR.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Use
     - Read access, slow corner
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 2 a port
     - retained window, 1,024 words
     - 6.42 ns
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 2 a port
     - contexts, low and high 64 bits at one index
     - 5.15 ns

All pins of both macros are on the bottom edge in Metal2, with the data pins
spread over the whole width and address and control near the middle. After the
derated 6.42 ns access time the 512x64 read path has about 1.5 ns left, so
every data output is captured by a register within about 100 um of its pin, and
the macro's clock must not arrive later than the capture register's. The
address hold time at the slow corner is about 0.85 ns, so the SRAM inputs get
hold repair.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Domain
   * - ``clk``
     - 8.51 ns
     - 40 ns
     - streams, contexts, window, recovery, registers
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - ring node

The two clocks are asynchronous in both modes. The only crossings are between
the ring node and the register file: a request and acknowledge handshake
through two-flop synchronizers, whose data is held stable while the request is
up. Each reset asserts asynchronously and is released through
``ere_reset_sync`` in its own domain. In shift mode ``scan_mode`` bypasses the
reset synchronizers so that the tester owns the resets. What a reset of each
domain alone does is specified in the interface document.

In func, ``scan_mode`` and ``scan_en`` are 0. In shift, ``scan_mode`` is 1,
both clocks run at 25 MHz, and ``scan_en`` is left free, so that its paths to
the scan flops and clock gates are timed for the tester's switches between
shift and capture, with a 10 ns input budget. Flops become mux-D scan flops (``sg13g2_sdfrbpq_1``) after
the floorplan, and the chains are stitched by location after global placement.
Chains 0 to 6 hold ``clk`` flops and chain 7 holds ``ring_clk`` flops, so no
chain mixes clocks, and no chain ends on a synchronizer's first stage. Clock
gates take ``scan_en`` on their test pin, and ``scan_en`` gets a buffer tree.

Floorplan
---------

Size
~~~~

Utilization is the area of every standard cell except fill and decap, over the
core area not covered by macros, on the final routed layout. The target is 52%
at an aspect ratio of 1.6.

The planned size is the measured one: about 78,700 cells after synthesis at 8
recovery slots, against the specification's estimate of about 31,000. No unit
can shrink without dropping a function, because most cells are registers and
the multiplexers in front of them (the delay buffers, the window runs, the
build queues and the context pipeline's 128-bit stages and bypass). The
breakdown comes from a synthesis with the units kept apart (79,313 cells in
all, ``runs/size_recovery_slots.rst``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, port 0
     - Cells, port 1
   * - Transmit sequencer, without window and CRC
     - 11,595
     - 11,697
   * - Header classifier
     - 9,705
     - 9,706
   * - Retained-window manager
     - 9,032
     - 9,093
   * - Exchange context manager
     - 4,952
     - 5,007
   * - CRC-32
     - 1,728
     - 1,735
   * - Recovery controller (shared)
     - 2,231
     -
   * - Register file (shared)
     - 2,037
     -
   * - Ring node (shared)
     - 454
     -
   * - Top-level registers and glue
     - 341
     -

The outline is sized from the routed layout. Synthesis with every register
kept gives 78,190 cells, 17,716 of them registers, in 1.44 mm2. The first
estimate of 0.75 mm2 grown by 17% to 0.88 mm2 does not hold for this design,
because registers take 36% of its area and the scan flop alone is 30% larger
than the plain one. The first routed layout of the frozen RTL (run signoff-1)
measured the growth.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells after synthesis
     - 1.44 mm2
   * - Standard cells on the routed layout, with scan flops, spares, clock
       trees and repair (run signoff-1)
     - 1,986,719 um2
   * - Free core area at 52%
     - 1,986,719 / 0.52 = 3,820,613 um2
   * - Four 512x64 macros
     - 4 x 150,102 um2 = 0.60 mm2
   * - Four 256x64 macros
     - 4 x 93,180 um2 = 0.37 mm2
   * - Core
     - 4.79 mm2

At 1.6:1 this gives a core of 2,769.60 x 1,731.24 um on the row and track grid,
inside a die of 2,789.76 x 1,753.92 um, which is 4,893,016 um2. Run signoff-1
was built on a slightly smaller outline, sized from an estimate of 1.97 mm2 of
cells, with a die of 2,781.12 x 1,750.14 um, and its cells filled 52.3% of the
free core.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 545e026, the last change to ``rtl/``. The first
full pass of layout and sign-off (run signoff-1, commit e1e5eab) called for no
change to the RTL: its failures were in the constraints, the sign-off
configuration and the routed hold repair. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. The
outline above, with a die area of 4,893,016 um2, is the one that joins the
limits as the goal on ``die_area_um2``.

The RTL changed four times after the freeze, each time for a reason in its
commit: two faults that bench steps built from the models found (commit
090f806), the four interface rules that the protocol models settled (927de21),
the named nets that the respin rewires (9ebabcb), and the race between a stale
end of recovery and a new SRR of the same exchange (c26c08a). The last three
added 837 cells (78,663 at 090f806, 79,500 at c26c08a), and the locked outline then held 53.1% of the free
core (run signoff-8).

Release 1.1 takes the area back in the layout and in synthesis, with the RTL unchanged. Synthesis at its top
effort gives 76,521 cells. The scan enable and reset trees are planned, the SRAM ties shared, the clock
leaves sized for the slew that sign-off allows, and placement is timing-driven. The routed base fills 51.5%
of the free core. The causes, the changes and the trials are in ``runs/area_recovery.rst``.

Macro columns
~~~~~~~~~~~~~

Each port owns half of the die, and both halves are laid out alike, port 1's
shifted east by half the die width. A port's four macros form a column 784.5 um
wide against the north edge, standing 50.4 um (105 sites) east of the west
side of its half. From the north come the two window macros, facing each other
across a 100 um channel (upper R0, lower MX), then the two context macros,
facing each other across a 200 um channel (upper R0, lower MX). Each macro has
a 10 um halo.

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
   * - Window macros
     - 2 x 191.34
   * - Window channel
     - 100
   * - Gap between the pairs, two halos
     - 20
   * - Context macros
     - 2 x 118.78
   * - Context channel
     - 200
   * - Column
     - about 940
   * - South band below the column
     - about 790

The window channel holds the window's capture and launch registers. Each
capture register is placed under its data pin before global placement and held
there, even bits in the row next to the halo and odd bits in the row after it,
because the pins are 11.2 um apart and a scan flop is 16.8 um wide. The context's
C2 capture registers are placed the same way in the context channel, which holds
the rest of the C2 to C4 datapath, so the one-cycle path stays local. The strip
of about 560 um east of each column carries the macros' traffic down to the
south band. The south band holds each port's classifier under its receive pins
and its transmit sequencer under its transmit pins. The recovery controller and
the register file sit where the two halves meet, and the ring node at the west
edge beside its pins.

Every net between a context channel and the rest of the block leaves through
one of the channel's two ends, because the macros block Metal1 to Metal4 and
leave only Metal5, which runs east and west, over them. Much of that traffic
then turns south around the lower context macro to the classifier below the
column. At the first global route of run signoff-5, with a 160 um channel and
the columns against the west side of each half, the ends of the context
channels were the most crowded places on the die. At port 0 the nets that
turned west had only the 10 um margin between the macros and the die edge.
The floorplan therefore has these features, judged at the first global route
as the runs record:

* The context channel is 200 um wide, which gives each of its ends a quarter
  more horizontal tracks than at 160 um.
* The lane of 50.4 um west of each column has no rows, so it carries wires
  alone. The west end of each context channel opens onto its lane, and port
  0's no longer ends at the die's margin.
* During global placement the placer may fill only 75% of each context
  channel's area at its density target, and 55% of the last 80 um at either
  end and of an 80 um wide strip beside the east end, from the channel down to
  80 um below the lower context macro. The caps are dropped once global
  placement is done, because the legalizer would take a capped area for a hard
  blockage and empty it.

Pins
~~~~

Every stream and refetch pin is on the south edge in Metal2, in the order given
in the interface document, and port 1's pins repeat port 0's pattern shifted by
half the die width. Ring, reset, ring clock and scan pins are on the west edge
in Metal3.

Every scan chain starts and ends near its pins. The clk flops are split by
their bearing from the scan pins into fourteen sectors of equal count, and each
of chains 0 to 6 runs out through one sector and back through the next. Chain 7
runs out through every second ring_clk flop by distance from the pins and back
through the others.

Power grid
----------

The grid has Metal1 followpins, Metal5 horizontal straps over the rows and the
macros, and TopMetal1 vertical straps that carry the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Joined to
   * - Metal1
     - Followpins, 0.44 um
     - TopMetal1, by via stacks where they cross
   * - Metal5
     - A VDD and VSS pair every ten rows (37.8 um), 2.0 um wide, each strap centred
       between two rails
     - TopMetal1 where they cross, and each SRAM's Metal4 supply pins
   * - TopMetal1
     - A pair every 75.6 um, 4.0 um wide, the block's supply pins
     - The chip's TopMetal2 straps

Metal5 runs parallel to the rails, so a Metal5 strap that lies over a rail
blocks every via stack from that rail to TopMetal1 along the whole rail. The
grid tool then reports the rails as unconnected channels and stops
(PDN-0179). Each strap is therefore centred between two rails, with 0.58 um to
the metal of the nearest via stack. Every context macro is crossed by at least
three pairs, and every window macro by at least five, which join its ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. Over a macro only Metal5 is free for signals,
and the straps leave about 86% of its tracks. TopMetal2 stays empty for the chip.

Static IR drop is at most 3% of the supply on each rail, with the block fed
where the chip's TopMetal2 straps cross its TopMetal1 pins. The integration
notes give the strap pitch that this assumes.

Spare cells
-----------

Spare groups of two scan flops and about ten gates (NAND2, NOR2, AOI21, OAI21,
MUX2, XOR2, INV, BUF) are placed on a grid after global placement, so that
every standard-cell site is within 80 um of a group. Their inputs are tied, and
their flops are left free for the tree builder to hang on the nearest ``clk``
leaf. Groups beside the ring node also get a ``ring_clk`` flop. Spare flops are
stitched into the chains. Spares make at least 3% of the instances, counted
without fill and decap, and each context channel gets eight extra groups for
the respin, along its middle and clear of its ends.

A group's 21 gate inputs and the D pins of its flops share three tie-low
cells, none of which drives more than eight inputs, the kit's fanout limit,
and one tie-high cell holds the flops' resets. With one tie-low cell for the
whole group, repair split every such net and put a buffer in front of the
flops (451 buffers in run signoff-5). With at most eight inputs a tie, repair
leaves the nets alone, so the respin takes a spare input off a tie cell and
never off a buffer.

Timing budgets
--------------

Sign-off is at the slow corner (slow_1p08V_125C, maximum RC) for setup and at
both slow and fast (fast_1p32V_m40C, minimum RC) for hold, with 0.25 ns setup
and 0.05 ns hold uncertainty and a 5% derate on cells and nets.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register
     - 8.51 ns less 0.25 ns uncertainty and about 0.45 ns for clock-to-output
       and setup, so about 7.8 ns of logic and wire.
   * - Scan mux
     - About 0.18 ns on every path once flops are swapped.
   * - 512x64 read to capture
     - About 1.5 ns after the derated access time, with the capture register
       within 20 um of its pin.
   * - C3 decision
     - At least 0.6 ns of setup slack at sign-off in the base, kept for the
       respin's spare gates and their longer wires. The layout constraints ask
       0.8 ns more of every register that the decision loads, so synthesis and
       repair keep the margin and 0.2 ns for the clock tree and routing.
   * - Link side ports
     - 3.4 ns outside the block, so 4.86 ns inside less uncertainty.
   * - DMA side and refetch ports
     - 4.3 ns outside the block.
   * - Ring ports
     - 18 ns of the 40 ns ring period.

Every port is registered at the pin, so a port path is one wire and one
register, and the port budgets leave several nanoseconds inside the block. The
exceptions are the ``ready`` inputs of the outgoing streams. ``link_tx_ready``
passes one multiplexer level to its output registers, ``refetch_ready`` loads
the next waiting request into the refetch channel's registers, but
``dma_rx_ready`` also feeds the receive buffer's flow control into the
``link_rx_ready`` register, through many more levels, and uses most of the
time inside the block.

The 125 MHz grade runs the same RTL, outline and pins at 8.0 ns. Its budgets
are those above with 0.51 ns less in every path of the main clock; the port
budgets outside the block keep their nanoseconds, so the block's share of each
port path shrinks by the same 0.51 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - 117.5 MHz grade
     - 125 MHz grade
   * - Register to register
     - about 7.8 ns of logic and wire
     - about 7.3 ns of logic and wire
   * - 512x64 read to capture
     - about 1.2 ns after the macro's 6.80 ns access at the slow corner, less
       uncertainty and setup
     - about 0.7 ns: the access time binds, with the macro clocked with its
       capture registers
   * - C3 decision
     - at least 0.6 ns of setup slack at sign-off
     - the same 0.6 ns, for the same respin, under the same 0.8 ns margin in
       the layout constraints
   * - Link side ports
     - 3.4 ns outside, 4.86 ns inside less uncertainty
     - 3.4 ns outside, 4.35 ns inside less uncertainty
   * - DMA side and refetch ports
     - 4.3 ns outside, 3.96 ns inside less uncertainty
     - 4.3 ns outside, 3.45 ns inside less uncertainty
   * - Ring ports and the ring crossing
     - 18 ns of the 40 ns ring period; the crossing within one main clock
       period
     - the same 18 ns; the crossing within 8.0 ns

Clock trees
-----------

Each tree is built in clusters of at most eight sinks, the kit's fanout limit,
with its skew bounded at 0.25 ns. Without the bound the tree builder spends
skew on data paths, and with a tighter one it pads the tree with delay. The
constraints are read again once the tree exists, so that the port budgets count
from its mean arrival.

An SRAM must not be clocked later than its capture registers, or its read path
loses the difference. The tree builder balances the macros with the registers. After the tree a
hook compares, by the latest arrival at the slow corner, each SRAM's clock
with that of its earliest capture register, and moves the macro's pin up the
tree one buffer at a time until it is at least 50 ps ahead, as far as the
fanout limit allows. On the first routed layout every SRAM was already 82 to
138 ps ahead (``runs/layout_first_pass.rst``).

The last hold and setup misses are repaired on the routed layout, with
extracted wires and 0.05 ns of hold margin, which covers the 12% that the
fast corner takes off the nominal capacitance.

Respin
------

Two metal-only changes are planned for the next stepping. Both revisions are
delivered.

* Change A lets the C3 accept decision take an SRR for status on an exchange
  whose FCP_RSP waits for FCP_CONF, and resend the held response by refetch.
  The base already resends a response by refetch for an exchange in
  ``RSP_SENT``, so the change touches only the state term of the status
  acceptance. In the base that term (``status_resend``, an SRR for status on
  an exchange in ``RSP_SENT``) and the decode of ``RSP_HELD``
  (``response_held``) are nets of their own in each context manager. The
  respin feeds the loads of the first with the term OR the SRR's kind AND
  ``response_held``, from a spare AOI21 and inverter in each port, which is 4
  gates in all. The accept, the next context and the tag all follow from that
  term. The term holds the SRR's kind as well as the state, because synthesis
  may hand the loads of any equal net to a kept one, and a plain decode of
  ``RSP_SENT`` also serves the acceptance of data after the response.
* Change B adds a sticky, write-1-to-clear bit in the reserved bit 7 of each
  ``PORT_STATUS`` register, set when an SRR offset falls outside the window.
  The C3 decision classes the recovery of every SRR, rejected ones too, so
  that in C4 an SRR for data on a ``READ`` exchange whose offset the window
  cannot serve is one that hits, found the state ``READ`` and has the class
  of a data refetch. The base keeps the C4 terms ``result_srr`` and
  ``found_read`` and the register file's write and read strobes of
  ``PORT_STATUS`` (``status_write``, ``status_read``) as nets. Each port's bit
  takes one spare ``clk`` flop on the ``clk`` reset and eight gates, five for
  the set term and three for the sticky bit, and bit 7 of the read data
  register takes three more in front of its D pin, so 19 gates and 2 flops in
  all.

A hook at the start of the floorplan marks each of these nets as not to be
touched, so that repair neither buffers nor restructures it and the respin
finds it by name. The respin's RTL is a patch that the build applies to a copy
of the RTL, and the respin's netlist must be proved equal to it. Change A's
two gates and their wires add to the C3 decision, which is what the 0.6 ns
kept there pays for.

The respin is a script on the routed base database that rewires spare cells
and existing pins only. Layers below Metal1 stay identical, no cell is added,
moved or resized, and the clock tree is unchanged.
