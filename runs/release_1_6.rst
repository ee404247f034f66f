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
