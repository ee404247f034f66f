Area recovery of the base
=========================

Release 1.0 filled 53.1% of the free core, against the 52% that the locked outline was sized for. The cells
had to shrink, since the outline and pins cannot grow. This record gives where the area went, what was
changed at each cause, and the figures of each trial. The cell record of release 1.0 is
``area_release_1_0.rst`` and that of release 1.1 is ``area_release_1_1.rst``. Both are written by
``make area-record`` from the final DEF and the cell lists of the placed, clock tree, global route and
detailed route databases.

Where the area went
-------------------

Of the 2,031,075 um2 of release 1.0, registers took 57.1% and the spare groups 5.3%. The largest share that
serves no logic function was the repeaters that repair added, 16,000 cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Cause found
   * - slew repair at placement
     - 5,819
     - 51,335
     - 5,434 of them on the scan enable and reset release trees
   * - fanout repair
     - 4,336
     - 32,991
     - 3,631 at placement, 705 at global route after the tree's repair took buffers out
   * - setup buffering
     - 4,772
     - 32,145
     - 1,166 on the scan enable tree, whose paths have 34 ns
   * - clock tree
     - 3,246
     - 57,101
     - leaves aimed at 84 ps of slew at the slow corner, mostly four and eight times the drive
   * - hold repair
     - 1,431
     - 15,799
     - 913 added after the clock tree, 513 at global route
   * - tie cells
     - 3,458
     - 25,097
     - 1,652 ties of SRAM pins, one for each pin

The scan enable tree held 3,756 repeaters (29,003 um2) for 19,233 pins, where the fanout limit of 8 needs
2,747. The reset release tree held 3,175 (28,686 um2) for 17,707 pins, against 2,529. Repair had built both
from slew splits, then split them again for setup, and the scan enable's paths, which are multicycle, took
setup buffers as well. The worst path of signoff-8 showed the same on a data net: ``c3_valid`` drove the
select of a 128-bit multiplexer through an ``inv_2`` and a chain of repair buffers worth 1.9 ns.

Changes
-------

Each change was judged at placement or global route, then on the routed layout.

- **Planned trees.** After a first untimed placement, the scan enable and reset pins of every net with more
  than eight of them are grouped by location into leaves of at most eight within 100 um, and a buffer sized
  by its estimated load stands at the centre of each group, level by level up to the driver
  (``flow/trees.tcl``). The trees are kept from timing-driven placement and repair, and only their leaves
  stay so once the cells are placed. A leaf over 60 um gets at least ``buf_2``: with ``buf_1`` on a
  155 um leaf the router's noise estimate put 0.76 of the supply on a reset net.
- **Shared ties.** SRAM pins tied to a constant share a tie cell, up to eight pins within 45 um of the edge.
  Repair gave each pin its own tie again (1,396 added back in the first trial), so the shared ties are kept
  from it.
- **Clock leaves.** The tree's leaves aim at 150 ps at the slow corner, about 95 ps at the typical one where
  sign-off allows 150 ps.
- **Timing-driven placement.** It keeps the loads of late nets together. Placement repair then ends at
  +0.99 ns in place of +0.87 with fewer buffers.
- **Slack for area after the tree.** Once the tree's repair has met setup and hold, cells on paths with slack
  are sized down.
- **Synthesis at its top effort, with shared XOR rows.** The RTL and every register are unchanged. The
  netlist falls from 79,508 to 76,521 cells.

Trials
------

Area is that of the standard cells without fill, from the cell record. The utilization is the floorplan
check's, which also counts the taps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed (um2)
     - Clock tree (um2)
     - Global route (um2)
     - Routed
     - Result
   * - release 1.0
     - none
     - 1,943,939
     - 2,021,174
     - 2,030,934
     - 53.1%
     - reference
   * - area-1
     - first planned trees, ties shared
     - 1,951,546
     -
     -
     -
     - leaf buffers sized for twice their wire; repair split every shared tie again
   * - area-2, area-3
     - ties within 20 and 12 um; trees free or kept from repair
     -
     -
     -
     -
     - ties split again at any reach; a free reset tree was rebuilt by setup repair (-0.29 ns)
   * - area-4
     - ties and trees kept from repair, leaves within 150 um
     - 1,934,614
     -
     -
     -
     - one reset leaf at 0.76 of the supply in the noise estimate
   * - area-5
     - leaves within 100 um, buf_2 over 60 um
     -
     - 2,004,764
     -
     -
     - no noise warning
   * - area-5a
     - clock leaves at 150 ps
     -
     - 1,995,499
     - 2,006,170
     -
     - clock tree 60,775 to 44,487 um2
   * - area-6
     - slack for area after the tree
     -
     -
     - 1,991,520
     -
     - buffers taken out there came back at global route
   * - area-7, area-8
     - spare enables on the same tree; with and without slack for area
     -
     -
     -
     - 52.4%, 52.5%
     - within 1,000 um2 of each other
   * - area-9, area-10
     - timing-driven placement, with and without slack for area
     -
     -
     -
     - 51.9%, 52.2%
     - the placer's repair built the big trees itself, so only the spares' was planned
   * - area-11
     - trees planned ahead of timing-driven placement
     -
     -
     -
     - 51.8%
     - kept
   * - area-12
     - synthesis buffers taken out before placement
     -
     -
     -
     - 52.1%
     - dropped
   * - area-13
     - slack for area at placement too
     -
     -
     -
     - 51.9%
     - dropped, no gain
   * - synth-2
     - top synthesis effort, shared XOR rows
     - 1,926,443 (mean of three seeds, 1,943,188 before)
     -
     -
     -
     - kept; equivalence of the placed netlist proved
   * - signoff-9
     - all kept changes, trees planned again on the timed placement
     - 1,906,364
     -
     -
     - 51.5%
     - release 1.1's base, 1,967,033 um2 of cells

The synthesis trials were placed at three seeds each, since one placement moves the area by about 0.3% and
the slack by up to 1 ns. Mapping for a looser period gave more area, not less, because synthesis already
spends its slack. In some synthesis trials the legalizer moved one repair cell by up to 346 um, which turned
+1.44 ns into -0.86 ns on that path at placement. The routed base's slack is the sign-off's, and this
displacement is listed in the design review.

Release 1.1
-----------

Run signoff-9 (``make signoff SIGNOFF_ARGS=--record`` at commit 4fc25f7) against release 1.0's
signoff-8. Buffer counts are from the two cell records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells after synthesis
     - 79,500
     - 76,513
   * - Placed cell area (um2, without fill)
     - 1,943,939
     - 1,906,364
   * - Routed cell area (um2, the sign-off's figure)
     - 2,030,065
     - 1,967,033
   * - Utilization of the free core
     - 53.1%
     - 51.5%
   * - Slew, capacitance and fanout buffers
     - 10,258 (85,168 um2)
     - 2,265 (18,009 um2)
   * - Planned tree buffers
     -
     - 5,631 (45,697 um2)
   * - Setup buffers and inverters
     - 4,772 (32,145 um2)
     - 8,765 (56,593 um2)
   * - Clock tree buffers
     - 3,246 (57,101 um2)
     - 3,242 (45,035 um2)
   * - Hold buffers and delay cells
     - 1,431 (15,799 um2)
     - 1,498 (15,350 um2)
   * - Tie cells, spares' included
     - 3,458 (25,097 um2)
     - 2,075 (15,059 um2)
   * - Inverters from synthesis
     - 10,724 (60,646 um2)
     - 5,534 (30,442 um2)
   * - Worst setup slack, slow corner
     - +0.583 ns
     - +0.420 ns
   * - C3 decision setup slack
     - 1.445 ns
     - 1.116 ns
   * - Worst hold slack, fast corner
     - +0.027 ns
     - +0.074 ns
   * - Clock-pin slew, typical corner
     - 63.6 ps
     - 100.8 ps
   * - Power on ``test=workload``, typical corner
     - 104.3 mW
     - 99.4 mW
   * - First global route, overflow at its end
     - 429 tracks on 323 edges
     - 341 tracks on 275 edges

The worst setup path of signoff-9 (+0.420 ns) is a data path, ``u_port0.u_tx_sequencer.emit_source[1]`` to
``emit_data_q[36]``. This record first named the reset release here; the worst path of each group on
signoff-9's layout and extraction (``make path-groups``) puts the reset release into a context register at
+1.584 ns, a recovery check through about 28 slew and fanout buffers that repair put on the reset tree's
upper levels, which span the die and are left to repair, before the planned leaf. Release 1.2 plans those
levels (README). With timing-driven
placement, the buffers that the placer's own repair adds while it places carry the setup repair's names,
so more repeaters fall in that class and fewer in the fanout class.

Not measured: the trials other than signoff-9 were not signed off, and their power was not run.
