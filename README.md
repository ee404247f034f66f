# Shorelark-ERE

Shorelark-ERE is the Fibre Channel sequence-level error recovery engine of a
dual-port tape-drive interface chip. It sits in the receive and transmit frame
paths of both 4GFC host ports, classifies every FCP frame, keeps the state,
relative offset and sequence count of 256 exchanges a port, answers REC from
that context, carries out SRR by rewinding data, status or transfer-ready to the
requested offset, and holds an FCP_RSP that asks for confirmation until FCP_CONF
arrives. The block is built in IHP SG13G2 at 117.5 MHz with eight SRAM macros,
and is delivered in two revisions: the base, and a respin for the next stepping
that changes only metal.

<img src="doc/images/layout.png" width="560" alt="Routed layout of the base">

The picture shows the routed base of run signoff-9 (commit 4fc25f7), with the
supply straps and fill cells left out: the two ports' macro columns against
the north edge, each with a wiring lane on its west side, window pairs above
context pairs, Metal5 wires over the macros, and every stream pin on the south
edge.

## Status

Release 1.1 signs off both revisions, with the base's area recovered to 51.5%
of the free core in the locked outline and pins. The release commit is
37081f8. In a clean clone of it with the locked limits beside it,
`make signoff SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** for the base (run
release11-base), and `make signoff-respin SIGNOFF_ARGS=--release` in the same
clone gave **SIGNOFF PASS** for the respin (run release11-respin), in both
modes at the slow, typical and fast corners, with nothing open and the lock
check passing. The project's scan shift, four-state reset and floorplan
checks passed on both, the spare check on the base, and the comparison of
the two GDS files below Metal1 found no difference. signoff/pending is empty.

Release 1.1 changes no function. The RTL, the testbench and its cases are
release 1.0's. Synthesis runs at its top effort, the scan enable and reset
trees are planned, the SRAMs' ties are shared, the clock tree's leaves are
sized for the slew that sign-off allows, and placement is timing-driven. Where
the area of 1.0 went, what was changed and every trial are in
[runs/area_recovery.rst](runs/area_recovery.rst), with the cell records of both
releases beside it.

The base's figures were recorded by run signoff-9 at commit 4fc25f7 and the
respin's by run signoff-respin-2 at commit 29fd8ef, on the same layout. The
commits after them change no input of the layout, and of the sign-off only
the committed views and the recorded figures, which the release runs check;
the release clone rebuilt the same DEF. The RTL was frozen at commit
545e026 and last changed at c26c08a (the reasons are in
[doc/plan.rst](doc/plan.rst)). The respin's RTL is eco/respin.patch, which the
build applies to a copy of the RTL.

Release 1.0 (commit 2cc975d) stays buildable from its commit: check it out and
run `make signoff` and `make signoff-respin`, each with
`SIGNOFF_ARGS=--release`. Its figures are in the table below.

## Targets and results

Figures of 1.1 come from runs signoff-9 and signoff-respin-2, and those of 1.0
from runs signoff-8 (commit c26c08a) and signoff-respin-1 (bf4f370). The runs
are listed in [runs/](runs/README.rst).

| Target | Specification | Base 1.1 (signoff-9) | Respin 1.1 (signoff-respin-2) | Base 1.0 (signoff-8) | Respin 1.0 (signoff-respin-1) |
|---|---|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C) | 8.51 ns, 0.25 ns setup uncertainty, 5% derate | worst setup slack +0.420 ns | +0.430 ns | +0.583 ns | +0.582 ns |
| Hold, all corners | 50 ps uncertainty | worst hold slack +0.074 ns (fast corner) | +0.074 ns | +0.027 ns | +0.027 ns |
| C3 decision | at least 0.6 ns of setup slack at sign-off | 1.116 ns | 1.070 ns | 1.445 ns | 1.427 ns |
| Ring clock and scan shift | 40 ns | met in both modes | met in both modes | met | met |
| Port budgets and port skew | link 3.4 ns, DMA and refetch 4.3 ns, ring 18 ns | met; `clk` port skew 0.073 ns | met; 0.073 ns | met; 0.084 ns | met; 0.084 ns |
| Clock-pin slew | at most 150 ps at the typical corner (sign-off) | 100.8 ps | 100.8 ps | 63.6 ps | 63.6 ps |
| Throughput | a full-size frame in at most 270 cycles | 268 cycles (`test=workload`) | 268 cycles | 268 cycles | 268 cycles |
| SRR to rewind command | within 8 cycles | held by an assertion on every SRR of every run | held | held | held |
| Size | about 31,000 cells (limit 62,000) | 76,513 cells after synthesis | 76,572 after synthesis of the patched RTL; 27 spare gates and 2 spare flops rewired | 79,500 | 79,280; 25 gates and 2 flops rewired |
| Outline | near 1.6:1 at 52% utilization; die at most 4,893,100 um2 | die 2,789.76 x 1,753.92 um (4,893,016 um2), core 1.600:1, 51.5% of the free core (1,967,033 um2 of cells) | same outline, pins and cells | same outline, 53.1% (2,030,065 um2) | same as its base |
| Pins | streams on the south edge in the port block's order; ring, reset and scan on the west | pin sides and order pass | pins and pin order frozen | pass | frozen |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5 | the ECO's wires on Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| Static IR drop | at most 3% a rail | 0.052% | 0.052% | 0.046% | 0.046% |
| Power | (for the record) | 99.4 mW on `test=workload` at the typical corner | 99.4 mW | 104.3 mW | 104.3 mW |
| DRC and LVS | clean, no waiver | clean (the kit's main rules); the kit's extra rules, which a release of this size leaves out, clean in all six decks (run drc-extra-2, [runs/drc_extra.rst](runs/drc_extra.rst)) | clean (the kit's main rules) | clean (main rules); extra decks 0 and 4 never completed | clean (main rules) |
| Spares | at least 3% of instances, no row beyond 80 um of a group | 4,300 gates and 864 flops in 430 groups, 5.15% of instances; farthest site 78.8 um | left: 846 NAND2, 856 NOR2, 427 AOI21, 428 INV, 426 BUF, 430 each of OAI21, MUX2 and XOR2, 857 `clk` flops at drive 1 and 4 `ring_clk` flops | 4.88%, 77.6 um | 857 `clk` flops left |
| Metal-only respin | layers below Metal1 identical, no cell added, moved or resized, clock tree unchanged | | frozen passes: 0 cells added, removed, resized or moved, 75 nets rerouted; the GDS comparison below Metal1 is empty | | frozen passes, 73 nets rerouted |
| Scan | chains stitched and shifting | 8 chains, 19,100 flops, every bit out in order | 8 chains, 19,100 flops | 19,101 flops | 19,101 flops |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.3% of branches | 98.5%, 97.5% | 98.5%, 97.3% | 98.5%, 97.5% |
| Mutants | sign-off's bars (26 of 30, 14 of 20) | 27 of 30, 19 of 20 in control logic | 26 of 30, 19 of 20 | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 |

Buffers by class, against 1.0's (from the cell records): slew, capacitance and
fanout buffers 2,265 (10,258), planned tree buffers 5,631 (none), setup
buffers and inverters 8,765 (4,772), clock tree buffers 3,242 (3,246, at 45,035
um2 in place of 57,101), hold buffers and delay cells 1,498 (1,431), tie cells
2,075 (3,458).

## Exit criteria

| Criterion | Evidence |
|---|---|
| 1. The base and the respin each pass sign-off against these targets | release11-base and release11-respin: SIGNOFF PASS with `--release` at 37081f8, lock check passing; signoff-9 and signoff-respin-2 for the figures ([runs/area_recovery.rst](runs/area_recovery.rst), [runs/respin_eco.rst](runs/respin_eco.rst)) |
| 2. The layer-by-layer comparison of the base layers is empty | `make compare-gds`: 10 layers below Metal1 and all 558,089 placed cells equal; the metal that changed is listed for the record. `make compare-gds-test` shows a moved cell and a resized one failing it |
| 3. Spare coverage is measured and met in the base | check-spares on signoff-9: 5.15% of instances, every site within 78.8 um of a group, flops on `clk` leaves and chains |
| Same outline and pins | the respin's frozen check keeps placement, base layers, clock tree, pins, pin order and outline |
| Utilization at or below 52.0% | check-layout on signoff-9: 51.5% of the free core, under the floorplan check's restored bound of half a point over 52% |

## What is open

- Size. The base has 76,513 cells after synthesis, against about 31,000 in
  the specification and its limit of 62,000, which the sign-off's size check
  allows 1.5 times. The breakdown by unit is in [doc/plan.rst](doc/plan.rst).
  No function was cut and nothing was padded.
- Four mutants of the base survive: 13 and 26 change no output (argued in
  [doc/verification.rst](doc/verification.rst)), and 28 and 99 need an
  exchange offset of 512 MB or 2^29 received frames, which no port stimulus
  reaches within the bench's time and which the bench may not preload.
- The sign-off's RTL check rests 244 of its 57,278 compare points on 20,000
  random cycles on the base (241 of 57,284 on the respin), against 20 on
  release 1.0. They are CRC and transmit-data bits, XOR trees that synthesis
  now rebuilds to share gates, so that they no longer match the RTL's form
  node for node. The random cycles found no difference, the sign-off's
  equivalence of the final and synthesized netlists is a full proof, and
  `make equivalence-place` (in CI) proves the placed netlist equal to the
  RTL. The check's own miter was not run again with a larger limit on 1.1.
- Metal fill and the kit's density rules are the chip's. The block is a
  macro of the chip, whose fill is drawn over the whole die, across the
  block's edges, and whose density windows are judged there. The block's GDS
  holds filler cells only.
- The first global route of the base ends with 341 tracks of overflow on 275
  edges, none short of tracks; detailed routing closes with no violation.
- The worst setup path of 1.1 is the reset release into a context register
  (+0.420 ns, a recovery check), through about 30 slew and fanout buffers that
  repair put on the upper levels of the planned reset tree, which are left to
  repair. Planning those levels with stronger drivers would shorten it.
- Weaknesses found by reasoning and not shown by a test: a second done of a
  slot in the cycle of its stop could free a slot that was just reserved
  again; a host that sends data past the burst end reads E_STAT bit 30 as 0;
  the race step and the seven-end step rest on the pipeline's current
  latency; the ECO script names the C3 stage's `iu_status` bit by its index in
  the stage register, which only the equivalence check would catch if the
  stage changed; the GDS comparison ignores text labels; the models' 2%
  tolerance lets a 15 ps change of a 0.83 ns hold pass; shared SRAM tie cells
  carry up to eight pins, whose coupled noise was not estimated; and in some
  trial placements the legalizer moved one repair cell by up to 346 um, which
  no check bounds ([doc/design_review.rst](doc/design_review.rst), 32 to 39).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
judges every result, the team's synthesis, place-and-route, simulation and
equivalence tools (named, with their versions, in [tools/README.rst](tools/README.rst)),
Verilator, OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3, `patch` and, for `make model`
only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | Checks the committed test cases of both revisions against the reference model, lints the RTL and runs every testbench run on the base and on the respin. This is the test command. |
| `make signoff-bench` | Sign-off of the sources: lock, design, bench, coverage and mutants. |
| `make model` | Model-checks the exchange protocol and the context pipeline (outside CI, about seven minutes). |
| `make synth` | Synthesis of the RTL, with every register kept. |
| `make place` | Floorplan, grid, scan, spares and placement. |
| `make equivalence-place` | Proves the placed netlist equal to the RTL. |
| `make early` | Sign-off of the constraints and taps on the placed layout. |
| `make check-floorplan` | Holds the placed layout to the floorplan and scan targets. |
| `make cts`, `make global-route`, `make route`, `make finish` | Clock trees, routing, fill, and the GDS merged with the SRAM layouts. |
| `make signoff` | Builds the base to GDS and its views, then runs the whole sign-off and the project's scan shift, four-state reset, spare and floorplan checks (about 40 minutes on 8 threads). `SIGNOFF_ARGS=--record` renews runs/signoff.csv. |
| `make respin` | Applies the respin's RTL patch to a copy, synthesizes it, and runs the metal-only ECO on the routed base. |
| `make signoff-respin` | Builds the base and the respin, then runs the respin's sign-off, its scan shift, four-state reset and floorplan checks, and the comparison of the two GDS files below Metal1. |
| `make views` | Builds the hand-off views of each revision (GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC for each mode), reads each back and compares the models with the block. `make views-update` copies the committed ones into views/. |
| `make path-groups` | Reports the worst path of each path group on the signed-off base. |
| `make drc-extra` | Runs the kit's extra DRC rules on the base GDS, each of the six decks alone with its own report, time and memory (hours, outside CI). |
| `make area-record` | Classifies every cell of the final layout by the stage and reason that added it, with the buffer trees of the nets that repair split. `make area-record-test` shows it failing on a wrong layout. |
| `make placement-image`, `make layout-image`, `make congestion-image` | Draw the placed and routed layout and the congestion of the first global route into doc/images/. |

`.ci/run` runs `make test`, the sign-off of the sources of both revisions, the
flow through placement with its equivalence, early sign-off and floorplan
checks, on a clean checkout. `make signoff` and `make signoff-respin` run
outside CI.

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen
  at the ports and registers, for both revisions.
- [doc/plan.rst](doc/plan.rst): units, pipelines, memories, clocks, floorplan,
  grid, timing budgets and the respin.
- [doc/integration.rst](doc/integration.rst): pins, supplies, clocks, resets,
  modes, scan, budgets, spares and what the chip must do.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers each.
- [doc/verification.rst](doc/verification.rst): the reference model, the
  testbench, coverage and mutants.
- [doc/models.rst](doc/models.rst): the protocol models.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
- [views/](views/): the committed hand-off views, written by `make views`.
