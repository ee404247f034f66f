Reset order of the ring crossing
================================

The reset order bench (Shorelark-ERE verification, Reset order) lets a reset
of one domain reach three flops of the ring crossing and the rest of the
domain one clock edge apart, in every order, and checks the data held across
the crossing. It was run with the bench of commit ce183b6 on the RTL of commit
bd906c8 (release 1.4) and on the fixed RTL of commit 0623062.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Command
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - reset-order-1
     - bd906c8, base and respin
     - ``scripts/reset_order.py`` with ``--sources`` on a copy of its
       ``rtl/``, and with ``--design eco/design.json`` after ``make
       respin-rtl``, at 8.51 ns and (base) 8.0 ns
     - 62 of 150 ordered trials fail (31 orders from both starts)
     - 18 of 150 fail (9 orders from both starts)
   * - reset-order-2
     - 0623062 with the bench of ce183b6
     - ``make test`` and ``make reset-order GRADE=125``
     - 0 of 150 fail
     - 0 of 150 fail

Each run gave the same lines in the simulator and in Verilator, and on both
revisions. The trial of each case in which the reset reaches the whole domain
at once passed on both RTLs. In every run the bench found that ``rst_n``
leaves ``request_sync`` as it is, so no trial forced it: on bd906c8 its reset
value 1 equals its value while the request is up, and on 0623062 the
synchronizer has no reset.

rst_n alone
-----------

On bd906c8 every order that reaches ``access_acknowledge`` at least one
``clk`` edge before ``access_alive`` fails, and no other order does. In the
skew ``perform`` is 1, and the next ``clk`` edge loads ``access_read_data``
again while the ring node waits to take it. Where the rest of the domain was
already cleared, the load reads ``RX_FRAMES`` as 0 (12 orders); elsewhere it
reads the counter, which has counted on since the acknowledge (0000001e or
0000001f, 19 orders). The node samples ``alive_sync`` still at 1, and answers
without the error flag::

   ERROR: rst_n order 3, start 1 ns (access_acknowledge and request_sync and rst_n, then access_alive): access_read_data and access_error changed from 0000001c, 0 to 00000000, 0 at 20709.08 ns, 33.92 ns before the ring node took them
   ERROR: rst_n order 3, start 1 ns (access_acknowledge and request_sync and rst_n, then access_alive): the read of RX_FRAMES was answered with 00000000 without the error flag, where the register file acknowledged 0000001c
   ...
   reset-order: rst_n alone, 62 of 151 trials fail

The reloads that read the counter before it is cleared would pass unseen on a
register that holds still. Reading ``RX_FRAMES`` while frames arrive is what
shows them.

ring_rst_n alone
----------------

On bd906c8 every order that reaches ``state`` and ``byte_index`` before both
``in_valid`` and the rest of the domain fails, and no other order does. The
node then takes the passing byte 0xC5 as the first byte of a request for
itself, and ``access_write`` changes from 0 to 1 while the register file's
request is up::

   ERROR: ring_rst_n order 38, start 1 ns (state and byte_index, then in_valid and ring_rst_n): access_write, access_address and request_data changed from 0, 40, 005a5a5a to 1, 40, 005a5a5a at 691623.00 ns, while the register file's request was up
   ...
   reset-order: ring_rst_n alone, 18 of 151 trials fail

``PORT_ID`` read back its value (00a5c3e1) in every trial. The register file
had performed the read two to three ``clk`` cycles (17 to 26 ns) after the request rose, before the
``ring_clk`` edge that changed the field, so at the block's periods the read
does not become a write. The failure is the change of the field under a raised
request.

Fix
---

Commit 0623062 forms both load enables from flops that a reset clears to 0
alone: the register file captures on ``request_sync`` and an armed flop that
only a low request sets and the capture clears, and the ring node collects a
request's fields only from the second byte of a packet that it served, under
``packet_served`` and a nonzero ``byte_index``. With it the bench passes on
both revisions and in both simulators, at 8.51 ns and at 8.0 ns::

   reset-order: rst_n leaves request_sync as it is, so no order forces it
   reset-order: rst_n alone, 0 of 151 trials fail
   reset-order: ring_rst_n alone, 0 of 151 trials fail
   reset-order: PASS (16 s)

Not checked
-----------

The bench runs on the RTL only, because it forces flops by their RTL names.
The flops that the fix adds (``capture_armed``, ``packet_write``) are reached
only together with the rest of their domain. At 8.0 ns the respin of bd906c8
was not run; the base failed there as at 8.51 ns.
