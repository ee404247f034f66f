Fault of release 1.6 shown by the bench
=======================================

One fault of release 1.6 (commit d268756, whose RTL is also that of ef481db) is fixed in release 1.7. It is
in the retained window's check, in the RTL of both revisions and both grades.

A frame of another exchange committed during an SRR's window check
------------------------------------------------------------------

An SRR's window check takes three stages (rtl/ere_window.sv). Stage 1 compares the offset with every run,
stage 2 chooses the newest run that holds it, and stage 3 judges the word's age and the run's end. In release
1.6, stage 3 combined ``second_newest`` and ``second_prior``, which stage 2 had registered from the run table
of its own cycle, with ``newest_provisional``, ``newest_end`` and ``prior_end`` as they stood a cycle later.
When a live frame of another read was committed to the window between the two stages, ``newest`` moved to
that frame's new run and ``newest_provisional`` was set for it, so the run found in stage 2, the newest of its
cycle, was taken as provisional and the SRR's offset as outside. The port then refetched data that the window
held. The same mix could take the new run's end, or another prior run's end, as the end of the run found.

The step ``lookup race`` of ``test=window`` sets that case up on port 0, after more than 1,024 payload words
(doc/verification.rst, Runs). A read sends one 64-byte FCP_DATA, which leaves ``link_tx``, and its SRR from
offset 0 races a 2,112-byte FCP_DATA of another read on ``dma_tx``, one trial for each spacing from 16
cycles before the SRR's last word on ``link_rx`` to 2 after it. It was run with the bench and cases of
commit 38dbb7e on release 1.6's RTL (``scripts/run_bench.py --only test=window`` in a worktree of ef481db,
base revision, 8.51 ns). The trial at -7 presents a refetch request from offset 0 and resends nothing, and
the outputs that the window rewind should have sent never come:

.. code-block:: text

   cycle 181872: step at -7
   cycle 182086: p0_refetch rx_id 0101 iu 0 offset 00000000 tag 0
   ERROR: cycle 182086: p0_refetch: unexpected request rx_id 0101 iu 0 offset 00000000 tag 0
   ERROR: cycle 232052: outputs still missing after 50000 cycles
     still expected on p0_link_tx: 01010200000a0100 0888000801000000 0b0a010100000000
   ERROR: cycle 232052: expected outputs never seen

The trials at -8 and -6 pass on the same RTL, as does every trial with the fix.

The same cause between stages 1 and 2
-------------------------------------

Stage 2 chose among stage 1's hits with its own cycle's ``newest`` and read the chosen run's fields from its
own cycle's run table. A commit at the edge between the stages that opens a new run reuses the oldest run's
entry. A hit on that oldest run then came first in the new order, ahead of a hit on a newer run of the same
exchange, and stage 2 read the new run's fields for it. The fix registers the runs that open at stage 1's
edge and drops their hits in stage 2.

The step ``reopened`` holds offset 0 of a read in two runs: the first is written too far back to be served,
so an SRR for it is refetched, and the refetch writes the second; five short runs of other reads then make
the first run the oldest of eight. A second SRR from offset 0 races a frame of another read at the same
spacings. Run on a copy of the fixed RTL without the stage 1 part (``valid_hit = first_hit``), with
``lookup race`` then passing, the trial at -8 is refetched and the DMA's frame leaves in place of the
window's last resent frame:

.. code-block:: text

   cycle 201052: step at -8
   ERROR: cycle 202305: p0_refetch: unexpected request rx_id 01c2 iu 0 offset 00000000 tag 0
   ERROR: cycle 202584: p0_link_tx: frame 01010200000a0100 0880000802000000 0bc901c200000000 does not match
     the next expected frame 01010200000a0100 0888000802000000 0bc901c200000000: word 1 is
     0880000802000000, expected 0888000802000000 (mask ffffffffffffffff)
   ERROR: cycle 219348: ring: read of 5c gives 00000043, expected 00000044 (mask ffffffff)

On release 1.6's RTL the step is not reached cleanly, since ``lookup race`` fails first and its missing
outputs hold the run's later steps.

The fix
-------

Commit 6ed19b3 registers, in stage 2 beside ``second_newest``, the found run's provisional flag and its kept
end (``newest_end`` for the newest run, ``prior_end`` for the prior one), and commit 6f51e51 registers
beside them whether a run opened at stage 2's edge. When one did, the newest and prior places have passed to
other runs, and stage 3 reads the registered end and flag, which describe the run table of the cycle in which
the run was chosen. When no run opened, a frame committed in between can only continue the newest run, which
it extends, and the exchange's context has counted that frame, so stage 3 reads the newest run's end and flag
as they stand, as release 1.6 did. Stage 1 registers the runs that open at its edge, and stage 2 drops their
hits. Both steps pass on the fixed RTL, and ``make test`` passes: lint, both revisions' cases, both benches,
the window step at 8.0 ns and the reset order bench.

With 6ed19b3 alone, stage 3 took the registered end in every case. A frame of the SRR's own exchange whose
last word had arrived before its lookup, committed four cycles ahead of the SRR in the context pipeline,
then left the registered end short of the context's offset, and the SRR was refetched where release 1.6
served it from the window. No bench step races an SRR against its own exchange's frame at that spacing;
6f51e51 rests on that reasoning. A frame committed one cycle later, after stage 3, leaves the check on the
run as it was before the frame in both releases, and the SRR is refetched: the run does not yet hold the whole
range up to the context's offset, which the interface's Retained window section requires.
