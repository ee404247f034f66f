Release 1.4 runs
================

Release 1.4 mends the bench's window step (doc/verification.rst, The window
step) and signs off the four configurations again. The RTL, constraints and
layout scripts are release 1.3's.

Pre-runs
--------

Before the release commit, ``signoff run CONFIG --only
bench,gatesim,coverage,mutants,faults``, each with its own ``--out`` under
``build/prerun``, on the working tree of the release's bench and cases
(commits fdee944 and 8b24fc6, with the respin configurations' fault entries
naming the bench item as the sign-off names it). The 125 MHz configurations
still carried the grade's four pending rows then, and each of those rows
failed because nothing failed under it any more, which is what removing them
needs; every other item passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - bench
     - gatesim
     - coverage (lines, branches)
     - mutants (all, control)
     - faults
   * - prerun-base125
     - shorelark_ere_125
     - 12 runs pass (30.6 s of simulation)
     - 24 items pass (12 runs on two netlists, four starts each)
     - 98.836%, 97.778%
     - 26 of 30, 19 of 20
     - request_stage, event_stage caught by the window run
   * - prerun-respin125
     - shorelark_ere_125_respin
     - 12 runs pass (30.1 s)
     - 24 items pass
     - 98.839%, 97.888%
     - 26 of 30, 19 of 20
     - caught, in prerun-respin125-faults after the item name was mended:
       request_stage, event_stage, write_wins
   * - prerun-base117
     - shorelark_ere
     - 12 runs pass (36.5 s, beside two other pre-runs)
     - 24 items pass
     - 98.628%, 97.566%
     - 26 of 30, 19 of 20
     - request_stage, event_stage
   * - prerun-respin117
     - shorelark_ere_respin
     - 12 runs pass (32.0 s)
     - 24 items pass
     - 98.631%, 97.677%
     - 26 of 30, 19 of 20
     - request_stage, event_stage, write_wins

The survivors are 13, 20, 26, 28
and 99 in all four, release 1.2's and 1.3's. The coverage of the 117.5 MHz
grade equals release 1.3's to the last digit (its release runs: 98.628% and
97.566% in the base, 98.631% and 97.677% in the respin). The first fault run
of the respin configurations named the window item with the case folder's
full path (``cases=tests/cases_respin``) where the sign-off names it
``cases=cases_respin``, and so failed on all three faults with "no item ...
went from pass to fail"; prerun-respin125-faults and prerun-respin117 ran with
the mended name.

Release sign-offs
-----------------

The release commit is 31aed96. The four sign-offs with ``--release`` ran one
at a time in one clean clone of it, with the locked limits beside the clone so
that the lock check ran, the 125 MHz grade first: ``make signoff`` and
``make signoff-respin``, each with ``SIGNOFF_ARGS=--release``, with
``GRADE=125`` and then without. Each built its layout from the committed files
(the respins from the clone's own base). Time is the wall time of the make
target, which includes the flow, the views and the project's checks; memory is
the used memory of the machine, sampled every 10 s with ``free``, and the
largest process's resident size.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Verdict
     - Setup, hold (ns)
     - C3 decision (ns)
     - Time, peak used memory, largest process
     - Project checks
   * - release14-base-125
     - ``make signoff GRADE=125 SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 32 checks (frozen and levels not applicable); lock,
       faults (request_stage, event_stage), rebuilt and record among them
     - +0.255, +0.050
     - 1.064
     - 47 min, 25.3 GB, 11.9 GB
     - scan shift, four-state reset, spares, floorplan, tie noise at three
       corners: pass. DEF equal to release 1.3's
   * - release14-respin-125
     - ``make signoff-respin GRADE=125 SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 33 checks (levels not applicable); faults
       (request_stage, event_stage, write_wins) and frozen among them
     - +0.254, +0.050
     - 1.010
     - 51 min, 28.1 GB, 14.4 GB
     - pass, and the GDS comparison below Metal1 (554,594 placed cells and
       56 labels equal). DEF equal to release 1.3's
   * - release14-base
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 32 checks (frozen and levels not applicable)
     - +0.615, +0.052
     - 1.027
     - 42 min, 24.7 GB, 11.4 GB
     - pass. DEF equal to release 1.3's and release 1.2's (c1953d8)
   * - release14-respin
     - ``make signoff-respin SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 33 checks (levels not applicable); faults
       (request_stage, event_stage, write_wins) and frozen among them
     - +0.615, +0.052
     - 1.024
     - 46 min, 27.1 GB, 14.2 GB
     - pass, and the GDS comparison below Metal1 (555,722 placed cells equal).
       DEF equal to release 1.3's and release 1.2's

The last line of each run's transcript::

    SIGNOFF PASS shorelark_ere_125: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS shorelark_ere_125-respin: 33 passed; not applicable: levels
    SIGNOFF PASS shorelark_ere: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS shorelark_ere-respin: 33 passed; not applicable: levels

The bench's twelve runs took 32.5 to 33.7 s of simulation together in these
runs (25.0 to 30.6 s at release 1.3), within the sign-off's 40 s, the window
step's 240 trials being the difference.

The DEFs were compared by their MD5 sums with those that release 1.3's release
runs built in their clean clone of 11113b0, and for the 117.5 MHz grade with
those of the clean clone of c1953d8 (release 1.2):

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 of 6_final.def, release 1.4
     - Release 1.3
     - Release 1.2
   * - 125 MHz base
     - bd76496513e0b9bebbd89b1a96646216
     - equal
     -
   * - 125 MHz respin
     - 37f44dc583c3e8f902ff155cdcf22ca7
     - equal
     -
   * - 117.5 MHz base
     - 91e38d15c6548d84ba051e066cdd9ef8
     - equal
     - equal
   * - 117.5 MHz respin
     - a495984c787d9d8960f675790516e376
     - equal
     - equal

Every record check passed, so no figure of runs/signoff.csv moved and nothing
was recorded again. Every rebuilt check passed, so the committed views of both
grades stand. The C3 decision comes from ``make path-groups`` run in the clone
on each signed-off layout and its extraction, beside the next sign-off.
