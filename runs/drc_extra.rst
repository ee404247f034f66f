The kit's extra DRC rules on the base of release 1.1
=====================================================

The sign-off of a block of over 10,000 cells leaves out the kit's extra DRC rules, and so does its release.
They were run by hand on the GDS of signoff-9 (the base of release 1.1), a deck at a time. The sign-off's DRC,
with ``[decks] extra_rules = true`` in a copy of the configuration, cuts the kit's extra rule deck into six
decks and writes the GDS that it checks. Each deck then ran as its own KLayout process, on one thread, with
the command line that the sign-off recorded for it and its report in a folder of its own. A deck counts only
if its log ends with the deck's completion line.

At release 1.0, decks 0 and 4 never completed: the sign-off run around them was stopped for memory, so their
result was unknown. Here, decks 0 and 4 started first, side by side, and ran beside the sign-off runs of
both revisions; the other four ran one after another (``scripts/extra_decks.py --cut`` on the decks of that
cut, as ``make drc-extra EXTRA_DECKS="5 1 2 3" EXTRA_CUT=...`` runs it). The machine had 47 GB, and no run was short of memory.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Wall time
     - Peak memory
     - Rules reported
     - Markers
   * - 0
     - front end and the rest
     - 1 h 49 min
     - 7.4 GB
     - 194
     - 0
   * - 1
     - latch-up LU.a
     - 14 min
     - 3.2 GB
     - 1
     - 0
   * - 2
     - latch-up LU.d
     - 21 min
     - 4.6 GB
     - 1
     - 0
   * - 3
     - latch-up LU.d1
     - 19 min
     - 5.2 GB
     - 1
     - 0
   * - 4
     - latch-up LU.c and LU.c1
     - 1 h 55 min
     - 4.0 GB
     - 2
     - 0
   * - 5
     - metal and via rules
     - 10 min
     - 4.4 GB
     - 93
     - 0

All six decks completed with no marker. The last lines of the two long decks' logs:

.. code-block:: text

   deck 0: Number of DRC errors for maximum rule set: 0
           KLayout DRC run for maximum ruleSet completed in 6557.91 seconds
   deck 4: Rule LU.c: 0 error(s)
           Rule LU.c1: 0 error(s)
           Number of DRC errors for maximum rule set: 0
           KLayout DRC run for maximum ruleSet completed in 6907.14 seconds

The decks read the GDS that the sign-off's DRC checks, written by the cut. The kit's density rules are the
chip's (README, What is open).
