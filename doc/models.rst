Shorelark-ERE protocol models
=============================

The ordering and replay rules of the engine are checked with two Murphi models
in ``model/murphi``. The exchange model follows the frames of an exchange
between the host and the drive, with lost frames, REC, SRR and FCP_CONF. The
context pipeline model follows one port's context pipeline cycle by cycle, and
in a separate run the recovery controller and port 0's transmit sequencer,
which reserve, hold and free the recovery slots.
Each model is small, at the size where requests first collide, and each has
broken copies that must fail. The models are checked with rumur, which writes a
C verifier for each copy.

Running the models
------------------

``make model`` runs ``model/murphi/run_models.sh``, which needs the Debian
package ``rumur`` and a C compiler. It is not part of CI. For each check the
script edits the constants of a copy with ``sed``, writes and compiles its
verifier into ``build/model`` (``cc -O2 -mcx16``), and runs it on four threads
with a limit of 300 seconds. A check passes when a good copy finds no error, or
when a broken copy stops on the error that it was built to show. A time-out, a
failed build or a crash fails the check. The last line is ``MODELS PASS`` or
``MODELS FAIL``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MODEL_BUILD``
     - ``build/model`` (from make)
     - Where copies, verifiers and logs are written
   * - ``MODEL_SECONDS``
     - 300
     - Time limit of one check
   * - ``MODEL_THREADS``
     - 4
     - Threads of each verifier

Each log holds the verifier's progress and, for a failing copy, the trace that
leads to the error. The whole run takes about fourteen minutes. The
``pipeline`` and ``slots`` checks take five of them, and most of the rest is
spent compiling the 23 verifiers.

Exchange model
--------------

``exchange.m`` contains the host, both links, the engine of one port, the buffer
DMA and one recovery slot. The host opens a read, write or no-data exchange,
sends write data when it holds the sequence initiative, and checks every frame
it receives. When it sees a gap in the data, or times out with nothing of the
exchange under way, it sends REC and acts on the answer with an SRR for data,
transfer-ready or status. Either link may lose frames. The engine decides REC
and SRR from the context, builds LS_ACC, LS_RJT and FCP_XFER_RDY, merges built
frames, window retransmissions and live frames in that order, keeps the
retained window, and sends refetch requests with tags. Context updates are made
when a frame leaves for the host, so they follow the order of transmission. The
DMA answers a refetch by dropping what it queued and resending from the offset,
with the mark and tag on the first frame, and then the response once it has
sent one. The slot timer may run out at any point of a recovery.

The engine follows the interface's rules for a recovery after the response. An
SRR for data on an exchange in ``RSP_SENT`` is accepted for an offset below the
context's, the exchange returns to ``READ``, and the DMA refetches the data and
the response after it. An SRR for data on an exchange in ``RSP_HELD`` is
rejected in both revisions, and an SRR for status there is accepted only with
``RESPIN``. A refetched response sets the state from its confirmation request,
whatever the state was.

A frame of the model is one data frame's worth of payload, and offsets count
frames. Each exchange is named directly, which is what the engine-assigned key
(or the S_ID and OX_ID match of a request with RX_ID 0xFFFF) gives the real
engine.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``EXCHANGES``
     - 1
     - Exchanges, each with its own host
   * - ``LENGTH``
     - 3
     - Data frames of a read or write
   * - ``WINDOW``
     - 3
     - Frames held in the retained window
   * - ``TAGS``
     - 2
     - Refetch tags
   * - ``SLOTS``
     - 1
     - Recovery slots
   * - ``LINK_DEPTH``
     - 3
     - Frames on each link, and two more for each exchange for host replies
   * - ``DMA_DEPTH``, ``BUILT_DEPTH``
     - 2, 2
     - Frames queued on ``dma_tx`` and built frames waiting
   * - ``LOSSES``
     - 2
     - Frames lost in one run
   * - ``TIMEOUTS``
     - 2
     - Slot time-outs in one run
   * - ``TRIES``
     - 5
     - SRRs that the host sends for one exchange

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - Every frame that the host receives is one it expects in its state
     - error on any other frame
   * - A data frame carries the data of its offset, and its sequence and
       SEQ_CNT follow on from the frames before it
     - data and order
   * - The host and the drive never both hold the sequence initiative
     - ownership
   * - An LS_ACC leaves before every frame of its recovery
     - order
   * - Every busy refetch tag has its answer under way
     - ownership
   * - An exchange is aborted only when an SRR for status on a held response
       is rejected in the base
     - outcome
   * - Data that the host still misses is given up only after a response that
       asks for confirmation
     - outcome
   * - Every exchange completes, or ends where the interface leaves it no
       recovery
     - deadlock (from every state, completion can still be reached)

Rules settled by the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

Four rules of the first interface document failed a property of the model.
The interface now states the rule that the model uses, and a broken copy with
the earlier rule keeps the counterexample.

.. list-table::
   :header-rows: 1

   * - Topic
     - Earlier rule
     - Rule now
     - Copy with the earlier rule
   * - REC E_STAT bit 30
     - 1 in ``READ`` only
     - 1 in ``READ``, in ``NODATA``, and in ``WRITE`` while no transfer-ready
       is outstanding (the burst end equals the offset)
     - ``exchange_initiative_in_read_only``
   * - Refetch wait when a slot times out
     - Cleared, so live frames flow again
     - Kept until a marked frame with the newest tag arrives, and only the
       slot is freed
     - ``exchange_timeout_clears_wait``
   * - Offset after a window rewind that its timer stops
     - Not stated (the testbench expected the SRR's offset)
     - The offset that the exchange had reached, with a new sequence
     - ``exchange_stop_keeps_offset``
   * - SRR for data after the response
     - Rejected in ``RSP_SENT`` and ``RSP_HELD``, so a read whose last data
       frame is lost just before its response can only be aborted
     - Accepted in ``RSP_SENT``, with the data and the response refetched.
       Still rejected in ``RSP_HELD`` in both revisions.
     - ``exchange_gives_up``

The model also relies on a DMA that answers every refetch request that it
takes with exactly one marked frame, which the interface now requires. The
copy ``exchange_dma_drops_answer`` shows a tag that is never freed when that
frame is dropped.

Configurations
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Changes from the sizes above
   * - ``exchange``
     - None
   * - ``exchange_respin``
     - ``RESPIN``, so that an SRR for status on a held response is accepted.
       An SRR for data there is still rejected.
   * - ``exchange_two``
     - Two exchanges of two frames, a window of two, one loss, one time-out,
       three tries
   * - ``exchange_retries``
     - Four frames, and a host that asks again after a REC shows missing data.
       Completion is not checked, because such a host can use up its tries
       while a refetch answer is slow.

What the exchange model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Words, lengths and the lookup of a frame before its last word arrives. A
  frame is sent whole, so the full-size count of a frame in flight, the
  264-word margin and ``FRAME_WORDS`` are not modelled. The oldest frame of the
  window stands for the words that a live frame may overwrite.
* Index reuse, generations, untracked exchanges and requests with RX_ID
  0xFFFF. These are in the context pipeline model or the testbench.
* More than one slot, the four recoveries that a transmit sequencer may hold,
  the even and odd rule, the enables and the registers.
* Errored and truncated frames. A lost frame stands for a frame that the link
  layer marks bad.
* The second port. The ports share only the slots and the register file.
* The host reads the exchange state from the REC answer, where a real host
  infers it from E_STAT bits 29 and 30 and the data count. A REC answer that
  shows ``READ`` again tells the host that an SRR for data after the response
  was taken even though its LS_ACC was lost.
* The record of a read command in the context. The host asks for data only on
  reads, so the rejection of an SRR for data on a write or no-data exchange
  after its response is left to the testbench.
* The slot timer runs out at once, so the one resent frame that may follow an
  expiry is not modelled.

Context pipeline model
----------------------

``context_pipeline.m`` contains port 0's context pipeline with both macros, the
two-entry bypass, the arbiter and the classifier's timing. The clock rule
moves every stage on by one cycle, and the other rules present new frames
between clock edges.

.. list-table::
   :header-rows: 1

   * - Stage
     - In the model
   * - C0
     - The receive and transmit request registers and the arbiter. An SRR
       comes first, then other receive requests, then the transmit request. An
       ordinary request is not issued while an SRR is flagged, and no read is
       issued while the unwritten results and the requests in flight add up to
       more than two.
   * - C1
     - The read of both macros, as the request leaves C0. In a cycle with no
       read, the oldest unwritten bypass entry is written to both macros.
   * - C2
     - The captured macro words.
   * - C3
     - Selection by index among the two bypass entries, newest first, then
       the key (generation) compare and the decision. A result that writes is
       pushed into the bypass, which holds the two newest results whether
       written or not.

The receive side presents commands, FCP_CONF frames and SRRs, with any index and
any key, whose last words are at least four cycles apart, and six before an
SRR. Counting the SRR's last word as cycle 0, the SRR is flagged from cycle -1
until its C0 cycle, and its request is presented in cycle 2. An SRR may also
end bad, in which case it asks for nothing and its flag drops after its last
word. The transmit side presents an update with any index and key in every
cycle that the previous one was taken. An
update advances the exchange and ends its recovery, an SRR starts one, a
command opens an idle or finished index with the next generation, and FCP_CONF
finishes the exchange. A command does not open an index with a recovery under
way. A reference copy of every context, written at each decision, is what C3
must see.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``INDEXES``
     - 2
     - Context indexes
   * - ``GENERATIONS``
     - 2
     - Keys at one index
   * - ``VERSIONS``
     - 2
     - Values of a field that every write changes, so that a lost write shows
   * - ``BYPASS``
     - 2
     - Bypass entries
   * - ``SRR_C0``, ``LATEST_SRR_C0``
     - 2, 3
     - The SRR's C0 cycle in the plan, and the latest C0 cycle that meets the
       8-cycle bound to the rewind command
   * - ``SLOTS``
     - 2
     - Recovery slots in the slot run
   * - ``COMMANDS``, ``ENDS``
     - 2, 2
     - Entries of the sequencer's rewind command queue (4 in the design) and
       end queue (one for each slot, as in the design)
   * - ``TIMEOUT``
     - 1
     - Longest slot time-out in ticks. Each run starts with 0 or 1.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - C3 decides on the newest value of its context
     - data
   * - A request never hits a context whose key it no longer holds
     - ownership
   * - No unwritten result leaves the bypass, and the macros agree with the
       reference once every result of an index is written
     - data
   * - Every SRR enters C0 in cycle 2, and never later than cycle 3
     - order
   * - Every transmit request is taken (from every state, a state with no
       transmit request waiting can be reached)
     - deadlock
   * - Two ports never take one slot
     - ownership
   * - A done frees only the allocation of a slot that its port holds
     - ownership
   * - No end request or rewind command is dropped from a full queue
     - data

The slot run (``SLOT_RUN``) follows the recovery controller and port 0's
transmit sequencer cycle by cycle in place of the pipeline. The controller
keeps each slot's busy bit, owner, timer, expiring and stop-pending bits. It
chooses one stop a port a cycle, lowest slot first, and sends it a cycle later,
frees a slot on the done of either port without an owner check, and reserves a
slot for each port a cycle ahead by the even and odd rule, withdrawing a
reservation that the other port takes in that cycle. The sequencer keeps its
own busy and done-pending bits, the rewind command queue with its
cancellation, the end queue, the request register with its pick order (stop
end, head end, resend, live frame), the window rewind with its stop, the
transfer-ready frame, the refetch with its marked frame and that frame's
four-cycle lookup, and the port's filter of stops. It sets a done from each of
its four sources and raises one a cycle, lowest slot first.

In each cycle the prescaler may tick, and the context may take the waiting
request unless an SRR of the port is flagged. The frame engine may wait before
it starts its head command, a window lookup may find the range or not, and a
resent frame may be the last. SRRs of port 0 are flagged at least five cycles
apart and ask for an empty, window, transfer-ready or refetch recovery, and the
DMA answers a refetch at any time. Port 1 only competes for slots. Its SRRs
reach C3 at least five cycles apart, and it ends each recovery once, at any
time, ignoring its stops.

Each allocation of a slot takes the other of two generations, and every
command, request, end and done carries the generation of the allocation that
it belongs to. A done is an error when its slot is free, held by the other
port or held by a later allocation, even though the slot shows busy. Two
generations are enough because a request that waits past a second allocation
could also have been taken during the first one.

Slot release
~~~~~~~~~~~~

In release 1.1 the sequencer ignores a stop only for a slot that is not busy,
whose done is pending, or whose head command is running (a rewind, a head end
that waits to be picked, or a transfer-ready frame being sent). The head
command is popped when its head end is picked, so a stop that arrives from then
until that end request is taken queues a second end request for the slot. The
first request frees the slot, an SRR of the same port takes it again (port 0
takes the lowest free slot), and the second request, taken after the new
rewind command has reached the sequencer, frees the new recovery. The copy
``slots_no_ending_flag`` keeps this logic and fails with a done for a slot that
its port does not hold. An owner check in the controller would not stop it,
because that done comes from the port that owns the new allocation.

The model checks the fix of release 1.2, with which ``slots`` passes. The
sequencer keeps a flag for each slot, set when the slot's head end request is
picked and cleared when the slot's done is raised. A stop for a slot whose flag
is set is ignored, as a stop for a slot whose done is pending is. The other
ends of a recovery need no flag: a done that is set becomes pending in the
next cycle, and a stop that queues an end request comes once an allocation.

The second end request must wait in the request register until the new rewind
command has arrived, at least nine cycles after the first end request is
taken. The model lets the context leave a request waiting in any cycle. Two
runs of the 1.1 logic outside the checks bound this, both with SRRs of port 0
six cycles apart as at the pins. When the context waits only while an SRR is
flagged, no second done is found. When it may also wait in one other cycle,
the second done is found. The design would have to get that cycle from a
receive request or an unwritten bypass entry, which the model does not follow.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two indexes and every property the model ran longer than five minutes.
The committed model before this cut took 513 seconds for 65.6 million states on
four threads, and after the reductions below it still took 317 seconds with
the completion check. It is therefore cut as follows.

* The pipeline run reserves a slot for every SRR, and the slot run replaces the
  pipeline by the timing of the SRRs. An SRR without a slot writes nothing,
  which a key miss already covers.
* Completion of transmit requests is checked with one index
  (``pipeline_progress``). The two-index run checks every other property.
* The slot run with both sequencers, the design's four-entry command queue and
  time-outs up to two ticks passed 14 million states in five minutes without
  finishing. It now has a sequencer on port 0 only, a command queue of two and
  a time-out of one tick. Because the prescaler may tick in any cycle, a
  time-out of one tick lets a timer run out in any cycle from the second after
  its allocation. Port 1's sequencer is the same as port 0's, and a done that a
  sequencer sets for a slot it does not hold is dropped there.
* The frame engine waits only before it starts its head command. It looks up
  the window in one cycle, sends a transfer-ready frame in one cycle and
  finishes a resent frame in the cycle after the context takes its request.
  Stops may still arrive at any point of these steps.
* Live frames other than marked frames, and corrections, are left out. They
  only hold the request register, as a context that does not take the request
  does.
* The slot run does not check that every busy slot can still be freed.

The model also leaves out REC lookups, which write nothing and take C0 as an
FCP_CONF that misses does, and receive data frames, which update a context as
FCP_CONF does. Offsets, states other than open and under recovery, the window
check and the refetch tags are in the exchange model. Port 1's pipeline is the
same as port 0's. A new frame on the receive side waits while the previous
request waits in C0.

Generations and versions are symmetric sets of two values, and the rule that
presents a transmit request is separate from the plain clock. Both cut the work
without leaving any behaviour out.

Results
-------

The figures are from one ``make model`` run of the files as they stand here,
with rumur 2025.02.02 on four threads. A broken copy stops at the first error
that a thread reaches, so its state count changes from run to run. The three
copies that send data at a wrong offset (``exchange_no_tag_check``,
``exchange_timeout_clears_wait`` and ``exchange_stop_keeps_offset``) can also
leave data lost behind a response, which a thread may reach first, so they are
checked without the property for given-up data.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - States
     - Time (s)
   * - ``pipeline``
     - no error
     - 21,424,761
     - 118
   * - ``pipeline_progress``
     - no error
     - 66,096
     - 1
   * - ``slots``
     - no error
     - 13,152,626
     - 190
   * - ``exchange``
     - no error
     - 40,231
     - 1
   * - ``exchange_respin``
     - no error
     - 44,451
     - 1
   * - ``exchange_two``
     - no error
     - 221,603
     - 6
   * - ``exchange_retries``
     - no error
     - 4,169,855
     - 14

Broken copies
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Copy
     - What is broken
     - How it fails
     - States
   * - ``pipeline_oldest_wins``
     - The older bypass entry wins when both match
     - A command opens an index and two updates of it follow back to back.
       The third request of that index finds the newer result unwritten and
       the older one written, takes the older, and C3 decides on a stale
       context.
     - 26,541
   * - ``pipeline_key_before_select``
     - The key is compared before the bypass selection
     - A command reopens an index and an update with the old key follows in
       the next cycle. It skips the new entry, takes the context with the old
       key from the macros, and revives the dead exchange.
     - 15,697
   * - ``pipeline_early_read``
     - A read may enter C1 at any time
     - Back-to-back updates of one index leave two results unwritten while
       reads keep entering, and a third result pushes an unwritten one out of
       the bypass.
     - 65,981
   * - ``pipeline_no_srr_flag``
     - Ordinary requests are not stopped while an SRR is flagged
     - Transmit updates issued in the SRR's last cycles fill C1 to C3, so the
       SRR misses C0 in cycle 2.
     - 37,286
   * - ``pipeline_no_srr_flag_bound``
     - As above, checked against the 8-cycle bound only (``SRR_C0`` 3)
     - Three transmit updates issued in the cycles just before the SRR's
       request keep it out of C0 past cycle 3, so its rewind command would
       come after cycle 8.
     - 342,089
   * - ``pipeline_stuck_srr_flag``
     - The flag of an SRR that ends bad is never dropped
     - A waiting transmit request is never taken.
     - 61,491
   * - ``slots_shared_last_slot``
     - The last free slot is reserved for both ports
     - SRRs of both ports reach C3 together and both take the slot.
     - 1,863
   * - ``slots_reservation_lag``
     - A slot reserved for a port whose C3 holds an SRR is offered again
     - Port 0's SRR takes in one cycle the slot that port 1's SRR took in the
       cycle before, which shows busy only after that.
     - 1,379
   * - ``slots_no_ending_flag``
     - The sequencer of release 1.1, which has no ending flag
     - The head end of a recovery is picked, and its stop arrives before the
       end request is taken, so a second end request is queued. The first
       frees the slot, an SRR of the same port takes it again, and the second
       frees the new recovery.
     - 167,976
   * - ``exchange_no_tag_check``
     - Any marked frame ends a refetch wait
     - A refetch from offset 1 times out, and the host's next SRR asks for
       offset 0. The late marked frame of the first request is taken as the
       answer and leaves at offset 0 with the data of offset 1.
     - 68,631
   * - ``exchange_timeout_clears_wait``
     - The earlier rule, under which a slot time-out clears the refetch wait
     - A refetch from offset 0 times out while a frame that the DMA queued
       before the request is still on ``dma_tx``. That frame leaves at offset
       0 with the data of a later offset.
     - 1,419
   * - ``exchange_stop_keeps_offset``
     - The earlier rule, under which a stopped window rewind leaves the offset
       at the SRR's offset
     - A window rewind times out before it starts, and the next live frame
       leaves at the SRR's offset with the data of a later offset.
     - 6,697
   * - ``exchange_initiative_in_read_only``
     - The earlier rule for E_STAT bit 30
     - The host times out on a write before the DMA has sent FCP_XFER_RDY.
       The REC answer says that the drive does not hold the initiative, so the
       host asks for a transfer-ready. The live one leaves first, and the SRR
       is accepted while the host holds the initiative.
     - 1,852
   * - ``exchange_dma_drops_answer``
     - The DMA takes a new refetch request before it has sent the marked frame
       of the last one
     - A refetch of a response times out, the host asks again, and the first
       request's tag stays busy with no answer under way.
     - 6,816
   * - ``exchange_xfer_keeps_slot``
     - The slot of an SRR for transfer-ready is not freed when the
       FCP_XFER_RDY leaves
     - Write data is lost twice, the second SRR for transfer-ready finds the
       exchange holding a slot, and the write can never complete.
     - 40,417
   * - ``exchange_gives_up``
     - The earlier rule, under which an SRR for data is rejected in
       ``RSP_SENT``
     - The last data frame of a read is lost, a response without a
       confirmation request arrives, and the SRR for data is rejected.
     - 775
