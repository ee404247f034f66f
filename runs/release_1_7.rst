Release 1.7 runs
================

Release 1.7 fixes the fault of release 1.6 in the retained window's check (runs/faults_release_1_6.rst): a
frame of another exchange committed to the window while an SRR was checked could send that SRR to refetch.
Both grades were laid out again from the fixed RTL, and the respin's patch and ECO script ran on each new
base. The first layouts met five problems of the flow, each mended at its cause before the next run.

Layouts
-------

Each layout ran ``make finish`` for both grades side by side (8 threads each, 9 to 11 minutes with
synthesis), then ``make respin`` and ``make respin-synth``. ``signoff run CONFIG --only slack,electrical``
judged the routed bases between runs (runs se17-N and se125-N, 3 minutes).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - layout17-1
     - RTL of commit 6ed19b3; flow of release 1.6
     - 117.5 MHz: placement stops, legalization moves 53 cells over 300 um (largest 354.3 um, slew buffers
       of the windows' write data from (554.7, 1527.4) to (886.1, 1504.4)), across port 0's window channel,
       whose soft blockages this grade still kept. 125 MHz: routes; the respin's ECO stops on its 0.88 ns
       bound at ``_063044_/A`` (1.04 ns), a load of port 0's ``result_hit``, which its reach buffer made
       699.6 um long. The cut moved every load behind the spare buffer, so the buffer's net ran 785.5 um,
       and two more rounds of cuts left it at 775.6 um and 0.95 ns.
   * - respin17-2
     - the ECO's cut moves only the loads nearer the cut point than the driver, and cuts again for up to
       three rounds
     - 125 MHz: 3 of ``result_hit``'s 5 loads move, one round; 43 spares, 105 nets
   * - layout17-2
     - both grades drop the soft blockages across port 0's window channel
     - 117.5 MHz: largest move 198.1 um, but the routed base fills 52.8% of the free core, over the
       floorplan check's bound of 52.5%. The 125 MHz DEF is unchanged. Its partial run rec17-base-125
       fails electrical: ``u_recovery.g_rewind[1].u_command_gate.u_cell/SCE`` at 1.04 ns, on a scan enable
       net that repair's ``rebuffer4741`` (``sg13g2_buf_4``) drives over 2,378 um; setup +0.091 ns
   * - layout17-3
     - the 117.5 MHz grade without the slew rule from placement, as the 125 MHz grade has run since release
       1.3
     - 117.5 MHz: largest move 169.1 um, 96,234 instances at placement against 98,433, 52.53% of the free
       core; slack and electrical pass (+0.626 ns, +0.079 ns)
   * - layout17-4
     - the routed repair extracts every net exactly
     - nothing moves: the repair's own figures at 125 MHz are those of layout17-2, and sign-off fails on the
       same pin
   * - layout17-5
     - the routed repair takes resistance from the technology LEF, as sign-off does. On the 2,378 um net the
       extraction rules gave 1,192 ohm, sign-off 2,556 ohm and the LEF 2,936 ohm; the far pin read 0.72 ns
       of slew in the flow and 1.04 ns at sign-off
     - both grades pass slack and electrical (+0.091 and +0.069 ns at 125 MHz, +0.630 and +0.055 ns at
       117.5 MHz); the 117.5 MHz base fills 52.6%
   * - layout17-6
     - 117.5 MHz: the routed repair gives back setup slack above 0.3 ns for area
     - the repair takes its own recovery back, as it saved no area; 52.55%. Not kept
   * - layout17-7
     - RTL of commit 6f51e51
     - 117.5 MHz 52.2%; 125 MHz 52.9%, whose synthesis gave 80,366 cells, 2,900 more than the first layout's
       (about 3,400 more ``sg13g2_a22oi_1`` and 4,500 more ``sg13g2_inv_1`` than the 117.5 MHz synthesis)
   * - layout17-8
     - synthesis builds from four draws and keeps the best (``-tries 4``, 2.2 minutes)
     - 125 MHz: 77,540 cells after synthesis, 52.3%; 117.5 MHz: 77,852 cells, 52.3%. The 125 MHz respin's
       ECO stops: ``u_registers.status_read[1]``, driven by a ``sg13g2_nor2b_1`` over 150 um to eight loads
       beside it, reaches 306 um with the ECO's three new branches and 1.00 ns at ``_099396_/A1``. Each cut
       moves one load, and the spares lie 110 to 220 um off the cut points, so three rounds leave it at
       380.5 um. The ECO with the extraction rules' resistance stops the same way
   * - layout17-9
     - the routed repair gives each of the twelve nets that the respin rewires 40 fF more load, about the
       wire that the respin's spares add
     - both respins pass their ECO (54 spares and 123 nets at 125 MHz, 49 and 115 at 117.5 MHz), but the
       125 MHz base fails electrical in its partial run: port 1's ``found_read``, driven by a
       ``sg13g2_nor4_2``, reads 1.11 ns at sign-off and 1.00 ns in the flow. A buffer would leave the extra
       load on the driver's side, so the repair left the net as it was. Not kept
   * - layout17-10
     - the flow of layout17-8; the ECO moves a slow net's whole load behind a spare buffer beside its driver
       where at most one load lies beyond the cut point
     - both bases pass their partial runs (rec17-base, rec17-base-125). Both respins pass their ECO in one
       round (52 spares and 120 nets at 125 MHz, 49 and 115 at 117.5 MHz), but the first partial run of the
       125 MHz respin (rec17-respin-125, made again below) fails setup by 0.109 ns from ``u_port1.u_context.result_found[60]`` to ``spare_174_flop_1/D``,
       port 1's SRR_OUTSIDE bit. Its set term ran through a nand2 taken at (2250.2, 865.6), a nor2 at
       (1832.2, 756.0) and a nand2 at (2229.1, 756.0), back and forth through eight spare buffers: the ECO
       weighed each base net at its nearest load, and port 1's ``result_hit`` and ``result_srr`` have loads
       far west of their drivers. The ECO's own timing read 0.619 ns of slack on that term
   * - respin17-11
     - the ECO weighs a base net at its driver alone when it chooses a spare
     - the ECO's worst set-term slack rises to 0.778 ns (port 0); sign-off's slack and electrical pass on
       both respins (runs se125r and se117r: +0.130 and +0.469 ns). 52 spares and 120 nets at 125 MHz,
       50 and 118 at 117.5 MHz, where ``eco_outside_set_n_1`` (819.6 um) is cut

The respin's sign-off reads the synthesis of the patched RTL, which ``make respin-synth`` builds, so each
respin ran it after ``make respin``.

Partial runs
------------

Each layout was judged by ``signoff run CONFIG --only`` with the record's checks (size, placement, routing,
antenna, power, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, bench) and ``--record``,
then ``make path-groups`` and ``make scan-enable`` on the bases, with the runs' extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, hold
     - C3 decision
     - Cells after synthesis
     - Power
   * - rec17-base
     - +0.470, +0.076 ns
     - 1.125 ns
     - 77,844
     - 99.7 mW
   * - rec17-base-125
     - +0.241, +0.049 ns
     - 0.797 ns
     - 77,532
     - 106.3 mW
   * - rec17-respin
     - +0.469, +0.076 ns
     -
     - 77,765
     - 99.7 mW
   * - rec17-respin-125
     - +0.130, +0.049 ns
     -
     - 77,590
     - 106.3 mW

All four pass the checks run. ``make scan-enable`` passes on both bases: 19,360 pins reached, each with a setup
check at the slow corner and a hold check at the fast one. The worst ``scan_en`` slacks are 20.995 ns setup
and 0.869 ns hold at ``clk`` endpoints and 26.236 ns and 0.409 ns at ``ring_clk`` endpoints at 117.5 MHz,
and 19.409 ns, 1.085 ns, 26.714 ns and 0.237 ns at 125 MHz. ``check-spares`` gives 5.08% of instances in
both grades, farthest site 76.8 and 78.5 um, and ``check-layout`` 52.3% of the free core in both. The worst
setup path of both grades runs from ``p0_dma_rx_ready`` into ``u_port0.u_classifier.link_rx_ready``.

Release runs
------------

Release 1.7 is commit 6f463cd. Two clean clones of it, each with the locked limits beside it, first built
their grade's layouts, respin and views side by side (``make finish respin respin-synth views``, 18
minutes), and then ran the release sign-offs one at a time with ``SIGNOFF_ARGS=--release``: ``make signoff``
and ``make signoff-respin`` for the 125 MHz grade, then for the 117.5 MHz grade. Each DEF equals the working
tree's (MD5 4d07fe58... and 59927402... for the 125 and 117.5 MHz bases, 263147e3... and 96c59570... for
their respins), so the figures of the partial runs stand. The largest single process of a sign-off held
14.7 GB (``/usr/bin/time -v``, release17-respin-125).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold
     - Time
     - Project checks
   * - release17-base-125
     - SIGNOFF PASS, 32 checks (lock, rebuilt, faults and record among them)
     - +0.241, +0.049 ns
     - 38 min
     - scan shift (8 chains, 19,228 flops), four-state reset, spares, floorplan, tie noise at three
       corners, scan enable at both corners: pass
   * - release17-respin-125
     - SIGNOFF PASS, 33 checks (frozen and equiv among them)
     - +0.130, +0.049 ns
     - 33 min
     - the same, and the GDS comparison below Metal1: 10 layers, 551,265 placed cells and 56 labels
       equal
   * - release17-base
     - SIGNOFF PASS, 32 checks
     - +0.470, +0.076 ns
     - 36 min
     - the same as the 125 MHz base: pass
   * - release17-respin
     - SIGNOFF PASS, 33 checks
     - +0.469, +0.076 ns
     - 34 min
     - the same, and the GDS comparison below Metal1: 10 layers, 550,536 placed cells and 56 labels
       equal

.. code-block:: text

   SIGNOFF PASS shorelark_ere_125: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS shorelark_ere_125-respin: 33 passed; not applicable: levels
   SIGNOFF PASS shorelark_ere: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS shorelark_ere-respin: 33 passed; not applicable: levels

Other figures of the release runs: coverage 98.93% of lines and 97.91% of branches on the 125 MHz base
(98.94% and 98.02% on its respin), 99.06% and 98.01% on the 117.5 MHz base (99.06% and 98.12% on its respin);
static IR drop 0.039% at 125 MHz and 0.060% at 117.5 MHz; port skew of ``clk`` at the slow corner 0.109 ns
and 0.129 ns. The RTL check rests 237 (125 MHz base) and 240 (125 MHz respin) of about 57,660 compare points
on 20,000 random cycles, and 245 (117.5 MHz base) and 242 (its respin). The bench's runs took 33.6 and
31.9 s of simulation of the sign-off's 40 s in the 125 MHz runs, and 34.8 and 30.5 s in the 117.5 MHz
runs.

Mutants
-------

The release runs caught 26 of 30 mutants, with two more of the draw proved equivalent, and 19 of 20 control
mutants in every configuration. The survivors are 13, 20 and 26, which change no output (doc/verification.rst,
Mutants), and 27 and 101, which need an exchange offset of 512 MB or 2^29 received frames: the kinds that
release 1.6's runs left. Mutant 13, which the check had set aside at release 1.6, now counts as a survivor.
