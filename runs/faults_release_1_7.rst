Faults of release 1.7 shown by the bench
========================================

Two faults of release 1.7 (commit 6f463cd, whose RTL is also that of 62fc1b1) are fixed in release 1.8. Both
are in the retained window's check (rtl/ere_window.sv), in the RTL of both revisions and both grades.

An accepted SRR whose run a racing frame drops
----------------------------------------------

A window rewind looks its first word up in the run table again when it starts (``rewind_start`` drives the
window's query in rtl/ere_tx_sequencer.sv), and a query that finds no run ends the rewind with nothing sent.
Up to two live frames of other reads that are looked up while an SRR is decided are sent before the rewind
starts, and each can open a new run that drops the oldest. In release 1.7, stage 3 of the check accepted a
run in the two places that new runs take next (``second_exposed``) when the SRR's word was at least 264
words newer than the first word of the oldest run. That margin says nothing about whether the run itself
survives: when the SRR's run is the oldest, the margin is measured from the run's own first word. The SRR
was accepted, its LS_ACC left, the racing frame dropped the run, and the rewind found nothing. The host got
neither data nor a refetch.

Three new steps of ``test=window`` set the case up on port 0 (doc/verification.rst, Runs). The spacing is
counted from the SRR's last word on ``link_rx`` to the racing frame's first word on ``dma_tx``, both at the
pins.

- ``oldest race``: a read's two 2,048-byte frames form the oldest of eight runs, and its SRR from offset
  2,176 races a full-size frame of a read that has sent nothing, from -9 to +5.
- ``short race``: the SRR's 64-byte run is the second oldest of eight, behind a 512-word run, and two
  16-byte frames of two other reads race it from -10 to -5.
- ``third oldest race``: the second fault, below.

The new cases were run on release 1.7's RTL, base revision at 8.51 ns, one spacing at a time, in cases
cut down to the one step, because the full window run now stops earlier on release 1.7 (see The rule,
below). In ``oldest race``, -9 and -8 pass, -7 to +3 accept the SRR and send nothing for the read, and +4
and +5 resend from the window where the rule now refetches. In ``short race``, -10 and -9 pass, -8 and -7
send nothing, and -6 and -5 resend from the window. The trial at -7 of ``oldest race``:

.. code-block:: text

   cycle 217335: step at -7
   ERROR: cycle 268163: outputs still missing after 50000 cycles
     still expected on p0_refetch: request rx_id 0110 iu 0 offset 00000880
     still expected on p0_link_tx: 01010200000a0100 0880000801000000 0c1c011000000880
   ERROR: cycle 268163: expected outputs never seen

and the trial at -8 of ``short race``:

.. code-block:: text

   ERROR: cycle 268171: outputs still missing after 50000 cycles
     still expected on p0_refetch: request rx_id 019d iu 0 offset 00000000
     still expected on p0_link_tx: 01010200000a0100 0880000801000000 0c91019d00000000

The full window run of the respin revision on release 1.7's RTL, which stops at the first failure, fails
``oldest race`` at -7 and ``short race`` at -8 the same way. With two 64-byte racing frames in ``short
race`` the second frame is never looked up before the rewind starts, so the step races 16-byte frames. Seven
runs in use, the other case where the next two new runs drop the oldest, does not arise in the window run,
whose ports hold eight runs from its first steps on.

The new run counted for the hits only
-------------------------------------

Stage 2 drops stage 1's hit on a run that opened at stage 1's edge, so a racing frame committed at that edge
counts in the check. In release 1.7 the same stage took the places that new runs take next from
``first_newest``, registered before that edge, so the new run was not counted there. In ``third oldest
race`` two reads send one 64-byte frame each, then the SRR's read, then five more reads, so its run is the
third oldest of eight, and a full-size frame races its SRR from offset 0 at -10 to -8. At -8 the racing
frame commits at stage 1's edge. Counted, it makes the SRR's run the second oldest, but release 1.7 judged
the run as the third oldest and resent it from the window:

.. code-block:: text

   ERROR: cycle 217977: p0_link_tx: frame 01010200000a0100 0888000801000000 0cd101dd00000000 does not match
     the next expected frame 01010200000a0100 0880000801000000 0cd101dd00000000: word 1 is
     0888000801000000, expected 0880000801000000 (mask ffffffffffffffff)
   ERROR: cycle 267655: outputs still missing after 50000 cycles
     still expected on p0_refetch: request rx_id 01dd iu 0 offset 00000000

No data is lost at -8, since the racing frame only makes the run second oldest, but the answer did not take
one view of the run table. From -7 on the racing frame commits after the check's view and the window rightly
serves the SRR, so the step ends at -8.

The rule
--------

The window check now takes an offset in a run that the next two new runs would drop as older than the window,
so its SRR is served by refetch whatever the margin. The runs counted are those in use at stage 2, with a run
opened at stage 1's edge counted as the newest (``second_exposed`` now reads ``newest``). The margin from the
oldest run's first word, and the logic that kept that word, are gone. The interface's Retained window section
states the rule, and design review finding 62 points to finding 72.

The rule changes one answer of the existing step ``runs``: its SRR for the first of seven short runs, the
second oldest of eight behind a 528-word run, was served from the window and is now refetched. That is where
the full window run of release 1.7's RTL now stops (cycle 12686, in both revisions). The step ``reopened``
kept its purpose with one more short run between its two runs of the SRR's read, so that the newer one stays
out of the two exposed places whichever side of the check the racing frame falls. On the fixed RTL without
the stage 1 mask (``valid_hit = first_hit``) it still fails at -8, as it did at release 1.7:

.. code-block:: text

   cycle 202291: p0_refetch: unexpected request rx_id 01c2 iu 0 offset 00000000

An assertion in the transmit sequencer (``a_rewind_range``) now fails the bench whenever a window rewind
starts without its whole range in the window, in every run of the bench on RTL.

Checks on the fix
-----------------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``oldest race``
     - ``short race``
     - ``third oldest race``
   * - release 1.7
     - fails at -7 to +5
     - fails at -8 to -5
     - fails at -8
   * - fixed, stage 2 still on ``first_newest``
     - passes
     - passes
     - fails at -8 (cycle 245175, the window resend of ``0cd301df``)
   * - fixed
     - passes
     - passes
     - passes

Both revisions' window runs pass on the fixed RTL, at 8.51 ns and at 8.0 ns, and ``make test`` passes
(bench runs 18.7 s and 20.0 s together for the two revisions on an otherwise idle machine). The three steps
add 26,454 cycles to the window run, now 246,988 cycles; its watchdog rose from 260,000 to 300,000 cycles,
since the run at 8.0 ns reaches 260,159.

Not shown: a race of an SRR against a frame of its own exchange, which the interface's Retained window
section covers with its own rule, has no step, as before.
