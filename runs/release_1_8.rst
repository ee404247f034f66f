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
