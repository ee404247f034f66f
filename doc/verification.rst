Shorelark-ERE verification
==========================

The block is verified by one self-checking top-level testbench,
``shorelark_ere_tb``, written from the interface specification (Shorelark-ERE
interface) and not from the RTL. It drives both ports at the pins, answers the
refetch requests as the buffer DMA does, and accesses the registers through the
ring. Every frame that leaves ``dma_rx`` or ``link_tx`` and every refetch
request is compared with the results of a Python reference model, and a set of
checks that need no model runs on every word.

Building and running
--------------------

The testbench runs in Verilator from the project root. The sign-off bench
check builds it from the files listed under ``bench`` in ``design.json`` and
runs each entry of ``plusargs``. To build it yourself, add the SRAM models of
the kit and a model of the clock gate cell to the RTL and testbench files::

    verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal \
      --top-module shorelark_ere_tb -o sim --Mdir build/bench \
      SRAM_MODELS RTL_FILES tb/ere_tb_pkg.sv tb/ere_tb_source.sv \
      tb/ere_tb_sink.sv tb/ere_tb_dma.sv tb/ere_tb_ring.sv tb/shorelark_ere_tb.sv

Run one test from the project root, so that ``tests/cases`` is found::

    build/bench/sim +test=window
    build/bench/sim +test=random +seed=3

``+period_ns`` sets the ``clk`` period (8.51 ns by default), ``+seed`` seeds
the random stalls of the random run, and ``+cases`` names the folder of the
test cases (``tests/cases`` by default). A run prints each step as it starts, each
refetch request and every error with its cycle, stream and the expected and
seen words. The last line is ``BENCH PASS`` or ``BENCH FAIL``. A run stops after
20 errors, when an expected output is still missing 50,000 cycles after its step
ended, or at its watchdog.

``make cases`` writes the test cases again, and ``make check-cases`` fails when
the committed files differ from a fresh run of the writer.

The 125 MHz grade runs the same bench and cases at ``+period_ns=8.0``, which its
design description gives the sign-off. Only the window step depends on the
period, and it derives what it expects from the run's periods (`The window
step`_).

Reference model and test cases
------------------------------

``model/ere_model.py`` models both ports at frame level: classification,
contexts with keys and generations, the retained window with its runs, the
refetch tags, the recovery slots, REC and SRR decisions, built frames, header
regeneration, CRC-32 and the registers. ``model/make_cases.py`` describes each
run as a sequence of steps, feeds the frames of each step through the model,
and writes two files a run into ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME_stim.hex``
     - Operations for the testbench: frames for ``link_rx`` and ``dma_tx``,
       waits, ring accesses, DMA plans and answers, stall settings and resets.
   * - ``NAME_expect.hex``
     - Every expected output: frames on ``dma_rx`` and ``link_tx`` with their
       header, payload, CRC, class, verdict and key, and refetch requests.

Both are 64-bit words read by ``$readmemh``. ``make cases`` also writes the
respin's cases into ``tests/cases_respin`` (see `Respin`_). The payload of every FCP_DATA frame
is a pattern made from the host address, the OX_ID and the relative offset of
each 4-byte field, so a frame is described by its header and length. An
expected frame carries its CRC field as it lies in the last word, with the bytes
in the order of the Ethernet FCS, lowest byte of the value first. Before it
writes any case, the writer holds the model's CRC and that order to the check
value that the interface gives (Shorelark-ERE interface, Transmit path), and to
the residue 0x2144DF1C that the CRC leaves over a text followed by its own CRC
field. ``python3 model/ere_model.py`` runs the same check, and the bench checks
its own CRC and order against the check value at the start of every run. The DMA
model in the testbench holds a plan for each exchange that may be refetched. On
a request it drops the frames of the exchange that it has not started, and
resends data from the requested offset, or the response, with the mark and tag
on the first frame. It takes requests in every cycle unless a step holds
``refetch_ready`` low, makes it random, or lets it rise only between the
frames of its own ``dma_tx`` (ready mode ``READY_BETWEEN``), as a DMA does
that serves requests only at a frame boundary. In that mode it takes no
request while a frame has at least one word taken and its last word not yet
taken.

Each step ends with a wait until every driver is idle and every output of the
step has been seen, so the model decides each step from a known state. Where
the specification leaves an order or an outcome free, the testbench accepts the
allowed set:

* Frames on ``link_tx`` are expected in groups (live frames, and built frames
  with the resent frames that follow them). Order is checked within a group,
  and groups may interleave. A frame can also be held until a given number of
  frames of another group have left. A step whose later SRRs are decided
  during a window rewind puts that rewind's resent frames in a group of their
  own, because the later LS_ACCs leave between them.
* A frame whose sending depends on timing is optional. A window rewind cut
  short by a slot time-out is expected as any prefix of its frames.
* Where exactly one of two outcomes happens (one slot left for two ports), both
  are expected under a choice that the first matching frame decides, and later
  register reads follow that choice.
* Refetch tags are checked for being free, not for their value.

Some rules depend on when a frame is looked up. The bench makes that time
certain before it relies on it: the DMA model holds a frame part way, and the
step waits until the frame's first word has left ``link_tx``, so the lookup has
been made. The model then takes the frame in two parts, the lookup with its
full-size count and the frame's last word, and the REC or SRR between them sees
the context as the block does.

A live FCP_DATA frame leaves with the offset of its context. The expected
record can carry a second offset, the one that the DMA made the payload for,
where the two differ, and the frame is then compared word by word with that
payload. No step produces such a frame since the rules for a slot time-out
during a refetch and for a stopped window rewind were settled, because the
exchange then keeps discarding stale frames or goes on from its own offset.

Checks without the model
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - CRC-32 of every frame, lowest byte of the value first
     - ``link_tx``, and ``dma_rx`` frames received without ``err``
   * - FCP_DATA payload matches the pattern of its header's offset
     - ``link_tx`` and ``dma_rx``, except a frame expected with the payload of
       another offset
   * - ``valid`` stays high with the word unchanged until the transfer
     - every output stream and refetch channel
   * - ``sof`` and ``eof`` framing, ``empty`` 0 or 4 on the last word only
     - ``dma_rx`` and ``link_tx``
   * - no ``valid`` while ``rst_n`` is low
     - every output stream, refetch and ``ring_out_valid`` in ring reset
   * - no ``ready`` while ``rst_n`` is low or within 256 cycles of its release
     - ``link_rx`` and ``dma_tx`` of both ports
   * - a frame's last word reaches ``dma_rx`` within 16 cycles of ``link_rx``
     - both ports, while ``dma_rx_ready`` stays high and no answers hold the
       frame back
   * - ``link_rx_ready`` stays high while ``dma_rx`` takes every word, except
       at the last word of a REC or SRR and while one waits for a free answer
     - both ports
   * - at most one resent frame of a rewind starts after its slot timer ran out
     - the ``timeout`` run
   * - a tag is not given again before its marked frame has started on
       ``dma_tx``
     - refetch channels
   * - every frame that a step holds inside the port has started on
       ``dma_tx`` (operation ``OP_TAKEN_CHECK``)
     - ``old mark`` and ``lookup``
   * - an access is answered within 16 ring cycles of its last byte, and a
       passing packet is unchanged and leaves at most two cycles after it
       arrives
     - the ring
   * - a full-size frame on ``link_tx`` takes at most 270 cycles
     - the workload run
   * - no frame of the live frame's exchange leaves ``link_tx`` while an SRR
       is held after its first payload word
     - ``seven`` and ``slot end``
   * - reads see ``SRR_REJECT`` up to the delay that the step was built for
     - ``set wins``
   * - the frames or refetch requests that a step waits for come within its
       limit of cycles
     - ``between frames``, and the ``unseen`` and ``present`` steps

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review findings
   * - ``test=workload``
     - Full-size frames on both ports in both directions, back to back. Prints
       ``FIGURE frame_cycles N``, the mean spacing of full-size frames on
       ``link_tx`` in steady state, and gives the activity for power.
     - 10
   * - ``test=receive``
     - Register reset values, reserved bits, read-only and unused addresses,
       writes that must leave other registers alone, and packets for other
       nodes and responses passing the ring node. Exchange keys and states, an
       index in use, two hosts with one OX_ID, REC and SRR with RX_ID 0xFFFF,
       and the key that each REC and SRR carries on ``dma_rx``. FCP_DATA in
       and out of order, a frame with ``err`` and truncated frames (too short,
       lacking the payload bytes of FCP_CMND, REC and SRR, cut by ``sof``)
       with their class and ``err``, words outside a frame, and RECs and SRRs
       for idle contexts. A frame cut by a one-word frame, and host frames of
       the classes FCP_XFER_RDY and FCP_RSP. The enables, a late SRR and REC
       for an exchange whose index was reused, eight RECs back to back while
       ``link_tx`` is stopped, the built-frame SEQ_ID wrapping after 132 REC
       replies, and commands and RECs of untracked exchanges. In ``crc order``
       frames of R_CTL 0x44 with 16 and 12 bytes of payload leave ``link_tx``
       unchanged, so the CRC lies in the upper and in the lower half of the last
       word.
     - 1, 15, 16
   * - ``test=window``
     - Window rewinds with several ``FRAME_WORDS``, the 264-word boundary, an
       empty rewind, an offset beyond what was sent, an offset off the word
       grid, an SRR with RX_ID 0xFFFF for an offset inside, and an SRR for the
       oldest offset still inside while full-size live frames of another
       exchange stream on the same port. That SRR arrives while the first live
       frame is being written and ``link_tx`` is stopped, so the live frame
       counts as full size, and the resent frames are checked word by word.
       A run whose last frame fills half its last word, a run that crosses a
       16 KB offset and is no longer the newest, and a run whose first offset
       passes 512 KB as old words are dropped, each rewound. In ``dropped``,
       on a port with no earlier traffic, a read sends six FCP_DATA frames of
       2,048 bytes and eight reads one of 64 bytes each, so the ninth run drops
       the first. SRRs for offset 8 of the eighth, fourth and third short read
       are each answered with one resent frame of 56 bytes, because their words
       are measured from the oldest of the last 1,024 words written. The two
       oldest short runs, which the next two new runs would drop, are refetched.
       Then a rewind of short frames (``FRAME_WORDS`` 33) on both ports while the
       host sends 4-word FCP_DATA frames back to back on the same port, with
       a slot timer of about twice the rewind's length. Then SRRs for data
       that the window can and cannot serve, with the ``SRR_OUTSIDE`` bit of
       each port (``outside`` and ``set wins``, see `Respin`_). Last, two
       steps race an SRR against a full-size FCP_DATA frame of another read
       whose first word reaches ``dma_tx`` from 16 cycles before the SRR's
       last word on ``link_rx`` to 2 cycles after it, one trial a cycle, so
       that the other frame opens a new run before, during and after each
       stage of the SRR's window check. In ``lookup race`` the SRR is for
       offset 0 of a read whose one 64-byte frame is the newest run. In
       ``reopened`` the SRR's read holds offset 0 in two runs: the first, too
       old to serve, was refetched, which wrote the second; a short run of
       another read lies between them, and four more short runs make the
       first the oldest of eight, which the racing frame's run drops. Every
       SRR of both steps is served from the window. Three more steps race
       SRRs for a run that new runs can drop, and every SRR of them is served
       by refetch. In ``oldest race`` a read's two 2,048-byte frames make the
       oldest of eight runs, and its SRR from offset 2,176 races a full-size
       frame of a read that has sent nothing, from 9 cycles before the SRR's
       last word to 5 after. In ``short race`` the SRR's 64-byte run is the
       second oldest of eight, behind a 512-word run, and two 16-byte frames
       of two other reads race it from 10 to 5 cycles before. In ``third
       oldest race`` the SRR's 64-byte run is the third oldest of eight, and
       a full-size frame races it from 10 to 8 cycles before, early enough to
       count in the check, so that it makes the SRR's run the second oldest.
     - 3
   * - ``test=refetch``
     - A refetch while the DMA holds a frame of the exchange half sent, an SRR
       for an offset inside the run while a frame of the exchange is in flight
       (which the context counts as full size, so the offset is older than the
       window), a resent FCP_RSP with sense data, a command for the index of
       an exchange whose refetch is under way, a late marked frame of an older
       tag after a slot time-out, and SRRs with all 16 tags busy. In
       ``late rsp`` a refetch for status times out, a command reopens the
       index, and the DMA then sends its marked FCP_RSP with the old key,
       which must be discarded and left out of ``TX_FRAMES``. Before the
       last, the host asks for status twice before the first refetch is
       answered, and after the time-out a third time. The DMA answers both
       requests in order, and only the answer with the newest tag is sent. In
       ``old mark`` a refetch from offset 1,024 times out (``PRESCALE`` 0,
       ``TIMEOUT`` 300), and while ``link_tx`` is stopped the DMA's marked answer
       waits inside the port behind two 8-byte frames of another read. An SRR
       from offset 512 is then accepted, and its request must get another tag,
       because the old one stays busy until its marked frame is looked up. The
       old answer must be discarded and the answer to the second request sent,
       whose slot has timed out by then. In ``lookup`` a marked frame waits
       inside the port in the same way while its slot is held, and
       ``SLOT_BUSY`` must show the slot and a second SRR of the exchange must be
       rejected until the frame is looked up. Both steps wait 300 cycles
       before they rely on the frames being inside, and fail
       ``OP_TAKEN_CHECK`` without that wait. A marked frame whose RX_ID has
       bit 15 set then passes without a lookup and leaves unchanged.
     - 4, 5, 13
   * - ``test=rewind_hold``
     - A live frame that reaches the merge during a window rewind continues the
       resent sequence. A REC while a short frame is in flight reports the
       full-size count, and one after it the real count. FCP_XFER_RDY rewinds,
       transmitted frames with ``err`` (the context and window keep nothing of
       them), an FCP_XFER_RDY and an FCP_RSP whose ``err`` arrives after they
       started, which keep their context change, ``RSP_HELD`` and FCP_CONF, an
       exchange that already holds a slot, and a key that misses. A live
       frame that starts on ``dma_tx`` with an SRR of its exchange, so that
       it is looked up during the rewind, and frames of a tracked exchange
       that are not FCP (a BA_ACC, and R_CTL 0x01 with TYPE 0x01), which
       leave unchanged. A REC and an SRR for transfer-ready on a write before
       its first FCP_XFER_RDY, and write data lost twice on one exchange so
       that two SRRs for transfer-ready are accepted. SRRs for status, data
       and transfer-ready on a held response, and FCP_CONF before the resent
       response (``held st`` and ``held cf``, see `Respin`_). In ``past end``
       the host sends data past the burst end, and a REC then reports that
       the drive holds the initiative. Last, SRRs for
       data after an FCP_RSP with and without a confirmation request, and on
       a write after its response.
     - 14
   * - ``test=srr_same_cycle``
     - SRRs on both ports end in the same cycle behind back-to-back receive and
       transmit updates. Their offsets stay inside the window whether or not a
       live frame is being written at the decision. A live frame of each
       exchange arrives 9 cycles after the SRR and must leave after the resent
       frames with the new sequence. The run prints the cycles to the LS_ACC
       and to the first resent frame. Then receive updates and transmitted
       FCP_XFER_RDY frames of one exchange alternate at full rate, short
       frames of seven exchanges a port interleave in both directions, and
       RECs check that no update was lost. Then untracked frames between
       short tracked ones while ``link_tx`` stalls at random. Commands reopen
       an index while a frame with the old key arrives on ``dma_tx``, its
       lookup stepped from four cycles before the command's to seven after.
       Four refetches of each port time out on one prescaler tick while SRRs
       arrive back to back, at twelve delays, so that the ends of the
       recoveries are looked up in the cycles just before an SRR's. In
       ``seven``, seven refetches of one port time out on one tick while an
       SRR, paused after its first payload word, stops that port's transmit
       lookups, so that all seven ends wait in its transmit sequencer at
       once, first on port 0 and then on port 1. ``SLOT_BUSY`` must read 0 after the
       time-outs, and the late answers, which the exchanges still wait for,
       must be sent. Last, an
       SRR with ``err`` and one cut by ``sof`` while full-size frames stream on
       ``dma_tx`` of the same port.
     - 2, 14
   * - ``test=slots``
     - SRRs on both ports in the same cycle with one slot free, and one cycle
       apart in both orders, with two (both accepted), with none, and after
       the slots are released. Exactly one of
       the pair with one slot free is accepted. All eight slots then time out
       together, and the late answers to their refetches are sent, because
       the exchanges still wait for them. Then
       port 0 holds seven slots, and the three taken last time out while the
       others still wait for their answers. Then port 1 gets slot 0 as the
       last free slot and keeps it until the DMA answers. Last, ``slot end``:
       a slot's timer runs out while the end of its transfer-ready recovery
       waits to be looked up, and a new SRR of the port takes the slot again,
       which it must keep until its own timer runs out (see `Faults found by
       the runs`_). Then ``queue full``, on each port in turn: with
       ``refetch_ready`` held at 0, five refetch SRRs are accepted, so that
       the first request waits on the port and the other four fill the
       command queue, none of them a transfer-ready, while three slots stay
       free. An SRR that the window could serve must then be rejected, and
       accepted once the requests have been taken and answered. Then ``ready
       waits``, on both ports: with ``link_tx`` stopped, an SRR for
       transfer-ready is accepted and its FCP_XFER_RDY waits to leave, with
       one command in the queue and six slots free. An SRR of another
       exchange that the window could serve must be rejected, and its LS_RJT
       leaves before the FCP_XFER_RDY, since replies go first. Once the
       FCP_XFER_RDY has left, the same SRR must be accepted.
     - 8, 9, 13
   * - ``test=timeout``
     - Slot timers that run out in the middle of a resent frame on both ports,
       after which at most one more resent frame may start, one that runs out
       while a refetch waits, after which the live frame is still discarded
       and the late answer is sent, a window rewind in the slot that just
       timed out, which must be resent in full, and one that runs out while
       its window rewind waits behind a stalled live frame, so that nothing
       is resent and the exchange goes on from its old offset in a new
       sequence. A rewind of short frames (``FRAME_WORDS`` 33) whose timer
       runs out while frames are still to be looked up. Last, a frame that
       the DMA started before a refetch request and that is still on
       ``dma_tx`` when the slot times out, which must be discarded. Then
       ``other slot``, on both ports with ``PRESCALE`` 0. A refetch whose
       answer the DMA holds takes a slot with ``TIMEOUT`` 600. With
       ``link_tx`` stopped, a window rewind of two frames of another
       exchange, on port 1 a rewind of one frame of a third exchange behind
       it, and last a transfer-ready are accepted with ``TIMEOUT`` 4,096. The
       first rewind starts and waits to send, and the other commands wait in
       the queue, when the refetch's timer runs out. ``PORT_STATUS`` shows
       ``SLOT_TIMEOUT`` clear after the last SRR and set before ``link_tx``
       is let go, so the stop is seen to come while the commands wait. The
       stop ends the refetch alone. Every resent frame and the FCP_XFER_RDY
       must then leave, ``SLOT_BUSY`` must read 0, the late answer must be
       sent, and a REC of each exchange checks its offset. Then
       ``between frames``, on port 1 with ``PRESCALE`` 0, ``TIMEOUT`` 30,000 and
       a DMA that takes refetch requests only between its own frames. A
       no-data exchange has sent its FCP_RSP, a read six FCP_DATA frames of
       2,048 bytes, and a second read three after them. An SRR rewinds the
       second read from offset 2,048, two frames from the window. While the
       first resent frame leaves, an 8-byte frame of the first read at offset
       12,288 is taken whole and waits at the merge, an SRR for status of the
       no-data exchange is accepted, a third read starts four frames of 2,048
       bytes, which fill the input FIFO behind the 8-byte frame, and an SRR for
       the first read from offset 0 is accepted as a refetch. The 8-byte frame
       must be discarded, the third read's frames must leave within 4,000
       cycles, and both requests must then have been taken, in order. The
       DMA's answers follow the third read's frames: the response, then the
       first read's data from offset 0 with SEQ_ID 1 and SEQ_CNT from 0. Then
       ``race``: the DMA answers a refetch 8 to 11 cycles before its slot
       timer runs out, so that the stop reaches the transmit sequencer
       while the marked frame is being looked up, and a second SRR of the
       exchange follows the answer by 1 to 6 cycles and is decided before
       the stop's end request. The second SRR starts a new recovery, which
       must run to its own end. In ``race rjt`` a third SRR sent at once is
       rejected, and in ``raceslot`` the new marked frame frees the slot
       before its timer runs out, so ``SLOT_BUSY`` reads 0 and
       ``PORT_STATUS`` shows no ``SLOT_TIMEOUT``. Seven trials on both ports
       use time-outs of 9 to 400 cycles with ``PRESCALE`` 0. The model takes
       the first marked frame in two parts, and the SRRs ask for offsets 4
       and 8, so that both are refetches whether or not that frame has
       ended at the decision. Last, ``unseen``: with ``PRESCALE`` 0,
       ``TIMEOUT`` 400 and ``refetch_ready`` held at 0, a status SRR of another
       exchange is accepted and its request presented, and a refetch of a read
       from offset 4 is accepted behind it. A REC right after that SRR must
       report offset 4, because the exchange moves at the acceptance. Both
       slots' timers run out while the requests wait (``SLOT_BUSY`` 0,
       ``SLOT_TIMEOUT`` set), and once ``refetch_ready`` rises both requests
       must still be presented, in the order of their SRRs, and taken in
       consecutive cycles (within four cycles of the rise). The DMA answers
       the read from offset 4, and the read's next frame (512 bytes from offset
       24) continues that sequence with SEQ_ID 1 and SEQ_CNT 1. In ``unseen 2``
       the read has sent 64 bytes and its FCP_RSP. The REC during the wait
       reports ``READ`` at offset 8, and after the refetched data and response
       the exchange is in ``RSP_SENT`` at 64 (REC E_STAT 0xA0000000), with its
       index free for a new command. In ``unseen 3`` the read's next frame is
       sent while the request waits, and it must be discarded, since the DMA
       resends it in its answer. In ``unseen 4`` the read already waits
       without a slot for the marked frame of a presented refetch when the
       second refetch is accepted. That one takes the newest tag at its SRR,
       so the DMA's answer to the first request must be discarded and its
       answer to the second sent. In ``present`` the held request is let go
       before its timer runs out. A frame of the read sent during the wait is
       discarded when it is looked up, so a frame of another read sent behind
       it must leave within 300 cycles, while the request still waits.
     - 4, 9
   * - ``test=reset_main``
     - ``rst_n`` alone during a window rewind with traffic on the other port.
       Ring accesses during and right after the reset, transfers offered from
       the first cycle after it, re-initialized contexts and registers,
       ``rst_n`` during a ring write, and ``rst_n`` with ``scan_mode`` set.
       Last, with ``scan_mode`` set, ``rst_n`` pulses shorter than a ``clk``
       cycle at 24 points around a slot time-out, each followed by a read of
       ``PORT_STATUS``, which must be 0. Then ``lookup rst``: on both ports a
       64-byte live frame of a read is queued on ``dma_tx``, and ``rst_n`` is
       asserted 2 to 12 cycles later, one trial a cycle, which covers the
       cycles in which the frame's lookup is outstanding. After each reset a
       frame of a new exchange on each port must leave.
     - 6, 7
   * - ``test=reset_ring``
     - ``ring_rst_n`` alone at several points of a ring write and a ring read,
       and alone while idle, with traffic on both ports, and an access in the
       first ring cycle after each reset ends.
     - 7
   * - ``test=random +seed=1``, ``test=random +seed=2``
     - 70 steps with a random action on each port (exchanges opened, data both
       ways, REC, SRR for data, transfer-ready and status, responses and
       confirmations, ``FRAME_WORDS`` changes), with random stalls on every
       stream. The seed changes the stalls, and the steps stay the same.
     - all

Protocol model counterexamples
------------------------------

Each failing copy of the two protocol models (Shorelark-ERE protocol models,
section Broken copies) has a step that sends its stimulus and checks what would
show the fault at the pins. The pipeline steps also rely on the assertions in
``ere_port`` and ``ere_context``, which the bench build enables.

.. list-table::
   :header-rows: 1

   * - Copy
     - Stimulus
     - Run and step
   * - ``pipeline_oldest_wins``
     - Back-to-back updates of one index, then a third request of it
     - ``srr_same_cycle``, ``bypass``
   * - ``pipeline_key_before_select``
     - A command reopens an index, and a request with the old key follows
     - ``srr_same_cycle``, ``reopen`` (a frame on ``dma_tx`` in the next
       cycle), and ``receive``, ``reuse`` (an SRR and a REC right behind the
       command)
   * - ``pipeline_no_srr_flag``
     - A live frame of the exchange queued right behind the SRR
     - ``rewind_hold``, ``race``
   * - ``pipeline_no_srr_flag_bound``
     - Transmit lookups in the cycles just before an SRR's lookup, against
       the 8-cycle bound that ``a_srr_decided`` and ``a_srr_rewind`` assert
     - ``srr_same_cycle``, ``expiry``
   * - ``pipeline_stuck_srr_flag``
     - An SRR that ends bad while ``dma_tx`` streams
     - ``srr_same_cycle``, ``bad srr``
   * - ``slots_shared_last_slot``
     - Both ports' SRRs in the same cycle with one slot free
     - ``slots``, ``one free``
   * - ``slots_reservation_lag``
     - Both ports' SRRs one cycle apart with one slot free
     - ``slots``, ``apart``
   * - ``exchange_no_tag_check``
     - A late marked frame of an older tag
     - ``refetch``, ``old tag``
   * - ``exchange_timeout_clears_wait``
     - A refetch times out with a frame still on ``dma_tx``
     - ``timeout``, ``stale``
   * - ``exchange_stop_keeps_offset``
     - A window rewind times out before it starts, then the next live frame
     - ``timeout``, ``unserved``
   * - ``exchange_initiative_in_read_only``
     - REC and SRR for transfer-ready before the first FCP_XFER_RDY
     - ``rewind_hold``, ``early``
   * - ``exchange_dma_drops_answer``
     - A second SRR for status before the first refetch is answered
     - ``refetch``, ``status 2``
   * - ``exchange_xfer_keeps_slot``
     - Write data lost twice on one exchange
     - ``rewind_hold``, ``relost``
   * - ``exchange_gives_up``
     - The last data frame lost before a response without a confirmation
       request, then an SRR for data
     - ``rewind_hold``, ``post rsp``

In ``reopen`` the frame with the old key leaves unchanged whichever lookup
comes first, so the step needs no choice. The ``expiry`` step starts its SRR
trains at twelve delays, because the prescaler's phase against the SRRs cannot
be set from the pins. The DMA model answers every refetch request, and a tag
that ``status 2`` leaves busy makes the ``tags`` step after it fail.

The ``seven`` step does not depend on that phase. It writes ``PRESCALE`` 0 and
then 255 right before its SRRs, so that the timers run out on the second tick
after they start, 512 to 768 cycles after the write. Seven SRRs take a slot
each on the port. Once their refetch requests have left, the other port takes
the last slot as a witness, with an SRR sent twice, seven cycles apart, so that
exactly one of the two finds the last free slot reserved for its port. The
witness's timer starts last, so when it has run out, so have the seven. The
port then receives an SRR whose words stop after the first payload word, as a
link layer may pause within a frame. From that word until the SRR's last word
has been taken, the port's transmit lookups wait, so no end of a recovery can
be looked up. A live frame sent on ``dma_tx`` during the pause asks for its
lookup before the tick, and the seven ends then queue behind it. About 700
cycles into the pause the step reads ``PORT_STATUS`` of both ports, where only
the witness's port shows ``SLOT_TIMEOUT``, and ``SLOT_BUSY``, which must have
exactly seven bits set. The seven are then busy only because their ends wait.
The SRR is then let go, and all seven slots must be freed. The step runs once
with port 0 holding the seven slots and once with port 1.

The step rests on two timings of the design and checks both from the outputs,
so that a change of either fails the step with a message that names it, rather
than letting it pass with no end waiting:

* The held SRR must hold the transmit lookups from its first payload word. The
  testbench fails the run when a frame of the live frame's exchange leaves
  ``link_tx`` before the SRR is let go (operation ``OP_HOLD_CHECK``), and a
  failed ``SLOT_BUSY`` read then adds that the busy slots are not those whose
  ends wait.
* Every timer must have run out before the reads. A failed read of the
  witness's ``PORT_STATUS`` adds that the slots were read too early.

Both were seen to fail on doctored cases, run on the RTL of release 1.1 with
E_STAT bit 30 expected by that release's rule, so that the steps before
``seven`` pass. Unchanged, the run passes. With the SRR held after its third
word (``HELD_WORDS`` 3), before its first payload word, the live frame leaves
during the pause in both trials. With a pause of 150 cycles
(``HOLD_CYCLES``), the witness has not timed out::

    ERROR: cycle 30544: p0_link_tx: a frame of OX_ID 0bc1 left while an SRR was held after its first payload word, so the SRR did not hold the port's transmit lookups
    ERROR: cycle 31415: ring: read of 14 gives 00000000, expected 7 bits set
    ERROR: cycle 31415: ring: the busy slots are not exactly those whose ends wait behind the held SRR

    ERROR: cycle 30771: ring: read of 68 gives 00000048, expected 00000068 (mask ffffffff)
    ERROR: cycle 30771: ring: the last slot taken has not timed out, so the slots were read before every timer had run out
    ERROR: cycle 30865: ring: read of 14 gives 000000ff, expected 7 bits set

Settled rules
-------------

Four rules of the interface failed a property of the exchange model, and the
interface (Shorelark-ERE interface, sections SRR, Recovery slots and REC) now
states the rule that keeps it. The model and the cases follow the settled
rules, and each rule has a step whose outputs differ from those of the
earlier rule. The table gives what each step sees on the RTL of commit
090f806, which has the earlier rules (``python3 scripts/run_bench.py
--design`` with a copy of ``design.json`` that names that RTL).

.. list-table::
   :header-rows: 1

   * - Rule
     - Run and step
     - What fails on the RTL of commit 090f806
   * - E_STAT bit 30 is 1 in ``READ``, in ``NODATA``, and in ``WRITE`` while
       the burst end equals the offset
     - ``rewind_hold``, ``early``
     - The REC answers before the first FCP_XFER_RDY and after the burst has
       arrived carry bit 30 clear (word 5 ``...80000000``, expected
       ``...c0000000``). RECs of no-data and write exchanges in ``receive``,
       ``srr_same_cycle``, ``rewind_hold`` and ``random`` fail the same way.
   * - A slot that times out during a refetch is freed, and the exchange
       keeps waiting for the marked frame with its newest tag
     - ``timeout``, ``stale``
     - The frame that the DMA started before the request leaves ``link_tx``
       at offset 4 with the payload of offset 0x1080, where it must be
       discarded. In ``slots`` (``release``), ``refetch`` (``tags``) and
       ``srr_same_cycle`` (``expiry``) the late answers are discarded, where
       they must be sent, and the run stops with outputs missing.
   * - A window rewind that its timer stops leaves the exchange at the offset
       that it had reached, in a new sequence
     - ``timeout``, ``unserved``
     - The REC answer reports the SRR's offset 0x100 instead of 0x1080, and
       the next live frame leaves at 0x100 with SEQ_ID 1 instead of 0x1080
       with SEQ_ID 2.
   * - An SRR for data is accepted in ``RSP_SENT`` on a read, and data from
       X and then the response are refetched
     - ``rewind_hold``, ``post rsp``
     - The SRR is answered with LS_RJT instead of LS_ACC, no refetch request
       is made, and the run stops with the refetched frames missing.

The copy of each earlier rule in the exchange model is listed under `Protocol
model counterexamples`_, with the same steps.

Faults found by the runs
------------------------

Two steps failed on the RTL of commit 1af2ca6 and pass since commit 090f806:

* ``refetch``, ``late rsp``. The context manager sent every marked frame whose
  key missed, so the late FCP_RSP with the old key left on ``link_tx`` and was
  counted in ``TX_FRAMES``. The interface (SRR, Refetch) discards a marked
  frame of an exchange that waits for no refetch.
* ``srr_same_cycle``, ``seven``. The transmit sequencer had room for four ends
  of recoveries that a time-out cut short. The step then sent SRRs back to
  back at six delays instead of pausing one, and at two of the delays a fifth
  end arrived while four waited (assertion ``a_end_room``), so a slot stayed
  busy after its time-out. The interface (SRR, Recovery slots) frees every
  slot whose timer runs out. With four refetches a port, as in ``expiry``, the
  queue does not overflow. On the RTL of commit 090f806 the SRRs back to back
  never left more than four ends waiting at any of the six delays. The step
  as it stands was run on the RTL of commit 1af2ca6 with the bench and model
  of commit 1650ca8, and it fails in both of its trials: three of the seven
  ends are lost on each port (``a_end_room`` three times), and ``SLOT_BUSY``
  reads 0x70 after port 0's time-outs and 0xE0 after port 1's, where 0 is
  expected.

The ``race`` step of ``timeout`` fails on the RTL of commit 1a9a328. Two paths
end a refetch: the marked frame's lookup and the end request of a stop. A stop
that reached the transmit sequencer while the marked frame was still in the
lookup pipeline queued an end request behind it, the frame's result freed the
slot, and the end request reached the context a few cycles later with no check
of slot or recovery. An SRR of the same exchange decided in between was
accepted, often in the same slot, and the stale end request then cleared the
new recovery. On that RTL the first trial of ``race rjt`` answers the third
SRR with LS_ACC (4 words) where LS_RJT (5 words) is expected and makes a
refetch request for it, and the run stops with outputs missing::

    ERROR: cycle 18664: p0_refetch: unexpected request rx_id 010c iu 0 offset 00000004 tag 1
    ERROR: cycle 18668: p0_link_tx: frame 33010200000a0100 0899000087000000 7011ffff00000000
      does not match the next expected frame ...: length 4 words empty 0, expected 5 words empty 4

Each trial fails on the race when it runs alone. The other ``race rjt``
trials fail as the first does, and in the ``raceslot`` trials the new marked
frame no longer ends the recovery, and the slot stays busy until its
timer runs out, so ``SLOT_BUSY`` reads 0x01 (0x80 on port 1) where 0 is
expected, and ``PORT_STATUS`` later reads 0x20 (``SLOT_TIMEOUT``). The end
request now carries its slot, and the context acts on it only while the
exchange holds a recovery in that slot. A slot whose stop has queued an end
request is freed by that request, not by the marked frame, so a new SRR takes
another slot. With that change the step passes, and so do the other runs of
the base and of the respin's bench.

Two steps fail on the RTL of release 1.1 (RTL last changed at commit c26c08a).

The ``slot end`` step of ``slots`` takes a slot's end twice. An FCP_XFER_RDY
recovery ends when its frame has left, and the transmit sequencer then asks the
context to end it. The step holds that request with an SRR paused after its
first payload word, while the slot's timer runs out. Each trial opens a write
on one port, with an FCP_XFER_RDY sent for 4,096 bytes, and sets ``PRESCALE``
511 and ``TIMEOUT`` 2. A refetch takes the slot that the port takes next (the
lowest free on port 0, the highest on port 1), five fillers take refetch slots
behind it, and the first refetch is answered, which frees its slot. With
``TIMEOUT`` 3, an SRR for transfer-ready then takes that slot, and a witness
refetch on the other port takes a slot after it. Its timer runs out after the
fillers' and no earlier than the transfer-ready's, whatever the prescaler's
phase. While ``link_tx`` is stopped, the port receives the paused SRR, whose key
misses. ``link_tx`` then lets the LS_ACC and the FCP_XFER_RDY go. A live frame
sent once the witness's refetch request has left must stay on ``dma_tx``
until the pause ends, and 1,650 cycles into the pause the witness's port must
show ``SLOT_TIMEOUT``, so every stop has arrived while the end request waited.
The paused SRR is then let go, and a refetch SRR of another exchange of the port
follows it by 0 to 15 cycles. That recovery must hold its slot: ``SLOT_BUSY``
must show one bit, and about 1,300 cycles later its timer must have run out
(``SLOT_TIMEOUT`` on its port, ``SLOT_BUSY`` 0). The step runs 16 delays on each
port. On the RTL of release 1.1 the slot's stop queues a second end, the first
end frees the slot, the new SRR takes it, and the stale end frees it under the
new recovery, so ``SLOT_BUSY`` reads 0 and the time-out never comes. Delays 0
to 4 fail on both ports, and 5 to 15 pass::

    cycle 18776: step p0 gap0
    ERROR: cycle 21695: ring: read of 14 gives 00000000, expected 1 bits set
    ERROR: cycle 23467: ring: read of 48 gives 00000000, expected 00000020 (mask ffffffff)

The trials on port 1 fail the same way, with the read of its ``PORT_STATUS``
at 0x68. A copy of the RTL in which a stop is not queued while the end request
of its slot waits to be taken passes all the trials. On that copy the step's
own timing checks were seen to fail on doctored cases: held after its third
word, the paused SRR lets the live frame go ("the SRR did not hold the port's
transmit lookups"), and with a pause of 300 cycles the witness has not timed
out ("the slots were read before every timer had run out").

In ``past end`` of ``rewind_hold`` the host sends 4,096 bytes of a write whose
FCP_XFER_RDY asked for 2,048, and the REC between its last frame and the next
FCP_XFER_RDY must report bit 30 of E_STAT set. The interface (REC) now sets it
while the offset is at or past the burst end. The RTL of release 1.1 sets it only
when the two are equal::

    ERROR: cycle 14389: p1_link_tx: frame 23010301000b0100 0199000093000000 7021ffff00000000 does not match the next expected frame 23010301000b0100 0199000093000000 7021ffff00000000: word 5 is 0000100080000000, expected 00001000c0000000 (mask ffffffffffffffff)

The same rule changes the REC answers of writes whose host sent data with no
FCP_XFER_RDY, so that the burst end is 0. These steps fail the same way on the
RTL of release 1.1: ``check`` of ``workload`` (four answers), ``data``, ``port
1`` and ``wrap`` of ``receive``, ``spread`` of ``srr_same_cycle``, and the RECs
after ``idle rst`` of ``reset_ring``. A copy of the RTL that sets the bit while
the offset is at or past the burst end passes them all.

Respin
------

The respin's RTL is the base RTL with the patch ``eco/respin.patch``, which
``make respin-rtl`` applies to a copy in ``build/respin/rtl`` and which fails
when the patch does not apply. ``eco/design.json`` describes the respin as
``design.json`` does the base, with the patched files, the same testbench files
and runs, and ``+cases=tests/cases_respin`` on every run. ``make bench-respin``
applies the patch and runs the testbench from that description::

    python3 scripts/run_bench.py --design eco/design.json --build build/bench_respin

The respin's cases are written by the same generator with ``--revision
respin``, which switches the reference model to the respin's two changes: an
SRR for status on an exchange in ``RSP_HELD`` is accepted and the held response
is refetched, and bit 7 of ``PORT_STATUS`` is ``SRR_OUTSIDE``. Every run keeps
the same stimulus in both revisions, and only the expected outputs and register
values differ, so the testbench learns the revision only from the case files.
``make test`` runs both benches, and ``make check-cases`` checks both folders.

.. list-table::
   :header-rows: 1

   * - Run and step
     - Stimulus
     - Base
     - Respin
   * - ``rewind_hold``, ``held rsp``
     - SRR for status on a no-data exchange whose FCP_RSP asks for
       confirmation, then REC, FCP_CONF, REC and SRR for status
     - LS_RJT, no refetch
     - LS_ACC, refetch of the response (IU 2), the response resent, then
       ``CLOSED`` after FCP_CONF and the last SRR rejected
   * - ``rewind_hold``, ``held st``
     - As above on a read, with sense data, and an SRR for data and one for
       transfer-ready while the response is held
     - SRR for status rejected
     - SRR for status accepted and the response resent, REC still reports
       ``RSP_HELD`` (E_STAT bit 29 clear)
   * -
     -
     - SRRs for data and transfer-ready rejected, FCP_CONF closes the
       exchange, and an SRR for status on ``CLOSED`` is rejected
     - as base
   * - ``rewind_hold``, ``held cf``
     - SRR for status on a held response while the DMA holds its refetch
       answer, FCP_CONF before the answer, then the answer (only where a
       request was made), REC, FCP_CONF and REC
     - SRR rejected, no answer, ``CLOSED`` throughout
     - The slot is busy until the answer. FCP_CONF closes the exchange, the
       resent response holds it again (REC shows ``RSP_HELD``), and the second
       FCP_CONF closes it.
   * - ``window``, ``outside``
     - SRRs for data inside the window, at the offset, for status, for
       transfer-ready, for data on a write, for data beyond and below the
       offset after a response (the second accepted), and with a key that
       misses. Then an offset older than the window on port 0,
       writes of 0x7F and 0x80 to its ``PORT_STATUS``, a rejected SRR of an
       exchange that holds a slot, an offset beyond what was sent on port 1,
       a write of 0xFFFFFFFF, and an offset below with RX_ID 0xFFFF.
     - Bit 7 reads 0 after every SRR and every write.
     - Bit 7 is set on the SRR's own port by the older offset, the rejected
       SRR, the offset beyond and the RX_ID 0xFFFF request, and by nothing
       else. A write of 0x7F leaves it set, a write with bit 7 set clears it.
   * - ``window``, ``set wins``
     - 240 trials. An SRR beyond what was sent is delayed by 20 to 43 cycles,
       and a ring access to ``PORT_STATUS`` starts with it at one of five
       phases of ``ring_clk`` against ``clk``: a read, or a write of 0x80
       followed by a read. Each delay is tried at each phase with each.
     - Bit 7 reads 0 in every trial.
     - At some delay, a read sees bit 7 set and a write of 0x80 leaves it set.

The window step's timing and checks are described in `The window step`_.

With the other revision's cases, the base RTL and the respin's RTL each fail
eight of the twelve runs, mostly on ``PORT_STATUS`` reads, where many steps
make SRRs outside the window. In ``rewind_hold`` the first step that differs
is ``held rsp``. Each new step was also checked alone on the other revision's
RTL, with cases in which only that step expects the other revision:

.. list-table::
   :header-rows: 1

   * - Step
     - Respin's expectations on the base RTL
     - Base expectations on the respin's RTL
   * - ``rewind_hold``, ``held st``
     - LS_RJT where LS_ACC is expected, and the run stops with the refetch
       missing
     - An unexpected refetch request (IU 2), LS_ACC where LS_RJT is expected,
       and in ``held cf`` another unexpected request
   * - ``window``, ``outside``
     - ``PORT_STATUS`` reads 0x40 where 0xC0 is expected, and so on for each
       SRR that sets the bit
     - ``PORT_STATUS`` reads 0xC0 where 0x40 is expected
   * - ``window``, ``set wins``
     - No delay where the set and the write met (no trial saw the bit)
     - Reads with bit 7 set where it must stay clear

The window step
---------------

The ``set wins`` step of ``test=window`` places a ring access to
``PORT_STATUS`` against the SRR that sets bits of it. It guards two latencies
of the design and the rule that a set wins over a clearing write in the same
cycle. The interface gives bounds only (an SRR's last word reaches the rewind
command within 8 cycles, a ring access completes within 16 ``ring_clk``
cycles), which admit almost any edge, so the step guards the design's exact
cycle counts, read from the RTL and listed here once:

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
   * - The ring node takes the access's first request byte into its pin
       registers on a ``ring_clk`` edge R0, and the last request byte 5 edges
       later.
     - 5 ``ring_clk``
   * - From that last byte to ``access_request``: on the next edge the idle
       node sees the packet's last byte and moves to ``ISSUE``, on the one
       after it raises ``access_request`` (R7 = R0 + 7 ``ring_clk`` periods).
     - 2 ``ring_clk``
   * - The register file's two synchronizer flops take the request on the
       first ``clk`` edge after R7 (C1) and the next (C2).
     - 2 ``clk``
   * - The register file acts in the ``clk`` cycle after C2: on C3 it takes
       the read value and applies a write of ``PORT_STATUS``. A read sees a
       status bit that was set on C2 or earlier. A clearing write leaves a bit
       set when its set lands on C3 or later, because the set wins.
     - 1 ``clk``
   * - From the ``clk`` edge E on which the design takes the SRR's last word
       (``link_rx_valid``, ``link_rx_ready`` and ``link_rx_eof`` high): the
       classifier's request register at E + 1, the context pipeline's C1, C2
       and C3 at E + 2 to E + 4, its result registers at E + 5, the register
       file's event registers at E + 6, and ``SRR_REJECT`` in
       ``PORT_STATUS`` at E + 7.
     - 7 ``clk`` to ``SRR_REJECT``
   * - The respin's ``SRR_OUTSIDE`` bit is set from the result registers
       directly, so at E + 6.
     - 6 ``clk`` to ``SRR_OUTSIDE``

With ``T_clk`` and ``T_ring`` the run's two periods and φ = R0 − E the
trial's offset, the ``clk`` edges after E up to R7 number
k = floor((φ + 7 T_ring) / T_clk), so C2 = E + (k + 2) T_clk. A read sees
``SRR_REJECT`` exactly when 7 ≤ k + 2, and ``SRR_OUTSIDE`` when 6 ≤ k + 2.
The bench holds the counts (``RACE_RING_EDGES``, ``RACE_SYNC_EDGES``,
``RACE_REJECT_EDGES`` in tb/shorelark_ere_tb.sv) and derives each trial's
expectation from them, ``period_ns`` and φ. It never takes the edge from the
run that it checks.

The bench computes the edge rather than the case writer writing it per grade,
for three reasons. The expectation depends on each trial's offset φ, which
only the simulation knows to the picosecond. One case set then serves every
period, so both grades' configurations read the same cases, and runs at
periods beside the grades' need no case sets of their own. The case writer and
the model count ``clk`` cycles only and know no period.

**Phase of a trial.** Operation ``OP_RING_PHASE`` precedes the racing access:
the read in a read trial, the clearing write in a write trial. The bench waits
for the source to take the SRR (on ``clk`` edge P0), then asks for R0 at
P0 + W T_clk + ψ, where W = ceil((T_clk / 2 + 1.5 T_ring) / T_clk) (8 at
both grades' periods). The bench asks for the access half a period after P0,
and the ring clock's next falling edge and the rising edge after it come at
most 1.5 T_ring later, so R0 can always be reached without a shortened cycle.
ψ is the trial's phase: (0.1 + 0.25 i) T_clk for i = 0 to 4,
rounded to 1 ps. The first phase is a tenth of a period after a ``clk`` edge,
to avoid a race of the two edges in simulation, and the last is exactly one
period after the first. The ring clock then stretches the low half of the
cycle that ends on R0 to reach it. No cycle is shortened, so the ring side
never sees a period under 40 ns, and only the window step asks for a stretch.
The SRR's delay d moves E by whole periods: E = P0 + (d + 6) T_clk for the
step's six-word SRR. So the five trials of one delay lie within one ``clk``
period at any ratio of the periods, 8.0 ns against 40 ns included, and the
drift of the two clocks adds nothing to that spread. The stretch's state (the
target, the mark that the first byte is on the ring, the time of R0) has
initial values, because the gate-level runs fill uninitialized bench
variables.

**Checks.** For every read and write of the step, the bench reads E and R0
from the simulation time and fails when R0 is not the trial's target (a
shortened cycle would be needed, or the source did not take the SRR on the
expected edge), when φ − ψ differs between the trials of one delay, or when
R7 falls on a ``clk`` edge. It judges each read's ``SRR_REJECT`` against the
derivation for that trial's own phase, so one more or one fewer cycle on
either path fails at every period. A bound taken over all phases (at 8.51 ns
the edge is 30 or 31) would pass the known fault of one more register stage on
the status events (edge 29 or 30), and is not used. ``OP_RACE_CHECK`` then
prints, for each phase, the last delay at which the reads see ``SRR_REJECT``
beside the derived one, and fails when they see it at every delay or at none.
The meet check and its message are as before: at some delay a read must see
``SRR_OUTSIDE`` set and a clearing write must leave it set. Trials of one delay
put the access a cycle apart, so at the delay where the set lands on C3 in some
trial and on C2 in another, a read sees the bit and a write in the same cycle
leaves it. If the write won, a write would leave the bit set only when the set
came after C3, and no delay would show both.

Edges (the last delay at which a read sees ``SRR_REJECT``, equal to the
derived one in every run and the same in both revisions) and the delay of the
meet in the respin, from ``make window-step`` (run window-step-1,
runs/window_step.rst):

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - Edge, phases 0 to 3
     - Edge, phase 4
     - Meet (respin)
   * - 7.98 ns
     - 33
     - 34
     - 35
   * - 8.0 ns
     - 32
     - 33
     - 34
   * - 8.02 ns
     - 32
     - 33
     - 34
   * - 8.49 ns
     - 30
     - 31
     - 32
   * - 8.51 ns
     - 30
     - 31
     - 32
   * - 8.53 ns
     - 29
     - 30
     - 31

At 8.51 ns in the respin, the reads see ``SRR_OUTSIDE`` through delay 31 at
every phase and at delay 32 only at phase 4; the writes leave it set at delay
32 at phases 0 to 3, where the set lands on the write's own edge. At 8.0 ns the
same holds at delay 34.

A weakness found by reasoning: the phases keep R0 off the ``clk`` edges, but
R7 lies 280 ns later, which at 8.51 ns is 7.68 ns past a whole number of
periods. At phase 0 (0.851 ns) R7 therefore falls 21 ps after a ``clk`` edge.
The bench's and the sign-off's simulations have no cell or wire delays, so
that is no race there, and the check that R7 is not on an edge passes; a
simulation with delays would need phases chosen against R7 as well.

The step's own checks of its timing were each seen to fail once on a bench
with a deliberate fault (patches ``bench_*.patch`` under tests/cases/faults,
run by ``make window-step``): trials aimed three ``clk`` periods after P0,
which the ring clock cannot reach (the start check fails: "the ring clock would
have had to shorten a cycle"); trials aimed from the time the SRR is queued
rather than from P0, so that the clocks' drift moves them (the spread check
fails: "the access starts ... from the delay's first trial"); and a first phase
on a ``clk`` edge at 8.0 ns (the edge check fails: "access_request rises on a
clk edge").

**Faults.** Three faults fail the window run and stand as fault entries of all
four sign-off configurations, each with its patch under tests/cases/faults
(``make window-step`` also runs them at 7.98, 8.02, 8.49 and 8.53 ns;
runs/window_step.rst holds the transcripts' lines):

.. list-table::
   :header-rows: 1

   * - Fault
     - Revisions
     - Effect
   * - ``request_stage.patch``: one more register stage after the request's
       synchronizer, on the ring access's path to the register file
     - both
     - The edge moves a cycle later. At 8.51 ns the reads at delay 31
       (phases 0 to 3) and 32 (phase 4) see ``SRR_REJECT`` where the
       derivation has it clear.
   * - ``event_stage.patch``: one more register stage on the register file's
       status events
     - both
     - The edge moves a cycle earlier. At 8.51 ns the reads at delay 30
       (phases 0 to 3) and 31 (phase 4) miss ``SRR_REJECT``.
   * - ``write_wins.patch``: in the respin's register file, a clearing write
       in the cycle of the set wins over it
     - respin
     - No delay where the set and a clearing write met (at 8.51 ns, 13 reads
       and 11 writes with the bit set).

Reset order
-----------

Each reset asserts asynchronously and reaches its flops through a tree, so the
flops of one domain leave their old values at slightly different times. A
clock edge inside that skew sees some flops cleared and others not, which a
zero-delay simulation never shows. The reset order bench
(``tb/ere_reset_order_tb.sv``) holds the two crossings of the register ring to
every such order. ``make reset-order`` runs it on the RTL of both revisions, in
the simulator and in Verilator, at the grade's ``clk`` period. It takes about
30 s, most of it for the two Verilator builds.

The bench lets the reset reach four groups of a domain in steps one clock edge
of that domain apart: three flops of the crossing, each forced to its reset
value by a hierarchical ``force``, and the rest of the domain, which the reset
input itself reaches at its own step. Every order of the four groups is run,
ties included, which makes 75 orders a case. Each order runs from two starts,
with its first step 1 ns and 12 ns after the event that the table gives. A
flop that an order reaches after the rest of the domain is held at its value
from the reset input's step until its own.

.. list-table::
   :header-rows: 1

   * - Case
     - Flops ordered
     - When the reset starts
     - Checks
   * - ``rst_n`` alone
     - ``access_acknowledge``, ``access_alive`` and ``request_sync`` of the
       register file
     - A ring read of ``RX_FRAMES`` of port 0, while 4-word frames arrive back
       to back on ``p0_link_rx``. The event is the second ``ring_clk`` edge
       after the acknowledge, so the acknowledge has passed the ring node's
       synchronizer, and every step comes before the node takes the data.
     - ``access_read_data`` and ``access_error`` hold from the acknowledge
       until the ring node takes them. An answer without the error flag
       carries the acknowledged value.
   * - ``ring_rst_n`` alone
     - ``state``, ``byte_index`` and ``in_valid`` of the ring node
     - A ring read of ``PORT_ID`` of port 0, followed by a packet for node 9
       whose data bytes are 0xC5, a write request for this node in form. The
       event is the ``ring_clk`` edge that raises ``access_request``. Both
       starts come before the register file performs the read, while such a
       byte is in the node's input register.
     - ``access_write``, ``access_address`` and ``request_data`` hold from the
       request until the register file has seen both ``access_request`` and
       ``request_sync`` low on three ``clk`` edges. ``PORT_ID`` then reads back
       the value written before the read.

``RX_FRAMES`` is read because the frames keep it counting. A load of the read
data inside the skew therefore changes the data even when it reads a counter
that the reset has not yet cleared.

Each case starts with one more trial, in which the reset input reaches the
whole domain at once. The bench takes each flop's reset value from that trial
and keeps it in the flop's own type, so it depends on the six flops' names
only, not on their encoding or on how the load enables are formed. A flop that
the reset leaves as it is in that trial (one without a reset, or one that
already holds its reset value there) is never forced, because no order can
move it. In the ``rst_n`` case ``request_sync`` is such a flop, because it is
1 while the request is up.

The run's log lists every order with its result. Each error names the case,
the order and the data that changed, for example::

    ERROR: rst_n order 3, start 1 ns (access_acknowledge and request_sync and rst_n, then access_alive): access_read_data and access_error changed from 0000001c, 0 to 00000000, 0 at 20709.08 ns, 33.92 ns before the ring node took them

The script passes on the errors and a count of failing trials for each case,
and fails unless both simulators end with ``RESET ORDER PASS``.

The bench has these limits:

* A flop that is held after the rest of its domain keeps its value. A clocked
  flop would take its next state instead. In the ``rst_n`` case the three
  flops keep their values anyway, because the request is up and has been
  acknowledged. In the ``ring_rst_n`` case ``state`` and ``byte_index`` can
  move on at the next ``ring_clk`` edge, so the orders that reach them after
  the rest of the ring domain only approximate a late reset.
* Other flops of a domain, such as a flop added to qualify a load enable, are
  reached only together with the rest of their domain.
* The register file performs an access two or three ``clk`` cycles after the
  request rises, before the ring node's next ``ring_clk`` edge, so in the
  ``ring_rst_n`` case a changed request field comes too late to be performed.
  The check of ``PORT_ID`` guards a design that performs later.

Readings of the specification
-----------------------------

Where the specification can be read more than one way, the model takes the
reading below, and the runs avoid cases that depend on the others.

.. list-table::
   :header-rows: 1

   * - Topic
     - Reading taken by the model
   * - ``dma_rx_rx_id`` of a dropped REC or SRR
     - Not checked, because no match is made.
   * - Truncated frame on ``dma_rx``
     - Class from R_CTL, TYPE and the first payload byte where the frame holds
       them, ``err`` set, verdict drop. The RX_ID is not checked, and neither is
       ``empty`` on the last word of a frame cut by ``sof``.
   * - Class of a short REC or SRR
     - Not checked when the first payload byte is missing, or when the only
       word after the header is the CRC word.
   * - Continuing a run
     - Only when the exchange's newest run is also the newest run of the window,
       so that its words stay consecutive.
   * - Refetch request presented
     - At its SRR, in the order of the SRRs, except in the ``unseen`` and
       ``present`` steps, which hold a request behind another and let it go
       when ``refetch_ready`` rises. The bench checks the order of the
       requests, not their cycle, and the model moves the exchange at the SRR
       in every case.
   * - Live frame being written
     - A frame counts from its lookup to its last word. Where a run needs it
       counted, the frame has already started on ``link_tx``. Elsewhere an SRR
       offset is chosen to be inside whether or not a live frame counts.
   * - Frame in flight after an SRR
     - An SRR that moves the offset during a frame's flight wins. The end of
       the frame then leaves the offset alone, so the runs use full-size
       frames in flight, for which both readings agree.
   * - Built-frame SEQ_ID
     - Counts up by one for each built frame of the port, from 0x80 after
       ``rst_n``, and wraps from 0xFF to 0x80.
   * - One free slot
     - A lone SRR may be rejected, because the slot is reserved for the other
       port in every other cycle. The runs take the last slot with SRRs on
       both ports in the same cycle, or with two SRRs of one exchange whose
       last words are seven cycles apart, so that exactly one of them finds
       the slot reserved. An SRR is decided a fixed number of cycles after its
       last word, the same on both ports. Where the two ports' SRRs end one
       cycle apart, the later one is always rejected, and the runs send two
       such pairs seven cycles apart, so that the earlier SRR is accepted in
       exactly one pair.
   * - Pace of a rewind
     - The runs hold a rewind of ``FRAME_WORDS`` 33 to a slot timer of about
       twice its words while the receive path asks for lookups at its full
       rate. With ``FRAME_WORDS`` 1 a resent frame of five words leaves every
       ten cycles, as the interface specification allows, and no run judges
       that pace.
   * - ``rst_n`` with ``scan_mode`` set
     - The reset reaches the flops without the synchronizer, and a pulse that
       spans no ``clk`` edge clears all that a longer reset clears.
   * - Ring access cut by ``ring_rst_n``
     - The response may be lost. A write is then either performed or not, and a
       response without the error flag means that it was performed.

Mutants
-------

The sign-off's mutant check changes one bit of the RTL at a time (an operator,
a condition, a constant, a register or its reset) and runs all twelve runs
against each mutant. A mutant is caught when a run fails or hangs. The last runs
of the check, the release runs release18-base, release18-respin,
release18-base-125 and release18-respin-125 on release 1.8's RTL with the runs
described above, caught 27 of 30 mutants over all modules in the bases and 26
of 30 in the respins, against a bar of 85%, and 19 of 20 in control logic,
against a bar of 70%, in each configuration; the check proved two others of
its draw equivalent. In the bases it set mutant 13 aside by its rule, as a
change of a RAM's idle pins only, and drew another in its place. The
survivors were 20, 26 and 27, with 13 in the respins, and 101 in control
logic. Control mutant 96
of release 1.6's draw, which makes a stop cancel every queued rewind and
transfer-ready of its port, is caught by the ``other slot`` step of
``test=timeout``. The numbers move with the RTL: the stuck bit of ``RX_FRAMES``
was mutant 98 on earlier RTL, 99 at release 1.4, 100 at release 1.5 and is 101
now, the offset-check mutant 28 is now 27, and the ``FRAME_WORDS`` and
``stop_valid`` mutants below were 94 and 103 at release 1.5. The answers below
keep the earlier numbers.

The table lists, by their numbers in the sign-off's mutant list, the mutants
that only one step of the runs catches and those that no run catches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 4
     - ``u_recovery.slot_timeout`` has no reset
     - Caught by ``test=reset_main``
   * - 90
     - ``read_allowed`` is 0 with one request in the context pipeline
     - Caught by ``test=window``
   * - 93
     - Every write to a port's registers also writes its ``FRAME_WORDS``
     - Caught by ``test=receive``
   * - 101
     - ``stop_held`` of port 1 ignores ``stop_valid``
     - Caught by ``test=slots``
   * - 13
     - ``A_REN`` of the upper window macro of port 1 tied to 1
     - Equivalent
   * - 20
     - ``result_s_id`` of the context manager has no reset
     - Equivalent
   * - 26
     - ``write_older`` ignores ``start_read``
     - Equivalent
   * - 28
     - One carry term of the window's offset check loses bit 29 of the
       SRR's offset
     - Not reachable within the time of the runs
   * - 98
     - Bit 29 of one port's ``RX_FRAMES`` stuck at 0
     - Not reachable within the time of the runs

Mutant 4 keeps a slot time-out of the cycle before a reset. The register is
loaded in every cycle, and its input is 0 while the rest of the block is in
reset, so a reset that spans a ``clk`` edge clears it anyway. With
``scan_mode`` set, ``rst_n`` reaches the flops directly and can end before the
next edge. The ``pulse`` step of ``test=reset_main`` waits for a refetch that
the DMA does not answer, with a timer of 100 cycles, and pulses ``rst_n`` for
half a cycle. It does so at 24 points, one cycle apart, around the cycle of the
time-out, and reads ``PORT_STATUS`` after each pulse. With the mutant the pulse
in that cycle leaves ``SLOT_TIMEOUT`` set.

Mutant 90 lets the context pipeline take a request only when it is empty, so it
looks up once in four cycles. The receive path goes first, and 4-word frames
from the host then take every lookup, so a window rewind on the same port waits
until the host stops. The ``rx load`` step of ``test=window`` sends 250 such
frames on each port after an SRR for a rewind of about 370 cycles, with the
slot timer at 800 ticks of one cycle. With the mutant the rewind times out
after its first frame.

Mutant 93 lets every write to a port's registers change ``FRAME_WORDS`` of
that port. The ``registers`` step of ``test=receive``
writes both registers of each port and then reads that port's ``FRAME_WORDS``,
which must still hold 256. On the RTL of commit 1af2ca6 the mutant fell in port
1, which the step already checked that way, and on that of commit 090f806 it
falls in port 0.

Mutant 101 takes the idle slot number of the stop channel, which is 0, as a
stop whenever port 1 holds slot 0. Port 1 reserves the highest free slot, so it
gets slot 0 only as the last free one. The ``slot 0`` step of ``test=slots``
fills slots 1 to 7 with refetches that wait for the DMA, then sends two SRRs of
one exchange on port 1 whose last words are seven cycles apart. Exactly one of
them finds slot 0 reserved, and either way the exchange holds slot 0. With the
mutant the slot is freed at once and ``SLOT_BUSY`` reads 7 bits set.

The control mutant that drops the slot comparison from ``command_stopped`` in
port 1's transmit sequencer lets a stop that queues an end request cancel every
window rewind and transfer-ready in that port's command queue, not only those
of its own slot. The ``other slot`` step of ``test=timeout`` catches it. On a
copy of the RTL with the comparison replaced by 1, port 1's first resent frame
after ``link_tx`` is let go carries the refetched exchange's RX_ID, a resent
frame of that exchange from offset 4 follows, and the expected resent frames and
the FCP_XFER_RDY never leave::

    ERROR: cycle 19278: p1_link_tx: frame 01010301000b0100 0880000801000000 0972017800000000 does not match the next expected frame 01010301000b0100 0880000801000000 0972017a00000000: word 2 is 0972017800000000, expected 0972017a00000000 (mask ffffffffffffffff)
    ERROR: cycle 19410: p1_link_tx: frame 01010200000b0100 0888000801000000 0971017800000004 does not match the next expected frame 01010301000b0100 0880000801000000 0972017a00000000: length 132 words empty 4, expected 260 words empty 4
    ERROR: cycle 69006: outputs still missing after 50000 cycles

Two one-line faults of the transmit sequencer are each caught by steps written
for them. Each was run on copies of the base and the respin's RTL, with the
bench's assertions and without them, and fails in all four:

* Without the reset of ``live_outstanding``, the flag that marks a live
  frame's lookup as outstanding, a reset that comes while a lookup is
  outstanding leaves the flag set. The lookup's result never returns, so the
  port never looks a live frame up again. The ``lookup rst`` step of
  ``test=reset_main`` asserts ``rst_n`` 2 to 12 cycles after a live frame is
  queued on each port. On the RTL of release 1.8 the lookup is outstanding at
  delays 5 to 9 on both ports, as a display of the flag at each reset in a
  copy of the RTL showed. With the fault, the trial at delay 5 stops the live
  frames of both ports::

    ERROR: cycle 78677: outputs still missing after 50000 cycles
      still expected on p0_link_tx: 01010200000a0100 0880000800000000 0a42014800000000
      still expected on p1_link_tx: 01010200000b0100 0880000800000000 0a42014800000000

* With ``||`` in place of the ``&&`` in ``rewind_space``, a port offers its
  slot to an SRR when the command queue is full and no transfer-ready is
  pending, and when a transfer-ready is pending with room in the queue. The
  ``queue full`` and ``ready waits`` steps of ``test=slots`` each fail on it:
  ``ready waits`` fails alone too, in a run on the base's copy without
  assertions of cases written without ``queue full``. In
  ``queue full`` the SRR that must be rejected gets an LS_ACC (4 words where
  the LS_RJT has 5), and ``SLOT_BUSY`` shows a sixth slot held. With the
  assertions, ``a_command_room`` stops the run at that SRR::

    ERROR: cycle 182953: p0_link_tx: frame 33010301000a0100 08990000cf000000 716fffff00000000 does not match the next expected frame 33010301000a0100 08990000cf000000 716fffff00000000: length 4 words empty 0, expected 5 words empty 4
    ERROR: cycle 183053: ring: read of 14 gives 0000003f, expected 5 bits set

The three equivalent mutants change no output for any input:

* Mutant 13 makes the macro drive the written word on its output during a
  write. The window captures both macro outputs in every cycle, and the
  transmit sequencer takes read data only in the cycle after a read, which is
  captured before any later write changes the output.
* Mutant 20 removes the reset of the destination address of a built frame. The
  sequencer stores that address only when ``build_valid`` is 1, which needs
  ``result_valid``, and ``result_valid`` rises only at an edge that also loads
  the address.
* Mutant 26 lets a dirty older bypass entry be marked written in a cycle in
  which a read takes the macro. A read may start while that entry is dirty only
  when no request is in the pipeline, and that state does not arise, because
  the entry stays dirty across a cycle only when a read took the macro in that
  cycle, and that read is then in the pipeline. An enumeration of the valid and
  dirty bits of C1 to C3 and of both bypass entries from reset gives 40
  reachable states, none of them with a dirty older entry and an empty
  pipeline.

No stimulus that the interface allows reaches mutants 28 or 98 within the 40
seconds of the runs, and no step tries. The ``test=window`` run of the bench
at commit 1650ca8 simulates 92,075 cycles in 1.2 s, about 77,000 cycles a
second.

Mutant 28 changes the test that an SRR's offset lies in the 16 KB block after
the one where a run starts. It can change the outcome only when bit 29 of the
run's first offset is set, so the run of the SRR's exchange must start at
512 MB or more. A run's first offset is the context's offset when the run
opens. An FCP_CMND opens the context at offset 0, and only a frame that leaves
``link_tx`` raises the offset, by its own payload length, because a live
frame's offset field from the DMA is replaced by the context's. An accepted
SRR can only lower the offset or leave it, since an offset beyond what was
sent is rejected, and a refetched frame continues from the SRR's offset. No
register holds an offset. An exchange therefore reaches 512 MB only after
2\ :sup:`29` bytes of its payload have left ``link_tx`` at 8 bytes a cycle,
which is at least 67 million cycles, or 254,201 full-size frames of 268
cycles (68 million cycles). That is about 15 minutes of simulation.

Mutant 98 sticks bit 29 of one port's ``RX_FRAMES`` at 0. The counter clears
only at ``rst_n``, ignores ring writes and counts one for each good received
frame, and a good frame is at least four words long. The bit first rises after
2\ :sup:`29` frames, at least 2\ :sup:`31` cycles, which is 18 s of the
block's time and about 8 hours of simulation. The scan chains could load the
counter, but they exist only in the netlist, and the bench may not reach
inside the design.

Coverage
--------

The sign-off's coverage check builds the bench with Verilator's line coverage,
runs all twelve runs and merges them, with every instance of a module counted
as one. Its last run, in run pre117 on release 1.5's RTL, covered 98.98% of the
lines and 98.03% of the branches, against 90% for each. The
table below comes from the run on the RTL of commit 090f806 (98.56% of the
lines, 2,319 of 2,353, and 97.30% of the branches, 901 of 926) and splits that
coverage data by module. It
counts source lines and branch points, with the constant functions of
``ere_crc32`` left out, so its line totals differ from the sign-off's by a few
lines.

.. list-table::
   :header-rows: 1

   * - Module
     - Lines
     - Covered
     - Branches
     - Covered
   * - ``ere_classifier``
     - 260
     - 100.0%
     - 118
     - 99.2%
   * - ``ere_context``
     - 367
     - 100.0%
     - 138
     - 97.8%
   * - ``ere_crc32``
     - 22
     - 100.0%
     - 8
     - 87.5%
   * - ``ere_port``
     - 12
     - 100.0%
     - 10
     - 100.0%
   * - ``ere_recovery``
     - 125
     - 100.0%
     - 34
     - 100.0%
   * - ``ere_registers``
     - 108
     - 99.1%
     - 63
     - 98.4%
   * - ``ere_reset_sync``
     - 8
     - 100.0%
     - 4
     - 100.0%
   * - ``ere_ring_node``
     - 82
     - 100.0%
     - 51
     - 98.0%
   * - ``ere_sync``
     - 7
     - 100.0%
     - 4
     - 100.0%
   * - ``ere_tx_sequencer``
     - 962
     - 98.4%
     - 369
     - 97.3%
   * - ``ere_window``
     - 398
     - 96.7%
     - 127
     - 93.7%

No coverage exclusion is set, because both totals pass. The branches that no
run reaches are listed below with the reason, so that you can judge them again
after a change to the RTL or the runs.

.. list-table::
   :header-rows: 1

   * - Where
     - Branch
     - Why no run reaches it
   * - ``ere_classifier.sv:191``, ``ere_tx_sequencer.sv:308``
     - The word count stops at 511.
     - A Fibre Channel frame has at most 269 words.
   * - ``ere_crc32.sv:106``
     - A first word that carries no bytes into the CRC.
     - The first word of a frame always holds eight header bytes.
   * - ``ere_registers.sv:285``
     - An unused offset in a port's registers.
     - All eight offsets of a port are registers.
   * - ``ere_tx_sequencer.sv:890``
     - ``FRAME_WORDS`` above 264.
     - The register file limits the value before the sequencer sees it.
   * - ``ere_context.sv:601``
     - A resend lookup that misses.
     - An exchange keeps its context while it holds a slot, because its index
       counts as open.
   * - ``ere_context.sv:579``
     - A refetched FCP_RSP that asks for confirmation.
     - The DMA resends the response it sent, which left the exchange in
       ``RSP_SENT``. Respin change A makes this branch reachable.
   * - ``ere_context.sv:628``
     - An aborted FCP_DATA frame whose context has moved.
     - Reachable by a frame that ends with ``err`` after an SRR of its exchange
       was accepted during its flight. The model does not yet take ``err`` on a
       frame that it looked up in flight.
   * - ``ere_tx_sequencer.sv:1394``, ``ere_tx_sequencer.sv:2135``
     - A queued FCP_XFER_RDY or refetch request dropped by a time-out.
     - Reachable when a slot times out while its command waits behind another
       recovery. No run drops a queued FCP_XFER_RDY, and a refetch request is
       never dropped (Shorelark-ERE interface, Recovery slots).
   * - ``ere_tx_sequencer.sv:1494``, ``ere_tx_sequencer.sv:1497``
     - A rewind that finds less in the window than the SRR's check found.
     - The 264-word margin keeps the range in the window until the rewind
       starts.
   * - ``ere_tx_sequencer.sv:1320``, ``1347``, ``1352``, ``1360``
     - The second queued live frame held, passed or looked up in the cycle in
       which the first one ends.
     - Two live frames that close together are not produced by any run.
   * - ``ere_window.sv:188``
     - A carry past 8 MB in the end offset of a run that is no longer the
       newest.
     - The exchange must send about 4,000 full-size frames, more than the runs
       have time for.
   * - ``ere_window.sv:395`` to ``ere_window.sv:422``
     - A frame ends, or its length is corrected, in the cycle in which the next
       frame is committed.
     - Two live frames that close together are not produced by any run.
   * - ``ere_window.sv:816``
     - An SRR for a run that a frame still writes after a newer run opened.
     - No run times an SRR into those few cycles.
   * - ``ere_ring_node.sv:155``
     - A new access while the acknowledge of the last one is still high.
     - The acknowledge falls long before the six bytes of the next request
       arrive.
