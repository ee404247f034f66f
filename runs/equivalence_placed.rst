Equivalence of the placed netlist
=================================

This record covers the check of the placed netlist against the RTL on
2026-12-22, why it gave no answer before, and the change that lets ``make
equivalence-place`` end with a proof in under a minute. Every run used 4
threads.

What failed first
-----------------

The earlier checks of the full design gave no answer within 1,800 s and
reported 9,583 registers of the reference without a partner. The cause was not
the naming of arrays. The netlist under check had been synthesized at 05:24,
and the RTL had been edited by the time the reference was written from it, so
the check compared two different designs. The equivalence checker does not
report such a pair as a difference. It matches registers by behaviour, a
changed unit leaves its registers and all logic that reads them without a
partner, and the search runs until its budget is spent.

Four observations show this.

.. list-table::
   :header-rows: 1

   * - Observation
     - Result
   * - Register names of the reference written from the RTL of the 07:01 synthesis, against the synthesis register record
     - all 18,034 kept registers have a bit of the same name, and the 66 other bits are the registers that synthesis removed as unread
   * - Placed netlist of 07:05 against the RTL it was synthesized from
     - proved in 41 s
   * - The same netlist against the RTL as edited by 07:25 (16 recovery slots cut to 8, and more)
     - no answer within 300 s, 1,392 registers without a partner
   * - Register names of the netlist and reference of the run with 9,583 registers without a partner
     - the netlist holds the 22,537 registers of the 127,759-cell synthesis, the reference 18,076 register bits of newer RTL, and 7,396 of these have no flop of the same name

Some of these edits kept the old file time. ``rtl/shorelark_ere.sv`` still
showed 06:55 when it already held 8 recovery slots, where the synthesis of
07:01 had read 16. A rule that compares file times therefore cannot tell that
the netlist is stale.

The fix
-------

Synthesis now keeps a copy of the sources it read, in ``sources/`` beside its
netlist. The check compares the RTL it is given with that copy before anything
else, names each file that differs, and fails at once. It also fails when
synthesis left no copy. The make target first compares the netlist that
placement started from with the current synthesized netlist, so that a
placement of an earlier synthesis fails at once too. The check runs on 4
threads with a budget of 480 s, so that even a run without an answer ends
within 10 minutes.

No split into units was needed, since the whole design is proved in 41 s.

Runs
----

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Result
     - Wall time
   * - Synthesized at 07:01
     - as synthesized
     - proved
     - 31 s
   * - Placed at 07:05
     - as synthesized
     - proved by the present check
     - 44 s
   * - Synthesized from the RTL of 09:14
     - as synthesized
     - proved by the present check
     - 43 s
   * - Placed at 07:05, D inputs of two flops swapped
     - as synthesized
     - fails, no answer
     - 7 min 8 s
   * - Placed at 07:05, an inverter added before one flop's D input
     - as synthesized
     - fails, no answer
     - 7 min 11 s
   * - Placed at 07:05
     - as edited by 09:14
     - fails at once and names the five changed files
     - 0.1 s
   * - ``make equivalence-place`` on the flow's folder at 09:15
     - as edited
     - fails at once, as placement (07:05) started from an earlier synthesis than the present one (07:31)
     - 0.4 s

The swapped pair joins ``u_port1.u_context.c1[102]`` and
``u_port0.u_classifier.count[7]``. The inverter sits before
``u_port0.u_tx_sequencer.u_window.booked_address[0]``. Both faults end without
a trace and without a proof, not with a difference, and the check counts that
as a failure. The registers without a partner that the report lists first are
the spare flops, so the report does not point at the fault. Finding the faulty
register takes a separate search that this check does not make.

The proved placed netlist has 19,022 scan flops (18,034 of the RTL and 988
spares) and 140 clock gates. The proof compares 3,135 points, namely 451
outputs, 2,264 pins of the eight SRAMs and 420 register inputs, and peaks at
1.6 GB.

What the proof covers
---------------------

.. list-table::
   :header-rows: 1

   * - Condition
     - What is left unproved
   * - Scan enable held at 0, scan outputs removed from both designs
     - the shift path, the chain order and the scan outputs
   * - Both clocks named, no check of pulses on clocks and resets
     - glitches on clocks, gated clocks and resets
   * - Registers matched by behaviour, not one to one, because the 988 spare flops have no partner in the RTL
     - a one-to-one pairing, which fails on the spares
   * - The RTL may power up in any state that matches a power-up of the netlist
     - behaviour that depends on power-up values alone
   * - The eight SRAMs compared at their pins
     - the SRAM contents, which rest on the kit's views

Scan mode stays a free input, so the reset bypass is proved in both of its
settings.

Not run
-------

No placement of the present RTL existed at the time of writing, so the check
has not yet passed on the flow's own folder. Since synthesis now writes the
source copy, the next ``make place`` synthesizes again, and ``make
equivalence-place`` then checks that placement.

The check has since passed on the flow's own folder, on the placement of run
place-4 (``runs/place_capture.rst``), in 15 s.
