First make signoff
==================

Run signoff-1 is ``make signoff`` on a clean clone of commit e1e5eab: synthesis,
the layout to GDS, the whole sign-off in both modes at the slow, typical and
fast corners, and the project's scan shift, four-state reset, spare and
floorplan checks. It took 29 minutes on 8 threads for the layout, 22 of them
in the sign-off.

It is the first run of the flow with the routed timing repair and the
sign-off entries that run layout-1 called for (``runs/layout_first_pass.rst``).

Verdict
-------

.. code-block:: text

   PASS  design, size, bench, coverage, structure, placement, antenna, crossings, grid, equiv,
         macros, gatesim, parasitics, electrical, mutants, slack, corners, power, exceptions,
         clocks, constrained, sdc, routing, ir, rtl, lvs, drc, goals
   N/A   lock (the clone has no lock beside it), frozen, rebuilt, levels, faults
   ERROR record       runs/signoff.csv has no row for shorelark_ere: run once with --record, and commit it
   figures: bench_frame_cycles=268 synth_cells=78182 die_area_um2=4.8673e+06 core_area_um2=4.7694e+06
            cell_area_um2=1.9867e+06 wire_length_um=6.9581e+06 power_mw=105.63 period_ns=8.51
            setup_slack_ns=0.42592 hold_slack_ns=0.057257
   SIGNOFF FAIL shorelark_ere (not signed off): 28 passed; failed: record

The project's checks of the same layout all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - 8 chains, 18,620 flops; chains 0 to 6 of 2,643 or 2,644 flops on
       ``clk``, chain 7 of 114 on ``ring_clk``; every bit out in order
   * - ``make reset-x``
     - RTL and routed netlist from unknown state, each reset alone in
       mid-traffic four times, then both; no unknown control output
   * - ``make check-spares``
     - 4,500 gates and 904 flops in 450 groups, 5.19% of the instances;
       every site within 78.6 um of a group
   * - ``make check-layout``
     - outline, 52.3% of the free core, macros, keep-outs, pin sides and
       order, chains, capture registers and routing layers

Slack by mode and corner, from the sign-off's timing:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst (ns)
     - Where
   * - Setup, functional, slow
     - +0.426
     - ``p0_dma_rx_ready`` to ``u_port0.u_classifier.dma_rx_rx_id[7]``
   * - Setup into the C3 decision, functional, slow
     - +1.07 (run layout-1)
     - ``c3_select_older`` to ``u_port0.u_context.newest[103]``
   * - Hold, all modes and corners
     - +0.057
     - fast corner
   * - Port skew of ``clk`` at the slow corner
     - 0.14 (limit 0.5)
     -

What followed
-------------

The only failure is the missing record of the figures, which is renewed with
``make signoff SIGNOFF_ARGS=--record`` and committed as ``runs/signoff.csv``.
The run called for no change to the RTL, which was frozen at commit 545e026.
Its routed cells, 1,986,719 um2, filled 52.3% of the free core of an outline
sized from an estimate of 1.97 mm2. The outline was then sized from the
measured area (``doc/plan.rst``, RTL freeze), which gives a die of 2,789.76 x
1,753.92 um, and the next run builds that outline.

Not checked: the kit's extra DRC rules and the density rules, which the
sign-off leaves to the release for a block of over 10,000 cells.
