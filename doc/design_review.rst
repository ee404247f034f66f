Shorelark-ERE design review
===========================

The plan was reviewed twice by working concrete cases through the requirements
and the plan. The first review gave findings 1 to 12 and the second gave
findings 13 to 16. Findings 17 to 27 come from the closure of the base and
from the respin, whose risks are findings 28 to 31. Findings 32 to 40 come
from the area recovery of release 1.1, 41 to 47 from release 1.2, which
decided each weakness that 1.1 had found by reasoning, 48 to 55 from the
125 MHz grade of release 1.3 and 56 to 60 from release 1.4. Findings 61 to 68
come from the faults that release 1.5 fixes, 69 and 70 from those that
release 1.6 fixes, 71 from the one that release 1.7 fixes, and 72 from the
one that release 1.8 fixes.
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
     - Live frames wait only for a rewind from the window. From the
       acceptance of a refetch on, the engine discards unmarked frames of the
       exchange until the marked one is looked up.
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
     - ``test=reset_ring``, ``test=reset_main``, ``make reset-order``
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
       tag stays busy until its marked frame has been looked up, so it is not
       reused while its answer may be outstanding or waiting in the engine.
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
   * - 17
     - A REC answer gives E_STAT bit 30 (sequence initiative) only in
       ``READ``. A host that holds the initiative of a write with no
       transfer-ready outstanding, or of a no-data exchange, is told that it
       does not (exchange model, copy ``exchange_initiative_in_read_only``).
     - medium
     - Bit 30 is 1 in ``READ``, in ``NODATA``, and in ``WRITE`` while no
       transfer-ready is outstanding.
     - ``test=rewind_hold`` (step ``early``), exchange model
   * - 18
     - A slot that times out during a refetch clears the exchange's refetch
       wait, so frames that the DMA had queued before its answer leave under
       the rewound offset (copy ``exchange_timeout_clears_wait``).
     - high
     - Only the slot is freed. The exchange keeps waiting for the marked
       frame with its newest tag, and a request not yet presented is still
       presented.
     - ``test=timeout`` (step ``stale``), exchange model
   * - 19
     - The offset after a window rewind that its timer stops is not stated,
       and the RTL went on from the SRR's offset, so the next live frame
       repeats or skips data (copy ``exchange_stop_keeps_offset``).
     - high
     - The exchange goes on from the offset that it had reached, with a new
       sequence. The end queue carries the rewind's end to the context.
     - ``test=timeout`` (step ``unserved``), exchange model
   * - 20
     - A read whose last data frame is lost just before a response without a
       confirmation request is found by the host only at FCP_RSP. The SRR for
       data is then rejected and the exchange can only be aborted (copy
       ``exchange_gives_up``).
     - high
     - An SRR for data is accepted in ``RSP_SENT`` on a read, and the data
       and then the response are refetched. On a held response both revisions
       still reject it, as the interface states.
     - ``test=rewind_hold`` (step ``post rsp``), exchange model
   * - 21
     - The first global route overflowed by 854 tracks at the ends of the
       context channels and in the 10 um die margin west of port 0's column
       (signoff-5).
     - medium
     - Context channels of 200 um, a 50.4 um lane without rows west of each
       column, and density caps in the channels during global placement.
     - ``runs/context_channels.rst``
   * - 22
     - Each spare group's one tie-low cell drove about 22 inputs, over the
       fanout limit, so repair put 451 buffers between tie cells and spare
       inputs, and the respin would have taken inputs off a buffer tree.
     - low
     - Three tie-low cells a group, none with more than eight loads.
     - ``runs/context_channels.rst``, check-spares
   * - 23
     - Mutants 28 and 98 change outputs only at an offset of 512 MB or after
       2\ :sup:`29` frames, which the bench cannot reach within its time.
     - low
     - None in the design. No port stimulus or register sets the offset or
       the counter, so the two stay as survivors within the bar.
     - ``doc/verification.rst`` (Mutants)
   * - 24
     - The step that overflowed the old queue of cut-short ends reached that
       state at only two of six alignments.
     - medium
     - The step holds the port's transmit lookups with a paused SRR, so all
       seven ends wait at once on either port, and it fails unless
       ``SLOT_BUSY`` shows seven slots in the pause.
     - ``test=srr_same_cycle`` (step ``seven``)
   * - 25
     - The sign-off's RTL check leaves 19 compare points of the transmit data
       and CRC undecided on signoff-5, and 20 on signoff-8.
     - low
     - None in the design. The points are XOR trees of about 48 leaves that
       synthesis groups differently, with no shared node to cut at. The
       check's own miter, proved again with a limit of 200,000 conflicts in
       place of 3,000, closes every point of both runs.
     - README (What is open)
   * - 26
     - The kit's extra DRC rules are run neither by the sign-off of a block
       of this size nor by its release.
     - medium
     - The sign-off's own DRC runs them on the final GDS of each revision,
       with a configuration that differs from the sign-off's only in
       ``extra_rules`` (``make drc-extra``, ``make drc-extra-respin``).
     - ``runs/drc_extra.rst``
   * - 27
     - A marked frame ends a refetch while the stop of its timed-out slot
       queues an end request behind it. The marked frame frees the slot, a
       new SRR of the same exchange is accepted, often in the same slot, and
       the stale end request then ends the new recovery.
     - high
     - The end request carries its slot, and the context ends a recovery
       only while the exchange is in recovery on that slot. Once a stop has
       queued an end request, only that request frees the slot.
     - ``test=timeout`` (steps ``race rjt`` and ``raceslot``)
   * - 28
     - Change A adds two gates and the wires to a spare group in front of the
       C3 decision, which could take its setup slack below zero.
     - high
     - The base keeps at least 0.6 ns of C3 slack at sign-off, and the ECO
       chooses spares by distance and slack.
     - Sign-off of both revisions (C3 figure in the README)
   * - 29
     - The respin's netlist is edited by hand, not synthesized, so it could
       differ from the respin's RTL.
     - high
     - The respin's sign-off proves the ECO netlist equal to the
       resynthesized respin RTL, register by register.
     - ``make signoff-respin`` (equiv)
   * - 30
     - Rewired nets are short and new, so hold on them could fail at the fast
       corner.
     - medium
     - Hold is checked at every corner on the respin's extracted layout.
     - ``make signoff-respin`` (slack)
   * - 31
     - Change B takes two spare flops that sit in scan chains. Rewiring their
       D and reset pins must leave the chain order and the shift path
       unchanged.
     - medium
     - The ECO rewires only D and RESET_B of a spare flop, never its scan
       pins, and the scan shift check runs on the respin.
     - scan-shift on the respin
   * - 32
     - With fewer buffers after the area recovery, hold at the fast corner
       has less delay in hand, most of all at the SRAM inputs, whose clocks
       stand 50 ps ahead of their launching registers.
     - high
     - Hold is repaired after the tree and again on the routed, extracted
       layout with a margin of 0.05 ns, and signed off at the fast corner.
     - ``make signoff`` (slack, hold figure in the README)
   * - 33
     - The planned scan enable and reset leaves are kept from repair, so a
       slew, capacitance or noise miss on them would not be mended.
     - medium
     - Leaves hold at most eight pins within 100 um, and one over 60 um gets
       a stronger buffer, and the trees are planned again on the timed
       placement. The routed layout's slew, capacitance and fanout are
       signed off. The router's noise estimate flags no planned leaf of
       signoff-9; it flagged one upper net at placement, which is left to
       repair, and none after global routing.
     - ``make signoff`` (electrical); placement log of the base
   * - 34
     - Leaf buffers of the clock tree now aim at 150 ps of slew at the slow
       corner, nearer the sign-off limit of 150 ps at the typical corner.
     - medium
     - The clock-pin slew is signed off at the typical corner.
     - ``make signoff`` (clocks, clock slew figure in the README)
   * - 35
     - Sizing for area after the tree and the top synthesis effort take slack
       from paths that had it, and the C3 decision must keep 0.6 ns for
       change A.
     - high
     - The layout constraints ask 0.8 ns more of every register that the C3
       decision loads, and the C3 slack is measured on both revisions.
     - ``make signoff`` and ``make signoff-respin`` (C3 figure in the README)
   * - 36
     - The respin's ECO finds its nets and spares by query on a netlist that
       synthesis and layout have changed, so it may pick other spares or
       miss a net.
     - high
     - The ECO stops on a missing net or a missing spare, and the respin is
       proved equal to its resynthesized RTL and compared below Metal1.
     - ``make signoff-respin`` (equiv, frozen, compare-gds)
   * - 37
     - Spare groups must stay within 80 um of every row while repair and the
       planned trees take room.
     - medium
     - The spare check measures the share and the farthest row on the final
       layout.
     - check-spares in ``make signoff``
   * - 38
     - Shared tie cells of SRAM pins carry up to eight pins, and a long tie net
       beside switching wires could couple a glitch into a macro's control or
       test pin.
     - medium
     - Ties are shared only within 45 um along the macro's edge, and each
       tie is placed at the middle of its pins before legalization. The
       glitch on every tie net is bounded from the extraction and held to
       30% of the supply. On release 1.1 one shared tie stood 160 um from
       its pins and its net failed that bound.
     - ``make tie-noise``, ``runs/tie_noise.rst``
   * - 39
     - In some trial placements the legalizer moved one repair cell by up to
       346 um, which cost 2.3 ns on its path at placement.
     - medium
     - The placement checks fail when legalization moves any instance more
       than 300 um, 1.5 times the 204 um measured on release 1.1's base.
     - Placement checks in the flow; ``make check-floorplan-test``
   * - 40
     - Synthesis now rebuilds the CRC's XOR rows to share gates, and the
       sign-off's RTL check leaves 244 compare points of the base to random
       cycles, against 20 on release 1.0.
     - medium
     - The sign-off proves the final netlist equal to the synthesized one,
       and the equivalence checker proves the placed netlist equal to the
       RTL in CI; the random cycles found no difference.
     - ``make equivalence-place``; ``make signoff`` (equiv, rtl)
   * - 41
     - The head end request of a transfer-ready or empty rewind is picked, and
       the slot's stop arrives before the context takes it. A second end
       request is queued, the first frees the slot, a new SRR of the same port
       takes it, and the second frees the new recovery (releases 1.0 and 1.1).
     - high
     - A slot is freed only by the end of the recovery that holds it. The
       sequencer ignores a stop for a slot whose head end request is on its
       way. Erratum in the integration notes.
     - ``test=slots`` (step ``slot end``); context pipeline model (``slots``,
       ``slots_no_ending_flag``); ``runs/faults_release_1_1.rst``
   * - 42
     - A host sends write data past the burst end, and a REC then answers
       E_STAT bit 30 as 0 although the drive holds the sequence initiative
       (releases 1.0 and 1.1).
     - medium
     - Bit 30 is 1 in ``WRITE`` while the offset is at or past the burst end.
       Erratum in the integration notes.
     - ``test=rewind_hold`` (step ``past end``) and the steps whose hosts send
       data with no FCP_XFER_RDY
   * - 43
     - The fix adds a term to the sequencer's stop filter and a wider compare
       to the REC answer, beside the one-cycle SRR decision and the slot
       logic, so it could break another slot rule or the C3 timing.
     - high
     - Every bench run of both revisions, the slot run of the pipeline model,
       and the C3 slack measured on the rebuilt base and respin.
     - ``make test``; ``make model``; ``make signoff`` and
       ``make signoff-respin`` (C3 figure in the README)
   * - 44
     - The base is rebuilt from the fixed RTL with new tree and tie plans, so
       hold at the fast corner and the electrical limits are met afresh.
     - high
     - Hold is repaired as in 1.1 and signed off at the fast corner on both
       revisions.
     - ``make signoff``, ``make signoff-respin`` (slack, electrical)
   * - 45
     - The respin's ECO finds its nets on a netlist that synthesis has
       changed, and named the C3 status field by its bit index.
     - high
     - The field is found by a query that stops on no match or two, and the
       respin is proved equal to its resynthesized RTL and compared below
       Metal1, labels included.
     - ``make respin-query-test``; ``make signoff-respin`` (equiv, frozen,
       compare-gds)
   * - 46
     - A chip built on release 1.0 or 1.1 keeps both faults of findings 41
       and 42.
     - high
     - The integration notes give each as an erratum with what the host or
       the drive sees and a workaround.
     - Integration notes, Errata of releases 1.0 and 1.1
   * - 47
     - A check added for this release could pass a fault that it was made to
       find.
     - medium
     - Each is seen to fail on a doctored input: a moved or added label below
       Metal1, a hold arc changed by 15 ps, a cell moved 400 um by
       legalization, a tie coupling raised tenfold and a cut SPEF, a C3 gate
       with no or two stage bits, and a bench step whose latency moved.
     - ``make compare-gds-test``, ``views-test``, ``check-floorplan-test``,
       ``tie-noise-test``, ``respin-query-test``; doc/verification.rst
   * - 48
     - At 8.0 ns every path loses 0.51 ns, and the C3 decision kept 0.517 ns
       on release 1.2's layout, short of the 0.6 ns that change A needs.
     - high
     - The grade is synthesized and repaired at 8.0 ns under the same layout
       constraints, which ask 0.8 ns more of every register that the decision
       loads; its placement in the context channel is unchanged.
     - ``make grade-start GRADE=125`` (runs/grade_125_start.rst: 0.517 ns);
       ``make signoff GRADE=125`` and ``make path-groups GRADE=125``
       (signoff125-1: 1.064 ns); the respin's sign-off at 8.0 ns
   * - 49
     - More setup repair at 8.0 ns could cost hold at the fast corner, where
       the main grade kept +0.052 ns.
     - medium
     - Hold is repaired as in the main grade, on the routed layout with
       extracted wires, and judged with one corner loaded.
     - signoff125-1: +0.050 ns at the fast corner (into an SRAM data pin), the
       sign-off's slack check in both modes at three corners
   * - 50
     - The grade's cells could overrun the 52.0% of the free core that the
       floorplan check bounds, since synthesis and repair at 8.0 ns add cells.
     - medium
     - The outline is the main grade's; the grade's cells are counted by the
       floorplan check on the routed layout.
     - ``make check-layout GRADE=125``: 51.98% (878 um2 under 52.0%) on
       signoff125-1
   * - 51
     - The ECO's queries could find no or two matches on the grade's netlist,
       which synthesis and repair at 8.0 ns changed.
     - high
     - The same queries, which stop on no match or two, on the grade's routed
       base; the respin is frozen against that base and compared below
       Metal1.
     - ``make respin GRADE=125`` (27 spares, 72 nets), ``make compare-gds
       GRADE=125`` (pass), the respin's sign-off at 8.0 ns (equiv, frozen)
   * - 52
     - The port budgets keep their nanoseconds at 8.0 ns, so each port path
       inside the block has 0.51 ns less, most of all the DMA ready inputs,
       whose repair chain kept +0.105 ns on release 1.2's layout.
     - high
     - The grade's repair rebuilt the ready cone; the integration notes tell
       the chip that its own share of each port path shrinks too.
     - signoff125-1: DMA inputs +0.255 ns, link inputs +2.839 ns, DMA outputs
       +1.800 ns, link outputs +2.684 ns; integration notes, Speed grades
   * - 53
     - A script that both grades share could change the 117.5 MHz grade's
       layout, which release 1.2 signed off.
     - high
     - The grade's changes are chosen by GRADE alone (constraints and design
       descriptions); at release 1.3 the main grade was rebuilt and its DEF
       compared with release 1.2's byte for byte. Since then both grades are
       laid out again with each release.
     - ``make finish`` at 8be6d8e and at 9a89ead: DEF, netlist and SPEF equal
       to c1953d8's; release13-base at 11113b0: SIGNOFF PASS with the DEF equal
       to c1953d8's, and the views unchanged
   * - 54
     - The locked bench is calibrated for 8.51 ns: its window step expects the
       race edge of a ring access at delay 26, and at 8.0 ns a ring access
       spans two more ``clk`` cycles, so the step fails in the grade while its
       functional checks pass. In the respin the sweep also misses the cycle
       where a set and a clearing write of one status bit meet, so that race
       is not exercised at 8.0 ns. Coverage and mutants then cannot be
       measured at 8.0 ns.
     - medium
     - Release 1.3 held the bench and its cases as they were at release 1.2.
       Release 1.4 mends the step: it sets the phase of each trial's ring
       access against ``clk`` (five phases over one period at every delay)
       and derives each read's expectation from the design's cycle counts
       and the run's two periods (findings 57 to 60).
     - signoff125-1 (bench, gatesim, coverage, mutants), listed in
       signoff/pending at release 1.3; window-trial-1 (cases for 8.0 ns: the
       respin finds no meet, nor at 7.98 and 8.02 ns). Release 1.4:
       window-step-1 and the pre-runs and release runs in
       runs/release_1_4.rst
   * - 55
     - Port 0's window channel carries soft blockages of the macro placer in
       both grades, which keep the legalizer from placing cells there.
     - low
     - Both grades drop them after macro placement: the 125 MHz grade since
       release 1.3, the main grade since release 1.7, whose first layout
       moved 53 cells over 300 um with them.
     - place125-1 (31 cells over 300 um) and place125-2 (167 um); layout17-1
       (53 cells, largest 354.3 um) and the layouts after it (under 200 um);
       ``make check-floorplan`` on each grade
   * - 56
     - The first global route reports overflow (357 tracks in the 125 MHz
       grade, 655 in the 117.5 MHz grade), which could hide a layout that the
       detailed router cannot close.
     - low
     - Judged at detailed routing, which closes with no violation in both
       grades. The overflow is counted against the capacity left after the
       reserve for pin access, on edges that the router reports still have
       free tracks; OpenROAD's global router routes the same layout with the
       same reserve without overflow, and the gcell grid's origin changes
       neither router's figure.
     - grt-trial-1 (four origins, both routers); the detailed route of
       signoff125-1 and release13-base
   * - 57
     - The window step's edge check could be weakened to a bound taken over
       the phases (at 8.51 ns the edge is 30 or 31 by phase), which would pass
       one more register stage on the register file's status events (29 or
       30).
     - high
     - Each read is judged against the derivation for its own phase, so a
       shift of one cycle in either direction fails at every period. Faults
       in both directions stand as fault entries of all four sign-off
       configurations.
     - Fault entries ``request_stage`` (edge a cycle later) and
       ``event_stage`` (a cycle earlier) in the faults check of the pre-runs
       and the release runs; window-step-1 at 7.98, 8.02, 8.49 and 8.53 ns
   * - 58
     - The meet of a set and a clearing write could be lost at a whole ratio
       of the periods (8.0 ns against 40 ns, where every trial of the old
       step landed at one phase), or passed falsely because the clocks'
       drift spread one delay's trials over more than a cycle.
     - high
     - Every delay runs five phases from a tenth of a period to exactly one
       period later, each access placed from a ``clk`` edge by stretching the
       ring clock, so one delay's trials lie within one period at any ratio.
       The bench fails when one delay's trials differ by more than their
       phases. A register file in which the write wins is a fault entry of
       both respin configurations.
     - window-step-1: meets at 7.98 to 8.53 ns (delays 31 to 35), fault
       ``write_wins`` failing at each period beside the grades' and in the
       faults check of both respin configurations; ``bench_drift.patch``
       failing the spread check
   * - 59
     - The phase control could change other steps: a stretched ring cycle
       outside the window step, or a changed access in another case.
     - medium
     - Only ``OP_RING_PHASE`` arms a stretch, and only the window step's
       racing accesses carry it; no cycle is ever shortened. The difference
       of tb/ and tests/ from release 1.3 holds the window step, its phase
       control, its cases and the fault patches only, and every other case
       file is unchanged.
     - ``git diff 11113b0 -- tb tests`` (the window cases, the two bench
       files, tests/cases/faults); ``make check-cases``; every run of the
       bench and the gate-level runs at both grades' periods in the pre-runs
       and release runs
   * - 60
     - The gate-level runs fill the bench's uninitialized variables, which
       could arm a stretch at random or corrupt the phase state.
     - medium
     - Every variable of the phase control has an initial value, in its
       declaration or in the bench's start, and a stretch is armed only by a
       nonzero target that ``OP_RING_PHASE`` sets.
     - gatesim of the pre-runs and release runs: every run on the
       synthesized and final netlists from three random starts and all ones,
       both grades and both revisions
   * - 61
     - Every frame on ``link_tx`` carries its CRC most significant byte
       first, so the host's CRC check fails on every frame that the drive
       sends.
     - high
     - The CRC bytes follow the order of the Ethernet FCS, lowest byte of
       the value first. The reference model checks the CRC's check value
       and its byte order, and the bench packs every frame in that order.
     - Every run of the bench (each frame's last word); step ``crc order``
       of ``test=receive``; the model's CRC check in ``make cases``
   * - 62
     - Once the oldest of eight runs has been dropped, the oldest word still
       held is the start of a recent run, so no word is 264 words newer and
       every data SRR of the port is served by refetch.
     - medium
     - The oldest word still held is the oldest of the last 1,024 words
       written since ``rst_n``. An offset in a run that the next two new
       runs would drop is older than the window (finding 72).
     - Step ``dropped`` of ``test=window`` (the fourth and eighth short
       runs served from the window, the first two by refetch)
   * - 63
     - A marked frame that waits inside the engine after its tag was freed
       on arrival is looked up as the answer to a newer refetch that took the
       same tag, and old bytes leave under the new offset.
     - high
     - A tag stays busy until a marked frame with that tag has been looked
       up. The refetch recovery ends at that lookup.
     - Steps ``old mark`` and ``lookup`` of ``test=refetch``
   * - 64
     - A refetch dropped by its slot's timer before its request is presented
       leaves the exchange at the SRR's offset, sequence and state, and the
       DMA's next frame leaves under a wrong offset, or the exchange is lost
       until ``rst_n``.
     - high
     - No accepted refetch is dropped. A stop frees the slot and leaves the
       request to be presented, so the exchange, moved at the SRR, gets its
       marked answer.
     - Steps ``unseen`` to ``unseen 4`` and ``present`` of ``test=timeout``
   * - 65
     - While a refetch waits to be presented, the exchange's live frames and
       every frame behind them on that port wait too, for up to the slot's
       timeout if the DMA does not take refetch requests.
     - medium
     - Live frames never wait for a refetch (finding 69).
     - Step ``between frames`` of ``test=timeout``
   * - 66
     - A reset of one domain reaches the flops of a capture enable in some
       order, so the enable of held crossing data can pulse while the other
       domain samples it, and a ring read can be turned into a write.
     - high
     - Each enable is formed from flops that reset to 0 and can only fall
       during a reset. The register file's request synchronizer has no reset
       and the capture is armed by a flop that the low request sets.
     - ``make reset-order``: every order of three named flops and the rest
       of the domain, from two starts, for ``rst_n`` alone and
       ``ring_rst_n`` alone
   * - 67
     - The shift mode held ``scan_en`` at 1, so no sign-off mode timed its
       tree to the scan flops and clock gates, and a slow tree would show
       only at the tester.
     - medium
     - The shift mode leaves ``scan_en`` free under the 40 ns clock with its
       10 ns budget, and the hand-off shift constraints do the same.
     - Slack check of the shift mode at every corner; the scan enable group
       of ``make path-groups``
   * - 68
     - The 1.0 ns slew rule holds at the router's extraction but not at
       sign-off's slow corner, which reads about 12% more wire capacitance.
     - medium
     - The repair on the routed layout aims at 0.88 ns.
     - Electrical check of both grades
   * - 69
     - A DMA that takes refetch requests only between its own frames never
       takes a presented request while a live frame held for the next
       refetch fills the input FIFO with the DMA's frame half taken. The
       next request is then dropped by its slot's timer after its LS_ACC,
       and the port sends nothing for the whole time-out.
     - high
     - An accepted refetch moves its exchange at once and is always
       presented, and refetch requests are served apart from rewinds and
       transfer-readies, so nothing but the next request waits for
       ``refetch_ready``.
     - Step ``between frames`` of ``test=timeout``
   * - 70
     - ``scan_en`` had input delays from ``clk`` alone, so its paths to the
       scan flops of chain 7 crossed into ``ring_clk``, whose crossings have
       no hold check, and their hold was timed in no mode.
     - medium
     - ``scan_en`` also has input delays from ``ring_clk``, so those paths
       are timed for setup and hold within the ring clock, in the sign-off
       and in the hand-off shift constraints.
     - ``make scan-enable`` at both corners of both grades
   * - 71
     - The window check's later stages read some values of the run table as
       they stood a cycle after the stage before had read the rest. A frame
       of another read committed to the window in between could make the
       newest run found seem provisional, or give it another run's end or
       fields, so an SRR inside the window was refetched.
     - medium
     - Each stage reads only what the stage before registered, or drops a
       hit on a run that opened at that edge, so every value describes the
       run table of the cycle in which the run was chosen.
     - Steps ``lookup race`` and ``reopened`` of ``test=window``
   * - 72
     - A live frame of another read looked up while an SRR was decided
       could open a new run that dropped the SRR's run before the rewind
       started. The rewind found no run when it looked its range up, so an
       accepted SRR resent nothing. At one spacing the check also counted
       the new run for its hits but not for the two places that new runs
       take next.
     - high
     - An offset in a run that the next two new runs would drop is older
       than the window and is served by refetch. The runs counted are those
       in use at the decision, with the new run that stage 2 drops its hits
       on counted as the newest.
     - Steps ``oldest race``, ``short race`` and ``third oldest race``
       of ``test=window``
