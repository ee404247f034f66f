Shorelark-ERE design review
===========================

The plan was reviewed twice by working concrete cases through the requirements
and the plan. The first review gave findings 1 to 12 and the second gave
findings 13 to 16.
Each finding below has its failing case, its severity, the fix that is now in
the specification, and the test, model check or run that covers it. Bench runs
are named by their plusargs (``test=NAME``). Model checks are the Murphi models
run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An FCP_DATA frame whose last word carries ``err`` has already advanced
       its exchange's offset, so the next in-order frame is accepted and 2 KB
       never reach the tape.
     - high
     - The classifier asks for the decision only after the last word. A delay
       buffer on the receive path, deeper than the decision latency, keeps one
       word a cycle.
     - ``test=receive``
   * - 2
     - A bypass entry leaves before a read of the same index decides, so an
       update is lost. Three ordinary updates ahead of an SRR push its rewind
       command to cycle 9.
     - high
     - The bypass keeps the two newest results written or not, a read enters
       the macros only when all older updates are written, and ordinary
       requests stop once an SRR is flagged at its first payload word.
     - ``test=srr_same_cycle``, the SRR bound assertion in ``ere_port``, context pipeline model
   * - 3
     - A live frame of another exchange overwrites window words that wait to
       be resent, and the resent frame leaves with the wrong data under a good
       CRC.
     - high
     - An offset is inside only if it is at least 264 words newer than the
       oldest word, and during a rewind the write pointer never passes the
       oldest word still to be resent.
     - ``test=window``
   * - 4
     - Refetched frames wait on ``dma_tx`` behind a held live frame of the same
       exchange until the slot's timer expires.
     - high
     - Live frames wait only for a rewind from the window. After a refetch the
       engine discards unmarked frames of the exchange until the marked one
       arrives.
     - ``test=refetch``
   * - 5
     - A resent FCP_RSP has no source, because a response with sense data is
       larger than a context.
     - high
     - A response is resent by a refetch request with the status IU type, and
       the DMA resends the response it built.
     - ``test=refetch``
   * - 6
     - ``rst_n`` alone leaves an exchange marked rewinding with no slot, so its
       live frames are held for ever, and after power-up the macros hold
       unknown contexts.
     - high
     - After each release of ``rst_n`` every port writes an idle context to
       all 256 indexes and keeps every ``ready`` low until it is done.
     - ``test=reset_main``
   * - 7
     - A reset of one side of the ring crossing during an access makes the
       register file perform a write that the ring never issued, or return
       read data without the error flag.
     - high
     - A reset of either side aborts the access through the handshake, with no
       spurious or lost access, and the response carries the error flag.
     - ``test=reset_ring``, ``test=reset_main``
   * - 8
     - With one slot free, SRRs on both ports reach C3 in the same cycle and
       both accept.
     - high
     - The recovery controller reserves a free slot for each port a cycle
       ahead, gives the last one by the even/odd rule, and allocates for both
       ports in one cycle.
     - ``test=slots``, context pipeline model
   * - 9
     - A slot's timer expires in the middle of a resent frame, the slot is
       reused at once, and the frame is finished from another exchange's
       addresses.
     - medium
     - An expired slot stays busy, marked expiring, until the sequencer ends
       the frame in progress.
     - ``test=timeout``, ``test=slots``
   * - 10
     - Header regeneration waits for the context on every frame, so
       back-to-back full-size frames take 272 cycles or more.
     - medium
     - The context operation of the next frame is issued before the current
       frame ends, behind a delay FIFO.
     - ``test=workload`` (``frame_cycles``)
   * - 11
     - The outline, sized before the tree and repair, ends near 68% dense.
     - medium
     - Utilization of 52% is measured on the final routed layout, which puts
       the core near 2,065 x 1,291 um.
     - run record of the first placement (runs/)
   * - 12
     - Window and context channels of 60 and 120 um are too narrow for their
       registers and the nets that turn into the strip.
     - medium
     - The channels start at 100 and 160 um and are judged at global route.
     - run record of the first placement (runs/)
   * - 13
     - A marked frame answering an old refetch arrives after the slot expired
       and a newer refetch of the same exchange was sent. It is taken as the
       new answer and leaves with the newer offset on older data.
     - high
     - Each refetch request carries a tag that the DMA returns with the mark.
       Only a marked frame with the exchange's newest tag is accepted, and a
       tag is not reused while its answer may be outstanding.
     - ``test=refetch``, ``test=slots``, exchange model
   * - 14
     - A live frame that made its context update before an SRR leaves after
       the retransmission with the SEQ_CNT from before it, and the next frame
       takes its offset.
     - high
     - Context updates are made when a frame is released to the link, in
       transmission order, and a frame held during a rewind is looked up again
       after it.
     - ``test=rewind_hold``, ``test=srr_same_cycle``
   * - 15
     - The exchange key is not defined. Keyed by OX_ID, two hosts with the same
       OX_ID share a context. Keyed by the host's RX_ID, a REC sent before the
       drive's first reply carries 0xFFFF and is rejected.
     - high
     - The engine assigns the RX_ID at FCP_CMND (generation and index) and uses
       it as the key. S_ID and OX_ID are stored, and a REC or SRR with RX_ID
       0xFFFF is matched by them.
     - ``test=receive``
   * - 16
     - A bypass entry of an exchange whose index was reused is selected by key
       for a late SRR, which revives the dead exchange and overwrites the live
       one.
     - high
     - C3 selects by index, newest first, and only then compares the key. A
       miss writes nothing, except when a command opens a new exchange.
     - ``test=receive``, context pipeline model
