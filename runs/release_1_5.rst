Release 1.5 runs
================

Release 1.5 fixes five faults of release 1.4's RTL (runs/faults_release_1_4.rst, reset_order.rst), times
``scan_en`` in the shift mode, and takes the locked limits' 1.0 ns slew rule. Both grades were laid out
again from the fixed RTL, and the respin's patch and ECO script ran on each new base.

Layouts
-------

Each layout ran ``make finish`` and ``make respin`` for both grades side by side (8 threads each, about
7 minutes), and was judged by ``signoff run CONFIG --only`` with the checks named below.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - layout15-1
     - fixed RTL; the 1.0 ns slew rule in every mode's constraints, the layout's among them
     - parasitics, slack, electrical, placement, routing, antenna, size: the 117.5 MHz base passes; the
       125 MHz base fails electrical, six pins over 1.0 ns at the slow corner (worst ``remap23304/A2``
       1.061 ns, a scan flop's Q on 167 fF over 200 um), which the routed repair had met at its own
       extraction
   * - layout15-2
     - 0.88 ns in the layout constraints from placement on
     - the 117.5 MHz grade stops in placement: legalization moved ten slew buffers over 300 um (largest
       340.2 um)
   * - layout15-3
     - 1.0 ns from placement on, 0.88 ns for the routed repair alone (flow/route_limits.tcl)
     - both bases pass the checks above and the record's checks (runs rec117 and rec125). Both respins
       fail electrical on the ECO's set term of port 1, a spare nand2 across 800 um to the register file
       (1.675 ns at 117.5 MHz, 1.228 ns at 125 MHz); with spare buffers on new nets over 350 um the 117.5
       MHz respin passes (rec117r). The 125 MHz base fills 52.8% of the free core, over the floorplan
       check's 52.5%.
   * - trial-tns
     - 125 MHz, ``TNS_END_PERCENT=20``
     - the same layout to the last cell: no endpoint failed in placement, so the total-slack repair was
       not what added the area
   * - trial-norule
     - 125 MHz and 117.5 MHz, no slew rule in the layout constraints before routing
     - 125 MHz: 52.2% of the free core, setup +0.699 ns, but three pins of the kept net ``found_read`` of
       port 1 at 1.175 ns, which the routed repair could not buffer. 117.5 MHz: legalization moved ten
       cells over 300 um.
   * - trial-margin
     - 125 MHz, ``SLEW_MARGIN=0``
     - area within 0.03% of layout15-3's, so the margin was not what added the area
   * - layout15-4
     - the 125 MHz grade leaves the slew rule to the routed repair, the 117.5 MHz grade keeps it from
       placement on (its DEF is layout15-3's), the routed repair may buffer the respin's kept nets, and
       the ECO buffers a spare input over 150 um from an existing net's driver
     - both bases and respins pass the checks above; 125 MHz fills 52.2% of the free core

Release runs
------------

Release 1.5 is commit da735cd. Two clean clones of it, each with the locked limits beside it, ran the
release sign-offs with ``SIGNOFF_ARGS=--release``: one ``make signoff GRADE=125`` then
``make signoff-respin GRADE=125`` (from 09:12), the other the same for the 117.5 MHz grade (from 09:28),
side by side. The machine's used memory peaked at 45.8 GB of 47 GB, at 10:35, while both respins ran; a
later release should run them one at a time, as release 1.4 did.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold
     - Time
     - Project checks
   * - release15-base-125
     - SIGNOFF PASS, 32 checks (lock, rebuilt, faults and record among them)
     - +0.699, +0.064 ns
     - 42 min
     - scan shift (8 chains, 19,188 flops), four-state reset, spares, floorplan, tie noise at three
       corners: pass
   * - release15-respin-125
     - SIGNOFF PASS, 33 checks (frozen and equiv among them)
     - +0.699, +0.064 ns
     - 50 min
     - the same, and the GDS comparison below Metal1: 10 layers, 550,813 placed cells and 56 labels
       equal
   * - release15-base
     - SIGNOFF PASS, 32 checks
     - +0.296, +0.034 ns
     - 43 min
     - the same as the 125 MHz base: pass
   * - release15-respin
     - SIGNOFF PASS, 33 checks
     - +0.295, +0.035 ns
     - 52 min
     - the same, and the GDS comparison below Metal1: 10 layers, 550,825 placed cells and 56 labels
       equal

Each DEF equals the working tree's (MD5 05d9f87aafe15503e96bed60bb26d46f for the 125 MHz base and
71cc5d051950710d15664dfee8bf1a7c for the 117.5 MHz base; 5b3294e3f617b84aad34826c131e699f and
ca87838996151220f2845f05e380bd70 for the respins), so the figures of the partial runs rec117,
rec117rb, rec125b and rec125rb stand, the record check found every figure within 2%, and the committed
views were rebuilt equal.

.. code-block:: text

   SIGNOFF PASS shorelark_ere_125: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS shorelark_ere_125-respin: 33 passed; not applicable: levels
   SIGNOFF PASS shorelark_ere: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS shorelark_ere-respin: 33 passed; not applicable: levels

Other figures of the release runs: coverage 98.98% of lines and 98.03% of branches on both bases (98.98%
and 98.14% on the respins); mutants 27 of 30 and 19 of 20 on the bases and 26 of 30 and 19 of 20 on the
respins, the survivors 20, 26, 28 and 100 (13 too on the respins); static IR drop 0.067% (117.5 MHz) and
0.040% (125 MHz); port skew 0.180 and 0.118 ns; clock-pin slew 99.9 and 98.7 ps at the typical corner.
The RTL check rests 250 (117.5 MHz) and 231 (125 MHz) of 57,542 compare points on 20,000 random cycles.
The bench's twelve runs took 29.2 to 38.4 s of simulation of the sign-off's 40 s, beside the other clone's
run.
