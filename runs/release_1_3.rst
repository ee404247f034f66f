Release 1.3 runs
================

The release commit is 11113b0. Each release sign-off ran in one clean clone of
it, one at a time, with the locked limits of release 1.3 beside the clone, so
that the lock check ran: ``make signoff`` and ``make signoff-respin``, each with
``SIGNOFF_ARGS=--release``, first for the 117.5 MHz grade and then with
``GRADE=125``. The extra-rule DRC of the 125 MHz grade ran in a second clean
clone of the same commit. The commits after 11113b0 change only the README,
runs/ and doc/.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Verdict
     - Setup, hold (ns)
     - Time
     - Project checks
   * - release13-base
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 31 checks, lock and record among them
     - +0.615, +0.052
     - 37 min
     - scan shift, four-state reset, spares, floorplan, tie noise at three
       corners: pass. The DEF equals release 1.2's (c1953d8) byte for byte
   * - release13-respin
     - ``make signoff-respin SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 32 checks
     - +0.615, +0.052
     - 40 min
     - pass, and the GDS comparison below Metal1; 28 spares, 73 nets
   * - release13-base-125
     - ``make signoff GRADE=125 SIGNOFF_ARGS=--release``
     - SIGNOFF FAIL: 27 checks pass, lock, rebuilt, record, slack and every
       layout check among them; bench and gatesim fail and coverage and
       mutants cannot run, on the window step's calibration at 8.0 ns
       (signoff/pending, which a release counts as failed)
     - +0.255, +0.050
     - 35 min
     - pass
   * - release13-respin-125
     - ``make signoff-respin GRADE=125 SIGNOFF_ARGS=--release``
     - SIGNOFF FAIL: 28 checks pass, lock, frozen, rebuilt, record, equiv and
       slack among them; bench, gatesim, coverage and mutants as in the
       grade's base
     - +0.254, +0.050
     - 44 min
     - pass, and the GDS comparison below Metal1; 27 spares, 72 nets

The 125 MHz grade's miss is the locked bench's window step: its best figure
is every other check passing at 8.0 ns, with setup +0.255 ns, hold +0.050 ns and
the C3 decision at 1.064 ns. What limits it is the step's race edge, built at
delay 26 for 8.51 ns and at delay 28 at 8.0 ns, since a ring access takes a
fixed number of ``ring_clk`` cycles. Three runs met it: the grade's first
sign-off (signoff125-1), its respin's (signoff125-respin-1, where the step's
sweep also misses the set-and-clear race), and this release run. No attempt
could change the outcome within this release: the bench and its cases are held
as at release 1.2, and the RTL must not change for a test. A case set for the
grade, written by the same writer with the edge at 28, clears the base's step
(window-trial-1); the respin's step also needs a bench that moves the ring
clock's phase between trials (runs/grade_125.rst, The window step at 8.0 ns).

Extra-rule DRC
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Result
   * - drc-extra-respin-1
     - release 1.2's respin, in a clean clone of c1953d8 with the lock of its
       time beside it
     - pass, 862 rules, no marker, 2 h 35 min
   * - drc-extra-125
     - the 125 MHz grade's base, in a clean clone of 11113b0
       (``make finish GRADE=125``, then ``make drc-extra GRADE=125``)
     - pass, 862 rules, no marker; the GDS holds every shape and cell of the
       database; 2 h 15 min, 7.8 GB in its largest process
   * - drc-extra-respin-125
     - the 125 MHz grade's respin, in the same clone (``make respin
       GRADE=125``, then ``make drc-extra-respin GRADE=125``)
     - pass, 862 rules, no marker; the GDS holds every shape and cell of the
       database; 2 h 19 min, 7.9 GB in its largest process. A first start at
       09:44 was stopped with the machine and gave no result; the second ran
       on the clone's respin of 11113b0, whose DEF equals the release run's

The release sign-offs ran one at a time beside one extra-rule DRC run, with
nothing else on the machine but short reports, and used memory peaked at
41.9 GB.
