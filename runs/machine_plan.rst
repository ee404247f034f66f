Machine plan of release 1.3
===========================

Release 1.3 adds the 125 MHz grade of both revisions and closes release 1.2's
open extra-rule DRC run on its respin. This file plans the runs on the build
machine (15 cores, 47 GB, no swap) before the first of them, and records what
each pair of runs that shared the machine was measured to use.

Figures that the plan rests on
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Memory (peak)
     - Time
     - Threads
     - Where the figure comes from
   * - whole sign-off of one revision (``make signoff``, ``make signoff-respin``)
     - about 25 GB
     - about 45 to 60 minutes
     - 8 and more, in bursts
     - release 1.2's runs release12-base and release12-respin
   * - extra-rule DRC (``make drc-extra``, ``make drc-extra-respin``) at -j 3
     - about 15 GB (largest process 7.8 GB)
     - about 3 hours (2 h 50 min on release 1.2's base)
     - 3
     - run drc-extra-4 (runs/drc_extra.rst)
   * - layout flow to GDS (``make finish``) of one grade
     - under 2 GB
     - about 7 minutes
     - 8
     - the clean clone of c1953d8 below (04:46 to 04:53)
   * - ECO of the respin (``make respin``)
     - about 1 GB
     - under a minute
     - 8
     - the same clone (04:53)
   * - sign-off of parasitics, slack and electrical only
     - 2.7 GB in its largest process
     - 5 min 27 s
     - 8
     - ``make grade-start GRADE=125`` (run grade125-start)

Release 1.2's two release sign-offs, run side by side in two clean clones,
peaked at 46.4 GB of used memory, within 1 GB of the machine's size. That is
not repeated: at most one whole sign-off runs at a time, with at most one
extra-rule DRC run beside it (about 40 GB together), and layout flows of 8
threads run beside the extra-rule DRC only while no whole sign-off runs.

Runs that release 1.3 needs
---------------------------

.. list-table::
   :header-rows: 1

   * - Order
     - Run
     - Folder
     - Beside it
   * - 1
     - release 1.2's respin: ``make finish``, ``make respin``, then
       ``make drc-extra-respin``, in a clean clone of c1953d8 with the lock of
       its time beside it
     - /var/cache/shorelark/rel12
     - the 125 MHz grade's flows and partial sign-offs (no whole sign-off)
   * - 2
     - the 125 MHz grade's starting figure, ``make grade-start GRADE=125``, on
       the 117.5 MHz grade's routed base
     - the working tree
     - run 1
   * - 3
     - the 125 MHz grade's layout flows, each judged at placement and global
       route, then routed
     - the working tree
     - run 1
   * - 4
     - whole sign-off of the 125 MHz base, then of its respin
       (``make signoff GRADE=125``, ``make signoff-respin GRADE=125``)
     - the working tree
     - at most one extra-rule DRC run; the peak of that pair is measured once
   * - 5
     - ``make drc-extra GRADE=125`` and ``make drc-extra-respin GRADE=125``, each
       on its release commit's GDS in a clean clone
     - a clean clone of the release commit
     - at most one whole sign-off
   * - 6
     - the four release sign-offs with ``--release`` (117.5 MHz and 125 MHz,
       base and respin), one at a time, in a clean clone of the release commit
       with the locked limits beside it
     - a clean clone of the release commit
     - at most one extra-rule DRC run

The plan holds about six whole sign-offs and three extra-rule DRC runs, some
ten hours of the machine with the pairs above, more than the machine is held
for at one stretch. Work lands between runs, and a stop of the machine ends
every run, so no result is taken from a run that did not complete.

Measured pairs
--------------

Used memory was sampled every 10 s with ``free``.

.. list-table::
   :header-rows: 1

   * - Pair
     - Other runs at the time
     - Peak of used memory
     - Time of the sign-off
   * - signoff125-1 (whole sign-off, 10.5 GB in its largest process) beside
       release 1.2's respin extra-rule DRC
     - ``make views-update GRADE=125`` for a few minutes
     - 38.9 GB
     - 40 min
   * - signoff125-respin-1 (14.2 GB in its largest process) beside the same
       extra-rule DRC
     - a 117.5 MHz flow to GDS (8 threads, 7 min), that grade's views, and
       path-group reports
     - 42.7 GB
     - 42 min

The four release sign-offs (release13-base to release13-respin-125, 37 to 44
min each), each beside one extra-rule DRC run, peaked at 41.9 GB.

A sign-off beside an extra-rule DRC run holds under 40 GB, but with a flow and
the views on top the machine came within 4.3 GB of its size. The release runs
therefore go one sign-off at a time beside one extra-rule DRC run, with nothing
else on the machine.

The partial sign-off of ``make grade-start`` (parasitics, slack, electrical)
took 5 min 27 s and 2.7 GB in its largest process. A layout flow of one grade
to GDS took 7 min (8 threads, under 2 GB), and the respin's ECO 41 s.

Release 1.4
-----------

Release 1.4 mends the bench's window step and signs off all four
configurations again. No layout changes, so its runs are the pre-runs of the
bench, gate-level, coverage, mutant and fault checks and the four release
sign-offs:

.. list-table::
   :header-rows: 1

   * - Order
     - Run
     - Folder
     - Beside it
   * - 1
     - ``signoff run ... --only bench,gatesim,coverage,mutants,faults`` on
       each of the four configurations, each with its own ``--out`` (5 to 12
       minutes each, under 10 GB)
     - the working tree, ``build/prerun``
     - at most one other pre-run, and ``make window-step``
   * - 2
     - the four release sign-offs with ``--release``, the 125 MHz grade
       first, one at a time (about 40 minutes and 25 GB each), in one clean
       clone of the release commit with the locked limits beside it
     - a clean clone of the release commit
     - at most one lighter job (reports, short benches)

With no extra-rule DRC run in this release, a release sign-off has the
machine to itself but for short jobs, which keeps the peak near the 25 GB of
one sign-off.

The four release sign-offs (release14-base-125 to release14-respin, 42 to 51
minutes each) ran alone but for ``make path-groups`` on the previous run's
layout (4 threads, about 7 minutes), and used memory peaked at 24.7 to
28.1 GB, the respins the higher.
