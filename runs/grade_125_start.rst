Starting figure of the 125 MHz grade (run grade125-start)
=========================================================

Release 1.2's routed base (the layout of c1953d8, rebuilt byte for byte at
8be6d8e) timed under the 125 MHz grade's functional constraints: ``clk`` at
8.0 ns, its 0.25 ns setup and 0.05 ns hold uncertainty, the 5% derate on cells
and nets, and the port budgets of the specification, which are the same
nanoseconds in both grades. ``make grade-start GRADE=125`` runs the sign-off's
parasitics, slack and electrical checks with the grade's configuration on the
117.5 MHz layout, then ``make path-groups`` on that extraction, setup with the
slow corner alone loaded and hold with the fast corner alone.

The sign-off's verdict on the three checks: parasitics, slack and electrical
pass, setup slack +0.105 ns (slow corner), hold slack +0.052 ns (fast corner).
The run took 5 min 27 s and at most 2.7 GB in one process.

Worst path of each group
------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at 8.0 ns (slow)
     - Worst path
     - What limits it
     - Hold (fast)
   * - DMA and refetch inputs
     - +0.105
     - ``p1_dma_rx_ready`` to ``u_port1.u_classifier.dma_rx_data[58]``
     - three ``inv_1`` repair inverters (rebuffer20020, 20112, 20110) after
       the input's ``or2_1``; rebuffer20112 drives 98 fF at 0.62 ns of slew,
       and the three take 1.14 ns of the 2.77 ns inside the block
     - +0.076 (``p0_dma_tx_tag[3]``)
   * - Transmit sequencer, register to register
     - +0.155
     - ``u_port1.u_tx_sequencer.command_head[0]`` to ``u_window.query_hit[0]``
     - the window's query compare
     - +0.052 (``sram_data[11]`` into the lower window macro's data pin,
       the block's worst hold)
   * - C3 decision
     - +0.517
     - ``u_port0.u_context.c3_select_older`` to ``tag_busy[15]``
     - an ``and3_2`` that drives 317 fF of wire at 1.01 ns of slew (0.88 ns)
       and the ``a22oi_1`` after it (0.91 ns); an ``a221oi_1`` at 0.875 ns of
       slew earlier on. Change A needs 0.6 ns here
     - +0.106
   * - SRAM read to capture
     - +0.685
     - ``u_port1.u_tx_sequencer.u_window.u_sram_lower`` ``A_DOUT[1]`` to
       ``lower_capture[1]``
     - the macro's 6.80 ns clock to output at the slow corner, with its clock
       pin reached at 1.558 ns and the capture flop at 1.572 ns
     - +1.652
   * - DMA and refetch outputs
     - +1.959
     - ``u_port1.u_classifier.dma_rx_sof`` to ``p1_dma_rx_sof``
     - the 4.3 ns port budget
     - +0.162
   * - Ring crossing, ring node to register file
     - +2.112
     - ``u_ring_node.access_address[7]`` to ``u_registers.access_read_data[26]``
     - the crossing bound of one main clock period
     - none timed
   * - Reset release, ``clk``
     - +2.498
     - ``u_reset_sync_clk.sync_stage2`` to ``u_port1.u_context.c1[87]``
     - the planned reset tree (recovery)
     - +0.635
   * - Link outputs
     - +2.503
     - ``u_port0.u_tx_sequencer.link_tx_data[25]`` to ``p0_link_tx_data[25]``
     - the flop drives 92 fF at 0.58 ns of slew, and the ``buf_1`` output
       buffer 169 fF at 1.07 ns
     - +0.138
   * - Link inputs
     - +3.033
     - ``p1_link_rx_sof`` to ``u_port1.u_classifier.pin_sof``
     - the 3.4 ns port budget
     - +0.087
   * - Ring crossing, register file to ring node
     - +6.655
     - ``u_registers.access_read_data[23]`` to ``u_ring_node.response_data[23]``
     - the crossing bound
     - none timed
   * - Ring ports
     - +19.576
     - ``u_ring_node.ring_out_data[7]`` to ``ring_out_data[7]``
     - the 18 ns ring budget at 40 ns
     - +0.236
   * - Reset release, ``ring_clk``
     - +34.564
     - ``u_reset_sync_ring.sync_stage2`` to ``u_ring_node.send_index[2]``
     - the 40 ns ring clock
     - +1.153

Every group meets 8.0 ns on the 117.5 MHz layout, but the C3 decision keeps
0.517 ns, short of the 0.6 ns that change A needs, and the DMA ready input and
the transmit sequencer keep less than a fifth of a nanosecond. The grade's plan
follows from the paths:

- DMA ready input: the repair left ``inv_1`` inverters on a net of six loads
  and 98 fF. The grade's repair runs against 8.0 ns, which asks it to size or
  replace them; the result is judged on the same path.
- C3 decision: the ``and3_2`` on 317 fF is a long wire out of the context
  channel, unbuffered because the path met 8.51 ns with the margin that the
  layout constraints ask. Drivers and buffering come first; the C3 logic's
  placement in the context channel stays, since packing the channel harder
  raised the overflow at its ends before (run ch-5, runs/context_channels.rst).
- SRAM read: the macro's own access time binds; the clock reaches the macro and
  its capture flops together, and 0.685 ns is kept.
- Hold: the worst hold, +0.052 ns into an SRAM data pin, is the grade's too.
  More setup repair at 8.0 ns may cost hold at the fast corner, which is judged
  at sign-off with one corner loaded.
