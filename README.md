# Shorelark-ERE

Shorelark-ERE is the Fibre Channel sequence-level error recovery engine of a
dual-port tape-drive interface chip. It sits in the receive and transmit frame
paths of both 4GFC host ports, classifies every FCP frame, keeps the state,
relative offset and sequence count of 256 exchanges a port, answers REC from
that context, carries out SRR by rewinding data, status or transfer-ready to the
requested offset, and holds an FCP_RSP that asks for confirmation until FCP_CONF
arrives. The block is built in IHP SG13G2 at 117.5 MHz with eight SRAM macros.

<img src="doc/images/layout.png" width="560" alt="Routed layout">

The picture shows the routed block of run signoff-5 (commit 090f806), with
the supply straps and fill cells left out: the two ports' macro columns
against the north edge, window pairs above context pairs, Metal5 wires over
the macros, and every stream pin on the south edge.

## Status

The RTL was frozen at commit 545e026, and changed once since, at commit
090f806, for two faults that bench steps found. Run signoff-5, `make signoff`
on a clean clone of that commit, gave **SIGNOFF PASS** in both modes at the slow,
typical and fast corners, and the project's own checks of the layout passed.
The lock was compared in the repository itself (`make signoff-bench`), as the
clone had no lock beside it. The kit's extra DRC rules and its density rules
were not run, because the sign-off leaves them to the release run for a block
of over 10,000 cells.

## Targets and results

Figures are from run signoff-5 unless the last column names another run (see
[runs/](runs/README.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C) | 8.51 ns, 0.25 ns setup uncertainty, 5% derate | worst setup slack +0.788 ns | signoff-5 |
| Hold, all corners | 50 ps uncertainty | worst hold slack +0.073 ns | signoff-5 |
| C3 decision margin | at least 0.6 ns at sign-off | 1.47 ns | signoff-5 |
| Ring clock and scan shift | 40 ns | met in both modes | signoff-5 |
| Port budgets and port skew | link 3.4 ns, DMA and refetch 4.3 ns, ring 18 ns | met; `clk` port skew 0.076 ns at the slow corner | signoff-5 |
| Throughput | a full-size frame in at most 270 cycles | 268 cycles | bench `test=workload` |
| SRR to rewind command | within 8 cycles | held by an assertion on every SRR of every run | bench |
| Size | about 31,000 cells (limit 62,000) | 78,663 cells after synthesis | signoff-5 |
| Outline | near 1.6:1 at 52% utilization | die 2,789.76 x 1,753.92 um (4,893,016 um2), core 1.600:1, 52.3% of the free core | signoff-5 |
| Pins | streams on the south edge in the port block's order; ring, reset and scan on the west | pin sides and order pass | check-layout on signoff-5 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, no signal above | signoff-5 |
| Static IR drop | at most 3% a rail | 0.044% on VDD, 0.036% on VSS | signoff-5 |
| Power | (for the record) | 105.3 mW on `test=workload` at the typical corner | signoff-5 |
| DRC and LVS | clean, no waiver | clean (the kit's main rules) | signoff-5 |
| Spares | at least 3% of instances, no row beyond 80 um of a group | 4,550 gates and 914 flops in 455 groups, 5.22% of instances; farthest site 74.1 um from a group | check-spares on signoff-5 |
| Scan | chains stitched and shifting | 8 chains, 18,804 flops, every bit out in order | scan-shift on signoff-5 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.3% of branches | signoff-5 |
| Mutants | sign-off's bars | 26 of 30 caught (bar 26), 19 of 20 in control logic (bar 14) | sign-off of the sources on the bench of this commit |
| Respin A and B | metal-only, signed off | not started | |

## What is open

- Size. The design has 78,663 cells, against about 31,000 in the
  specification and the limit of 62,000, which the sign-off's size check
  allows 1.5 times. The breakdown by unit is in
  [runs/size_recovery_slots.rst](runs/size_recovery_slots.rst). No function
  was cut and nothing was padded.
- Four rules of the interface fail a property of the protocol models: E_STAT
  bit 30 of a REC answer, a slot time-out during a refetch, the offset after
  a window rewind stopped by its timer, and an SRR for data after the
  response. They are described in [doc/models.rst](doc/models.rst), and the
  RTL follows the interface until the specification is settled.
- Four mutants survive, argued as equivalent or out of reach of a bench run
  in [doc/verification.rst](doc/verification.rst).
- The sign-off's RTL check rests 19 of its 56,240 compare points, on the
  transmit data of port 0, on 20,000 random cycles rather than a proof
  (signoff-5).
- Each spare group's tie-low cell drives about 22 inputs, and placement's
  repair splits every such net with a buffer, 450 cells in all. One tie cell
  for the flops and one for the gates would save them.
- The kit's extra DRC rules and density rules have not been run.
- The first global route of signoff-5 ended with 854 tracks of overflow, two
  edges short of tracks outright, at the mouths of the context channels.
  Detailed routing closed with no violation, but those channels have the
  least room on the die.
- The bench step that overflowed the old queue of cut-short ends reaches that
  state at only two of its six alignments, so a later timing change in the
  RTL could keep it from reaching it.
- The metal-only respin has not been started.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
judges every result, the team's synthesis, place-and-route, simulation and
equivalence tools (named, with their versions, in [tools/README.rst](tools/README.rst)),
Verilator, OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 and, for `make model` only, the
Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | Checks the committed test cases against the reference model, lints the RTL and runs every testbench run. This is the test command. |
| `make signoff-bench` | Sign-off of the sources: lock, design, bench, coverage and mutants. |
| `make model` | Model-checks the exchange protocol and the context pipeline (outside CI, about seven minutes). |
| `make synth` | Synthesis of the RTL, with every register kept. |
| `make place` | Floorplan, grid, scan, spares and placement. |
| `make equivalence-place` | Proves the placed netlist equal to the RTL. |
| `make early` | Sign-off of the constraints and taps on the placed layout. |
| `make check-floorplan` | Holds the placed layout to the floorplan and scan targets. |
| `make cts`, `make global-route`, `make route`, `make finish` | Clock trees, routing, fill, and the GDS merged with the SRAM layouts. |
| `make signoff` | Builds the block to GDS, then runs the whole sign-off and the project's scan shift, four-state reset, spare and floorplan checks (about 30 minutes on 8 threads). `SIGNOFF_ARGS=--record` renews runs/signoff.csv. |
| `make placement-image`, `make layout-image`, `make congestion-image` | Draw the placed and routed layout and the congestion of the first global route into doc/images/. |

`.ci/run` runs `make test`, the sign-off of the sources, the flow through
placement with its equivalence, early sign-off and floorplan checks, on a clean
checkout. `make signoff` runs outside CI.

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen
  at the ports and registers.
- [doc/plan.rst](doc/plan.rst): units, pipelines, memories, clocks, floorplan,
  grid and timing budgets.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers each.
- [doc/verification.rst](doc/verification.rst): the reference model, the
  testbench, coverage and mutants.
- [doc/models.rst](doc/models.rst): the protocol models and where they depart
  from the interface.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
