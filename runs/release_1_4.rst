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

The four sign-offs with ``--release`` run one at a time in a clean clone of
the release commit with the locked limits beside it, the 125 MHz grade first,
and are recorded in the commit that follows the release commit.
