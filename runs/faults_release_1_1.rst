Faults of release 1.1 shown by the bench
========================================

Two bench steps of release 1.2 fail on the RTL of release 1.1 (commit 37081f8) and pass on the fixed RTL of
1.2. Each was run with the testbench and cases of 1.2 and a copy of ``design.json`` whose ``files`` name the
RTL of 37081f8 (``python3 scripts/run_bench.py --design COPY``). The same testbench and cases on 1.2's RTL pass
all twelve runs on both revisions (``make test``).

Slot freed by a second end
--------------------------

Step ``slot end`` of ``test=slots`` lets a transfer-ready recovery's end wait behind an SRR paused on
``link_rx`` while its timer runs out, then sends a new SRR of the same port 0 to 15 cycles after the pause
ends. The new recovery must hold its slot (``SLOT_BUSY``, register 0x14, one bit set) and later time out
(``SLOT_TIMEOUT``, bit 5 of ``PORT_STATUS`` at 0x48 and 0x68). To show this fault alone, the run below used
release 1.1's RTL with only the E_STAT fix applied. Delays 0 to 4 fail on both ports, and 5 to 15 pass.

.. code-block:: text

   cycle 18776: step p0 gap0
   ERROR: cycle 21695: ring: read of 14 gives 00000000, expected 1 bits set
   ERROR: cycle 23467: ring: read of 48 gives 00000000, expected 00000020 (mask ffffffff)
   ...
   cycle 44351: step p0 gap5
   ...
   cycle 100604: step p1 gap0
   ERROR: cycle 103519: ring: read of 14 gives 00000000, expected 1 bits set
   ERROR: cycle 105291: ring: read of 68 gives 00000000, expected 00000020 (mask ffffffff)
   bench: test=slots FAIL (2.7 s)

The slot shows free while the new recovery runs, and its time-out never comes. The context pipeline model
finds the same sequence in its copy ``slots_no_ending_flag`` (doc/models.rst, Slot release).

E_STAT bit 30 past the burst end
--------------------------------

Step ``past end`` of ``test=rewind_hold`` sends 4,096 bytes of write data against an FCP_XFER_RDY for 2,048
and then a REC. Word 5 of the answer holds E_STAT, whose bit 30 must be set.

.. code-block:: text

   cycle 13670: step past end
   ERROR: cycle 14389: p1_link_tx: ... word 5 is 0000100080000000, expected 00001000c0000000

On release 1.1's RTL, six runs fail: ``slots`` for the slot fault, and ``workload``, ``receive``,
``rewind_hold``, ``srr_same_cycle`` and ``reset_ring`` for the E_STAT rule, because their hosts also send
write data with no FCP_XFER_RDY, whose burst end is 0.
