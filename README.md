# Shorelark-ERE

Shorelark-ERE is the Fibre Channel sequence-level error recovery engine of a
dual-port tape-drive interface chip. It sits in the receive and transmit frame
paths of both 4GFC host ports, classifies every FCP frame, keeps the state,
relative offset and sequence count of 256 exchanges a port, answers REC from
that context, carries out SRR by rewinding data, status or transfer-ready to the
requested offset, and holds an FCP_RSP that asks for confirmation until FCP_CONF
arrives. The block is built in IHP SG13G2 at 117.5 MHz with eight SRAM macros.

<img src="doc/images/placement.png" width="480" alt="Placed layout">

The picture shows the placed block of run place-4 (RTL of commit 513d56a, flow of commit 7bc95ca): the
two ports' macro columns against the north edge, window pairs above context
pairs, and every stream pin on the south edge.

## Targets and results

The figures come from the runs named beside them (see [runs/](runs/README.rst)).
Nothing has been routed yet, so no figure below is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C) | 8.51 ns, 0.25 ns setup uncertainty, 5% derate | worst slack +0.749 ns placed (ideal clocks, estimated wires); +0.79 ns on `clk` data paths | place-4 |
| Placed timing goal | worst slack no worse than -0.43 ns | +0.749 ns | place-4 |
| C3 decision margin | at least 0.6 ns at sign-off | 1.68 ns placed | place-4 |
| Hold, fast corner | 50 ps uncertainty | not measured (needs the clock tree) | |
| Ring clock | 40 ns | worst slack +19.8 ns placed | place-4 |
| Throughput | a full-size frame in at most 270 cycles | 268 cycles | bench `test=workload`, commit 513d56a |
| SRR to rewind command | within 8 cycles | held by an assertion on every SRR of every run | bench, commit 513d56a |
| Size | about 31,000 cells (limit 62,000) | 78,190 cells, 17,716 registers, 1.44 mm2 of cells | synthesis of commit 513d56a |
| Outline | near 1.6:1 at 52% utilization after routing | die 2,781.12 x 1,750.14 um, core 1.598:1, 50.3% at placement | place-4 |
| Pins | streams on the south edge in the port block's order; ring, reset and scan on the west | pin sides and order pass | check-floorplan on place-4 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | set in the flow; not yet routed | |
| Static IR drop | 3% a rail | not run | |
| Spares | at least 3% of instances, no row beyond 80 um of a group | 6,304 cells in 450 groups, 7.3% of instances (flow's count) | place-4 |
| Equivalence | placed netlist equal to the RTL | proved in 15 s | place-4 |
| Mutants | sign-off's bars | 25 of 30 caught (bar 26), 16 of 20 in control (bar 14) | sign-off bench run, commit 513d56a |
| Respin A and B | metal-only, signed off | not started | |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the review table
  (doc/design_review.rst), with the sixteen findings of two plan reviews.
- The reference model, the RTL of every unit at full size, and the testbench,
  whose runs all pass against the model.
- Constraints for the functional and shift modes, and the flow through
  detailed placement on the planned floorplan. The placed block meets the
  8.51 ns clock at the slow corner with ideal clocks, and its netlist is proved
  equal to the RTL.

Open:

- Size. The design has 78,190 cells, against about 31,000 in the
  specification and the limit of 62,000. The breakdown by unit is in
  [runs/size_recovery_slots.rst](runs/size_recovery_slots.rst). No function
  was cut and nothing was padded.
- Mutants. Five survivors need better tests (signoff/pending).
- Clock trees, routing, GDS and the full sign-off have not been run. Hold,
  IR drop, DRC, LVS, antennas and routed timing are therefore unknown.
- The protocol models (model/murphi/) are not yet confirmed: the context
  pipeline model ran past its five-minute limit and must be cut down.
- The respin has not been started.

The block is not signed off.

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
| `make signoff-bench` | Sign-off of the sources: lock, design, bench and mutants. |
| `make model` | Model-checks the exchange protocol and the context pipeline (outside CI). |
| `make synth` | Synthesis of the RTL, with every register kept. |
| `make place` | Floorplan, grid, scan, spares and placement. |
| `make equivalence-place` | Proves the placed netlist equal to the RTL. |
| `make early` | Sign-off of the constraints and taps on the placed layout. |
| `make check-floorplan` | Holds the placed layout to the floorplan and scan targets. |
| `make placement-image` | Draws the placed layout into doc/images/. |

`.ci/run` runs these in order on a clean checkout.

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen
  at the ports and registers.
- [doc/plan.rst](doc/plan.rst): units, pipelines, memories, clocks, floorplan,
  grid and timing budgets.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers each.
- [doc/verification.rst](doc/verification.rst): the reference model and the
  testbench.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
