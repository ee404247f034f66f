Faults of release 1.4 shown by the bench
========================================

Four faults of release 1.4's RTL (commit bd906c8) are shown by the bench and cases of release 1.5, run on a
copy of that RTL with a copy of ``design.json`` whose ``files`` name it
(``python3 scripts/run_bench.py --design COPY --build build/old_a``), on the base revision at 8.51 ns. The
fifth, the reset order of the ring crossing, has its own record (reset_order.rst). The same bench and cases
pass every run of both revisions on release 1.5's RTL (``make test``).

CRC byte order
--------------

On release 1.4's RTL every run fails at its first frame on ``link_tx``, whose CRC field holds the value most
significant byte first:

.. code-block:: text

   ERROR: cycle 5306: p0_link_tx: CRC field 980c3e00, expected 003e0c98 (value 980c3e00, lowest byte first), ...
   bench: failed runs: test=workload, test=receive, test=window, test=refetch, test=rewind_hold, test=srr_same_cycle,
   test=slots, test=timeout, test=reset_main, test=reset_ring, test=random,seed=1, test=random,seed=2

The model's CRC check, which ``make cases`` runs, holds the check value 0xCBF43926 of "123456789" to the bytes
26 39 F4 CB.

The other three faults
----------------------

Because the CRC stops every run first, the other faults were shown on a second copy of release 1.4's RTL
with only the CRC placement of release 1.5 applied (``--build build/old_b``). Nine runs pass and three fail,
each at the step written for its fault.

.. code-block:: text

   cycle 8543: step dropped
   ERROR: cycle 10437: p1_refetch: unexpected request rx_id 01da iu 0 offset 00000008 tag 0
   ERROR: cycle 60423: outputs still missing after 50000 cycles

   cycle 16534: step old mark
   ERROR: cycle 19311: p0_link_tx: FCP_DATA OX_ID 0e61 offset 00000200 field 0 is 7f000100, pattern 7f000080
   ERROR: cycle 19311: p0_link_tx: ... length 5 words empty 4, expected 260 words empty 4

   cycle 31053: step unseen
   ERROR: cycle 31626: p0_link_tx: ... word 5 is 00000004c0000000, expected 00000018c0000000
   ERROR: cycle 32949: p0_link_tx: FCP_DATA OX_ID 0f11 offset 00000004 field 0 is 31000006, pattern 31000001
   cycle 33197: step unseen 2
   ERROR: cycle 33614: p0_link_tx: ... word 5 is 00000008c0000000, expected 00000040a0000000
   ERROR: cycle 34877: p0_dma_rx: ... rx_id ffff, expected 022e
   ERROR: cycle 35034: ring: read of 48 gives 00000064, expected 00000060 (mask ffffffff)

- ``dropped`` (``test=window``): after one long run and eight short ones, an SRR for offset 8 of the eighth
  short run is served by refetch, and the frame from the window never comes.
- ``old mark`` (``test=refetch``): the second refetch takes the tag of an answer that waits inside, and that
  old answer of 8 bytes leaves under offset 512 with the bytes of offset 1,024.
- ``unseen`` and ``unseen 2`` (``test=timeout``): a refetch dropped before it was presented leaves the
  exchange moved. The REC reports offset 4 in place of 24, and the DMA's next frame leaves at offset 4 with
  the bytes of offset 24. After the response, the exchange stays in ``READ`` at 8, a new command at its index
  is delivered untracked, and ``PORT_STATUS`` shows ``UNTRACKED``.

Step ``lookup`` of ``test=refetch``, which checks that the slot stays busy until the marked frame is looked
up, passes on this RTL too. In ``test=timeout`` step ``unseen 3`` also fails (its REC reads offset 4 in place
of 24), and the run stops there with 12 errors, so ``unseen 4`` and ``present`` are not reached. The respin's
cases were not run on release 1.4's RTL.
