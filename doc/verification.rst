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

``+period_ns`` sets the ``clk`` period (8.51 ns by default), and ``+seed`` seeds
the random stalls of the random run. A run prints each step as it starts, each
refetch request and every error with its cycle, stream and the expected and
seen words. The last line is ``BENCH PASS`` or ``BENCH FAIL``. A run stops after
20 errors, when an expected output is still missing 50,000 cycles after its step
ended, or at its watchdog.

``make cases`` writes the test cases again, and ``make check-cases`` fails when
the committed files differ from a fresh run of the writer.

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

Both are 64-bit words read by ``$readmemh``. The payload of every FCP_DATA frame
is a pattern made from the host address, the OX_ID and the relative offset of
each 4-byte field, so a frame is described by its header and length. The DMA
model in the testbench holds a plan for each exchange that may be refetched. On
a request it drops the frames of the exchange that it has not started, and
resends data from the requested offset, or the response, with the mark and tag
on the first frame.

Each step ends with a wait until every driver is idle and every output of the
step has been seen, so the model decides each step from a known state. Where
the specification leaves an order or an outcome free, the testbench accepts the
allowed set:

* Frames on ``link_tx`` are expected in groups (live frames, and built frames
  with the resent frames that follow them). Order is checked within a group,
  and groups may interleave. A frame can also be held until a given number of
  frames of another group have left.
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

Checks without the model
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - CRC-32 of every frame
     - ``link_tx``, and ``dma_rx`` frames received without ``err``
   * - FCP_DATA payload matches the pattern of its header's offset
     - ``link_tx`` and ``dma_rx``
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
   * - a tag is not given again before its marked frame arrives
     - refetch channels
   * - an access is answered within 16 ring cycles of its last byte, and a
       passing packet is unchanged
     - the ring
   * - a full-size frame on ``link_tx`` takes at most 270 cycles
     - the workload run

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
       for idle contexts. The enables, a late SRR and REC for an exchange
       whose index was reused, eight RECs back to back while ``link_tx`` is
       stopped, the built-frame SEQ_ID wrapping after 132 REC replies, and
       commands and RECs of untracked exchanges.
     - 1, 15, 16
   * - ``test=window``
     - Window rewinds with several ``FRAME_WORDS``, the 264-word boundary, an
       empty rewind, an offset beyond what was sent, an offset off the word
       grid, an SRR with RX_ID 0xFFFF for an offset inside, and an SRR for the
       oldest offset still inside while full-size live frames of another
       exchange stream on the same port. That SRR arrives while the first live
       frame is being written and ``link_tx`` is stopped, so the live frame
       counts as full size, and the resent frames are checked word by word.
     - 3
   * - ``test=refetch``
     - A refetch while the DMA holds a frame of the exchange half sent, an SRR
       for an offset inside the run while a frame of the exchange is in flight
       (which the context counts as full size, so the offset is older than the
       window), a resent FCP_RSP with sense data, a command for the index of
       an exchange whose refetch is under way, a late marked frame of an older
       tag after a slot time-out, and SRRs with all 16 tags busy.
     - 4, 5, 13
   * - ``test=rewind_hold``
     - A live frame that reaches the merge during a window rewind continues the
       resent sequence. A REC while a short frame is in flight reports the
       full-size count, and one after it the real count. FCP_XFER_RDY rewinds,
       transmitted frames with ``err`` (the context and window keep nothing of
       them), an FCP_XFER_RDY and an FCP_RSP whose ``err`` arrives after they
       started, which keep their context change, ``RSP_HELD`` and FCP_CONF, an
       exchange that already holds a slot, and a key that misses.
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
       RECs check that no update was lost.
     - 2, 14
   * - ``test=slots``
     - SRRs on both ports in the same cycle with one slot free, with two (both
       accepted), with none, and after the slots are released. Exactly one of
       the pair with one slot free is accepted. All eight slots then time out
       together, and the late answers to their refetches are discarded. Last,
       port 0 holds seven slots, and the three taken last time out while the
       others still wait for their answers.
     - 8, 9, 13
   * - ``test=timeout``
     - Slot timers that run out in the middle of a resent frame on both ports,
       after which at most one more resent frame may start, one that runs out
       while a refetch waits, after which live frames flow again and the late
       answer is discarded, a window rewind in the slot that just timed out,
       which must be resent in full, and one that runs out while its window
       rewind waits behind a stalled live frame, so that nothing is resent and
       the offset stays at the SRR's offset.
     - 9
   * - ``test=reset_main``
     - ``rst_n`` alone during a window rewind with traffic on the other port.
       Ring accesses during and right after the reset, transfers offered from
       the first cycle after it, re-initialized contexts and registers,
       ``rst_n`` during a ring write, and ``rst_n`` with ``scan_mode`` set.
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

Readings of the specification
-----------------------------

Where the specification can be read more than one way, the model takes the
reading below, and the runs avoid cases that depend on the others.

.. list-table::
   :header-rows: 1

   * - Topic
     - Reading taken by the model
   * - First key at an index
     - The idle context has generation 0, so the first exchange opened at an
       index has generation 1.
   * - Key of a REC or SRR
     - The RX_ID named in the payload. The header carries 0xFFFF, as for any new
       link service exchange. A payload RX_ID with bit 15 set, other than 0xFFFF,
       is delivered to the DMA.
   * - ``dma_rx_rx_id`` of a REC or SRR
     - Checked when the request is consumed. It is not checked for a request
       that is delivered (enable clear, or a payload RX_ID with bit 15 set) or
       dropped, because no match is made.
   * - Truncated frame on ``dma_rx``
     - Class from R_CTL, TYPE and the first payload byte where the frame holds
       them, ``err`` set, verdict drop. The RX_ID is not checked, and neither is
       ``empty`` on the last word of a frame cut by ``sof``.
   * - Class of a short REC or SRR
     - Not checked when the first payload byte is missing, or when the only
       word after the header is the CRC word.
   * - Answers waiting
     - A REC or SRR whose last word arrives while four answers wait may be
       taken, and then holds the frames behind it. The 16-cycle delay is not
       checked for those frames.
   * - Oldest word still held
     - The oldest of the last 1,024 words written, whether or not a run still
       holds it.
   * - Continuing a run
     - Only when the exchange's newest run is also the newest run of the window,
       so that its words stay consecutive.
   * - Accepted SRR for data
     - The offset becomes X and a new sequence starts, for a window rewind, a
       refetch and an empty rewind alike. A window rewind whose timer runs out
       before it starts leaves the offset at X.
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
   * - ``FRAME_WORDS`` read-back
     - The 9 bits written. Values 0 and above 264 are limited only where they
       are used.
   * - One free slot
     - A lone SRR may be rejected, because the slot is reserved for the other
       port in every other cycle. The runs take the last slots with SRRs on
       both ports in the same cycle.
   * - Ring pass-through
     - A packet for another node, and a response, leave at most two cycles
       after they arrive, because both ring ports are registered at the pin.
   * - Ring access cut by ``ring_rst_n``
     - The response may be lost. A write is then either performed or not, and a
       response without the error flag means that it was performed.
