Runs
====

Each row is one run that decided something. Timing is at the slow corner with
ideal clocks and wires estimated from placement, under the functional
constraints unless the row says otherwise. Hold, routing overflow and DRC wait
for the first clock tree and routing, so their columns are empty until then.
Area is the cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - first complete RTL
     - synthesis, 127,759 cells
     - -1.48 (synthesis estimate)
     - -449
     -
     -
     -
     - 3,047,394
     - flow_first_placement.rst
   * - place-1
     - first complete RTL
     - detailed placement
     - -3.64 (layout constraints)
     - -35,315
     - not run
     - 0.099 (placement)
     - not run
     - 3,686,995
     - flow_first_placement.rst
   * - place-2
     - first complete RTL
     - detailed placement
     - +0.227
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 3,622,566
     - flow_first_placement.rst
   * - place-3
     - reworked sequencer, 16 slots
     - detailed placement
     - -0.099
     - not recorded
     - not run
     - not recorded
     - not run
     - not recorded
     - flow_first_placement.rst (report only)
   * - synth-slots
     - b17e8b9 with only the parameter changed, 8 and 24 slots
     - synthesis, 78,352 and 82,243 cells
     -
     -
     -
     -
     -
     - 2,414,038 and 2,479,439
     - size_recovery_slots.rst
   * - equivalence-1
     - placed netlist of place-3
     - proved equal to its RTL in 44 s
     -
     -
     -
     -
     -
     -
     - equivalence_placed.rst
   * - place-4
     - 513d56a
     - detailed placement
     - +0.749
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 2,882,474
     - place_capture.rst
   * - cts-1
     - 513d56a
     - clock trees, skew bound 0.15 ns
     - not recorded
     -
     - not recorded
     -
     -
     -
     - layout_first_pass.rst (48 levels, 3.6 ns latency, not kept)
   * - layout-1
     - 513d56a
     - GDS, sign-off of timing, layout, logic and decks
     - +0.426
     - 0
     - -0.008 (fast corner, 2 endpoints)
     - 432 tracks on 301 edges (first global route)
     - 0 (router and kit's main rules)
     - 2,958,679 (cells 1,985,547)
     - layout_first_pass.rst
   * - signoff-1
     - 545e026 (flow of e1e5eab)
     - GDS and the whole sign-off, both modes, three corners
     - +0.426
     - 0
     - +0.057
     - 432 tracks on 301 edges (first global route)
     - 0 (router and kit's main rules)
     - cells 1,986,719, die 4,867,335
     - signoff_first.rst
   * - signoff-2
     - 545e026 (flow of 4b41b87)
     - GDS and the whole sign-off, frozen outline
     - +0.590
     - 0
     - +0.058
     - not recorded
     - 0
     - cells 1,981,791, die 4,893,016
     - signoff_outline.rst (spare reach fails)
   * - signoff-3
     - 545e026 (flow of 3095830)
     - GDS and the whole sign-off
     - +0.793
     - 0
     - +0.027
     - not recorded
     - 0
     - cells 2,012,600, die 4,893,016
     - signoff_outline.rst (one capacitance, utilization 52.7%)
   * - signoff-4
     - 545e026 (flow of eec2be5)
     - GDS and the whole sign-off, SIGNOFF PASS, project checks pass
     - +0.805
     - 0
     - +0.081
     - 403 tracks on 274 edges (first global route)
     - 0
     - cells 1,995,163, die 4,893,016
     - signoff_outline.rst
   * - signoff-5
     - 090f806
     - GDS and the whole sign-off, SIGNOFF PASS, project checks pass
     - +0.788
     - 0
     - +0.073
     - 854 tracks on 527 edges (first global route)
     - 0
     - cells 1,997,591, die 4,893,016
     - signoff_outline.rst
   * - signoff-6
     - c5d4e0f (settled rules, flow of 1650ca8)
     - GDS and the sign-off up to its RTL check, which the kernel stopped for memory; floorplan check fails (utilization 53.1%)
     - not recorded
     - 0
     - not recorded
     - 797 tracks on 581 edges (first global route)
     - not run
     - die 4,893,016
     - context_channels.rst
   * - ch-0 to ch-5
     - 090f806 and c5d4e0f
     - global route, floorplan trials for the context channels
     - see record
     -
     -
     - 854 down to 226 tracks
     -
     -
     - context_channels.rst
   * - signoff-7
     - 448087f (wider channels, spare ties)
     - GDS; sign-off stopped once the end-request race was found; floorplan check fails (utilization 53.0%)
     - not recorded
     - 0
     - not recorded
     - 226 tracks on 174 edges (first global route)
     - not run
     - die 4,893,016
     - context_channels.rst
   * - signoff-8
     - c26c08a (race fix; the final base)
     - GDS and the whole sign-off, SIGNOFF PASS, project checks pass
     - +0.583
     - 0
     - +0.027
     - 429 tracks on 323 edges (first global route)
     - 0
     - cells 2,030,065, die 4,893,016
     - signoff_base.rst
   * - respin-1, respin-2
     - c5d4e0f and c26c08a bases, respin patch
     - metal-only ECO, equivalence and frozen checks
     - see record
     -
     -
     -
     -
     - no cell added, moved or resized
     - respin_eco.rst
   * - signoff-respin-1
     - bf4f370 on the base of signoff-8
     - ECO and the whole respin sign-off: every check passes but rebuilt, whose respin views were committed after the run; project checks and the GDS comparison pass
     - +0.582
     - 0
     - +0.027
     - (the base's)
     - 0
     - cells 2,030,065, die 4,893,016
     - respin_eco.rst
   * - release-base
     - 76b85ae (base of c26c08a)
     - clean clone, GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS, project checks pass
     - +0.583
     - 0
     - +0.027
     - 429 tracks on 323 edges (first global route)
     - 0
     - cells 2,030,065, die 4,893,016
     - signoff_base.rst
   * - release-respin
     - 2cc975d, in the clone of release-base
     - ECO, views and the respin's whole sign-off with ``--release``: SIGNOFF PASS, project checks and the GDS comparison pass
     - +0.582
     - 0
     - +0.027
     - (the base's)
     - 0
     - cells 2,030,065, die 4,893,016
     - respin_eco.rst
   * - area-1 to area-13, synth-2
     - 19bb73f, flow and synthesis trials
     - placement to routing, one change at a time
     - see record
     -
     -
     -
     -
     - routed cells 2,004,297 to 1,980,178
     - area_recovery.rst
   * - signoff-9
     - 4fc25f7, release 1.1's base
     - GDS, views and the whole sign-off with ``--record``: every check passes but rebuilt, whose committed views were release 1.0's; project checks pass
     - +0.420
     - 0
     - +0.074
     - 341 tracks on 275 edges (first global route)
     - 0
     - cells 1,967,033, die 4,893,016
     - area_recovery.rst
   * - signoff-respin-2
     - 29fd8ef on the base of signoff-9
     - ECO and the respin's whole sign-off with ``--record``: every check passes but rebuilt, whose committed respin views were release 1.0's; project checks and the GDS comparison pass
     - +0.430
     - 0
     - +0.074
     - (the base's)
     - 0
     - cells 1,967,033, die 4,893,016
     - respin_eco.rst
   * - release11-base
     - 37081f8
     - clean clone beside the locked limits, GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS with the lock check, project checks pass; the DEF equals signoff-9's
     - +0.420
     - 0
     - +0.074
     - 341 tracks on 275 edges (first global route)
     - 0
     - cells 1,967,033, die 4,893,016
     - area_recovery.rst
   * - release11-respin
     - 37081f8, in the clone of release11-base
     - ECO, views and the respin's whole sign-off with ``--release``: SIGNOFF PASS with the lock check, project checks and the GDS comparison pass
     - +0.430
     - 0
     - +0.074
     - (the base's)
     - 0
     - cells 1,967,033, die 4,893,016
     - respin_eco.rst
   * - drc-extra-2
     - signoff-9's GDS
     - the kit's extra DRC rules, each of the six decks run by hand outside the sign-off: all six complete (decks 0 and 4 in 1 h 49 min and 1 h 55 min), no marker
     -
     -
     -
     -
     - 0
     -
     - drc_extra.rst
   * - drc-extra-3
     - signoff-9's GDS
     - the sign-off's own DRC with the extra rules (``--only drc -j 3``): pass, 862 rules, no marker, 2 h 22 min
     -
     -
     -
     -
     - 0
     -
     - drc_extra.rst
   * - tree-plan-e7
     - 37081f8's netlist, planned upper tree levels
     - GDS, then the sign-off's slack and electrical checks: pass; reset release +3.759 ns (signoff-9: +1.584), reset tree repair buffers 47 (450)
     - +0.370
     - 0
     - +0.058
     -
     -
     - cells 1,967,445
     - README (Status)
   * - signoff-10
     - 25601be, release 1.2's base
     - GDS, views and the whole sign-off with ``--record``: every check passes but rebuilt, whose views were committed during the run; project checks pass
     - +0.615
     - 0
     - +0.052
     - 655 tracks on 512 edges (first global route)
     - 0
     - cells 1,971,073, die 4,893,016
     - faults_release_1_1.rst
   * - signoff-respin-3
     - f8f17c0 on the base of signoff-10
     - ECO and the respin's whole sign-off with ``--record``: SIGNOFF PASS; project checks and the GDS comparison, labels included, pass
     - +0.615
     - 0
     - +0.052
     - (the base's)
     - 0
     - cells 1,971,073, die 4,893,016
     - respin_eco.rst
   * - release12-base
     - bb3204d
     - clean clone beside the locked limits, GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (31 checks) with the lock check, project checks pass; the DEF equals signoff-10's
     - +0.615
     - 0
     - +0.052
     -
     - 0
     - cells 1,971,073, die 4,893,016
     - README (Status)
   * - release12-respin
     - bb3204d, in the clone of release12-base
     - ECO, views and the respin's whole sign-off with ``--release``: SIGNOFF PASS (32 checks) with the lock check, project checks and the GDS comparison pass
     - +0.615
     - 0
     - +0.052
     - (the base's)
     - 0
     - cells 1,971,073, die 4,893,016
     - respin_eco.rst
   * - drc-extra-4
     - signoff-10's GDS
     - the sign-off's own DRC with the extra rules (``make drc-extra``): pass, 862 rules, no marker, 2 h 50 min
     -
     -
     -
     -
     - 0
     -
     - drc_extra.rst
   * - grade125-start
     - c1953d8's layout, rebuilt at 8be6d8e, under the 125 MHz grade's constraints
     - the sign-off's parasitics, slack and electrical checks at 8.0 ns (``make grade-start GRADE=125``): pass; C3 decision +0.517 ns, short of 0.6
     - +0.105
     - 0
     - +0.052
     -
     -
     - cells 1,971,073
     - grade_125_start.rst
   * - place125-1
     - 8be6d8e, 125 MHz grade, synthesized at 8.0 ns (79,189 cells)
     - placement: fails the placement check, 31 cells moved over 300 um by legalization, kept out of port 0's window channel by the macro placer's soft blockages
     - not judged
     -
     -
     -
     -
     - cells 1,894,881 (placed)
     - grade_125.rst
   * - place125-2
     - e6b40c8, 125 MHz grade, window channel open
     - placement, clock trees and global route: legalization 167 um at most; no setup miss at global route under the layout constraints
     - +0.652 (placed, ideal clocks)
     - 0
     -
     - 357 tracks on 299 edges (first global route)
     -
     -
     - grade_125.rst
   * - signoff125-1
     - e6b40c8's layout (the flow of place125-2 routed), 125 MHz grade
     - GDS, views and the whole sign-off with ``--record``: 25 checks pass; bench, gatesim, coverage and mutants fail on the locked window step's calibration at 8.0 ns, rebuilt on views not yet committed; project checks pass
     - +0.255
     - 0
     - +0.050
     - 357 tracks on 299 edges (first global route)
     - 0
     - cells 1,986,411 (51.98% of the free core), die 4,893,016
     - grade_125.rst
   * - signoff125-respin-1
     - 9a89ead's ECO on the base of signoff125-1
     - ECO (27 spares, 72 nets rerouted) and the respin's whole sign-off with ``--record``: 27 checks pass, frozen, equivalence and rebuilt among them; bench and gatesim fail and coverage and mutants stay open on the locked window step, as in the base; project checks and the GDS comparison, labels included, pass
     - +0.254
     - 0
     - +0.050
     - (the base's)
     - 0
     - cells 1,986,411, die 4,893,016
     - grade_125.rst
   * - paths-12
     - c1953d8's layout (signoff-10's), the extraction of grade125-start
     - ``make path-groups`` under the 117.5 MHz grade's constraints: the worst path of each group of release 1.2's base
     - +0.615
     - 0
     - +0.052
     -
     -
     -
     - signoff_base.rst
   * - drc-extra-respin-1
     - c1953d8 in a clean clone, the lock of its time beside it
     - ``make finish``, ``make respin``, ``make drc-extra-respin``: the sign-off's own DRC with the extra rules on release 1.2's respin: pass, 862 rules, no marker, 2 h 35 min
     -
     -
     -
     -
     - 0
     -
     - drc_extra.rst
   * - release13-base
     - 11113b0, clean clone beside the locked limits
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (31 checks) with the lock check; project checks pass; the DEF equals release 1.2's
     - +0.615
     - 0
     - +0.052
     -
     - 0
     - cells 1,971,073, die 4,893,016
     - release_1_3.rst
   * - release13-respin
     - 11113b0, in the clone of release13-base
     - ECO, views and the respin's whole sign-off with ``--release``: SIGNOFF PASS (32 checks); project checks and the GDS comparison pass
     - +0.615
     - 0
     - +0.052
     - (the base's)
     - 0
     - cells 1,971,073, die 4,893,016
     - release_1_3.rst
   * - release13-base-125
     - 11113b0, in the same clone, ``GRADE=125``
     - the whole sign-off with ``--release``: SIGNOFF FAIL, 27 checks pass; bench, gatesim, coverage and mutants on the locked window step; project checks pass
     - +0.255
     - 0
     - +0.050
     - 357 tracks on 299 edges (first global route)
     - 0
     - cells 1,986,411, die 4,893,016
     - release_1_3.rst
   * - release13-respin-125
     - 11113b0, in the same clone, ``GRADE=125``
     - the respin's whole sign-off with ``--release``: SIGNOFF FAIL, 28 checks pass (frozen, equiv among them); the same four checks; project checks and the GDS comparison pass
     - +0.254
     - 0
     - +0.050
     - (the base's)
     - 0
     - cells 1,986,411, die 4,893,016
     - release_1_3.rst
   * - drc-extra-125
     - 11113b0, second clean clone, ``GRADE=125``
     - the sign-off's own DRC with the extra rules on the grade's base: pass, 862 rules, no marker, 2 h 15 min
     -
     -
     -
     -
     - 0
     -
     - release_1_3.rst
   * - drc-extra-respin-125
     - 11113b0, second clean clone, ``GRADE=125``
     - the sign-off's own DRC with the extra rules on the grade's respin (``make respin GRADE=125``, ``make drc-extra-respin GRADE=125``): pass, 862 rules, no marker, 2 h 19 min
     -
     -
     -
     -
     - 0
     -
     - release_1_3.rst
   * - window-trial-1
     - 11113b0's RTL and layout of the 125 MHz grade, cases built for 8.0 ns
     - ``make window-trial GRADE=125``: bench, gatesim, coverage and mutants of the base on copies of the grade's configurations with the trial's cases: every item passes but the grade's pending rows (coverage 98.836% lines, 97.778% branches; mutants 26 of 30, 19 of 20); the respin's window run finds no meet of a set and a clearing write at 8.0, 7.98 and 8.02 ns
     -
     -
     -
     -
     -
     -
     - grade_125.rst
   * - grt-trial-1
     - the 125 MHz grade's tree stage (11113b0)
     - ``make grt-trial GRADE=125``: first global route at four gcell grid origins; the flow's router 357 tracks at each, OpenROAD's global router none at each (9,712,267 um of wire against 9,529,104)
     -
     -
     -
     - 357 / 0
     -
     -
     - grade_125.rst
   * - window-step-1
     - 8b24fc6 (release 1.3's RTL, release 1.4's bench)
     - ``make window-step``: the window step passes on both revisions at 7.98, 8.0, 8.02, 8.49, 8.51 and 8.53 ns, edges equal to the derived ones (30 and 31 at 8.51 ns, 32 and 33 at 8.0 ns), meets at delays 31 to 35; each of the three faults fails every run at 7.98, 8.02, 8.49 and 8.53 ns, and each fault of the phase control fails the step's own timing check
     -
     -
     -
     -
     -
     -
     - window_step.rst
   * - prerun-base125
     - 8b24fc6 working tree, 125 MHz base
     - bench, gatesim, coverage, mutants, faults: every item passes but the grade's pending rows (nothing fails under them); coverage 98.836% and 97.778%, mutants 26 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - prerun-respin125
     - the same, 125 MHz respin
     - as the base; coverage 98.839% and 97.888%; the fault entries failed on a wrong item name, mended, then caught in prerun-respin125-faults
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - prerun-base117
     - the same, 117.5 MHz base
     - SIGNOFF PARTIAL, all five checks pass; coverage 98.628% and 97.566%
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - prerun-respin117
     - the same, 117.5 MHz respin
     - SIGNOFF PARTIAL, all five checks pass; coverage 98.631% and 97.677%
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - release14-base-125
     - 31aed96, clean clone beside the locked limits, ``GRADE=125``
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks) with the lock and faults checks, project checks pass; the DEF equals release 1.3's
     - +0.255
     - 0
     - +0.050
     -
     - 0
     -
     - release_1_4.rst
   * - release14-respin-125
     - the same clone, ``GRADE=125``
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass; the DEF equals release 1.3's
     - +0.254
     - 0
     - +0.050
     -
     - 0
     -
     - release_1_4.rst
   * - release14-base
     - the same clone
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks), project checks pass; the DEF equals release 1.3's and 1.2's
     - +0.615
     - 0
     - +0.052
     -
     - 0
     -
     - release_1_4.rst
   * - release14-respin
     - the same clone
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass; the DEF equals release 1.3's and 1.2's
     - +0.615
     - 0
     - +0.052
     -
     - 0
     -
     - release_1_4.rst
   * - reset-order-1
     - bd906c8 (release 1.4's RTL), bench of ce183b6
     - reset order bench on both revisions, in the simulator and in Verilator: FAIL, ``rst_n`` alone 62 of 150 ordered trials (every order that clears ``access_acknowledge`` a ``clk`` edge before ``access_alive``), ``ring_rst_n`` alone 18 of 150 (every order that clears ``state`` and ``byte_index`` a ``ring_clk`` edge before ``in_valid`` and the rest)
     -
     -
     -
     -
     -
     -
     - reset_order.rst
   * - reset-order-2
     - 0623062, bench of ce183b6
     - ``make test``, and ``make reset-order`` at both grades: the reset order bench passes every trial on both revisions, in the simulator and in Verilator
     -
     -
     -
     -
     -
     -
     - reset_order.rst
   * - layout15-1
     - bd906c8's fixes merged (5cf855e and later), slew rule in every mode
     - both grades to GDS; partial sign-off: 117.5 MHz passes, 125 MHz fails electrical, six pins over 1.0 ns (worst 1.061 ns)
     -
     -
     -
     -
     -
     -
     - release_1_5.rst
   * - layout15-2
     - 0.88 ns slew in the layout constraints from placement on
     - 117.5 MHz stops in placement: legalization moved ten slew buffers over 300 um
     -
     -
     -
     -
     -
     -
     - release_1_5.rst
   * - layout15-3
     - 0.88 ns for the routed repair alone (1c1f47a)
     - both grades to GDS and respins; bases pass the partial sign-off; respins fail electrical on the ECO's long set term (1.675 and 1.228 ns) until the ECO buffers new nets over 350 um; 125 MHz fills 52.8% of the free core
     - +0.296 / +0.260
     - 0
     - +0.034 / +0.066
     - 738 / 349
     - 0
     - 2,002,002 / 2,017,300
     - release_1_5.rst
   * - trial-tns
     - 125 MHz, TNS_END_PERCENT=20
     - same layout to the last cell
     -
     -
     -
     -
     -
     -
     - release_1_5.rst
   * - trial-norule
     - no slew rule before routing, both grades
     - 125 MHz: 52.2%, three pins of a kept net at 1.175 ns; 117.5 MHz stops in placement (ten cells over 300 um)
     - +0.699 (125)
     - 0
     - +0.064 (125)
     -
     -
     - 1,995,296 (125)
     - release_1_5.rst
   * - trial-margin
     - 125 MHz, SLEW_MARGIN=0
     - area within 0.03% of layout15-3
     -
     -
     -
     -
     -
     -
     - release_1_5.rst
   * - layout15-4
     - c010582 and eb2c275
     - both grades and respins; partial sign-offs rec117, rec117rb, rec125b, rec125rb with --record pass every check run (13 each); 52.4% and 52.2% of the free core
     - +0.296 / +0.699
     - 0
     - +0.034 / +0.064
     - 738 / 349
     - 0
     - 2,002,002 / 1,995,301
     - release_1_5.rst
   * - pre117, pre117r, pre125l
     - release 1.5's RTL
     - design, bench, coverage, mutants and faults of the 117.5 MHz base and respin pass (27 and 26 of 30 mutants, 19 of 20); gatesim, equiv, rtl, structure, grid, macros and corners of the 125 MHz base pass, crossings fails in the shift mode until its reset entry (cdc7ff7)
     -
     -
     -
     -
     -
     -
     - release_1_5.rst
   * - release15-base-125
     - da735cd, clean clone beside the locked limits, ``GRADE=125``
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks) with the lock, faults and record checks, project checks pass
     - +0.699
     - 0
     - +0.064
     - 349
     - 0
     - 1,995,301
     - release_1_5.rst
   * - release15-respin-125
     - the same clone, ``GRADE=125``
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass
     - +0.699
     - 0
     - +0.064
     -
     - 0
     - the base's
     - release_1_5.rst
   * - release15-base
     - da735cd, a second clean clone beside the locked limits
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks), project checks pass
     - +0.296
     - 0
     - +0.034
     - 738
     - 0
     - 2,002,002
     - release_1_5.rst
   * - release15-respin
     - the same clone
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass
     - +0.295
     - 0
     - +0.035
     -
     - 0
     - the base's
     - release_1_5.rst
   * - layout16-1
     - ed5b422 and e14ac12
     - placement of both grades stops: the placement check's second read of the constraints warns that the ``clk`` delays of ``scan_en`` drop its ``ring_clk`` ones
     -
     -
     -
     -
     -
     -
     - release_1_6.rst
   * - layout16-2
     - de435a5
     - both grades routed, the routed repair short: ``ring_clk`` delays of ``scan_en`` in the functional mode meet the crossing's bound; 52.6% of the free core at 117.5 MHz
     - -0.445 / -0.754 (router's figures)
     -
     - -0.516 / -0.129
     -
     -
     -
     - release_1_6.rst
   * - layout16-3
     - 1e79284
     - both grades routed, floorplan check passes at 52.4% and 52.0% of the free core; the 117.5 MHz respin's ECO stops on a 1.69 ns net until 9dbb4f3 cuts detoured nets (release_1_6.rst, respin16-1 to respin16-4)
     - +0.507 / +0.411 (router's figures)
     - 0
     - +0.084 / +0.078
     - 165 / 352
     - 0
     - 2,003,000 / 1,986,282
     - release_1_6.rst
   * - rec16-base, rec16-respin, rec16-base-125, rec16-respin-125
     - layout16-3 with the ECO that cuts detoured nets
     - partial sign-offs with ``--record`` pass every check run (13 each); ``make scan-enable`` passes on both bases
     - +0.408 / +0.345 (respins +0.408 / +0.330)
     - 0
     - +0.062 / +0.074
     -
     - 0
     - 2,003,000 / 1,986,282
     - release_1_6.rst
   * - release16-base-125
     - d268756, clean clone beside the locked limits, ``GRADE=125``
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks) with the lock, faults and record checks, project checks pass
     - +0.345
     - 0
     - +0.074
     - 352
     - 0
     - 1,986,282
     - release_1_6.rst
   * - release16-respin-125
     - the same clone, ``GRADE=125``
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass
     - +0.330
     - 0
     - +0.074
     -
     - 0
     - the base's
     - release_1_6.rst
   * - release16-base
     - d268756, a second clean clone beside the locked limits
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks), project checks pass
     - +0.408
     - 0
     - +0.062
     - 165
     - 0
     - 2,003,000
     - release_1_6.rst
   * - release16-respin
     - the same clone
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass
     - +0.408
     - 0
     - +0.062
     -
     - 0
     - the base's
     - release_1_6.rst
   * - mut16-base, mut16-respin, mut16-base-125, mut16-respin-125
     - b94d3a4 (the ``other slot`` step)
     - design, bench, coverage and mutants pass in all four: 27 of 30 and 19 of 20 mutants caught
     -
     -
     -
     -
     -
     -
     - release_1_6.rst
   * - layout17-1
     - 6ed19b3
     - 117.5 MHz placement stops: legalization moves 53 cells over 300 um across port 0's window channel; 125 MHz routed, its respin's ECO stops on a 1.04 ns pin of ``result_hit``
     -
     -
     -
     -
     -
     -
     - release_1_7.rst
   * - layout17-2
     - 87e56df
     - both grades routed with port 0's window channel open; 117.5 MHz fills 52.8% of the free core; rec17-base-125 (first) fails electrical on a 2,378 um scan enable net at 1.04 ns
     - +0.091 (125 MHz, sign-off)
     - 0
     - +0.069 (125 MHz)
     -
     - 0
     -
     - release_1_7.rst
   * - layout17-3 to layout17-6
     - 87e56df, the routed repair's settings tried one at a time
     - 117.5 MHz without the slew rule from placement: 52.53%; exact extraction in the routed repair: no change; the LEF's resistance: slack and electrical pass in both grades (se17e, se125e); recovery of setup slack for area: taken back
     - +0.630 / +0.091 (se17e, se125e)
     - 0
     - +0.055 / +0.069
     -
     - 0
     -
     - release_1_7.rst
   * - layout17-7
     - 6f51e51
     - both grades routed: 52.2% and 52.9% of the free core; the 125 MHz synthesis gives 80,366 cells
     -
     -
     -
     -
     -
     -
     - release_1_7.rst
   * - layout17-8
     - 9b3905a (synthesis from four draws)
     - both grades at 52.3%; the 125 MHz respin's ECO stops on ``status_read[1]`` (1.00 ns)
     - +0.496 / +0.182 (router's figures)
     - 0
     - +0.083 / +0.077
     - 665 / 396
     - 0
     -
     - release_1_7.rst
   * - layout17-9
     - 0a21b1a (40 fF reserved on the respin's nets)
     - both respins pass their ECO; the 125 MHz base leaves port 1's ``found_read`` at 1.11 ns at sign-off; not kept
     -
     -
     -
     -
     -
     -
     - release_1_7.rst
   * - layout17-10, respin17-11
     - a32f1c3 and 80b08f2 (the ECO's spare choice)
     - bases of layout17-8; both respins pass their ECO; the first rec17-respin-125 misses setup by 0.109 ns on port 1's SRR_OUTSIDE set term until the ECO weighs base nets at their drivers
     - +0.470 / +0.241 (sign-off)
     - 0
     - +0.076 / +0.049
     - 665 / 396
     - 0
     - 1,998,324 / 1,997,116
     - release_1_7.rst
   * - rec17-base, rec17-respin, rec17-base-125, rec17-respin-125
     - layout17-10 and respin17-11
     - partial sign-offs with ``--record`` pass every check run (13 each); ``make scan-enable`` passes on both bases
     - +0.470 / +0.241 (respins +0.469 / +0.130)
     - 0
     - +0.076 / +0.049
     -
     - 0
     - 1,998,324 / 1,997,116
     - release_1_7.rst
   * - release17-base-125
     - 6f463cd, clean clone beside the locked limits, ``GRADE=125``
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks) with the lock, faults and record checks, project checks pass
     - +0.241
     - 0
     - +0.049
     - 396
     - 0
     - 1,997,116
     - release_1_7.rst
   * - release17-respin-125
     - the same clone, ``GRADE=125``
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass
     - +0.130
     - 0
     - +0.049
     -
     - 0
     - the base's
     - release_1_7.rst
   * - release17-base
     - 6f463cd, a second clean clone beside the locked limits
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks), project checks pass
     - +0.470
     - 0
     - +0.076
     - 665
     - 0
     - 1,998,324
     - release_1_7.rst
   * - release17-respin
     - the same clone
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass
     - +0.469
     - 0
     - +0.076
     -
     - 0
     - the base's
     - release_1_7.rst
   * - layout18-1
     - 236d40a (the window check's fix), flow of release 1.7
     - both grades routed; 125 MHz fails electrical: timing-driven placement took the port buffer out of ``p0_link_tx_ready``
     - +0.398 / +0.290 (sign-off)
     - 0
     - +0.046 / +0.047
     -
     - 0
     -
     - release_1_8.rst
   * - layout18-2, layout18-3
     - 07b3300 and its next step (inputs buffered after placement, port nets kept)
     - kept output nets leave output slews over 1 ns in both grades; with input nets only, 117.5 MHz fails on one kept net of 1.4 mm (1.11 ns)
     - +0.687 / +0.531, then +0.336 / +0.291
     - 0
     - +0.045 / +0.021, then +0.056 / +0.067
     -
     - 0
     -
     - release_1_8.rst
   * - layout18-4
     - 0c6cc1a (port buffers over 800 um from their pins go back to the pins)
     - both grades pass slack and electrical; both respins pass their ECO
     - +0.465 / +0.164 (sign-off)
     - 0
     - +0.041 / +0.048
     - 858 / 450
     - 0
     - 1,986,082 / 1,994,203
     - release_1_8.rst
   * - rec18-base, rec18-respin, rec18-base-125, rec18-respin-125
     - layout18-4
     - partial sign-offs with ``--record`` pass every check run (13 each); ``make scan-enable`` passes on both bases
     - +0.465 / +0.164 (respins the same)
     - 0
     - +0.041 / +0.048
     -
     - 0
     - 1,986,082 / 1,994,203
     - release_1_8.rst
   * - release18-base-125
     - 2462406, clean clone beside the locked limits, ``GRADE=125``
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks) with the lock, faults and record checks, project checks pass
     - +0.164
     - 0
     - +0.048
     - 450
     - 0
     - 1,994,203
     - release_1_8.rst
   * - release18-respin-125
     - the same clone, ``GRADE=125``
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass
     - +0.164
     - 0
     - +0.048
     -
     - 0
     - the base's
     - release_1_8.rst
   * - release18-base
     - 2462406, a second clean clone beside the locked limits
     - GDS, views and the whole sign-off with ``--release``: SIGNOFF PASS (32 checks), project checks pass
     - +0.465
     - 0
     - +0.041
     - 858
     - 0
     - 1,986,082
     - release_1_8.rst
   * - release18-respin
     - the same clone
     - respin and its sign-off with ``--release``: SIGNOFF PASS (33 checks), project checks and the GDS comparison pass
     - +0.465
     - 0
     - +0.041
     -
     - 0
     - the base's
     - release_1_8.rst
