Shorelark-ERE interface
=======================

This document describes everything that you see at the ports and registers of
Shorelark-ERE, the sequence-level error recovery engine that sits in both 4GFC
frame paths of the tape drive's port block. It is written so that you can verify
the block from it alone. Where two requests can meet on one exchange, slot,
window word or register, the outcome is given here, or the order is stated to be
free.

The drive is the FCP target. The host is the FCP initiator and originates every
exchange. The engine sees each frame that the host sends (the receive path, from
the link layer to the buffer DMA) and each frame that the drive sends (the
transmit path, from the buffer DMA to the link layer).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 117.5 MHz (8.51 ns), or 125 MHz (8.0 ns) in the 125 MHz grade.
       Every stream and the register file run on it.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asserted asynchronously.
   * - ``ring_clk``
     - in
     - Register ring clock, 25 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Reset of the ``ring_clk`` domain, active low, asserted asynchronously.
   * - ``scan_mode``
     - in
     - 0 in functional operation. 1 bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 0 in functional operation. 1 shifts the scan chains.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chains 0 to 6 hold ``clk`` flops, chain 7 ``ring_clk`` flops.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. They read 0 in the RTL, before the chains are stitched.

The block comes in two speed grades of the same RTL, outline and pins. The
117.5 MHz grade is the main one. The 125 MHz grade runs ``clk`` at 8.0 ns and
is signed off at that period; nothing else differs at the ports or registers:
the ring clock stays at 25 MHz, scan shift at 40 ns, every port budget keeps
its nanoseconds (3.4 ns on the link side, 4.3 ns on the DMA side, 18 ns on the
ring), and every latency in this document is counted in ``clk`` cycles in both
grades. What is set in nanoseconds or in ``ring_clk`` cycles therefore spans a
different count of ``clk`` cycles: a ring access takes about 6% more ``clk``
cycles in the 125 MHz grade (an SRR decision that a ring read of the same cycle
just saw at 8.51 ns is seen by reads up to two ``clk`` cycles later at 8.0 ns),
and a slot time-out of ``TIMEOUT`` ticks of ``PRESCALE`` + 1 cycles lasts 6%
less time, so firmware that sets time-outs in microseconds scales ``PRESCALE``
or ``TIMEOUT`` by 8.51 / 8.0. The timing views, the layout and the spare map
are the grade's own (Shorelark-ERE integration notes, Speed grades).

Each reset is released inside the block through a two-flop synchronizer in its
own domain, so the release may come at any time relative to the clock. The
release takes effect within three clock cycles of the reset input going high.

A reset of one domain alone leaves the other domain running:

* While ``rst_n`` is low, every ``ready`` output is 0, every ``valid`` output
  is 0 and the ring node answers each access to this block at once with the
  error flag set. Recovery slots, contexts in flight, counters and status
  bits are cleared, and the configuration registers (``CONTROL``,
  ``PRESCALE``, ``TIMEOUT``, ``PORT_ID`` and ``FRAME_WORDS``) return to their
  reset values.
* After ``rst_n`` is released, each port writes an idle context to all 256
  context indexes, which takes 256 cycles, and keeps every ``ready`` output at
  0 until that is done. No context from before the reset, and no unknown SRAM
  content after power-up, is ever read. The first transfer can be accepted in
  the cycle after ``INIT_DONE`` (register ``GLOBAL_STATUS``) is set.
* While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and ring input is
  ignored. The ``clk`` domain keeps running, traffic is not disturbed, and no
  register changes.
  The ring node takes input again from the third ``ring_clk`` edge after
  ``ring_rst_n`` rises. A byte at an earlier edge is ignored, and the node
  takes the next byte as the start of a packet, so the ring master must send
  nothing before that edge.
* A reset of either side during a ring access aborts the access. The register
  file never performs an access that the ring did not issue, and never loses
  one that it acknowledged. After an ``rst_n`` reset the response carries the
  error flag whenever the access may not have been performed. A ``ring_rst_n``
  reset loses the response, and an access that had already crossed to the
  ``clk`` side may still be performed, so the ring master must send its request
  again.

Frame streams
-------------

Each port has four frame streams and a refetch channel. Port 0's signals start
with ``p0_`` and port 1's with ``p1_``. The two ports are independent, apart
from the shared recovery slots and register file.

.. list-table::
   :header-rows: 1

   * - Stream
     - Direction
     - Connects to
     - Carries
   * - ``pN_link_rx_``
     - in
     - link layer
     - every frame received from the host
   * - ``pN_dma_rx_``
     - out
     - buffer DMA
     - every received frame, with the engine's verdict on its last word
   * - ``pN_dma_tx_``
     - in
     - buffer DMA
     - every frame the drive sends
   * - ``pN_link_tx_``
     - out
     - link layer
     - every frame sent to the host, with regenerated header fields and CRC-32
   * - ``pN_refetch_``
     - out
     - buffer DMA
     - requests to resend data or a response that the window no longer holds

Every stream has the signals below. A word is transferred in each cycle in which
``valid`` and ``ready`` are both 1. ``valid`` never depends on ``ready``, and
once raised it stays high, with the word unchanged, until the transfer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``valid``
     - 1
     - The word is valid.
   * - ``ready``
     - 1
     - The receiver takes the word.
   * - ``data``
     - 64
     - Frame bytes, big-endian: the first byte of the word is in bits 63:56.
   * - ``sof``
     - 1
     - First word of a frame.
   * - ``eof``
     - 1
     - Last word of a frame.
   * - ``empty``
     - 3
     - Unused bytes at the low end of the last word, 0 or 4. It is 0 on other words.
   * - ``err``
     - 1
     - On the last word: the frame is bad (receive) or aborted (transmit).

Extra signals, valid on the word that they are listed with:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Valid with
     - Meaning
   * - ``pN_dma_rx_class``
     - 4
     - ``eof``
     - Frame class, see `Frame classes`_.
   * - ``pN_dma_rx_verdict``
     - 2
     - ``eof``
     - 0 deliver, 1 drop, 2 consumed by the engine, 3 reserved (never sent).
   * - ``pN_dma_rx_rx_id``
     - 16
     - ``eof``
     - The exchange key. For FCP_CMND, the RX_ID that the engine assigned.
   * - ``pN_dma_tx_retx``
     - 1
     - ``sof``
     - Retransmission mark: the frame answers a refetch request.
   * - ``pN_dma_tx_tag``
     - 4
     - ``sof``
     - Tag of the refetch request that the marked frame answers.

A frame on every stream is the 24-byte header, the payload and the 4-byte CRC,
packed into 64-bit words. Payload lengths are multiples of 4 bytes, so the last
word has ``empty`` 0 or 4. A full-size frame, with 2,112 bytes of payload, is
268 words. On ``dma_tx`` the DMA sends the CRC word too, and its value is
ignored, because the engine computes the CRC of every frame it sends. On
``link_rx`` the link layer has checked the CRC and sets ``err`` on the last word
of a frame whose CRC or end-of-frame delimiter was bad.

Header words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:56
     - Bits 55:32
     - Bits 31:24
     - Bits 23:16
     - Bits 15:0
   * - 0
     - R_CTL
     - D_ID
     - CS_CTL
     - S_ID[23:16]
     - S_ID[15:0]
   * - 1
     - TYPE
     - F_CTL
     - SEQ_ID
     - DF_CTL
     - SEQ_CNT
   * - 2
     - OX_ID (63:48)
     - RX_ID (47:32)
     - parameter (31:0)
     -
     -

Word 2 holds OX_ID in bits 63:48, RX_ID in bits 47:32 and the parameter field
(the relative offset of data frames) in bits 31:0. The payload starts at word 3,
so payload word k is frame word 3+k, and payload byte n is in payload word n/8.

Frame classes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - R_CTL
     - TYPE
     - Further condition
   * - other
     - 0
     - any other
     - any other
     -
   * - FCP_CMND
     - 1
     - 0x06
     - 0x08
     -
   * - FCP_DATA
     - 2
     - 0x01
     - 0x08
     -
   * - FCP_XFER_RDY
     - 3
     - 0x05
     - 0x08
     -
   * - FCP_RSP
     - 4
     - 0x07
     - 0x08
     -
   * - FCP_CONF
     - 5
     - 0x03
     - 0x08
     -
   * - REC
     - 6
     - 0x22
     - 0x01
     - first payload byte 0x13
   * - SRR
     - 7
     - 0x32
     - 0x08
     - first payload byte 0x14

A frame of fewer than four words (three header words and the CRC word) is
truncated, and so is a frame that lacks a payload byte its class needs: bytes 8
to 11 for FCP_CMND and REC, bytes 12 to 15 for SRR. A frame that starts with
``sof`` while another frame is still open ends the open frame as truncated, and
the engine puts ``eof`` and ``err`` on that frame's last word on ``dma_rx``. A
truncated frame leaves with ``err`` set. A word that arrives outside a frame is
dropped and sets ``FRAME_ERROR``.

Exchange keys
-------------

The engine keeps a context for each of 256 exchanges a port, and it assigns the
RX_ID of every exchange it tracks. The RX_ID is the exchange key:

.. list-table::
   :header-rows: 1

   * - RX_ID bits
     - Meaning
   * - 15
     - 0 for an exchange that the engine tracks. The DMA assigns RX_IDs with bit 15 set to exchanges that the engine does not track.
   * - 14:8
     - Generation of the context index, incremented each time the index is opened, and wrapping from 127 to 0. The idle context has generation 0, so the first exchange opened at an index after ``rst_n`` has generation 1.
   * - 7:0
     - Context index, from the hash ``OX_ID[7:0] ^ OX_ID[15:8] ^ S_ID[7:0]``.

0xFFFF is the unassigned RX_ID and is never a key, because bit 15 of every key
is 0.

When an FCP_CMND arrives, the engine computes the index from the frame's S_ID
and OX_ID. If the context at that index is idle, or holds an exchange in the
state ``RSP_SENT`` or ``CLOSED``, the engine opens a new exchange there with the
next generation and passes the new key to the DMA in ``dma_rx_rx_id``. If the
context holds an open exchange, the command is delivered with
``dma_rx_rx_id`` 0xFFFF and the engine does not track the exchange. The DMA
then assigns its own RX_ID with bit 15 set. The ``UNTRACKED`` status bit is set.

The DMA must send every frame of a tracked exchange with the key as RX_ID.
Frames whose RX_ID has bit 15 set pass through the engine without a context
lookup, apart from the CRC.

The host sends a REC or SRR in a new exchange of its own, so the OX_ID and
RX_ID of the request's header are those of the link service, and the payload
names the exchange (see `SRR`_ and `REC`_). The engine takes the payload's
RX_ID as the key. A request whose payload RX_ID is 0xFFFF, which the host
sends when it has not seen the drive's first reply, is matched by the S_ID of
its header and the OX_ID of its payload. The engine looks at the index that
these two hash to, and accepts the context only if its stored S_ID and OX_ID
are the same. The S_ID in a REC's payload is not read. Any other request is
matched by key, and the context at the key's index must hold exactly that key,
else the request misses. A REC or SRR whose payload RX_ID has bit 15 set,
other than 0xFFFF, is delivered without a lookup or an answer. A request that
misses changes no context. A context in ``IDLE`` never matches.

A context whose exchange has a recovery under way counts as open for FCP_CMND
until that recovery ends (see `Recovery slots`_). An exchange that still
waits for a marked frame after its slot has timed out can be replaced by a new
command, and that frame is then discarded.

On ``dma_rx`` a REC or SRR that is consumed carries the key that it matched, or
the RX_ID of its payload when it missed. A REC or SRR that is delivered (enable
clear, or a payload RX_ID with bit 15 set) carries the RX_ID of its header.

Exchange states
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - ``IDLE``
     - 0
     - No exchange.
   * - ``READ``
     - 1
     - Read command open, the drive sends data.
   * - ``WRITE``
     - 2
     - Write command open, the host sends data.
   * - ``NODATA``
     - 3
     - Command without data open.
   * - ``RSP_SENT``
     - 4
     - FCP_RSP sent without a confirmation request. Kept for REC and SRR until the index is reused.
   * - ``RSP_HELD``
     - 5
     - FCP_RSP sent with the confirmation request, waiting for FCP_CONF.
   * - ``CLOSED``
     - 6
     - FCP_CONF received.

The direction comes from the FCP_CMND payload's RDDATA (bit 1) and WRDATA
(bit 0) flags in byte 11 of the payload, which are bits 33 and 32 of payload
word 1. With both clear the state is
``NODATA``. With both set the command is not tracked: it is delivered with
``dma_rx_rx_id`` 0xFFFF, and ``UNTRACKED`` is not set.

Receive path
------------

The engine registers each word from ``link_rx`` and forwards it to ``dma_rx`` at
one word a cycle, in order, through a delay buffer. The context decision for a
frame is made once its last word has arrived, so a frame with ``err`` on its
last word, or a truncated frame, changes no context and gets no answer. The
verdict and class go out with the frame's last word on ``dma_rx``.

.. list-table::
   :header-rows: 1

   * - Class
     - Action when the frame is good
     - Verdict
   * - FCP_CMND
     - Open an exchange, see `Exchange keys`_.
     - deliver
   * - FCP_DATA, tracked key, state ``WRITE``, parameter equal to the context's offset
     - Add the payload length to the offset.
     - deliver
   * - FCP_DATA, tracked key, any other case
     - None. Sets ``DATA_DROPPED``.
     - drop
   * - FCP_CONF, state ``RSP_HELD``
     - State becomes ``CLOSED``.
     - deliver
   * - REC, with ``REC_ENABLE`` set
     - Answer with LS_ACC or LS_RJT on ``link_tx``.
     - consumed
   * - SRR, with ``SRR_ENABLE`` set
     - Decide, see `SRR`_, and answer with LS_ACC or LS_RJT.
     - consumed
   * - any other, REC or SRR with the enable clear, or a key with bit 15 set
     - None.
     - deliver
   * - any frame with ``err`` set, or truncated
     - None. Sets ``FRAME_ERROR``.
     - drop

The delay from a frame's last word on ``link_rx`` to its last word on ``dma_rx``
is at most 16 cycles while ``dma_rx_ready`` has been held at 1 since the words
ahead of the frame arrived, and fewer than four answers are owed. A backlog
left by an earlier stall does not shrink while words keep arriving at one a
cycle.

A port owes at most four answers. A REC that finds four owed waits in the
delay buffer, with every frame behind it. It is decided after one of the four
answers has begun to leave ``link_tx``, and at the latest 40 cycles after that
answer's last word. The cycle within that span is free. Frames behind the REC
are decided after it, so their context changes, and the status bits and
counters that their decisions set, come after the wait. ``RX_FRAMES`` and
``FRAME_ERROR`` count them as they arrive. An SRR that finds four owed, or a
REC still waiting ahead of it, is held on ``link_rx`` instead.
``link_rx_ready`` falls after the SRR's first payload word and rises once the
SRR can be decided, so its last word still reaches the rewind command within 8
cycles.

Apart from these waits, ``link_rx_ready`` falls only when the delay buffer or
its queue of frame ends is full, or while a second frame waits for its
decision behind the first, as it does behind a waiting REC. An answer (up to
seven words for a REC and five for an SRR) can be longer than its request, so
back-to-back RECs slow the receive path to the rate at which their answers
leave, and no request or answer is dropped.

Transmit path
-------------

Frames from ``dma_tx`` leave on ``link_tx`` in the order they arrived, with the
engine's own frames and retransmissions merged between them at frame
boundaries. The merge order, at each frame boundary, is: frames the engine
builds (LS_ACC, LS_RJT, FCP_XFER_RDY), then retransmissions from the window,
then live frames. Every frame leaves with a newly computed CRC-32 (the Fibre
Channel CRC: polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final
inversion, over the header and payload). The CRC bytes follow the order of the
Ethernet FCS, lowest byte of the value first (a value of 0xCBF43926 leaves as
the bytes 26 39 F4 CB).

.. list-table::
   :header-rows: 1

   * - Live frame
     - Action
   * - FCP_DATA of an exchange in state ``READ``
     - Header regenerated from the context (below). Payload written into the window. The context advances.
   * - FCP_XFER_RDY of an exchange in state ``WRITE``
     - Sent unchanged. The burst end, DATA_RO (payload word 0, bits 63:32) plus BURST_LEN (bits 31:0), is stored.
   * - FCP_RSP of a tracked exchange in state ``READ``, ``WRITE`` or ``NODATA``, or the marked FCP_RSP that answers a refetch
     - Sent unchanged. The state becomes ``RSP_HELD`` if FCP_CONF_REQ (bit 4 of payload byte 10, which is bit 44 of payload word 1) is set, else ``RSP_SENT``.
   * - any other, or a key with bit 15 set
     - Sent unchanged.
   * - any frame with ``err`` on its last word
     - Sent with ``err`` on its last word. The context does not advance and no payload is kept.

An unmarked FCP_RSP of an exchange whose response has already been sent, and
that waits for no refetch, is sent unchanged and changes no state, so an
exchange in ``RSP_SENT`` stays there even when that FCP_RSP asks for
confirmation. The DMA must send an exchange's
FCP_RSP again only as the answer to a refetch.

For FCP_DATA of a ``READ`` exchange the engine writes SEQ_ID, SEQ_CNT and the
parameter (the relative offset) from the context, and sets bit 3 of F_CTL
(relative offset present). Other header fields pass unchanged. After the frame,
the offset grows by the payload length and SEQ_CNT by one. If the frame's F_CTL
has End_Sequence (bit 19) set, the next frame of the exchange starts a new
sequence: SEQ_ID grows by one and SEQ_CNT restarts at 0. At FCP_CMND, SEQ_ID and
SEQ_CNT start at 0.

Context updates are made in the order that frames leave on ``link_tx``. A live
frame that was looked up before a rewind of its exchange is looked up again
after the rewind, before it leaves, so it continues the resent sequence.

A frame is looked up when it is chosen to leave next, often before its last
word has arrived from the DMA. Until that word arrives the context counts an
FCP_DATA frame as full size (2,112 bytes), and the offset is then corrected to
the frame's real length, or restored if the frame ends with ``err``. A REC
answered in that time reports the full-size count, and an SRR of that exchange
decided in that time finds its offset older than the window. An FCP_RSP or
FCP_XFER_RDY whose ``err`` arrives after its lookup keeps its context change.
A resent frame advances the context when it is looked up too, so a REC can
count a resent frame that has not yet left.

Live frames leave in the order they arrived. While a rewind of an exchange is
served from the window, a live frame of that exchange that reaches the head of
the queue waits until the rewind ends, and the live frames behind it wait too.
The retransmission uses the link in the meantime. A live frame never waits for
a refetch (see `Refetch`_). A resent frame of five words leaves every ten
cycles, and a short live frame takes about as long, so frames much shorter than
ten words leave with idle cycles between them. Longer frames, full-size ones
among them, leave back to back at one word a cycle.

Retained window
~~~~~~~~~~~~~~~

Each port keeps the last 1,024 payload words (8 KB) of FCP_DATA that it sent
for ``READ`` exchanges, with up to 8 runs. A run is a stretch of one exchange's
payload at consecutive offsets in consecutive window words. A frame continues
the exchange's newest run if it starts at the run's end offset and the run's
last frame filled its last word. Otherwise it starts a new run, and if all 8
runs are in use the oldest is dropped. A run stays in use until a new run drops
it, even after all its words have been overwritten. Resent frames are not
written again.

An offset X of an exchange is inside the window when a run of the exchange holds
it at a whole word from the run's start, and X's word is at least 264 words
newer than the oldest word still held. The oldest word still held is the oldest
of the last 1,024 words written since rst_n, whether or not a run still holds
it. While a live frame is being written, the words it may still write, up to a
full-size payload, count as already overwritten. An offset that the exchange has
sent but that is not inside is older than the window. An offset above the
context's offset is beyond what was sent.

Up to two live frames that are looked up while an SRR is decided can open new
runs before its rewind starts. If the next two new runs would drop X's run (it
is the oldest of 7 runs in use, or either of the two oldest of 8), X is older
than the window. The runs counted are those in use when the SRR is decided,
with the new run of a live frame looked up by then. Apart from these rules and
the reach of a frame being written, a live frame of another exchange that is
looked up while an SRR is decided does not change that SRR's answer. A live frame of the SRR's own exchange that is looked
up in those cycles can count in the exchange's offset before it counts in the
exchange's run; the range from X up to the offset is then not yet in one run,
and X counts as older than the window.

While a rewind reads from the window, the write pointer never passes the oldest
word still to be resent. A live FCP_DATA frame that would pass it waits at the
merge, and live frames behind it wait too.

SRR
---

An SRR names an exchange (OX_ID and RX_ID in payload word 0, bytes 4 to 7), a
relative offset (payload word 1, bytes 8 to 11) and the R_CTL of the information
unit to resend (byte 12). The decision is made in one cycle from the context,
the window check and the slot reservation. An SRR is rejected when its key
misses, when a recovery of the exchange is still under way (see `Recovery
slots`_), when no slot is reserved for its port, when the port's queue of four
recovery commands is full, or when an FCP_XFER_RDY that the port builds for an
earlier SRR has not yet left. Each port builds one transfer-ready at a time.
A window rewind stays in the queue from its acceptance until its last resent
frame has left (as `Recovery slots`_ defines it) or it stops early, a refetch
until its request is presented on ``refetch``, and a transfer-ready until its
frame has left. An empty recovery
never enters the queue. Commands leave the queue in the order of their SRRs,
so a command that has finished, or that its slot's timer has cancelled, keeps
its place until the commands ahead of it have left. Rewinds and transfer-readies
are served in their order, and refetch requests are presented in theirs, so
neither kind waits for the other. Otherwise:

.. list-table::
   :header-rows: 1

   * - R_CTL in the SRR
     - State
     - Offset X
     - Outcome
   * - 0x01 (data)
     - ``READ``
     - inside the window
     - Accepted. The window resends from X.
   * - 0x01 (data)
     - ``READ``
     - older than the window
     - Accepted if a refetch tag is free. Refetch of data from X.
   * - 0x01 (data)
     - ``READ``
     - equal to the context's offset
     - Accepted. Nothing is resent and the slot is freed at once.
   * - 0x01 (data)
     - ``READ``
     - beyond what was sent
     - Rejected.
   * - 0x05 (transfer-ready)
     - ``WRITE``
     - at most the context's offset and below the burst end
     - Accepted. The engine sends FCP_XFER_RDY for X.
   * - 0x01 (data)
     - ``RSP_SENT``, exchange opened as a read
     - below the context's offset
     - Accepted if a refetch tag is free. The state returns to ``READ`` and
       data from X is refetched. The DMA resends the data from X and then the
       response.
   * - 0x01 (data)
     - ``RSP_SENT``
     - any other
     - Rejected.
   * - 0x07 (status)
     - ``RSP_SENT``
     - any
     - Accepted if a refetch tag is free. Refetch of the response.
   * - any other
     - any other
     - any
     - Rejected.

On acceptance the engine sends LS_ACC, then the resent frames. For data, the
context's offset becomes X, SEQ_ID grows by one and SEQ_CNT restarts at 0. For
transfer-ready, the context's offset becomes X, so that data from X is in order
again. The LS_ACC leaves ``link_tx`` before any
frame of the recovery.

An SRR for data after the response is always served by refetch, even when the
window still holds X, because the response must follow the data. The refetched
frames advance the context as live frames of a read do, and the resent FCP_RSP
sets the state to ``RSP_SENT`` or ``RSP_HELD`` from its FCP_CONF_REQ bit, as
the first one did. The context remembers whether an exchange was opened as a
read, so an SRR for data on a write or no-data exchange after its response is
rejected.

Held responses
~~~~~~~~~~~~~~

The two revisions of the block differ only in how they answer an SRR on an
exchange in ``RSP_HELD`` and in bit 7 of ``PORT_STATUS`` (see `Register
map`_). The base is the first stepping. The respin is the metal-only change of
the next stepping.

.. list-table::
   :header-rows: 1

   * - R_CTL in the SRR, state ``RSP_HELD``
     - Base
     - Respin
   * - 0x01 (data)
     - Rejected.
     - Rejected.
   * - 0x05 (transfer-ready)
     - Rejected.
     - Rejected.
   * - 0x07 (status)
     - Rejected.
     - Accepted if a refetch tag is free. Refetch of the response.

The other conditions of an acceptance (key, a recovery under way,
reservation, command queue and transfer-ready) hold in both revisions. In the
respin the exchange stays in ``RSP_HELD`` while the response is refetched, and
FCP_CONF still closes it. If FCP_CONF arrives before the resent response, the
exchange closes, and the resent response, which asks for confirmation again,
holds it once more until the next FCP_CONF.

Note that neither revision resends data once the response waits for FCP_CONF.
A read whose last data frame is lost just before a response that asks for
confirmation has no recovery, and the host can only abort the exchange. In the
base the same holds for a lost response that asks for confirmation.

An SRR that carries RX_ID 0xFFFF is never served from the window, because the
window is searched by key before the context is read. If its offset is below
the context's, it is served by refetch. An accepted SRR whose offset equals the
context's holds its slot only until the rewind command reaches the sequencer.

The last resent frame of a window rewind ends its sequence, so the next live
frame of the exchange starts a new one. A window rewind that ends before its
last frame because its timer ran out leaves the exchange at the offset that it had
reached before the SRR, with a new sequence: SEQ_ID grows by one more, so it
stands two above its value before the SRR, and SEQ_CNT restarts at 0. Frames already resent are not taken back. The first refetched FCP_DATA frame
advances the context as a live frame does. A live FCP_RSP of an exchange that is
being rewound from the window waits like a live FCP_DATA frame.

The SRR's last word reaches the rewind command within 8 cycles, so an SRR never
races frames queued behind it. A window rewind resends frames of
``FRAME_WORDS`` payload words from X up to the offset that the exchange had
reached, the last frame shorter. Resent FCP_DATA frames have R_CTL 0x01, D_ID
the host's S_ID from the context, CS_CTL 0, S_ID the port's ``PORT_ID``,
TYPE 0x08, F_CTL 0x800008 (0x880008 on the last resent frame), DF_CTL 0, SEQ_ID
and SEQ_CNT from the context, OX_ID and RX_ID of the exchange, and the offset.

A window rewind needs the whole range from X to the exchange's offset in one
run. If it is not, the offset counts as older than the window.

Refetch
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pN_refetch_valid``, ``pN_refetch_ready``
     - 1, 1
     - Handshake, as on the streams.
   * - ``pN_refetch_rx_id``
     - 16
     - Exchange key.
   * - ``pN_refetch_iu``
     - 2
     - 0 data, 2 status. 1 and 3 are not sent.
   * - ``pN_refetch_offset``
     - 32
     - Relative offset to resend from (0 for status).
   * - ``pN_refetch_tag``
     - 4
     - Tag of this request.

The DMA must answer every refetch request that it takes with exactly one
marked frame, even when the exchange has ended or the data is gone, because
the request's tag stays busy until that frame has been looked up. It drops
what it has queued for the exchange and resends from the offset (or the
response, for status), with ``dma_tx_retx`` and the request's tag on the first
frame.

An accepted refetch moves the exchange at once. The offset and sequence change
as in `SRR`_, the state of a data refetch returns to ``READ``, and the
request's tag becomes the newest of the exchange. From then on the engine
discards every frame of the exchange that it looks up, until it looks up a
marked frame with the newest tag of that exchange. This includes frames that
reached ``dma_tx`` before the SRR and were looked up after it, since the DMA
resends them. A frame looked up before the SRR was decided leaves as looked
up.

Every accepted refetch is presented. Requests are presented one at a time, in
the order of their SRRs, as soon as the one before has been taken, so a new
request can follow in the cycle after the transfer of the last. No rewind,
transfer-ready or live frame waits for ``refetch_ready``, so the DMA may take a
request whenever it likes, for example at the end of the frame that it is
sending on ``dma_tx``. The exchange's frames are discarded in the meantime. A marked frame with any other tag, or of
a tracked exchange that waits for no refetch, is discarded. A discarded frame
is taken from ``dma_tx`` and not sent. A marked frame whose RX_ID has bit 15
set passes without a lookup and is sent.

Tags are counted per port. A tag is busy from the SRR that takes it until a
marked frame with that tag has been looked up, whether it is then sent or
discarded. A marked frame that passes without a lookup frees its tag once it
has been sent. A busy tag is never given to a
new request, so a marked frame that waits inside the engine is never taken as
the answer to a newer request. With all 16 tags busy, an SRR that needs a
refetch is rejected.

Recovery slots
~~~~~~~~~~~~~~

The two ports share ``RECOVERY_SLOTS`` slots (8). Each accepted SRR holds one
slot until its recovery ends. A window rewind ends when its last resent frame
is looked up, which is while the frame before it leaves, or at once for a
rewind of one frame, and its slot is freed when that frame has left. A
transfer-ready ends when the built FCP_XFER_RDY has left. Here a frame has left
once its last word has entered the port's output stage, which holds up to three
words that ``link_tx`` has not yet taken. A refetch ends when
the marked frame with the newest tag has been looked up, not when the frame
arrives on ``dma_tx``, so while the marked frame waits behind other frames
``SLOT_BUSY`` still shows the slot and a second SRR of the exchange is
rejected.

An SRR of the exchange that is decided after a window rewind has ended, but
before its last resent frame has left, is decided as if no recovery were under
way and can take a second slot. Its LS_ACC can leave before the old rewind's
last frame, and its own rewind follows with a new sequence. For example, a
read sends four 2,048-byte frames, and an SRR for offset 3,072 resends three
frames. An SRR for offset 5,120 that is decided halfway through the second
resent frame gives LS_ACC, then the first rewind's last frame, then a rewind
from 5,120 whose SEQ_ID stands two above that of the first rewind.

A slot is freed only by the recovery that holds it. A recovery ends once, by
its own end or by its timer, whichever comes first, and a later end of the same
recovery frees nothing and changes no context. A slot that a new SRR has taken,
on either port, stays busy until that SRR's own recovery frees it. The end of a
recovery is passed to the exchange's context before the slot is freed when the
recovery's FCP_XFER_RDY has left or its rewind found nothing to resend, so such
a slot stays busy while the port's context lookups wait, for example behind an
SRR whose words have paused on ``link_rx``.

Each slot has a timer. It is loaded with ``TIMEOUT`` when the SRR is accepted
and counts the ticks of a prescaler that runs freely, so the first tick can
come in any of the ``PRESCALE`` + 1 cycles after the acceptance. When the timer
runs out (``TIMEOUT`` ticks), the slot is marked expiring and stays busy until
the resent frame in progress ends. At most one more resent frame follows, if
its context lookup was made before the timer ran out. Then the slot is freed
and ``SLOT_TIMEOUT`` is set. The host's own timers take over once the
slot is gone, and the exchange goes on as below.

.. list-table::
   :header-rows: 1

   * - Recovery when the timer runs out
     - Exchange after the slot is freed
   * - Window rewind, started or not
     - The rewind stops after the frames already looked up (a rewind that has
       not started sends nothing). The exchange goes on from the offset that it
       had reached before the SRR, with a new sequence, and its held live
       frames flow again.
   * - Refetch, whether or not its request has been presented
     - The exchange keeps waiting for the marked frame with its newest tag, and
       frames of the exchange are discarded until it has been looked up. Only
       the slot is freed, and a request not yet presented is still presented.
   * - FCP_XFER_RDY not yet sent
     - The frame is dropped.

If the timer runs out while the marked frame is already being looked up, the
frame still ends the recovery, but the slot stays busy until the stop has
passed the exchange's context, a few cycles later, and ``SLOT_TIMEOUT`` is
set. An SRR of the exchange accepted in those cycles is given another slot,
and the stop leaves its recovery alone.

While an exchange waits for a marked frame without a slot, a new SRR can be
accepted for it. A new refetch gives the wait its own tag, which becomes the
newest at once, so the earlier marked frame is then discarded. A window rewind
or an empty recovery leaves the wait as it is.

A free slot is reserved for each port a cycle ahead. When only one slot is free
it goes to port 0 in even cycles and port 1 in odd cycles, counted from 0 in
the first cycle after the release of ``rst_n`` inside the block. Both ports can take a
slot in the same cycle. An SRR that finds no slot reserved for its port is
rejected.

REC
---

A REC (payload word 0: command 0x13000000 and the originator's S_ID in bytes 5
to 7; payload word 1: OX_ID and RX_ID) is answered from the context. The LS_ACC
payload is, in 4-byte fields: 0x02000000, OX_ID and RX_ID of the exchange, the
originator's S_ID, the port's ``PORT_ID``, the data transfer count (the
context's offset) and E_STAT. E_STAT bit 31 is 1 (the drive is the responder),
bit 30 is 1 while the drive holds the sequence initiative, bit 29 is 1 in
state ``CLOSED`` or ``RSP_SENT`` (complete). Other bits are 0. The drive holds
the initiative in state ``READ``, in state ``NODATA``, and in state ``WRITE``
while no transfer-ready is outstanding, which is while the context's offset is
at or past its burst end. Both are 0 when a write opens, so bit 30 is 1 until
the first FCP_XFER_RDY has been looked up.

A host that sends FCP_DATA past the burst end still ends its data sequence
with the sequence initiative passed to the drive, so bit 30 is 1 once the
offset has passed the burst end, as it is when the offset reaches it. The
burst end is not a limit on the data that the receive path accepts. E_STAT
takes the bits of the Exchange Status Block (Fibre Channel Framing and
Signaling, section Exchange Status Block), whose bit 30 tells whether the
responder holds the sequence initiative, and the REC answer carries it as
Fibre Channel Link Services gives it (section Read Exchange Concise). In an
FCP write the initiator passes the initiative back at the end of each data
sequence and the target takes it to send the next FCP_XFER_RDY or the
FCP_RSP (Fibre Channel Protocol for SCSI, section FCP_DATA IU).

Built frames
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Frame
     - R_CTL
     - TYPE
     - F_CTL
     - Payload (4-byte fields)
   * - REC LS_ACC
     - 0x23
     - 0x01
     - 0x990000
     - as above, 24 bytes
   * - REC LS_RJT
     - 0x23
     - 0x01
     - 0x990000
     - 0x01000000, 0x00031F00 (logical error, invalid OX_ID-RX_ID combination)
   * - SRR LS_ACC
     - 0x33
     - 0x08
     - 0x990000
     - 0x02000000
   * - SRR LS_RJT
     - 0x33
     - 0x08
     - 0x990000
     - 0x01000000, 0x00092A00 (unable to perform, unable to supply requested data)
   * - FCP_XFER_RDY
     - 0x05
     - 0x08
     - 0x890000
     - X, burst end minus X, 0

A built frame goes to the S_ID of the frame it answers (for FCP_XFER_RDY, the
host's S_ID from the context), from ``PORT_ID``, with CS_CTL 0, DF_CTL 0,
SEQ_CNT 0 and parameter 0. Its SEQ_ID is taken from a counter of the port that
starts at 0x80 and stays within 0x80 to 0xFF. A link service reply carries the
OX_ID and RX_ID of the request frame. An FCP_XFER_RDY carries those of the
exchange.

Ring and registers
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - Bytes from the previous node, on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - Bytes to the next node, on ``ring_clk``.

A packet is a run of bytes with ``valid`` high. Bytes of one packet may have
gaps. A request is six bytes: the command, the register address, and four data
bytes, most significant first. The command byte is 1 in bit 7 for a request,
the write flag in bit 6 and the node number in bits 5:0. This block's node number
is the top-level parameter ``RING_NODE`` (default 5). A response is seven bytes:
the command with bit 7 cleared, the address, four data bytes (read data, or the
written data), and a status byte that is 1 when the access failed (``rst_n``
low, reset during the access, or an unused address) and 0 otherwise. A write
to a read-only register is ignored and answered without the error flag. A
write to an unused address is ignored and answered with it.

A packet for another node, and every response, is passed on two ``ring_clk``
cycles later, unchanged. A request for this node is taken off the ring, and its
response is sent in its place once the access is done. The ring carries one
request at a time: the master waits for the response before it sends the next.
An access normally completes within 16 ``ring_clk`` cycles of the last request
byte.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide, byte addressed, in the ``clk`` domain. Reserved
bits read 0 and ignore writes. A read of an unused address returns 0 with the
error flag.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x45524501
   * - 0x04
     - ``CONTROL``
     - RW
     - bit 0 ``REC_ENABLE`` (reset 1), bit 1 ``SRR_ENABLE`` (reset 1)
   * - 0x08
     - ``PRESCALE``
     - RW
     - bits 15:0, timer tick every PRESCALE+1 cycles (reset 0x03FF)
   * - 0x0C
     - ``TIMEOUT``
     - RW
     - bits 15:0, slot time-out in ticks (reset 0x1000)
   * - 0x10
     - ``GLOBAL_STATUS``
     - RO
     - bit 0 ``INIT_DONE`` (both ports initialized)
   * - 0x14
     - ``SLOT_BUSY``
     - RO
     - one bit a slot, bit N for slot N
   * - 0x40, 0x60
     - ``PORT_ID``
     - RW
     - bits 23:0, the port's own address (reset 0)
   * - 0x44, 0x64
     - ``FRAME_WORDS``
     - RW
     - bits 8:0, payload words in a resent frame, 1 to 264 (reset 256; 0 counts as 1, above 264 as 264; a read returns the value written)
   * - 0x48, 0x68
     - ``PORT_STATUS``
     - W1C
     - sticky bits, below
   * - 0x4C, 0x6C
     - ``RX_FRAMES``
     - RO
     - good frames received
   * - 0x50, 0x70
     - ``TX_FRAMES``
     - RO
     - frames sent on ``link_tx``, all sources
   * - 0x54, 0x74
     - ``SRR_ACCEPTED``
     - RO
     - SRRs accepted
   * - 0x58, 0x78
     - ``SRR_REJECTED``
     - RO
     - SRRs rejected
   * - 0x5C, 0x7C
     - ``RESENT_FRAMES``
     - RO
     - frames resent from the window

The first address of each pair is port 0's, the second port 1's. Counters are 32
bits, wrap, and clear only at ``rst_n``.

.. list-table::
   :header-rows: 1

   * - ``PORT_STATUS`` bit
     - Name
     - Set when
   * - 0
     - ``FRAME_ERROR``
     - a received frame had ``err`` or was truncated
   * - 1
     - ``DATA_DROPPED``
     - a received FCP_DATA was dropped
   * - 2
     - ``UNTRACKED``
     - an FCP_CMND found its index in use
   * - 3
     - ``SRR_REJECT``
     - an SRR was rejected
   * - 4
     - ``REC_MISS``
     - a REC missed
   * - 5
     - ``SLOT_TIMEOUT``
     - a slot of this port timed out
   * - 6
     - ``REFETCH``
     - a refetch request was presented on ``refetch`` (set as its ``valid`` rises, not when it is taken)
   * - 7
     - ``SRR_OUTSIDE``
     - an SRR's offset fell outside the window (respin only, see below)

A status bit that is set by the hardware and written with 1 by the ring in the
same cycle stays set: the set wins. Writing 0 leaves a bit unchanged. Every bit
resets to 0 at ``rst_n``.

In the base, bit 7 is reserved: it reads 0 and ignores writes. In the respin,
bit 7 of port N's ``PORT_STATUS`` is ``SRR_OUTSIDE``, sticky and cleared by
writing 1, like bits 0 to 6. It is set by an SRR received on port N whose R_CTL
is 0x01 (data), whose key or S_ID and OX_ID match an exchange in state
``READ``, and whose offset X the window cannot serve:

* X is older than the window, or
* X is beyond what was sent (above the context's offset), or
* X is below the context's offset and the SRR carries RX_ID 0xFFFF, which is
  never served from the window.

The bit is set whether the SRR is then accepted or rejected (for example for
want of a slot or a refetch tag). An SRR whose offset equals the context's
offset, an SRR that misses, an SRR for transfer-ready or status, and an SRR for
data in any state other than ``READ`` leave it unchanged. It is set when the
SRR is decided, which is before its LS_ACC or LS_RJT leaves ``link_tx``.

Pin order
---------

Every stream and refetch pin is on the south edge. From west to east: the
``p0_link_rx``, ``p0_dma_rx``, ``p0_refetch``, ``p0_dma_tx`` and ``p0_link_tx``
groups, then ``clk``, then the same five groups of port 1. Within a group the
control signals come first (``valid``, ``ready``, ``sof``, ``eof``, ``empty``,
``err`` and the extra fields), then ``data``, bit 0 first. Port 1's pins repeat
port 0's pattern shifted by half the die width. This is the port block's order.

On the west edge, from the south: ``rst_n``, ``ring_rst_n``, ``ring_clk``,
``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``,
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, each bus bit 0 first.

Every port is registered at the pin, with no logic between the port and its
first or last register. The exceptions are the ``ready`` inputs of the outgoing
streams, because the next word must be chosen in the cycle of the transfer.
``link_tx_ready`` and ``refetch_ready`` pass one multiplexer level to their
output registers. ``dma_rx_ready`` also feeds the receive buffer's flow
control, through the word and frame-end counts into the ``link_rx_ready``
register, which takes many more levels.

Ordering rules
--------------

* Two requests on one exchange from the receive and transmit paths are decided
  in the order they enter the context pipeline. An SRR or REC enters ahead of
  ordinary requests that arrive in the same cycle.
* Both ports can take the last free slot in the same cycle only by the
  even/odd rule above, so exactly one of the two SRRs is accepted.
* A ring write and a hardware set of the same status bit in one cycle: the bit
  stays set. A ring write to a counter is ignored.
* The order of two frames on different ports is free.
