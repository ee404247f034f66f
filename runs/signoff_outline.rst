Sign-off on the frozen outline
==============================

Runs signoff-2 and signoff-3 are ``make signoff SIGNOFF_ARGS=--record`` on
clean clones of commits 4b41b87 and 3095830, the first ones on the outline
sized at RTL freeze (die 2,789.76 x 1,753.92 um). Each took 28 minutes on 8
threads. The sign-off itself passed in signoff-2, and each run failed one of
the project's checks or one electrical item, as below.

Signoff-2
---------

.. code-block:: text

   SIGNOFF PASS shorelark_ere: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: die_area_um2=4.893e+06 core_area_um2=4.7948e+06 cell_area_um2=1.9818e+06 power_mw=104.61
            setup_slack_ns=0.58962 hold_slack_ns=0.058
   FAIL  spare reach (every site within 80 um)
           16 sites in 2 rows lie farther than 80 um from a spare group, the farthest 83.8 um at (2779.4, 1740.7)

The spare groups are seeded on a 100 um grid, and groups are added where a
point of a row is farther than 75 um from a seed. A group is a strip of about
60 um of cells, and near the core's east edge the strip is pushed inward: the
group seeded at x = 2,760 um had its centre at 2,732 um. The wider outline put
that seed closer to the edge than before. The flow now measures the reach from
the centre that the strip will have, and from each row's end. The farthest
site is then 74.3 um from a group.

Signoff-3
---------

.. code-block:: text

   FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer18203/X 315.6 fF (at most 300)
   SIGNOFF FAIL shorelark_ere (not signed off): 27 passed; failed: electrical
   figures: cell_area_um2=2.0126e+06 power_mw=105.75 setup_slack_ns=0.79252 hold_slack_ns=0.027092
   FAIL  utilization   placed cells fill 52.7% of the free core, over the final 52%

The repair buffer drove 282 fF by the flow's nominal extraction, under the
limit of 300 fF, and 316 fF at sign-off's slow corner, which takes 12% more
capacitance. Every repair of slew and capacitance now keeps 15% of the limit
in hand, in the stages of the flow and in the repair on the routed layout.

The cells grew by 31,000 um2 from signoff-2, for the same netlist and
settings but for the spare seeds, and filled 52.7% of the free core, over the
0.5 points that the project's check allows around 52%. Hold repair added 2,053
delay cells in the tree and global routing stages, against 1,842 in
signoff-2, aiming at 0.1 ns of hold slack on estimated wires. Since the repair
on the extracted routed layout now closes the last hold misses with 0.05 ns in
hand, the earlier stages aim at 0.05 ns too.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
     - signoff-3
   * - Die (um)
     - 2,781.12 x 1,750.14
     - 2,789.76 x 1,753.92
     - 2,789.76 x 1,753.92
   * - Standard cells (um2)
     - 1,986,719
     - 1,981,791
     - 2,012,600
   * - Share of the free core
     - 52.3%
     - 51.9%
     - 52.7%
   * - Worst setup slack (ns)
     - +0.426
     - +0.590
     - +0.793
   * - Worst hold slack (ns)
     - +0.057
     - +0.058
     - +0.027
   * - Power on test=workload (mW)
     - 105.63
     - 104.61
     - 105.75
   * - Sign-off verdict
     - FAIL (record only)
     - PASS
     - FAIL (one capacitance)
   * - Project checks
     - pass
     - spare reach fails
     - utilization fails

Signoff-4
---------

Run signoff-4 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit eec2be5, with both fixes above. It took 28 minutes, and every check
passed.

.. code-block:: text

   SIGNOFF PASS shorelark_ere: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: die_area_um2=4.893e+06 core_area_um2=4.7948e+06 cell_area_um2=1.9952e+06 wire_length_um=6.9778e+06
            power_mw=103.81 period_ns=8.51 setup_slack_ns=0.80502 hold_slack_ns=0.080733
   scan-shift: PASS, 8 chains, 18630 flops
   reset-x: PASS (RTL and routed netlist)
   PASS  spare share (at least 3%)  4550 gates and 914 flops in 455 groups, 5.15%
   PASS  spare reach (every site within 80 um)  farthest 74.4 um
   PASS  utilization  1995163 um2 of cells, 52.2% of the free core
   check-floorplan: PASS

Its first global route ended with 403 tracks of overflow on 274 edges, again
at the mouths of the context channels, and detailed routing with no
violation. The registers of the C3 decision keep 1.39 ns of setup slack. IR
drop is 0.065% on VDD and 0.042% on VSS. The lock is N/A because the clone had
no lock beside it; the repository's own sign-off of the sources compares it.
The figures were written to ``runs/signoff.csv``.

Signoff-5
---------

Run signoff-5 repeats signoff-4 on commit 090f806, whose RTL fixes the two
faults that bench steps found after the freeze (a marked frame whose key
misses is now discarded, and the queue of cut-short ends holds one for every
slot). Synthesis gives 78,663 cells, 481 more than before, most of them the
four added ends of each port's queue.

.. code-block:: text

   SIGNOFF PASS shorelark_ere: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=78663 die_area_um2=4.893e+06 core_area_um2=4.7948e+06 cell_area_um2=1.9976e+06
            wire_length_um=7.0942e+06 power_mw=105.27 setup_slack_ns=0.78841 hold_slack_ns=0.072678
   scan-shift: PASS, 8 chains, 18804 flops
   PASS  spare share (at least 3%)  4550 gates and 914 flops in 455 groups, 5.22%
   PASS  spare reach (every site within 80 um)  farthest 74.1 um
   PASS  utilization  1997591 um2 of cells, 52.3% of the free core
   check-floorplan: PASS

The first global route ended with 854 tracks of overflow on 527 edges, two of
them short of tracks outright, twice that of signoff-4 and again at the
context channels, and detailed routing still closed with no violation. The
C3 registers keep 1.47 ns, IR drop is 0.044% on VDD and 0.036% on VSS, and the
``clk`` port skew is 0.076 ns. Its figures replace signoff-4's in
``runs/signoff.csv``.
