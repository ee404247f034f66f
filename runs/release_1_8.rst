Release 1.8 runs
================

Release 1.8 fixes the faults of release 1.7 in the retained window's check (runs/faults_release_1_7.rst): an
SRR accepted for a run that a racing frame of another read dropped before the rewind started resent nothing,
and the check counted a run opened at stage 1's edge for its hits but not for the places that new runs take
next. Both grades were laid out again from the fixed RTL, and the respin's patch and ECO script ran on each
new base. The first layouts met one problem of the flow, the port buffer of a critical input taken out by
placement, which took three runs to mend at its cause.

Layouts
-------

Each layout ran ``make finish`` for both grades side by side (8 threads each, 5 to 10 minutes), then ``make
respin``. ``make respin-synth`` ran once for each grade, since the patched RTL's synthesis does not depend on
the layout. ``signoff run CONFIG --only slack,electrical`` judged the routed bases between runs (runs q18a to
q18d, 6 to 8 minutes).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - layout18-1
     - RTL of commit 236d40a; flow of release 1.7
     - 117.5 MHz: slack and electrical pass, +0.398 and +0.046 ns. 125 MHz: +0.290 and +0.047 ns, but
       electrical fails ``port_buffers`` on ``p0_link_tx_ready``: timing-driven global placement had taken
       out the buffer that port buffering put on that input, and a ``sg13g2_nor2b_2`` read the port
       directly from placement on. Placement left ``scan_mode`` bare as well, in both grades, and
       sign-off did not count it
   * - layout18-2
     - after global placement, each signal input whose loads are not one buffer gets a ``sg13g2_buf_1`` at
       its pin, and every port's net to its buffer is kept (``dont_touch``)
     - electrical fails in both grades on slew: the kept output nets were no longer repaired, so the output
       buffers stayed too small for the ports' load (117.5 MHz: 106 pins over 1 ns, ``p1_dma_rx_data[23]``
       at 1.42 ns; 125 MHz: 102 pins, ``p0_link_tx_eof`` at 1.21 ns), and the new buffer of ``scan_mode``,
       which every mode holds constant, drove its two multiplexers at 1.65 ns unrepaired
   * - layout18-3
     - only input nets are kept; ``scan_mode`` keeps its direct wires
     - 125 MHz passes slack and electrical (+0.291, +0.067 ns). 117.5 MHz fails electrical on one pin:
       ``input4095/A`` at 1.11 ns, the buffer of ``p0_dma_tx_data[4]``, which placement had pulled 1.4 mm
       from its pin to its flop at (874.1, 1391.0), so the kept net was a long wire that repair could not
       buffer
   * - layout18-4
     - a port buffer more than 800 um from its pin goes back to the pin, where repair buffers the wire after
       it (128 buffers at 117.5 MHz, 127 at 125 MHz)
     - both grades pass slack and electrical: +0.465 and +0.041 ns at 117.5 MHz, +0.164 and +0.048 ns at
       125 MHz. Both respins pass their ECO: 37 spares and 91 nets at 117.5 MHz, 40 and 96 at 125 MHz with
       one round of cuts

Partial runs
------------

Each layout of layout18-4 was judged by ``signoff run CONFIG --only`` with the record's checks (size,
placement, routing, antenna, power, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
bench) and ``--record``, then ``make path-groups`` and ``make scan-enable`` on the bases, with the runs'
extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, hold
     - C3 decision
     - Cells after synthesis
     - Power
   * - rec18-base
     - +0.465, +0.041 ns
     - 1.168 ns
     - 77,365
     - 101.3 mW
   * - rec18-base-125
     - +0.164, +0.048 ns
     - 1.101 ns
     - 77,853
     - 105.9 mW
   * - rec18-respin
     - +0.465, +0.041 ns
     -
     - 77,375
     - 101.3 mW
   * - rec18-respin-125
     - +0.164, +0.048 ns
     -
     - 77,296
     - 105.9 mW

All four pass the checks run. The worst setup path of both grades now runs from port 0's
``u_tx_sequencer.command_head`` into the window's query (``query_hit``) or the context request's key, the
rewind's start. ``check-spares`` gives 5.11% of instances at 117.5 MHz and 5.07% at 125 MHz, farthest site
78.6 and 77.2 um, and ``check-layout`` 52.0% and 52.2% of the free core. The last global route leaves 858
tracks of overflow on 596 gcell edges at 117.5 MHz and 450 on 352 at 125 MHz, none short of tracks, and the
detailed routes are clean.

``make scan-enable`` passes on both bases: 19,311 pins reached, each with a setup check at the slow corner and
a hold check at the fast one. The worst ``scan_en`` slacks are 20.507 ns setup and 0.924 ns hold at ``clk``
endpoints and 26.422 ns and 0.417 ns at ``ring_clk`` endpoints at 117.5 MHz, and 21.413 ns, 0.991 ns,
26.954 ns and 0.254 ns at 125 MHz.

Release runs
------------

Release 1.8 is commit 2462406. Two clean clones of it, each with the locked limits beside it, first built
their grade's layouts, respin and views side by side (``make finish respin respin-synth views``, 24
minutes), and then ran the release sign-offs one at a time with ``SIGNOFF_ARGS=--release``: ``make signoff``
and ``make signoff-respin`` for the 125 MHz grade, then for the 117.5 MHz grade. Each DEF equals the working
tree's (MD5 860878aa... and 79a1de09... for the 125 and 117.5 MHz bases, f3827449... and 9033d6b4... for
their respins), so the figures of the partial runs stand. The largest single process of a sign-off held
14.8 GB (``/usr/bin/time -v``, release18-respin-125).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold
     - Time
     - Project checks
   * - release18-base-125
     - SIGNOFF PASS, 32 checks (lock, rebuilt, faults and record among them)
     - +0.164, +0.048 ns
     - 43 min
     - scan shift (8 chains, 19,179 flops), four-state reset, spares, floorplan, tie noise at three
       corners, scan enable at both corners: pass
   * - release18-respin-125
     - SIGNOFF PASS, 33 checks (frozen and equiv among them)
     - +0.164, +0.048 ns
     - 40 min
     - the same, and the GDS comparison below Metal1: 10 layers, 552,079 placed cells and 56 labels
       equal
   * - release18-base
     - SIGNOFF PASS, 32 checks
     - +0.465, +0.041 ns
     - 46 min
     - the same as the 125 MHz base: pass
   * - release18-respin
     - SIGNOFF PASS, 33 checks
     - +0.465, +0.041 ns
     - 45 min
     - the same, and the GDS comparison below Metal1: 10 layers, 553,454 placed cells and 56 labels
       equal

.. code-block:: text

   SIGNOFF PASS shorelark_ere_125: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS shorelark_ere_125-respin: 33 passed; not applicable: levels
   SIGNOFF PASS shorelark_ere: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS shorelark_ere-respin: 33 passed; not applicable: levels

Other figures of the release runs: coverage 98.92% of lines and 97.90% of branches on the 125 MHz base
(98.93% and 98.01% on its respin), 99.05% and 98.00% on the 117.5 MHz base (99.05% and 98.11% on its
respin); static IR drop 0.048% at 125 MHz and 0.060% at 117.5 MHz; port skew of ``clk`` 0.153 ns and
0.109 ns, clock-pin slew 97.8 ps and 100.1 ps. The RTL check rests 242 of the 18,271 registers' next
states on 64 random runs of 20,000 cycles in the 125 MHz base (242 of 18,273 in its respin), and 245 in
the 117.5 MHz base (240 of 18,273 in its respin).

The bench's runs took 44.4 and 44.2 s of simulation (the sign-off's ``rtl_simulation_s``) in the 125 MHz
runs and 42.5 and 43.4 s in the 117.5 MHz runs, over the 40 s that the sign-off asks the runs to
keep together, where release 1.7's runs took 30.5 to 34.8 s. The bench check passed in each. Most of the
rise is the window run under the sign-off's other checks: 17.0 s of the 45.4 s that its twelve runs' own
wall times add up to in release18-base-125, against 6.9 s in ``make test``. Its three new steps add
26,454 cycles, and the run now simulates 246,988 cycles.

Mutants
-------

The bases' runs caught 27 of 30 mutants and the respins' 26 of 30, with two more of the draw proved
equivalent, and 19 of 20 control mutants in every configuration. In the bases the check set mutant 13 aside
by its rule (a change of a RAM's idle pins only) and drew another in its place; in the respins 13 survives.
The other survivors are 20 and 26, which change no output (doc/verification.rst, Mutants), and 27 and 101,
which need an exchange offset of 512 MB or 2^29 received frames.
