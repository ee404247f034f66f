The 125 MHz grade's layout
==========================

The 125 MHz grade is built by the same flow as the 117.5 MHz grade with
``GRADE=125``: the same RTL, macro places, channels, pins, scan plan, spare
grid and tie placement, with synthesis, the layout constraints, repair and
sign-off at 8.0 ns. Its starting figure, release 1.2's layout timed at 8.0 ns,
is in grade_125_start.rst.

Runs
----

place125-1 (8be6d8e)
    Synthesis at 8.0 ns gave 79,189 cells (77,160 at 8.51 ns), 2,443,744 um2
    with the macros. Placement failed the placement check: legalization moved
    31 cells over the 300 um bound, the worst ``load_slew16130`` by 330 um,
    from port 0's window channel to the channel's east end. The cells were
    write-data buffers of the window macros (``A_DIN``), repair buffers and
    spare group 370. The macro placer draws soft blockages across port 0's
    window channel out to its middle, beside the halos (none in port 1's), and
    the legalizer keeps every cell out of them: legalizing the same placement
    again with the two blockages removed moved no cell over 200 um. The
    117.5 MHz grade carries the same blockages, and its legalization moved
    cells up to 178.5 um (release 1.2's placement check), within the bound.

place125-2 (e6b40c8)
    The grade drops every soft blockage that reaches beyond its macro's halo,
    after macro placement (``OPEN_MACRO_CHANNELS``). Legalization moved no cell
    more than 167.3 um. Placed timing with ideal clocks: +0.652 ns (a reset
    recovery path), no ``clk`` endpoint under 0.5 ns. The clock tree's repair
    and the global route's repair found no setup miss under the layout
    constraints, which ask 0.8 ns more of the C3 registers. The first global
    route ended at 357 tracks of overflow on 299 gcell edges, none short of
    tracks (655 on 512 for the 117.5 MHz grade), and detailed routing closed
    with no violation.

signoff125-1 (the layout of place125-2, routed)
    The whole sign-off with ``--record`` at 8.0 ns. Slack, electrical,
    clocks, sdc, power, ir, drc, lvs, equivalence, rtl and the other layout
    checks pass, and so do the project's scan shift, four-state reset, spare,
    floorplan and tie noise checks. bench, gatesim, coverage and mutants fail
    on one step: the locked bench's window run expects the edge of its ring
    race at delay 26, the latency of a ring access in ``clk`` cycles at
    8.51 ns, and at 8.0 ns the edge is at delay 28 (``reads see SRR_REJECT up
    to delay 28 and miss it from delay 29``); the run's functional checks
    pass. Coverage and mutants need every run to pass first, so they were not
    measured at 8.0 ns. rebuilt failed because the grade's views were not yet
    committed. The four bench items are listed in signoff/pending.

signoff125-respin-1 (9a89ead's ECO on the base of signoff125-1)
    ``make signoff-respin GRADE=125 SIGNOFF_ARGS=--record``. The respin's ECO
    script found its nets by the same queries on the grade's netlist, rewired
    27 spares and rerouted 72 nets. frozen (placement, base layers, clock tree,
    pins, pin order, outline), equivalence with the resynthesized respin RTL,
    rebuilt, slack and every layout check pass, and so do the project's
    checks and the GDS comparison below Metal1, labels included. The window
    step fails as in the base, and in the respin's run also a second check of
    the step: ``no delay where the set and a clearing write met (18 reads and
    6 writes with the bit set)``, so that race is not exercised in the respin
    at 8.0 ns (its cause is under The window step at 8.0 ns). Setup +0.254 ns, the
    C3 decision 1.010 ns (``u_port0.u_context.newest[61]`` to
    ``newest[60]``), hold +0.050 ns.

The window step at 8.0 ns
-------------------------

The grade's miss is one step of the locked bench. Three attempts were made on
it, none of which changes the bench, the committed cases or the design.

1. The locked bench and cases at 8.0 ns: signoff125-1, signoff125-respin-1 and
   the release runs of both revisions (runs/release_1_3.rst). The window run
   fails its calibration check (``reads see SRR_REJECT up to delay 28``, built
   for 26) on the RTL and on both netlists; the respin's run fails also on the
   meet of a set and a clearing write. Every other run passes, and so do the
   window run's functional checks.

2. window-trial-1 (``make window-trial GRADE=125``): cases for both revisions
   from the same generator (``model/make_cases.py --race-edge 28``), which
   differ from the committed cases in ``window_stim.hex`` alone, the race
   check's expected edge (the script fails on any other difference, and its
   self-test shows it failing on a second changed file). Copies of the grade's
   configurations that read them, run with ``signoff run --only``:

   .. list-table::
      :header-rows: 1

      * - Check
        - Base at 8.0 ns with the trial's cases
      * - bench
        - all 12 runs pass, window included
      * - gatesim
        - every run passes on the synthesized and final netlists, from each
          start state
      * - coverage
        - 98.836% of lines, 97.778% of branches (at least 90 each)
      * - mutants
        - 26 of 30 caught, 19 of 20 control mutants, the same survivors as
          the main grade's
      * - respin bench
        - window passes its calibration (edge at 28) and fails on the meet:
          ``no delay where the set and a clearing write met``

   Each of the base's four checks fails only on its pending row, which the
   sign-off asks to remove once nothing fails under it. So with a case set
   built for its period the base grade would pass the bench, gate-level,
   coverage and mutant checks. The committed configurations keep the
   committed cases, which are held as they were at release 1.2.

3. The respin's meet. The step tries each delay twice with a read and twice
   with a clearing write, and looks for a delay where the SRR's set is seen by
   a read and also stands after a write. At 8.51 ns the ring clock (40 ns)
   drifts against ``clk`` from trial to trial, and at delay 27 one of the two
   writes lands before the set, which is the meet. At 8.0 ns the ring period
   is exactly five ``clk`` periods, so every trial lands at the same phase:
   reads see the set up to delay 29 and the writes keep it from delay 30, and
   no delay has both. window-trial-1 ran the respin's window run with the
   trial's cases at 7.98 ns and 8.02 ns too, where the drift over the sweep is
   a hundredth of a cycle per ring period: neither has a meet. No case set can
   move a trial by less than a ``clk`` cycle, so at 8.0 ns the meet needs a
   bench that shifts the ring clock's phase between trials, and the bench is
   held.

Worst path of each group
------------------------

Setup at the slow corner and hold at the fast one, each with one corner loaded,
on the sign-off's extraction (``make path-groups GRADE=125``), beside the
starting figure.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2's layout at 8.0 ns (setup, hold)
     - signoff125-1 (setup, hold)
     - signoff125-1's worst path and what limits it
   * - DMA and refetch inputs
     - +0.105, +0.076
     - +0.255, +0.077
     - ``p0_dma_rx_ready`` to ``u_port0.u_classifier.link_rx_ready``: eleven
       levels of the classifier's flow-control compare after the input's
       ``or2_1``; no repair inverter on the path (the ``inv_1`` on it drives
       37 fF at 0.24 ns of slew)
   * - Transmit sequencer, register to register
     - +0.155, +0.052
     - +0.474, +0.050
     - ``u_port0.u_tx_sequencer.command_head[1]`` to ``u_window.query_hit[0]``;
       hold: ``sram_data[3]`` into the upper window macro, the block's worst
   * - SRAM read to capture
     - +0.685, +1.652
     - +0.681, +1.551
     - the macro's access time
   * - C3 decision
     - +0.517, +0.106
     - +1.064, +0.119
     - ``u_port1.u_context.c3[76]`` to ``newest[106]``; a repair ``inv_1``
       (rebuffer6560) drives 192 fF at 1.20 ns of slew on it (0.94 ns), which
       the kept margin absorbs
   * - Reset release, ``clk``
     - +2.498, +0.635
     - +1.347, +1.141
     - recovery through the planned reset tree
   * - DMA and refetch outputs
     - +1.959, +0.162
     - +1.800, +0.147
     - the 4.3 ns port budget
   * - Ring crossing, ring node to register file
     - +2.112
     - +2.132
     - the crossing bound of one main clock period
   * - Link outputs
     - +2.503, +0.138
     - +2.684, +0.207
     - the 3.4 ns port budget
   * - Link inputs
     - +3.033, +0.087
     - +2.839, +0.083
     - the 3.4 ns port budget
   * - Ring crossing, register file to ring node
     - +6.655
     - +6.544
     - the crossing bound
   * - Ring ports
     - +19.576, +0.236
     - +19.760, +0.320
     - the 18 ns ring budget
   * - Reset release, ``ring_clk``
     - +34.564, +1.153
     - +34.904, +1.098
     - the 40 ns ring clock

What the grade's own repair changed, against release 1.2's layout: the DMA
ready path of port 1 no longer carries the three ``inv_1`` inverters (the
repair at 8.0 ns rebuilt that cone), and the C3 decision went from 0.517 to
1.064 ns, as the layout constraints ask 0.8 ns more of its registers and the
repair now had to meet it. The reset release lost 1.15 ns of recovery slack to
the faster clock and keeps 1.35 ns.

Figures of signoff125-1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 125 MHz grade (signoff125-1)
     - 117.5 MHz grade (signoff-10)
   * - Cells after synthesis (sign-off count)
     - 79,181
     - 77,152
   * - Cell area, utilization of the free core
     - 1,986,411 um2, 51.98%
     - 1,971,073 um2, 51.58%
   * - Worst setup, hold
     - +0.255 ns, +0.050 ns
     - +0.615 ns, +0.052 ns
   * - Power on ``test=workload``, typical corner
     - 105.4 mW
     - 99.3 mW
   * - Spares
     - 4,300 gates and 865 flops in 430 groups, 5.06% of instances, farthest
       site 76.3 um
     - 5.20%, 77.6 um
   * - Repair buffers named ``rebuffer`` in the final netlist
     - 8,617
     - 8,360

Utilization is 878 um2 under 52.0% of the free core, about a hundred small
cells: any later change of the grade's base that adds cells is judged against
it first.

Cells by origin
---------------

``make area-record`` and ``make area-record GRADE=125`` on the final layouts
(runs/area_release_1_3.rst and runs/area_release_1_3_125.rst, both generated
by scripts/area_record.py). The respins add no cell: they rewire spares.

.. list-table::
   :header-rows: 1

   * - Origin and function
     - 117.5 MHz grade (cells, um2)
     - 125 MHz grade (cells, um2)
   * - Standard cells without fill
     - 99,373, 1,972,519
     - 102,063, 1,986,453
   * - Registers
     - 18,252, 1,161,452
     - 18,252, 1,159,819
   * - Synthesis logic, inverters
     - 45,597 and 6,580; 504,007
     - 44,487 and 9,614; 515,249
   * - Planned trees (reset, scan enable)
     - 6,000, 59,638
     - 6,045, 60,957
   * - Clock tree
     - 3,205, 42,970
     - 3,250, 43,339
   * - Setup buffering, buffers and inverters
     - 4,140 and 4,218; 56,189
     - 3,635 and 4,982; 54,732
   * - Setup remapping
     - 431, 4,129
     - 643, 6,034
   * - Fanout buffers
     - 1,319, 9,800
     - 1,351, 9,863
   * - Slew and capacitance buffers
     - 206, 2,188
     - 149, 1,521
   * - Hold buffers and delay cells
     - 819 and 383; 12,140
     - 934 and 521; 15,065
   * - Port buffers
     - 754, 5,638
     - 744, 5,547
   * - Spares (flops, logic, buffers, inverters, ties)
     - 6,884, 107,150
     - 6,885, 107,204
   * - Antenna diodes
     - 86, 468
     - 74, 403
   * - Spares used by the respin
     - 28 (26 gates, 2 flops), 73 nets rerouted
     - 27, 72 nets rerouted

At 8.0 ns synthesis maps more of the logic into inverters and fewer gates, and
the routed layout carries 18% more hold cells (1,455 against 1,202), as repair
for setup sharpened the fast paths too.

Global route
------------

The first global route of the grade ended with 357 tracks of overflow on 299
gcell edges, none short of tracks, against 655 on 512 for the 117.5 MHz
grade; the detailed route closed with no violation in both. By the router's
congestion report of that route (274 gcells):

.. list-table::
   :header-rows: 1

   * - Gcells
     - 117.5 MHz grade
     - 125 MHz grade
   * - East end of port 0's context channel, beside and partly over the lower
       context macro (x 780 to 940 um)
     - 321 tracks on 192 gcells, 61 of capacity 10 or less
     - 106 tracks on 65 gcells, 39 of capacity 10 or less
   * - East end of port 1's context channel (x 2,175 to 2,335 um)
     - 128 tracks on 100 gcells
     - 56 tracks on 45 gcells
   * - Port 0's lane, beside the lower context macro (x 0 to 100 um,
       y 700 to 1,000 um)
     - counted under the rest
     - 128 tracks on 109 gcells, all of capacity 15 to 17
   * - East ends of the window channels
     -
     - 41 tracks on 29 gcells
   * - The rest
     - 203 tracks on 174 gcells
     - 26 tracks on 26 gcells

The reason at the context channels' east ends is the one of release 1.2: a
gcell that lies partly over a macro keeps only the tracks beside it (5 to 10
where the open gcells have 17), and every net between the channel and the
rest of the block turns there. The grade's overflow there fell by two thirds
with no change aimed at it; it comes with the grade's netlist and placement.
In port 0's lane the nets that leave the context channel westwards turn south
to the classifier beside the die's edge, in gcells with their full 17 tracks.
No change to the channels' ends was tried in this release, since a change of
the grade's layout would restart its sign-offs.

grt-trial-1 (``make grt-trial GRADE=125``, on the tree stage's database of
release 1.3's grade) routed that layout globally again, by the flow's router
and by OpenROAD's global router on the same layout written as DEF, each with
the flow's layers (Metal2 to Metal5) and capacity adjustments, at four gcell
grid origins: (0, 0), (2.56, 2.88), (0.64, 5.74) and (2.56, 0) um, on a
gcell of 7.2 um. A shift of 2.56 um in x puts a gcell edge on the east edge of
port 0's context macros and 0.64 um on port 1's; 2.88 um in y puts one on the
lower edge of the upper context macros and 5.74 um on the upper edge of the
lower ones, the two long sides of the context channels.

.. list-table::
   :header-rows: 1

   * - Router
     - Overflow, every origin
     - Wire length
   * - The flow's router
     - 357 tracks on 299 gcell edges, all with free tracks; stops after 10
       extra iterations
     - 9,529,104 um
   * - OpenROAD's global router
     - none, after 15 extra iterations
     - 9,712,267 um

Neither result moved with the origin: the flow's router prints each origin
and gives the same figures and the same congestion boxes, so the shift of the
grid is either not applied or changes nothing; OpenROAD's reports no
congested gcell at any origin. What the trial shows about the cause: the
overflow is counted against the adjusted capacity, which keeps 65% of Metal2
and half of Metal3 for pin access, and the router says that every one of
these edges still has free tracks before that reserve; it settles there
rather than detour. OpenROAD's router, given the same reserve, detours
instead, for 1.9% more wire. The detailed route of the grade used the flow's
guides and closed with no violation. A gcell grid aligned to the macro edges
was therefore not a cure for the figure, and the grade's layout keeps the
flow's global route.
