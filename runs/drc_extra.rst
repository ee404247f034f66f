The kit's extra DRC rules
=========================

The sign-off of a block of over 10,000 cells leaves out the kit's extra DRC rules, and so does its release.
``make drc-extra`` and ``make drc-extra-respin`` run them through the sign-off's own DRC: each revision's
configuration is copied with only ``[decks] extra_rules = true`` changed (the target checks that no other
line differs), and ``signoff run COPY --only drc -j 3`` checks the final GDS, with its report in
``build/signoff/drc-extra`` or ``build/signoff/drc-extra-respin``. With more than two cores the sign-off cuts
the extra rules into six decks and runs them with its main decks, three at a time at ``-j 3``. The run is
stopped at a wall time of 4 h (``EXTRA_CUTOFF``), and ``/usr/bin/time`` keeps its wall time and the peak
memory of its largest process.

How the figures of release 1.1 were obtained
--------------------------------------------

The figures first given for release 1.1 (run drc-extra-2) came from outside the sign-off. A KLayout that
failed at once was put first on the path, so that the sign-off, with the extra rules switched on, only wrote
its cut decks, and those decks were then run by hand, each as its own KLayout process. That ran the
sign-off's own check outside it and steered the command with a stand-in tool. The stand-in and the script
that ran the decks are gone. All six decks completed with no marker, deck 0 in 1 h 49 min and deck 4 in
1 h 55 min.

The sign-off's own run with the extra rules on signoff-9's GDS, the base of release 1.1 (run drc-extra-3,
with the command that ``make drc-extra`` runs), then passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8529 s
   deck: ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ

Release 1.2
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Result
     - Wall time
     - Largest process
   * - drc-extra-3
     - release 1.1's base
     - pass, 862 rules, no marker
     - 2 h 22 min
     - 7.9 GB
   * - drc-extra-4
     - release 1.2's base (signoff-10)
     - pass, 862 rules, no marker
     - 2 h 50 min
     - 7.8 GB
   * - drc-extra-respin-1
     - release 1.2's respin: ``make finish``, ``make respin`` and
       ``make drc-extra-respin`` in a clean clone of c1953d8 with the lock of
       its time beside it (its own limits file), so that no later rebuild
       could change its GDS
     - pass, 862 rules, no marker; the GDS holds every shape and cell of the
       database
     - 2 h 35 min
     - 7.8 GB

drc-extra-respin-1 ran from 04:53 to 07:29 beside the 125 MHz grade's runs
(runs/machine_plan.rst), with sign-off 1.6d:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9315 s
   deck: ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ

The decks of drc-extra-3, with the time and the memory that each KLayout log gives at its end:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Memory at the end
   * - extra 0
     - front end and the rest of the extra rules
     - 2 h 4 min
     - 6.2 GB
   * - extra 1 to 3
     - latch-up LU.a, LU.d and LU.d1
     - 15, 20 and 24 min
     - 1.8, 2.0 and 2.7 GB
   * - extra 4
     - latch-up LU.c and LU.c1
     - 2 h 16 min
     - 3.8 GB
   * - extra 5
     - metal and via rules
     - 12 min
     - 4.0 GB
   * - front, back, wells
     - the main rules
     - 11, 10 and 14 min
     - 4.6, 3.1 and 2.6 GB

Three decks run at once, so the run holds about 13 GB of decks and about 4 GB in the sign-off's own process.
A whole sign-off takes up to 25 GB beside it, so two runs with the extra rules and a sign-off do not fit in
the machine's 47 GB together.

The sign-off's report of drc-extra-4 (``make drc-extra`` at commit 25601be's layout):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10223 s
   deck: ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ

The respin's run (``make drc-extra-respin``) was not made for release 1.2 and stays open in the README.

Release 1.3
-----------

Each run in a clean clone of release 1.3's commit 11113b0, on the GDS that the clone built, beside no other
extra-rule run.

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Result
     - Wall time
     - Largest process
   * - drc-extra-125
     - the 125 MHz grade's base (``make finish GRADE=125``, ``make drc-extra GRADE=125``)
     - pass, 862 rules, no marker; the GDS holds every shape and cell of the database
     - 2 h 15 min
     - 7.8 GB
   * - drc-extra-respin-125
     - the 125 MHz grade's respin (``make respin GRADE=125``, ``make drc-extra-respin GRADE=125``)
     - pass, 862 rules, no marker; the GDS holds every shape and cell of the database
     - 2 h 19 min
     - 7.9 GB

The sign-off's report of drc-extra-respin-125:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8321 s
   deck: ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ
