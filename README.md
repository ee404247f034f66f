# Shorelark-ERE

Shorelark-ERE is the Fibre Channel sequence-level error recovery engine of a
dual-port tape-drive interface chip. It sits in the receive and transmit frame
paths of both 4GFC host ports, classifies every FCP frame, keeps the state,
relative offset and sequence count of 256 exchanges a port, answers REC from
that context, carries out SRR by rewinding data, status or transfer-ready to the
requested offset, and holds an FCP_RSP that asks for confirmation until FCP_CONF
arrives. The block is built in IHP SG13G2 with eight SRAM macros at 117.5 MHz, its main
speed grade, and at 125 MHz, a faster grade of the same RTL, outline and pins.
Each grade is delivered in two revisions: the base, and a respin for the next
stepping that changes only metal.

<img src="doc/images/layout.png" width="560" alt="Routed layout of the base">

The picture shows the routed base of release 1.8 (run rec18-base), with the
supply straps and fill cells left out: the two ports' macro columns against
the north edge, each with a wiring lane beside it, window pairs above
context pairs, Metal5 wires over the macros, and every stream pin on the south
edge. The 125 MHz grade's routed base (run rec18-base-125) is drawn in
[doc/images/layout_125.png](doc/images/layout_125.png) by `make layout-image GRADE=125`.

## Status

### After release 1.8: steps for two one-line faults

Two one-line faults of the transmit sequencer passed every run of the bench.
Three bench steps now catch them. The RTL and the layouts of release 1.8 are
unchanged, and its sign-offs stand for commit 2462406
([doc/verification.rst](doc/verification.rst), Mutants):

| Fault | Step | What the step checks |
|---|---|---|
| `live_outstanding` is not reset | `lookup rst` of `test=reset_main` | `rst_n` 2 to 12 cycles after a live frame is queued on both ports, across the cycles in which its lookup is outstanding; a new exchange's frame must then leave each port |
| `rewind_space` takes `\|\|` for `&&` | `queue full` and `ready waits` of `test=slots` | with slots free, an SRR is rejected while four commands fill the port's queue, and while an FCP_XFER_RDY built for an earlier SRR waits to leave; once the commands have left, the same SRR is accepted |

Each fault fails the new steps on copies of both revisions' RTL, with the
bench's assertions and without them. The new steps add about 4,900 cycles
to `test=slots` (now 187,469) and about 14,500 to `test=reset_main` (now
38,052).

The bench sign-off of both revisions ran on the tree of commit d115150
(`make signoff-bench`, `make signoff-bench-respin`): lock, design and bench
passed in both, and coverage and mutants in the base, at 99.0% of lines and
98.0% of branches, with 27 of 30 mutants and 19 of 20 control mutants caught
(survivors 20, 26, 27 and 101, as in release 1.8). The bench's runs took
46.7 s together in the base and 47.6 s in the respin, over the 40 s that the
sign-off asks (see What is open). `make test` passed on that tree.

On the tree of commit 5a1675c, whose RTL, flow and cases are those of d115150,
`make finish` and `make respin` rebuilt both grades and both revisions to
the DEFs of release 1.8 (MD5 79a1de09 and 9033d6b4 at 117.5 MHz, 860878aa
and f3827449 at 125 MHz), `make respin-synth` synthesized the patched RTL,
and the sign-off's gatesim
check passed in all four configurations (`signoff run --only gatesim`, 24 of
24 items each: every run of the bench, new steps included, on the netlist
after synthesis and on the final netlist). The other checks of a full
sign-off were not run on the new cases.

### Release 1.8: an SRR for a run that new runs can drop is refetched

Release 1.8 fixes two faults of release 1.7 in the retained window's check and
lays both grades out again from the fixed RTL
([runs/faults_release_1_7.rst](runs/faults_release_1_7.rst),
[runs/release_1_8.rst](runs/release_1_8.rst)):

| Fault of release 1.7 | Fix | Test |
|---|---|---|
| An SRR accepted for the window resent nothing when a live frame of another read, looked up while the SRR was decided, opened a new run that dropped the SRR's run before the rewind started: the rewind found no run when it looked its range up | an offset in a run that the next two new runs would drop (the oldest of 7 runs in use, or either of the two oldest of 8) is older than the window, so its SRR is refetched; an assertion fails the bench if a window rewind starts without its whole range | steps `oldest race` (-9 to +5) and `short race` (-10 to -5) of `test=window`; release 1.7's RTL sends nothing at -7 to +3 and at -8 and -7 |
| The check counted a run opened at stage 1's edge for its hits but not for the two places that new runs take next, so one SRR's answer mixed two views of the run table | stage 2 takes that run as the newest for those places | step `third oldest race` (-10 to -8); fails at -8 on release 1.7's RTL and with stage 2 still on the old newest |

The new rule also sends the step `runs`'s SRR for the second oldest of eight
runs to refetch, which the window served before.

The new layouts met one problem of the flow. Timing-driven global placement
took the port buffer out of the 125 MHz grade's `p0_link_tx_ready`, and
sign-off's port buffer check failed. Placement now buffers each input that it
left bare, keeps the net between every input and its buffer, and brings a port
buffer that it pulled more than 800 um from its pin back to the pin, so that
repair can buffer the long wire after it (runs/release_1_8.rst, Layouts).

Figures of the new layouts, from runs rec18-base, rec18-respin,
rec18-base-125 and rec18-respin-125 (`signoff run --only` with the record's
checks), `make path-groups`, `make scan-enable`, `make check-layout` and
`make check-spares`:

| Grade and revision | Setup, hold | C3 decision | `scan_en` hold, `ring_clk` | Cells after synthesis | Utilization | Power |
|---|---|---|---|---|---|---|
| 117.5 MHz base | +0.465, +0.041 ns | 1.168 ns | 0.417 ns | 77,365 | 52.0% | 101.3 mW |
| 117.5 MHz respin | +0.465, +0.041 ns | | | 77,375 | the base's cells | 101.3 mW |
| 125 MHz base | +0.164, +0.048 ns | 1.101 ns | 0.254 ns | 77,853 | 52.2% | 105.9 mW |
| 125 MHz respin | +0.164, +0.048 ns | | | 77,296 | the base's cells | 105.9 mW |

The worst setup path of both grades now runs from port 0's rewind command
queue head into the window's query. Every view of both grades and both
revisions is new, and integration takes all of them
([doc/integration.rst](doc/integration.rst)).

Release 1.8 is commit 2462406. Each sign-off ran with `--release` in a clean
clone of it with the locked limits beside it, so that the lock check ran, one
at a time ([runs/release_1_8.rst](runs/release_1_8.rst), Release runs):

| Grade and revision | Run | Verdict | Setup, hold | Time |
|---|---|---|---|---|
| 125 MHz base | release18-base-125 | **SIGNOFF PASS**, 32 checks | +0.164, +0.048 ns | 43 min |
| 125 MHz respin | release18-respin-125 | **SIGNOFF PASS**, 33 checks | +0.164, +0.048 ns | 40 min |
| 117.5 MHz base | release18-base | **SIGNOFF PASS**, 32 checks | +0.465, +0.041 ns | 46 min |
| 117.5 MHz respin | release18-respin | **SIGNOFF PASS**, 33 checks | +0.465, +0.041 ns | 45 min |

The faults, rebuilt and record checks passed in each, so the committed views
and recorded figures are those of the release. The project's scan shift,
four-state reset, spare, floorplan, tie noise and scan enable checks passed in
all four, and the GDS comparison below Metal1, labels included, in both
respins. Each DEF equals the working tree's. Integration takes every view of
release 1.8. The commits after 2462406 change documents, the reference model
and the test cases, not the RTL or the layout's scripts.

### Release 1.7: the window check judges each run on one cycle's table

Release 1.7 fixes one fault of release 1.6 in the retained window's check and
lays both grades out again from the fixed RTL
([runs/faults_release_1_6.rst](runs/faults_release_1_6.rst),
[runs/release_1_7.rst](runs/release_1_7.rst)):

| Fault of release 1.6 | Fix | Test |
|---|---|---|
| An SRR for the newest run of a `READ` exchange was refetched, though the window held its data, when a frame of another exchange was committed to the window between stages 2 and 3 of its check: stage 3 read the new run's provisional flag and end for the run found | stage 2 registers the found run's end and provisional flag, and stage 3 reads them where a run opened in between; stage 2 drops stage 1's hit on a run that opened at its edge | steps `lookup race` and `reopened` of `test=window`, one trial a cycle from 16 cycles before the SRR's last word to 2 after; `lookup race` fails at -7 on ef481db's RTL, `reopened` at -8 without the stage 1 part |

The new layouts met five problems of the flow, each mended at its cause
(runs/release_1_7.rst, Layouts):

- Both grades now drop the macro placer's soft blockages across port 0's
  window channel, and leave the slew rule to the routed repair, as the
  125 MHz grade did. With the blockages the 117.5 MHz grade's legalization
  moved 53 cells over 300 um.
- Synthesis builds from four draws and keeps the best: one draw of the
  fixed RTL gave the 125 MHz grade 80,366 cells and 52.9% of the free core.
- The routed repair takes wire and via resistance from the technology LEF,
  as sign-off does; the extraction rules gave a 2,378 um scan enable net
  less than half of it, and sign-off read 1.04 ns of slew there.
- The respin's ECO cuts only a slow net's far loads, gives a weak driver's
  net a spare buffer beside the driver where no cut helps, and weighs a base
  net at its driver when it chooses a spare.

Figures of the new layouts, from runs rec17-base, rec17-respin,
rec17-base-125 and rec17-respin-125 (`signoff run --only` with the record's
checks), `make path-groups`, `make scan-enable`, `make check-layout` and
`make check-spares`:

| Grade and revision | Setup, hold | C3 decision | `scan_en` hold, `ring_clk` | Cells after synthesis | Utilization | Power |
|---|---|---|---|---|---|---|
| 117.5 MHz base | +0.470, +0.076 ns | 1.125 ns | 0.409 ns | 77,844 | 52.3% | 99.7 mW |
| 117.5 MHz respin | +0.469, +0.076 ns | | | 77,765 | the base's cells | 99.7 mW |
| 125 MHz base | +0.241, +0.049 ns | 0.797 ns | 0.237 ns | 77,532 | 52.3% | 106.3 mW |
| 125 MHz respin | +0.130, +0.049 ns | | | 77,590 | the base's cells | 106.3 mW |

The worst setup path of both grades runs from `p0_dma_rx_ready` into the
receive buffer's flow control. Every view of both grades and both revisions
is new.

Release 1.7 is commit 6f463cd. Each sign-off ran with `--release` in a clean
clone of it with the locked limits beside it, so that the lock check ran, one
at a time ([runs/release_1_7.rst](runs/release_1_7.rst), Release runs):

| Grade and revision | Run | Verdict | Setup, hold | Time |
|---|---|---|---|---|
| 125 MHz base | release17-base-125 | **SIGNOFF PASS**, 32 checks | +0.241, +0.049 ns | 38 min |
| 125 MHz respin | release17-respin-125 | **SIGNOFF PASS**, 33 checks | +0.130, +0.049 ns | 33 min |
| 117.5 MHz base | release17-base | **SIGNOFF PASS**, 32 checks | +0.470, +0.076 ns | 36 min |
| 117.5 MHz respin | release17-respin | **SIGNOFF PASS**, 33 checks | +0.469, +0.076 ns | 34 min |

The faults, rebuilt and record checks passed in each, so the committed views
and recorded figures are those of the release. The project's scan shift,
four-state reset, spare, floorplan, tie noise and scan enable checks passed in
all four, and the GDS comparison below Metal1, labels included, in both
respins. Each DEF equals the working tree's. Integration takes every view of
release 1.7. The commits after 6f463cd change only documents.

### Release 1.6: refetch requests that never block the port, scan enable held in both clocks

Release 1.6 fixes two faults of release 1.5 and lays both grades out again
once from the fixed RTL and constraints
([runs/faults_release_1_5.rst](runs/faults_release_1_5.rst),
[runs/release_1_6.rst](runs/release_1_6.rst)):

| Fault of release 1.5 | Fix | Test |
|---|---|---|
| A DMA that takes refetch requests only between its frames never took a presented request while a live frame held for the next refetch stood in the input FIFO; the port sent nothing until a slot timed out, and the accepted SRR was lost | an accepted refetch moves its exchange at once and is always presented; refetch requests are served apart from rewinds and transfer-readies, so nothing but the next request waits for `refetch_ready` | step `between frames` of `test=timeout` (fails on 25c79cb's RTL), and the rewritten steps `unseen` to `unseen 4` and `present` |
| The shift mode timed `scan_en` from `clk` alone, so its hold at the 115 scan flops of chain 7 on `ring_clk` was checked in no mode | in the shift mode `scan_en` has input delays from both clocks, in the sign-off and in the hand-off shift constraints | `make scan-enable` at both corners (fails on release 1.5's shift constraints) |

The respin's ECO now routes, extracts and cuts each touched net that a detour
took over its 0.88 ns slew bound with a spare buffer at the far corner of the
route, then routes and checks again: on the new 117.5 MHz base a spare AOI
drove its inverter over a 600 um route round the lane beside port 0's
context macros at 1.69 ns.

Figures of the new layouts, from runs rec16-base, rec16-respin,
rec16-base-125 and rec16-respin-125 (`signoff run --only` with the record's
checks), `make path-groups` and `make scan-enable`:

| Grade and revision | Setup, hold | C3 decision | `scan_en` hold, `ring_clk` | Cells after synthesis | Utilization | Power |
|---|---|---|---|---|---|---|
| 117.5 MHz base | +0.408, +0.062 ns | 1.044 ns | 0.246 ns | 77,602 | 52.4% | 99.5 mW |
| 117.5 MHz respin | +0.408, +0.062 ns | | | 77,386 | the base's cells | 99.5 mW |
| 125 MHz base | +0.345, +0.074 ns | 1.014 ns | 0.223 ns | 77,467 | 52.0% | 105.3 mW |
| 125 MHz respin | +0.330, +0.074 ns | | | 77,357 | the base's cells | 105.3 mW |

The worst setup path of the 117.5 MHz grade runs from a `dma_rx_ready` input
into the receive buffer's flow control, that of the 125 MHz grade from the
context's result to the E_STAT bit of a REC answer. Every view of both grades
and both revisions is new.

Release 1.6 is commit d268756. Each sign-off ran with `--release` in a clean
clone of it with the locked limits beside it, so that the lock check ran, one
at a time ([runs/release_1_6.rst](runs/release_1_6.rst), Release runs):

| Grade and revision | Run | Verdict | Setup, hold | Time |
|---|---|---|---|---|
| 125 MHz base | release16-base-125 | **SIGNOFF PASS**, 32 checks | +0.345, +0.074 ns | 38 min |
| 125 MHz respin | release16-respin-125 | **SIGNOFF PASS**, 33 checks | +0.330, +0.074 ns | 38 min |
| 117.5 MHz base | release16-base | **SIGNOFF PASS**, 32 checks | +0.408, +0.062 ns | 45 min |
| 117.5 MHz respin | release16-respin | **SIGNOFF PASS**, 33 checks | +0.408, +0.062 ns | 39 min |

The faults, rebuilt and record checks passed in each, so the committed views
and recorded figures are those of the release. The project's scan shift,
four-state reset, spare, floorplan, tie noise and scan enable checks passed in
all four, and the GDS comparison below Metal1, labels included, in both
respins. Each DEF equals the working tree's. Integration takes every view of
release 1.6.

The release runs left one control mutant alive that release 1.5's draw did
not have: a stop that cancels every queued rewind of its port. Commit 084c1af
adds the bench step `other slot` to `test=timeout`, which fails on a copy of
the RTL with that mutation, and partial sign-offs of design, bench, coverage
and mutants at b94d3a4 catch it in all four configurations (27 of 30, 19 of
20). The commits after d268756 change only that step, its cases and
documents.

### Release 1.5: five faults of the RTL fixed, scan enable timed, slew rule met

Release 1.5 fixes five faults that break rules of the interface specification
or of the standards that it claims, in both revisions and both grades, and
lays both grades out again from the fixed RTL. Each fault has a test of the
project's own that fails on release 1.4's RTL (commit bd906c8) and passes now
([runs/faults_release_1_4.rst](runs/faults_release_1_4.rst),
[runs/reset_order.rst](runs/reset_order.rst)):

| Fault of release 1.4 | Fix | Test |
|---|---|---|
| The CRC-32 left on `link_tx` most significant byte first, so every frame failed the host's CRC check | the CRC bytes follow the Ethernet FCS, lowest byte of the value first | every run of the bench; step `crc order` of `test=receive`; the model's check value |
| After the oldest of eight runs was dropped, the window served no SRR | the oldest word still held is the oldest of the last 1,024 written; the runs that the next two new runs would drop keep the old margin too | step `dropped` of `test=window` |
| A marked frame waiting inside was taken as the answer to a newer refetch that reused its tag | a tag is busy until its marked frame is looked up | steps `old mark`, `lookup` of `test=refetch` |
| A refetch dropped by its timer before it was presented left the exchange moved | a refetch moves its exchange only when its request is presented; until then the exchange's live frames wait | steps `unseen` to `unseen 4` and `present` of `test=timeout` |
| A reset of one domain could pulse a load enable of the other domain's held crossing data | each enable is made of flops that reset to 0, and the register file's request synchronizer has no reset | `make reset-order` (every order of the reset reaching the flops, in both domains) |

The shift mode now leaves `scan_en` free, so that its paths to the scan
flops and clock gates are timed against the 40 ns clock with the 10 ns
budget, in sign-off and in the hand-off constraints
([doc/integration.rst](doc/integration.rst), Modes). The locked limits now hold
every net to 1.0 ns of slew at every corner. The repair on the routed layout
aims at 0.88 ns for it, and the respin's ECO buffers its long wires
([runs/release_1_5.rst](runs/release_1_5.rst)). The interface specification
also states eleven rules it had left out and corrects five.

Figures of the new layouts, from runs rec117, rec117rb, rec125b and rec125rb
(`signoff run --only` with the record's checks) and `make path-groups`:

| Grade and revision | Setup, hold | C3 decision | Cells after synthesis | Utilization | Power |
|---|---|---|---|---|---|
| 117.5 MHz base | +0.296, +0.034 ns | 1.146 ns | 77,537 | 52.4% | 99.2 mW |
| 117.5 MHz respin | +0.295, +0.035 ns | | 78,333 | the base's cells | 99.2 mW |
| 125 MHz base | +0.699, +0.064 ns | 1.464 ns | 77,498 | 52.2% | 105.5 mW |
| 125 MHz respin | +0.699, +0.064 ns | | 77,483 | the base's cells | 105.5 mW |

The worst setup path of both grades runs from a `dma_rx_ready` input through
the receive buffer's flow control into `link_rx_ready`. The 125 MHz grade
leaves the slew rule to the routed repair, where the 117.5 MHz grade holds it
from placement on: with the rule from placement on the 125 MHz base filled
52.8% of the free core, over the floorplan check's bound, and had +0.260 ns of
setup slack. Every view of both grades and both revisions is new.

Release 1.5 is commit da735cd. Each sign-off ran with `--release` in a clean
clone of it with the locked limits beside it, so that the lock check ran
([runs/release_1_5.rst](runs/release_1_5.rst), Release runs):

| Grade and revision | Run | Verdict | Setup, hold | Time |
|---|---|---|---|---|
| 125 MHz base | release15-base-125 | **SIGNOFF PASS**, 32 checks | +0.699, +0.064 ns | 42 min |
| 125 MHz respin | release15-respin-125 | **SIGNOFF PASS**, 33 checks | +0.699, +0.064 ns | 50 min |
| 117.5 MHz base | release15-base | **SIGNOFF PASS**, 32 checks | +0.296, +0.034 ns | 43 min |
| 117.5 MHz respin | release15-respin | **SIGNOFF PASS**, 33 checks | +0.295, +0.035 ns | 52 min |

The faults, rebuilt and record checks passed in each, so the committed views
and recorded figures are those of the release. The project's scan shift,
four-state reset, spare, floorplan and tie noise checks passed in all four,
and the GDS comparison below Metal1, labels included, in both respins. Each
DEF equals the working tree's. Integration takes every view of release 1.5.

### Release 1.4: the window step at any clock period

Release 1.4 is commit 31aed96. It mends the one step of the bench that held
the 125 MHz grade back, and signs off all four configurations again, the
125 MHz grade now included. The RTL, constraints and layout scripts are
release 1.3's. Each sign-off ran with `--release` in one clean clone of 31aed96
with the locked limits beside it, so that the lock check ran, one at a time
and the 125 MHz grade first ([runs/release_1_4.rst](runs/release_1_4.rst)):

| Grade and revision | Run | Verdict | Setup, hold | C3 decision | Time, peak used memory |
|---|---|---|---|---|---|
| 125 MHz base | release14-base-125 | **SIGNOFF PASS**, 32 checks | +0.255, +0.050 ns | 1.064 ns | 47 min, 25.3 GB |
| 125 MHz respin | release14-respin-125 | **SIGNOFF PASS**, 33 checks | +0.254, +0.050 ns | 1.010 ns | 51 min, 28.1 GB |
| 117.5 MHz base | release14-base | **SIGNOFF PASS**, 32 checks | +0.615, +0.052 ns | 1.027 ns | 42 min, 24.7 GB |
| 117.5 MHz respin | release14-respin | **SIGNOFF PASS**, 33 checks | +0.615, +0.052 ns | 1.024 ns | 46 min, 27.1 GB |

The faults check of each ran the window step's fault entries and every one
was caught; the lock, rebuilt and record checks passed, so no recorded figure
moved and the committed views stand. The project's scan shift, four-state
reset, spare, floorplan and tie noise checks passed in all four, and the GDS
comparison below Metal1, labels included, in both respins. Each DEF equals
release 1.3's byte for byte, and the 117.5 MHz grade's equal release 1.2's
(c1953d8) too, so each layout is the one signed off before and integration
keeps the views it has.

Worst path of each grade (setup, slow corner):

- 125 MHz: +0.255 ns (respin +0.254 ns), `p0_dma_rx_ready` to
  `u_port0.u_classifier.link_rx_ready`: after the 4.3 ns input budget
  outside the block, an `or2_1`, two inverters and eleven levels of the
  flow-control compare (run release14-base-125, `make path-groups`).
- 117.5 MHz: +0.615 ns, `p1_dma_rx_ready` to
  `u_port1.u_classifier.dma_rx_data[58]`: three `inv_1` repair inverters after
  the input's `or2_1`, one of them on 98 fF at 0.62 ns of slew (run
  release14-base, `make path-groups`).

Worst hold is +0.050 ns (125 MHz) and +0.052 ns (117.5 MHz) at the fast
corner, into SRAM data pins.

The bench's window step places a ring access against an SRR that sets status
bits. In release 1.3 it expected its edge at delay 26, the figure at 8.51 ns,
and relied on the 40 ns ring clock drifting against `clk` from trial to trial
to make a set and a clearing write meet; at 8.0 ns the ring period is exactly
five `clk` periods and the step failed. Now:

- The step states the design's exact cycle counts that it guards (seven
  `ring_clk` edges from an access's first request byte to `access_request`,
  two synchronizer flops, the register file's cycle, seven `clk` cycles from
  the SRR's last word to `SRR_REJECT` and six to the respin's `SRR_OUTSIDE`),
  and the bench derives each read's expectation from them and the run's two
  periods ([doc/verification.rst](doc/verification.rst), The window step).
- Each trial's ring access starts at a phase that the bench sets by stretching
  the access's first `ring_clk` cycle, never shortening one: five phases over
  one `clk` period at every delay, so that one delay's trials lie within one
  cycle at any ratio of the periods.
- Each read is judged against the derivation for its own phase, so one cycle
  more or less on either path fails at every period. The meet check is as
  before.
- Three faults stand as fault entries of all four sign-off configurations,
  with their patches under tests/cases/faults: one more register stage on the
  ring access's path (edge later), one more on the status events (edge
  earlier), and, in the respin, a clearing write that wins over the set.

The step passes on both revisions at 7.98, 8.0, 8.02, 8.49, 8.51 and 8.53 ns,
and each fault fails it at 7.98, 8.02, 8.49 and 8.53 ns (run window-step-1,
[runs/window_step.rst](runs/window_step.rst)). The bench, gate-level,
coverage, mutant and fault checks of all four configurations passed before the
release commit (runs prerun-base125 to prerun-respin117), and the grade's four
pending rows are removed; signoff/pending is gone. Coverage and mutants:

| Configuration | Lines, branches (1.3) | Mutants: all, control (1.3) | Survivors |
|---|---|---|---|
| 117.5 MHz base | 98.628%, 97.566% (the same) | 26 of 30, 19 of 20 (the same) | 13, 20, 26, 28, 99 |
| 117.5 MHz respin | 98.631%, 97.677% (the same) | 26 of 30, 19 of 20 (the same) | the same |
| 125 MHz base | 98.836%, 97.778% (not measured) | 26 of 30, 19 of 20 (not measured) | the same |
| 125 MHz respin | 98.839%, 97.888% (not measured) | 26 of 30, 19 of 20 (not measured) | the same |

### Release 1.3: the 125 MHz grade

Release 1.3 is commit 11113b0. It adds a 125 MHz grade (8.0 ns) of both
revisions, built by the same flow from the same RTL, macros, outline, pins and
respin as the 117.5 MHz grade, which stays the main grade: `make ... GRADE=125`
builds it in folders of its own. Each sign-off ran with `--release` in a clean
clone of 11113b0 with the locked limits beside it, so that the lock check ran
([runs/release_1_3.rst](runs/release_1_3.rst)):

| Grade and revision | Run | Verdict | Setup, hold | C3 decision |
|---|---|---|---|---|
| 117.5 MHz base | release13-base | **SIGNOFF PASS**, 31 checks | +0.615, +0.052 ns | 1.027 ns |
| 117.5 MHz respin | release13-respin | **SIGNOFF PASS**, 32 checks | +0.615, +0.052 ns | 1.024 ns |
| 125 MHz base | release13-base-125 | SIGNOFF FAIL: 27 checks pass; bench, gatesim, coverage, mutants (the window step below) | +0.255, +0.050 ns | 1.064 ns |
| 125 MHz respin | release13-respin-125 | SIGNOFF FAIL: 28 checks pass; the same four | +0.254, +0.050 ns | 1.010 ns |

The project's scan shift, four-state reset, spare, floorplan and tie noise
checks passed in all four, and the GDS comparison below Metal1, labels
included, in both respins. The 117.5 MHz grade is release 1.2's layout byte for
byte: its DEF in release13-base equals c1953d8's, and its views are unchanged,
so integration keeps release 1.2's views of that grade. The 125 MHz grade's
miss is one step of the locked bench, described below; everything else of the
grade, slack and the electrical, layout, logic and LVS checks included, passes
at 8.0 ns.

The grade's figures come from runs signoff125-1 and signoff125-respin-1 (the
layout that the release runs rebuilt, with the same figures), beside release
1.2's layout timed at 8.0 ns:

| Figure at 8.0 ns | Release 1.2's layout (grade125-start) | 125 MHz base (signoff125-1) | 125 MHz respin (signoff125-respin-1) |
|---|---|---|---|
| Worst setup (slow corner) | +0.105 ns, DMA ready input through three `inv_1` repair inverters | +0.255 ns, `p0_dma_rx_ready` to `u_port0.u_classifier.link_rx_ready`, eleven levels of the flow-control compare | +0.254 ns, the same path |
| C3 decision (at least 0.6 ns for change A) | 0.517 ns | 1.064 ns | 1.010 ns |
| Worst hold (fast corner) | +0.052 ns | +0.050 ns, `sram_data[3]` into an SRAM data pin | +0.050 ns |
| Cells, utilization of the free core | 77,152, 51.58% | 79,181 after synthesis, 51.98% (bound 52.0%) | 76,760 after synthesis of the patched RTL; same placed cells |
| Power on `test=workload`, typical corner | | 105.4 mW | 105.4 mW |
| Spares | | 5.06% of instances, farthest site 76.3 um | 27 used, 72 nets rerouted |

The worst path of each group and the runs are in
[runs/grade_125_start.rst](runs/grade_125_start.rst) and
[runs/grade_125.rst](runs/grade_125.rst). One floorplan point differs between
the grades: in the 125 MHz grade the macro placer's soft blockages across port
0's window channel are dropped, since with them legalization moved 31 cells
over the 300 um bound (run place125-1).

At release 1.3, open in the grade and listed in signoff/pending (closed by
release 1.4 above): the locked bench's window
step expects the race edge of a ring access at delay 26, measured at 8.51 ns.
At 8.0 ns a ring access spans two more `clk` cycles, the edge lies at 28, and
the step's calibration check fails in the bench and in both gate-level runs,
while the run's functional checks pass. In the respin the step also finds no
delay where a set and a clearing write of one status bit meet, so that race
goes unexercised at 8.0 ns. The sign-off's coverage and mutants need every run
to pass, so they are not measured at 8.0 ns in the grade's configurations. The
bench and its cases are held as at release 1.2, so the grade is not signed off
(OPEN without `--release`, FAIL with it). The RTL does not change for a test.

Three attempts were made on the step, none of which changes the bench, the
committed cases or the design ([runs/grade_125.rst](runs/grade_125.rst), The
window step at 8.0 ns):

1. The locked bench and cases at 8.0 ns (signoff125-1, signoff125-respin-1 and
   the release runs): the failures above.
2. Cases for 8.0 ns from the same generator, differing from the committed ones
   in the race check's expected edge alone, run on copies of the grade's
   configurations (window-trial-1, by a target of release 1.3 that release 1.4 removes). The base
   passes the bench, every gate-level run, coverage (98.836% of lines,
   97.778% of branches) and mutants (26 of 30, 19 of 20 control), with the
   main grade's survivors. The respin passes the calibration and still finds
   no meet.
3. The respin's meet: at 8.51 ns the 40 ns ring clock drifts against `clk`
   from trial to trial, and one trial at delay 27 puts the write before the
   set. At 8.0 ns the ring period is exactly five `clk` periods, every trial
   lands at the same phase, reads see the set up to delay 29 and writes keep
   it from delay 30. Runs at 7.98 ns and 8.02 ns (window-trial-1) have no meet
   either. A case set moves a trial by whole `clk` cycles only, so the meet at
   8.0 ns needs a bench that shifts the ring clock's phase between trials.

What would close the grade: for the base, the grade's configuration reading a
case set built for 8.0 ns; for the respin, that and a bench whose window step
varies the ring clock's phase. Both change locked files.

The kit's extra DRC rules passed on both revisions of the grade, each in a
clean clone of 11113b0 on the GDS that the clone built: the base (run
drc-extra-125, 862 rules, no marker, 2 h 15 min) and the respin (run
drc-extra-respin-125, 862 rules, no marker, 2 h 19 min, 7.9 GB in its largest
process; [runs/drc_extra.rst](runs/drc_extra.rst)).

Release 1.2's respin, open in 1.2, passed the kit's extra DRC rules: in a clean
clone of c1953d8 with the lock of its time beside it, `make finish`,
`make respin` and `make drc-extra-respin` ran the sign-off's own DRC with 862
rules and found no marker, in 2 h 35 min (run drc-extra-respin-1,
[runs/drc_extra.rst](runs/drc_extra.rst)).

### Release 1.2

Release 1.2 fixes two faults of the RTL that releases 1.0 and 1.1 share, in
both revisions, and decides by a test or a run each weakness that release 1.1
had found by reasoning. The release commit is bb3204d. In a clean clone of
it with the locked limits beside it, `make signoff SIGNOFF_ARGS=--release`
gave **SIGNOFF PASS** for the base (run release12-base), and
`make signoff-respin SIGNOFF_ARGS=--release` in the same clone gave
**SIGNOFF PASS** for the respin (run release12-respin), in both modes at the
slow, typical and fast corners, with the lock check running. signoff/pending
is empty.

The faults, each an erratum of releases 1.0 and 1.1 in
[doc/integration.rst](doc/integration.rst):

- A recovery slot could be freed by a second end of the recovery that had
  held it, after a new SRR of the same port had taken it again. The bench
  step `slot end` of `test=slots` fails on release 1.1's RTL (delays 0 to 4 on
  both ports) and the context pipeline model finds the same sequence. The
  transmit sequencer now ignores a stop for a slot whose head end request is
  on its way.
- A REC for a write whose host had sent data past the burst end answered
  E_STAT bit 30 as 0. Bit 30 is now 1 while the offset is at or past the
  burst end (step `past end` of `test=rewind_hold`).

The failing transcripts on 37081f8's RTL are in
[runs/faults_release_1_1.rst](runs/faults_release_1_1.rst). The base was
rebuilt by `make` from the fixed RTL, and the respin's ECO script ran again on
it with its patch applied on top of the fixed RTL. Two changes of the layout
scripts came with the rebuild: the upper levels of the scan enable and reset
trees are planned like their leaves, which raised the reset release's slack
from +1.584 to +3.008 ns, and each tie cell of macro pins is placed at the
middle of its pins.

The weaknesses that release 1.1 listed, and what decided each
([doc/design_review.rst](doc/design_review.rst), findings 38, 39, 41 to 47):

| Weakness of 1.1 | Test or run | Release 1.1 | Release 1.2 |
|---|---|---|---|
| A second done of a slot could free a slot reserved again | step `slot end`; model checks `slots`, `slots_no_ending_flag` | fails: a real fault | passes |
| E_STAT bit 30 after data past the burst end | step `past end` | fails: a real fault | passes |
| Two steps rest on the pipeline's latency | `set wins` and `seven` measure the latency from the outputs and fail with a message when it moves; seen failing on RTL with one more register stage and on doctored cases | as built | as built |
| The ECO names the C3 status bit by its index | a query that stops on no match or two; `make respin-query-test` | finds `c3[48]` on both ports | finds `c3[48]`; doctored bases stop |
| The GDS comparison ignores labels | labels below Metal1 compared; the test moves and adds a label | 56 labels in 11 cells, equal | equal (signoff-respin-3) |
| 2% lets a 15 ps change of a 0.84 ns hold pass | bound of min(8 ps, max(2 ps, 2%)); the test adds 15 ps | largest difference 3.65 ps | every corner within the bound, nearest at 52% of its limit |
| Shared tie noise not estimated | `make tie-noise` at three corners, against 30% of the supply | one tie 160 um from its pins; 244 mV at worst by the ramp bound | 184 mV at worst |
| Legalizer displacement unbounded | placement checks fail over 300 um | 204 um at worst | 179 um at worst |

The kit's extra DRC rules now run through the sign-off's own DRC (`make
drc-extra`, `make drc-extra-respin`), with a configuration that differs from
each revision's only in `extra_rules`; the stand-in that steered the
sign-off for release 1.1's figures is gone. On release 1.1's base the run
passed 862 rules with no marker in 2 h 22 min. On release 1.2's base it passed the same 862 rules with no marker in 2 h 50 min (run drc-extra-4); the respin's run was not made
([runs/drc_extra.rst](runs/drc_extra.rst)).

The base's figures were recorded by run signoff-10 and the respin's by run
signoff-respin-3, on the RTL, constraints and layout scripts of commit
25601be and the views of f8f17c0. The commits after them change the project
checks that `make signoff` runs besides the sign-off (the tie noise bound at
three corners), the recorded figures and documents. The
respin's RTL is eco/respin.patch, which the build applies to a copy of the
RTL.

Earlier releases stay buildable from their commits: check out 31aed96
(release 1.4), 11113b0 (release 1.3), bb3204d (release 1.2; c1953d8 adds only the README and runs/), 37081f8 (release 1.1)
or 2cc975d (release 1.0), put the lock of that release's time into the lock
folder beside the clone that `signoff lock` reads, and run `make signoff` and
`make signoff-respin`, each with `SIGNOFF_ARGS=--release` (and `GRADE=125` for
the second grade of releases 1.3 and 1.4). The lock has changed between releases, so each
release is checked beside the lock of its own time, which is:

| Release | Commit | Locked files beside the clone | `signoff lock` in a clean clone |
|---|---|---|---|
| 1.4 | 31aed96 | its own `signoff/shorelark_ere.limits.toml` and `signoff/shorelark_ere_125.limits.toml` | LOCK PASS, 2 files |
| 1.3 | 11113b0 | its own `signoff/shorelark_ere.limits.toml` and `signoff/shorelark_ere_125.limits.toml`, `tb/` and `tests/` as at release 1.2 (bb3204d), and a `tb/pending` of the one row `*` | LOCK PASS, 55 files and the pending list (11113b0) |
| 1.2 | bb3204d, c1953d8 | its own `signoff/shorelark_ere.limits.toml` | LOCK PASS, 1 file (c1953d8) |
| 1.1 | 37081f8 | its own `signoff/shorelark_ere.limits.toml`, its own `tb/` and `tests/`, and a `tb/pending` of the one row `*` | LOCK PASS, 54 files |
| 1.0 | 2cc975d | its own `signoff/shorelark_ere.limits.toml` | LOCK PASS, 1 file |

Releases 1.0 and 1.1 carry the two errata.

## Targets and results

### Release 1.4 beside release 1.3

Each cell gives release 1.4's figure, then release 1.3's after the slash. 1.4's
come from the release runs release14-base, release14-respin,
release14-base-125 and release14-respin-125 (with `make path-groups` on each
for the C3 decision), 1.3's from release13-base, release13-respin,
release13-base-125 and release13-respin-125. The layouts are the same, so the
layout figures are equal; the 125 MHz grade's coverage and mutants were not
measured in 1.3.

| Target | Specification | 117.5 MHz base | 117.5 MHz respin | 125 MHz base | 125 MHz respin |
|---|---|---|---|---|---|
| Main clock, slow corner | 8.51 ns (117.5 MHz) or 8.0 ns (125 MHz), 0.25 ns setup uncertainty, 5% derate | +0.615 / +0.615 ns | +0.615 / +0.615 ns | +0.255 / +0.255 ns | +0.254 / +0.254 ns |
| Hold, all corners | 50 ps uncertainty | +0.052 / +0.052 ns | +0.052 / +0.052 ns | +0.050 / +0.050 ns | +0.050 / +0.050 ns |
| C3 decision | at least 0.6 ns of setup slack | 1.027 / 1.027 ns | 1.024 / 1.024 ns | 1.064 / 1.064 ns | 1.010 / 1.010 ns |
| Port skew, clock-pin slew | slew at most 150 ps (typical corner) | 0.116 ns, 97.6 ps / the same | 0.116 ns, 97.6 ps / the same | 0.083 ns, 99.7 ps / the same | 0.081 ns, 99.7 ps / the same |
| Throughput | a full-size frame in at most 270 cycles | 268 / 268 cycles | 268 / 268 | 268 / 268 | 268 / 268 |
| Size | about 31,000 cells (limit 62,000) | 77,152 / 77,152 cells after synthesis | 77,312 / 77,312 | 79,181 / 79,181 | 76,760 / 76,760 |
| Utilization of the free core | 52% | 51.6% / 51.6% | the base's cells | 51.98% / 51.98% | the base's cells |
| Static IR drop | at most 3% a rail | 0.049% / 0.049% | 0.049% / 0.049% | 0.056% / 0.056% | 0.056% / 0.056% |
| Power, `test=workload`, typical corner | for the record | 99.3 / 99.3 mW | 99.3 / 99.3 mW | 105.4 / 105.4 mW | 105.4 / 105.4 mW |
| DRC and LVS | clean, no waiver | clean / clean | clean / clean | clean / clean | clean / clean |
| Coverage, lines and branches | 90% each | 98.628%, 97.566% / the same | 98.631%, 97.677% / the same | 98.836%, 97.778% / not measured | 98.839%, 97.888% / not measured |
| Mutants, all and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 / the same | the same / the same | 26 of 30, 19 of 20 / not measured | 26 of 30, 19 of 20 / not measured |
| Window step | passes at the grade's period | passes; faults caught / passes (no faults listed) | passes; faults caught / passes | passes; faults caught / fails | passes; faults caught / fails |
| Sign-off with `--release` | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / FAIL | PASS / FAIL |

### Releases 1.2 and 1.1

Figures of 1.2 come from runs signoff-10 and signoff-respin-3, and those of
1.1 from runs signoff-9 and signoff-respin-2. The runs are listed in
[runs/](runs/README.rst).

| Target | Specification | Base 1.2 (signoff-10) | Respin 1.2 (signoff-respin-3) | Base 1.1 (signoff-9) | Respin 1.1 (signoff-respin-2) |
|---|---|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C) | 8.51 ns, 0.25 ns setup uncertainty, 5% derate | worst setup slack +0.615 ns | +0.615 ns | +0.420 ns | +0.430 ns |
| Hold, all corners | 50 ps uncertainty | worst hold slack +0.052 ns (fast corner) | +0.052 ns | +0.074 ns | +0.074 ns |
| C3 decision | at least 0.6 ns of setup slack at sign-off | 1.027 ns | 1.024 ns | 1.116 ns | 1.070 ns |
| Reset release (for the record) | | +3.008 ns | +3.008 ns | +1.584 ns | |
| Ring clock and scan shift | 40 ns | met in both modes | met in both modes | met | met |
| Port budgets and port skew | link 3.4 ns, DMA and refetch 4.3 ns, ring 18 ns | met; `clk` port skew 0.116 ns | met; 0.116 ns | met; 0.073 ns | met; 0.073 ns |
| Clock-pin slew | at most 150 ps at the typical corner (sign-off) | 97.6 ps | 97.6 ps | 100.8 ps | 100.8 ps |
| Throughput | a full-size frame in at most 270 cycles | 268 cycles (`test=workload`) | 268 cycles | 268 cycles | 268 cycles |
| SRR to rewind command | within 8 cycles | held by an assertion on every SRR of every run | held | held | held |
| Size | about 31,000 cells (limit 62,000) | 77,152 cells after synthesis | 77,312 after synthesis of the patched RTL; 26 spare gates and 2 spare flops rewired | 76,513 | 76,572; 27 gates and 2 flops rewired |
| Outline | near 1.6:1 at 52% utilization; die at most 4,893,100 um2 | die 2,789.76 x 1,753.92 um (4,893,016 um2), core 1.600:1, 51.6% of the free core (1,971,073 um2 of cells) | same outline, pins and cells | same outline, 51.5% (1,967,033 um2) | same as its base |
| Pins | streams on the south edge in the port block's order; ring, reset and scan on the west | pin sides and order pass | pins and pin order frozen | pass | frozen |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5 | the ECO's wires on Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| Static IR drop | at most 3% a rail | 0.049% | 0.049% | 0.052% | 0.052% |
| Power | (for the record) | 99.3 mW on `test=workload` at the typical corner | 99.3 mW | 99.4 mW | 99.4 mW |
| DRC and LVS | clean, no waiver | clean (the kit's main rules); extra rules: clean, 862 rules (drc-extra-4, the sign-off's own run) | clean (main rules); extra rules: clean, 862 rules (drc-extra-respin-1, run for release 1.3) | clean (main rules); extra rules clean (drc-extra-3, the sign-off's own run) | clean (main rules) |
| Spares | at least 3% of instances, no row beyond 80 um of a group | 4,300 gates and 864 flops in 430 groups, 5.20% of instances; farthest site 77.6 um | left: 846 NAND2, 856 NOR2, 427 AOI21, 428 INV, 427 BUF, 430 each of OAI21, MUX2 and XOR2, 857 `clk` flops | 5.15%, 78.8 um | 857 `clk` flops left |
| Metal-only respin | layers below Metal1 identical, no cell added, moved or resized, clock tree unchanged | | frozen passes: 0 changes of placement, base layers, clock tree, pins, pin order or outline; 73 nets rerouted; the GDS comparison below Metal1, labels included, is empty | | frozen passes, 75 nets rerouted |
| Scan | chains stitched and shifting | 8 chains, 19,116 flops, every bit out in order | 8 chains, 19,116 flops | 19,100 flops | 19,100 flops |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.6% of branches | 98.6%, 97.7% | 98.5%, 97.3% | 98.5%, 97.5% |
| Mutants | sign-off's bars (26 of 30, 14 of 20) | 26 of 30, 19 of 20 in control logic | 26 of 30, 19 of 20 | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 |

## Exit criteria

| Criterion | Evidence |
|---|---|
| 1. The base and the respin each pass sign-off against these targets | Both grades: release18-base, release18-respin, release18-base-125 and release18-respin-125 with `--release` at 2462406; before them release17-base, release17-respin, release17-base-125 and release17-respin-125 with `--release` at 6f463cd, release16-base, release16-respin, release16-base-125 and release16-respin-125 with `--release` at d268756, and release15-base, release15-respin, release15-base-125 and release15-respin-125 with `--release` at da735cd, and release14-base, release14-respin, release14-base-125 and release14-respin-125 with `--release` at 31aed96, lock check running (117.5 MHz grade also release13-base and release13-respin at 11113b0, release12-base and release12-respin at bb3204d); signoff-10, signoff-respin-3, signoff125-1 and signoff125-respin-1 for the figures |
| 2. The layer-by-layer comparison of the base layers is empty | `make compare-gds` in release18-respin-125: 10 layers, all 552,079 placed cells and all 56 labels below Metal1 equal; in release18-respin: 10 layers, all 553,454 placed cells and all 56 labels below Metal1 equal; on signoff-respin-3: 10 layers below Metal1, all 555,722 placed cells and all 56 labels below Metal1 equal. `make compare-gds-test` shows a moved cell, a resized one, a moved label and an added label failing it |
| 3. Spare coverage is measured and met in the base | check-spares on release 1.8's bases: 5.11% (117.5 MHz) and 5.07% (125 MHz) of instances, every site within 78.6 um and 77.2 um of a group, flops on `clk` leaves and chains |
| Same outline and pins | the respin's frozen check keeps placement, base layers, clock tree, pins, pin order and outline |
| Utilization at or below 52.0% | check-layout on release 1.8's bases: 52.0% of the free core at 117.5 MHz and 52.2% at 125 MHz, within the floorplan check's bound of half a point over 52% |

## What is open

- The bench's twelve runs took 42.5 to 44.4 s of simulation together in
  release 1.8's release runs (the sign-off's `rtl_simulation_s`), which ran
  one at a time, over the 40 s that the sign-off asks the runs to keep
  together; release 1.7's took 30.5 to 34.8 s. The bench check passed in
  every run. The window run, now 246,988 cycles with the three new steps,
  took 17.0 s of it under the sign-off's other checks and 6.9 s in
  `make test`. No step was shortened. In `.ci/run` on a clean clone of
  4625ad2 the runs took 52 s together, which the sign-off notes makes gatesim
  and mutants slow, and the whole run took 18 minutes (11.5 at release 1.7).
  The steps added after release 1.8 account for about 0.8 s of it, estimated
  from their share of the cycles of `test=slots` and `test=reset_main`. At d115150
  `make signoff-bench` measured 46.7 s (base) and 47.6 s (respin); an
  earlier run of the same cases gave 44.4 s and 52.6 s, so the figure moves
  by several seconds from run to run.
  In `.ci/run` on a clean clone of 2e47635 with an empty HOME (passed, 16
  minutes in all) the base's runs took 45 s together.
- The window step's timing was run at six clock periods on RTL; the
  gate-level runs cover each grade's own period only. Its phases keep the
  ring edge that starts an access off the `clk` edges, but at 8.51 ns the edge
  that raises `access_request` falls 21 ps after a `clk` edge at phase 0: no
  race in the zero-delay simulations that the bench and the sign-off run, but
  a simulation with delays would need phases chosen against that edge too
  ([doc/verification.rst](doc/verification.rst), The window step).
- Utilization is 52.2% of the free core in the 125 MHz grade
  (rec18-base-125), over the outline's 52% and within the floorplan check's
  half point, and 52.0% in the 117.5 MHz grade (rec18-base). Synthesis varies
  with any change of the RTL: a single draw of release 1.7's RTL took the
  125 MHz grade to 52.9%, and the four draws that synthesis keeps the best of
  brought it back ([runs/release_1_7.rst](runs/release_1_7.rst), Layouts).
- An offset in a run that the next two new runs would drop is refetched even
  when no frame races its SRR, though the window still holds it. That is the
  price of the rule that ends release 1.7's fault. Seven runs in use, the
  other case of the rule, has no bench step, since the window run's ports hold
  eight runs from its first steps on; the rule and the assertion
  `a_rewind_range`, which every run of the bench on RTL checks, cover it.
- The window check still reads the run as it was before a frame of the SRR's
  own exchange that is committed in the cycle after stage 3, while the
  exchange's context already counts that frame, so such an SRR is refetched,
  as in earlier releases. Keeping the newest run's live end where a frame
  continued it (commit 6f51e51) rests on reasoning: no bench step races an
  SRR against its own exchange's frame at those spacings.
- The respin's ECO times its changes on the extraction rules' resistance and
  without sign-off's 5% derate. On the 125 MHz respin's SRR_OUTSIDE set term
  it read 0.62 ns of setup slack where sign-off read -0.11 ns, before the
  ECO's spare choice was mended; its slew bound of 0.88 ns holds the rest.
- The 125 MHz grade keeps little setup in hand: +0.164 ns at sign-off
  (rec18-base-125), from port 0's rewind command queue head into the window's
  query, against +0.241 ns at release 1.7. Its C3 decision keeps 1.101 ns
  against the 0.6 ns that the respin's spare gates need.
- A refetch request that the DMA has not yet taken keeps its place in the
  port's queue of four recovery commands, and commands leave the queue in
  order, so rewinds that finish behind it keep their places until it is
  presented, and an SRR that finds the queue full is rejected. Step
  `queue full` of `test=slots` fills the queue with such requests and checks
  the rejection; no bench step presents a request behind a transfer-ready
  command.
- The bench cannot see a lookup: its tag check only holds a tag busy until
  the marked frame has started on `dma_tx`, which is weaker than the
  interface's rule; step `old mark` checks the rule through its outcome.
  Untested: the window's second margin while a live frame is being written,
  and the length correction of a looked-up frame during a window rewind,
  which rests on reasoning. Step `between frames` puts the rewound read's
  resent frames in a group of their own, since the later LS_ACCs leave between
  them, so it does not check that the rewind's LS_ACC leaves first (other
  steps do). The back-to-back check of the `unseen` steps allows four cycles,
  so it cannot tell requests one idle cycle apart. Step `crc order` uses frames of its own,
  not a CRC value taken from an outside example (such as 0xC7EC1F47), and the model does not check the RX_ID
  of a delivered REC or SRR.
- The reset order bench holds a flop that the reset reaches late at its
  value rather than clocking it, orders only the six named flops of the
  crossing, and runs on RTL only.
- The resets' crossings of the shift mode, where the tester owns both resets,
  are listed as scheme other, which the crossings check takes on its reason.
- Both grades' global route ends with overflow (858 tracks on 596 edges at
  117.5 MHz, 450 on 352 at 125 MHz, release 1.8), none short of tracks, and
  the detailed route is clean. The respin's ECO cuts two slow nets at 125 MHz
  and none at 117.5 MHz, and gives loads of full nets spare buffers beside
  their drivers in both grades.
- The Murphi model of the context pipeline still serves one command queue
  head and cancels a queued refetch on a stop, as release 1.4 did; it was not
  brought to release 1.6's two queue heads. The exchange model already moves
  an exchange at its refetch's acceptance. The coverage table's line numbers
  in [doc/verification.rst](doc/verification.rst) refer to release 1.5's RTL.
- Size. The base has 77,365 cells after synthesis (117.5 MHz, release 1.8), against about 31,000 in
  the specification and its limit of 62,000, which the sign-off's size check
  allows 1.5 times. The breakdown by unit is in [doc/plan.rst](doc/plan.rst).
  No function was cut and nothing was padded.
- Mutants 20, 26, 27 and 101 survive in every configuration of release 1.8,
  and 13 in the respins (27 of 30 caught in the bases, where the check set 13
  aside by its rule, 26 of 30 in the respins, two more proved equivalent by
  the check, and 19 of 20 in control logic): 13, 20 and 26 change no output
  (argued in
  [doc/verification.rst](doc/verification.rst)), and 27 and 101 need an
  exchange offset of 512 MB or 2^29 received frames, which no port stimulus
  reaches within the bench's time and which the bench may not preload. The
  respins' catch of all mutants sits at the check's bar of 85%.
- The guard in the transmit sequencer that ends a window rewind whose range
  the window no longer holds is reached by no run now, so its two branches
  are uncovered; the assertion `a_rewind_range` holds that they are never
  taken.
- The sign-off's RTL check rests 240 to 245 of about 18,270 register next
  states on 64 random runs of 20,000 cycles in release 1.8's release runs. They are CRC and transmit-data bits,
  XOR trees that synthesis rebuilds to share gates, and the sign-off's
  equivalence of the final and synthesized netlists is a full proof.
- Metal fill and the kit's density rules are the chip's. The block is a
  macro of the chip, whose fill is drawn over the whole die, across the
  block's edges, and whose density windows are judged there. The block's GDS
  holds filler cells only.
- The tie noise margin of 30% of the supply is not the macros' figure, since
  their datasheets give none, and the bound reads neighbour edges from
  Liberty ([runs/tie_noise.rst](runs/tie_noise.rst)).
- The context pipeline model finds release 1.1's slot fault only when the
  context may leave a request waiting in one cycle more than the SRR flags
  explain. The bench step shows it on the RTL with a paused SRR.
- Two rules that the RTL already had were missing from the interface and are
  now stated there: an SRR is rejected while the port's FCP_XFER_RDY for an
  earlier SRR waits to leave, and the slot of a transfer-ready recovery is
  freed only once its end has been looked up.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
judges every result, the team's synthesis, place-and-route, simulation and
equivalence tools (named, with their versions, in [tools/README.rst](tools/README.rst)),
Verilator, OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3, `patch` and, for `make model`
only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | Checks the committed test cases of both revisions against the reference model, holds the 125 MHz grade's generated design descriptions and configurations to their generator, lints the RTL, runs every testbench run on the base and on the respin, runs the window step of both again at the other grade's clock period, and runs the reset order bench of the ring crossing on both. This is the test command. |
| `GRADE=125` | Given to any target below, builds, checks and signs off the 125 MHz grade in its own folders (`build/flow_125`, `build/respin_125`, `build/views_125`, `build/signoff_125`, views in `views_125/`). `GRADE=117.5` is the default. |
| `make grades`, `make check-grades` | Write the 125 MHz grade's design descriptions and sign-off configurations from the main grade's, and hold the committed ones to a fresh run. |
| `make grade-start GRADE=125` | Times the 117.5 MHz grade's routed base under the 125 MHz grade's constraints with the sign-off's extraction, and reports the worst path of each group. |
| `make window-step` | Runs the bench's window step on both revisions at 7.98, 8.0, 8.02, 8.49, 8.51 and 8.53 ns, then each of its faults at the periods beside the grades', and the faults of its phase control, each on copies in `build/window_step`. |
| `make reset-order` | Resets each domain alone in every order in which the reset can reach the flops of the ring crossing, on the RTL of both revisions, in the simulator and in Verilator. |
| `make grt-trial GRADE=125` | Routes the tree stage's layout globally again at several gcell grid origins, by the flow's router and by OpenROAD's global router, and prints the overflow of each. |
| `make signoff-bench` | Sign-off of the sources: lock, design, bench, coverage and mutants. |
| `make model` | Model-checks the exchange protocol and the context pipeline (outside CI, about fourteen minutes). |
| `make synth` | Synthesis of the RTL, with every register kept. |
| `make place` | Floorplan, grid, scan, spares and placement. |
| `make equivalence-place` | Proves the placed netlist equal to the RTL. |
| `make early` | Sign-off of the constraints and taps on the placed layout. |
| `make check-floorplan` | Holds the placed layout to the floorplan and scan targets. |
| `make cts`, `make global-route`, `make route`, `make finish` | Clock trees, routing, fill, and the GDS merged with the SRAM layouts. |
| `make signoff` | Builds the base to GDS and its views, then runs the whole sign-off and the project's scan shift, four-state reset, spare, floorplan, tie noise and scan enable checks (about 40 minutes on 8 threads). `SIGNOFF_ARGS=--record` renews runs/signoff.csv. |
| `make respin` | Applies the respin's RTL patch to a copy, synthesizes it, and runs the metal-only ECO on the routed base. |
| `make signoff-respin` | Builds the base and the respin, then runs the respin's sign-off, its scan shift, four-state reset, floorplan, tie noise and scan enable checks, and the comparison of the two GDS files below Metal1. |
| `make views` | Builds the hand-off views of each revision (GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC for each mode), reads each back and compares the models with the block. `make views-update` copies the committed ones into views/. |
| `make path-groups` | Reports the worst path of each path group on the signed-off base. |
| `make scan-enable` | Checks that the shift constraints time `scan_en` at every scan flop and clock gate that it reaches, in both clock domains, setup at the slow corner and hold at the fast one, on the signed-off layout. The sign-off targets run it. |
| `make drc-extra`, `make drc-extra-respin` | Runs the sign-off's DRC with the kit's extra rules on each revision's GDS, in a copy of its configuration that differs only in `extra_rules` (about 3 hours, outside CI). |
| `make tie-noise`, `make tie-noise-test` | Bounds the coupled noise on the SRAM pins' tie nets at one corner, and shows the bound failing on a doctored extraction. |
| `make respin-query-test` | Shows the respin's query for the C3 status field finding it on the routed base and stopping on two doctored copies. |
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
