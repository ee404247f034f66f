Faults of release 1.5 shown by the bench and the scan enable check
==================================================================

Two faults of release 1.5 (commit 25c79cb) are fixed in release 1.6. The first is in the RTL of both
revisions and both grades, the second in the shift mode's constraints.

Refetch requests taken between frames
-------------------------------------

Release 1.5 moved an exchange for a refetch only when its request was presented, and held the exchange's
live frames until then. A request was presented only after the one before it had been taken, and a slot's
timer dropped a request that had not been presented. A DMA that takes refetch requests only between its own
frames on ``dma_tx`` then closes a loop: a held live frame fills the 16-word input FIFO behind it, the DMA's
next frame stands half taken, the DMA never reaches a frame boundary to take the presented request, and the
request behind it waits until its slot's timer drops it, after its LS_ACC has gone to the host.

The step ``between frames`` of ``test=timeout`` sets that case up on port 1 with ``PRESCALE`` 0, ``TIMEOUT``
30,000 and a DMA that raises ``refetch_ready`` only between its frames (doc/verification.rst, Runs). It was
run with the bench and cases of release 1.6 on a copy of release 1.5's RTL (``scripts/run_bench.py --design
COPY``, base revision, 8.51 ns). Port 1 sends nothing on ``link_tx`` for about 30,000 cycles, until the first
read's timer drops its request, and the 8-byte frame then leaves at offset 12,288 (0x3000) with SEQ_CNT 6:

.. code-block:: text

   cycle 17737: step between
   ERROR: cycle 24512: p1: 3 of 7 frame starts on link_tx within 4000 cycles
   ERROR: cycle 24712: p1: 0 of 2 refetch requests taken within 200 cycles
   ERROR: cycle 24712: port 1: no refetch request of rx_id 014a to answer
   ERROR: cycle 24712: port 1: no refetch request of rx_id 015b to answer
   ERROR: cycle 50551: p1_link_tx: frame 01010200000b0100 0880000800000006 0a51015b00003000 does not match
     the next expected frame 01010200000b0100 0880000800000000 0a71017b00000000: length 5 words empty 4,
     expected 260 words empty 4
   ERROR: cycle 74713: outputs still missing after 50000 cycles

On the same RTL the rewritten ``unseen`` steps fail at their first REC, which reports the offset that the SRR
found (0x18) where the moved offset 4 is expected. ``present``, run alone from a cut-down copy of the cases,
fails both of its bounded waits, because the read's frame sent during the wait is held and the second
request follows the first by three cycles:

.. code-block:: text

   ERROR: cycle 18143: p0_link_tx: ... word 5 is 00000018c0000000, expected 00000004c0000000
   ERROR: cycle 18438: p0: 0 of 1 frame starts on link_tx within 300 cycles
   ERROR: cycle 18442: p0: 1 of 2 refetch requests taken within 4 cycles

The fix (commit ed5b422 and the declaration order in 0a37bca) moves the exchange when the SRR is accepted, as
release 1.4 did, and presents every accepted refetch: a stop frees the slot and leaves the request to be
presented. Refetch requests are presented from the oldest refetch command, while rewinds and transfer-readies
run from the oldest of theirs, so no rewind, transfer-ready or live frame waits for ``refetch_ready``. The
start request of release 1.5, its dropped flag and the context's start decision are gone. ``make test`` passes
on the fixed RTL: lint, both revisions' cases, both benches (14.6 s and 15.1 s in all runs), the window step
at 8.0 ns and the reset order bench.

scan_en hold at the ring clock's scan flops
-------------------------------------------

Release 1.5's shift constraints gave ``scan_en`` input delays from ``clk`` alone, and the crossing
constraints drop hold from ``clk`` to ``ring_clk``. The paths from ``scan_en`` to the 115 scan enables of
chain 7 had no hold check in any mode. ``make scan-enable`` (flow/check_scan_enable.tcl) follows ``scan_en``
through its buffer tree to every pin it reaches and fails on a pin without a check. Run on release 1.5's
routed 117.5 MHz base with release 1.5's shift constraints, at the fast corner, it fails on those 115 pins:

.. code-block:: text

   scan enable: scan_en reaches 19320 pins
   scan enable: clk        19205 endpoints, worst hold slack 0.303 ns at u_port0.u_tx_sequencer.u_window.g_run[0].u_offset_gate.u_cell/SCE
   scan enable: u_reset_sync_ring.sync_stage1$_DFF_PN0_/SCE has no hold check from scan_en
   scan enable: u_ring_node.request_data[7]$_DFFE_PP_/SCE has no hold check from scan_en
   ...
   scan enable: FAIL, 115 faults in /tmp/cse_old_fast.txt

With the shift constraints of release 1.6, which give ``scan_en`` delays from both clocks, the same layout
passes, with 115 ``ring_clk`` endpoints at 0.110 ns of hold slack and 19,205 ``clk`` endpoints at 0.303 ns.
These two trial runs read no parasitics (a copy of the script without ``read_spef``), so their slacks are
ideal-wire figures. The check as committed, which also follows ``scan_en`` through the delay cells that the
new layouts put on it, fails in the same way with release 1.5's shift constraints on release 1.6's 117.5 MHz
base and the extraction of run rec16-base (115 faults, exit 1), and passes there with the new ones
(release_1_6.rst, Partial runs).

A first form of the fix gave ``scan_en`` the ``ring_clk`` delays in the functional mode too. There the path
from a ``ring_clk`` launch to the ``clk`` flops meets the crossing's bound of one ``clk`` period without clock
latency, and the routed repair of both grades fell short (-0.445 ns at 117.5 MHz, worst at a transmit FIFO
flop's scan enable, and -0.754 ns at 125 MHz, whose worst endpoint was not read before the next run). ``scan_en`` stays at 0 in that mode, so it keeps its ``clk``
delays alone there.
