Release 1.6 runs
================

Release 1.6 fixes two faults of release 1.5 (runs/faults_release_1_5.rst): a refetch that waited to be
presented held its exchange's live frames, which deadlocked a DMA that takes requests between its frames, and
the shift mode left the hold of ``scan_en`` at the ring clock's scan flops untimed. Both grades were laid out
again once from the fixed RTL and constraints, and the respin's patch and ECO script ran on each new base.

Layouts
-------

Each layout ran ``make finish`` for both grades side by side (8 threads each, about 9 minutes with
synthesis), then ``make respin`` for each.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - layout16-1
     - fixed RTL; ``scan_en`` given input delays from ``ring_clk`` as well, with ``-add_delay`` on those
       lines alone
     - both grades stop in placement: the placement check reads the constraints a second time, and the
       ``clk`` line without ``-add_delay`` drops the ``ring_clk`` delays with a warning (STA-9738)
   * - layout16-2
     - ``scan_en`` takes the delays of both clocks in one loop, each with ``-add_delay``
     - the routed repair ends short: -0.445 ns setup and -0.516 ns hold at 117.5 MHz, worst at
       ``u_port1.u_tx_sequencer.g_fifo[4].data[50]``'s scan enable and a spare flop's, and -0.754 ns at
       125 MHz. A ``ring_clk`` launch of ``scan_en`` into the ``clk`` flops meets the crossing's bound of
       one ``clk`` period without clock latency in the functional mode. The 117.5 MHz base fills 52.6%
       of the free core.
   * - layout16-3
     - ``scan_en`` takes the ``ring_clk`` delays in the shift mode only, where both clocks run at 40 ns
     - the router's own figures: setup +0.507 ns, hold +0.084 ns at 117.5 MHz; +0.411 ns and +0.078 ns
       at 125 MHz. The floorplan check passes, at 52.4% and 52.0% of the free core.
   * - respin16-1
     - release 1.5's ECO on the new bases
     - 125 MHz passes. 117.5 MHz stops on the ECO's 0.88 ns bound: port 0's spare AOI drives the inverter
       212 um away over a 600 um route round the full lane beside port 0's context macros, at 1.69 ns
   * - respin16-2
     - the AOI taken beside the inverter, its inputs reached by the ECO's buffer chains
     - 117.5 MHz stops again: the chain buffer of ``status_resend`` drives 150 fF round the same lane at
       0.96 ns
   * - respin16-3
     - less of Metal2 and Metal3 held back for the ECO's global route (0.3 and 0.25)
     - the AOI's net takes the same 600 um route (1.68 ns); the lane's vertical tracks are used up
   * - respin16-4
     - release 1.5's spare choice; after the first route the ECO cuts each touched net over 0.88 ns with
       a spare buffer at the point of its route farthest from both ends, then routes and checks again
     - both respins pass. At 117.5 MHz the AOI's net (601 um) and port 1's ``found_read`` (637 um) are
       cut, 43 spares are rewired and 103 nets rerouted, and the ECO's own timing gives +0.51 ns setup
       and +0.08 ns hold; at 125 MHz nothing is cut (44 spares, 104 nets, +0.41 and +0.08 ns). The GDS
       comparison below Metal1 passes for both.

The respin's sign-off reads the synthesis of the patched RTL. The first partial runs of the respins read a
patched copy and a synthesis left from release 1.5, because ``make respin`` alone builds neither, and the
125 MHz respin failed its bench on the ``between frames`` step there. After ``make respin-synth`` for both
grades the runs were made again.

Partial runs
------------

Each layout was judged by ``signoff run CONFIG --only`` with the record's checks (size, placement, routing,
antenna, power, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, bench) and ``--record``,
then ``make path-groups`` and ``make scan-enable`` on the bases, with the runs' extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, hold
     - C3 decision
     - Cells after synthesis
     - Power
   * - rec16-base
     - +0.408, +0.062 ns
     - 1.044 ns
     - 77,602
     - 99.5 mW
   * - rec16-base-125
     - +0.345, +0.074 ns
     - 1.014 ns
     - 77,467
     - 105.3 mW
   * - rec16-respin
     - +0.408, +0.062 ns
     -
     - 77,386
     - 99.5 mW
   * - rec16-respin-125
     - +0.330, +0.074 ns
     -
     - 77,357
     - 105.3 mW

All four pass the checks run. ``make scan-enable`` passes on both bases: 19,276 pins reached, each with a setup
check at the slow corner and a hold check at the fast one. The worst ``scan_en`` slacks are 22.870 ns setup
and 0.988 ns hold at ``clk`` endpoints and 26.285 ns and 0.246 ns at ``ring_clk`` endpoints at 117.5 MHz,
and 21.455 ns, 1.307 ns, 26.752 ns and 0.223 ns at 125 MHz. The same check with release 1.5's shift
constraints, on the new 117.5 MHz base and rec16-base's fast extraction, fails on the 115 ``ring_clk``
enables (exit 1). ``check-spares`` gives 5.01% and 5.11% of instances, farthest site 77.7 and 77.0 um, and
``check-layout`` 52.4% and 52.0% of the free core.

Release runs
------------

Release 1.6 is commit d268756. Two clean clones of it, each with the locked limits beside it, first built
their grade's layouts, respin and views side by side (``make finish respin respin-synth views``, 14
minutes), and then ran the release sign-offs one at a time with ``SIGNOFF_ARGS=--release``: ``make signoff``
and ``make signoff-respin`` for the 125 MHz grade, then for the 117.5 MHz grade. The machine's used memory
peaked at 30.2 GB of 47 GB, at 14:46, while the 125 MHz respin's sign-off and a partial mutant run of the working tree ran together.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold
     - Time
     - Project checks
   * - release16-base-125
     - SIGNOFF PASS, 32 checks (lock, rebuilt, faults and record among them)
     - +0.345, +0.074 ns
     - 38 min
     - scan shift (8 chains, 19,144 flops), four-state reset, spares, floorplan, tie noise at three
       corners, scan enable at both corners: pass
   * - release16-respin-125
     - SIGNOFF PASS, 33 checks (frozen and equiv among them)
     - +0.330, +0.074 ns
     - 38 min
     - the same, and the GDS comparison below Metal1: 10 layers, 553,461 placed cells and 56 labels
       equal
   * - release16-base
     - SIGNOFF PASS, 32 checks
     - +0.408, +0.062 ns
     - 45 min
     - the same as the 125 MHz base: pass
   * - release16-respin
     - SIGNOFF PASS, 33 checks
     - +0.408, +0.062 ns
     - 39 min
     - the same, and the GDS comparison below Metal1: 10 layers, 551,196 placed cells and 56 labels
       equal

Each DEF equals the working tree's (MD5 afb91ae278ad98dfe776a6e15f81d183 for the 125 MHz base and
1b8ef514c0c8be0a0255fa6540dab8c3 for the 117.5 MHz base; e66f582153c464651d2ff5c6e89ff233 and
2bde90b7735b3563d467723b5f32d77a for the respins), so the figures of the partial runs stand and the record
check found every figure within 2%.

.. code-block:: text

   SIGNOFF PASS shorelark_ere_125: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS shorelark_ere_125-respin: 33 passed; not applicable: levels
   SIGNOFF PASS shorelark_ere: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS shorelark_ere-respin: 33 passed; not applicable: levels

Other figures of the release runs: coverage 98.85% of lines and 97.90% of branches on the 125 MHz base
(98.85% and 98.01% on its respin), 98.97% and 98.00% on the 117.5 MHz base (98.97% and 98.11% on its
respin); static IR drop 0.037% at 125 MHz and 0.039% at 117.5 MHz; port skew 0.140 ns in both grades. The RTL check rests 253 (125 MHz base) and 242 (125 MHz respin) of about 57,400 compare
points on 20,000 random cycles, and 242 (117.5 MHz base) and 247 (its respin). The bench's runs took 29.5 and 32.7 s of simulation of the sign-off's
40 s in the 125 MHz runs, and 28.3 and 33.2 s in the 117.5 MHz runs.

Mutants
-------

The release runs caught 27 of 30 mutants and 18 of 20 control mutants in every configuration. One control
mutant survived that release 1.5's draw did not have: ``command_slot[i] == stop_slot`` stuck at 1 in
``command_stopped`` of port 1's transmit sequencer, so that a stop that queues an end request cancels every
queued rewind and transfer-ready of the port. No step had a stop arrive while another slot's command waited.
Commit 084c1af adds the step ``other slot`` to ``test=timeout``, in which a refetch's slot times out on each
port while window rewinds and a transfer-ready of other exchanges wait behind a rewind that ``link_tx``
holds. On a copy of the RTL with the mutation the queued rewinds and the FCP_XFER_RDY never leave:

.. code-block:: text

   ERROR: cycle 19278: p1_link_tx: frame 01010301000b0100 0880000801000000 0972017800000000 does not match
     the next expected frame ... word 2 is 0972017800000000, expected 0972017a00000000
   ERROR: cycle 19410: p1_link_tx: ... length 132 words empty 4, expected 260 words empty 4
   ERROR: cycle 69006: outputs still missing after 50000 cycles

Partial sign-offs of design, bench, coverage and mutants at commit b94d3a4 (runs mut16-base, mut16-respin,
mut16-base-125 and mut16-respin-125) catch it in all four configurations: 27 of 30 and 19 of 20. The
survivors are 20 and 26, which change no output, and 27 and 101, which need an exchange offset of 512 MB or
2^29 received frames, the same kinds as release 1.5's 20, 26, 28 and 100. Those runs give coverage of 98.97%
and 98.00% (117.5 MHz base), 98.97% and 98.11% (respin), 98.85% and 97.90% (125 MHz base) and 98.85% and
98.01% (respin), and 26.6 to 34.0 s of bench simulation, beside a release run.
