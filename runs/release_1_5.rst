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
