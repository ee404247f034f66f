Coupled noise on the SRAM tie nets
==================================

The SRAM wrappers tie off the BIST pins, hold ``A_DLY`` at 1 and hold the bit
mask at all ones. Since release 1.1 the placement script shares these tie
cells: up to eight pins within 45 um along a macro's edge share one
``sg13g2_tiehi`` or ``sg13g2_tielo``, which is kept from repair. The routed
base has 256 such nets. Timing treats a tie net as quiet, and the router's
noise estimate leaves tie nets out, so until this run nothing bounded the
glitch that a switching neighbour couples onto them.

.. list-table::
   :header-rows: 1

   * - Pins of one shared tie
     - Tie
     - Nets
   * - ``A_BIST_DIN`` and ``A_BIST_BM``
     - low
     - 128
   * - ``A_BIST_DIN``, ``A_BIST_BM`` and ``A_BIST_ADDR``
     - low
     - 8
   * - ``A_BIST_ADDR``, ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN``
     - low
     - 8
   * - ``A_BM``
     - high
     - 104
   * - ``A_BM`` and ``A_DLY``
     - high
     - 8

``make tie-noise`` runs ``scripts/tie_noise.py`` on the final DEF and on the
sign-off's extraction of one corner (``TIE_CORNER=typ``, ``slow`` or
``fast``), and fails when any tie net's bound is above the margin or when an
input cannot be read.

How the bound is made
---------------------

The check takes as a tie cell every cell whose Liberty output function is a
constant, and as a victim every net that such a cell drives and that reaches
a macro pin. The nets come from the DEF, and each must have the same pins in
the SPEF, or the check stops.

The first bound is charge sharing: every neighbour switches the same way at
once and nothing holds the net, so the glitch is the supply times the
coupling capacitance over the total. The total is the net's own wire and pin
capacitance to ground from the SPEF, plus every coupling capacitor, plus the
input capacitance of the macro pins from the macros' Liberty of that corner.
The tie cell's output has no capacitance in its Liberty and is left out,
which raises the bound. Coupling to another tie net counts as if it switched.
The extraction scales all wire capacitance by the corner (1.12 at the slow
corner, 0.88 at the fast one), and the pin capacitance does not scale, so the
ratio moves a little between corners.

The second bound takes the tie cell's holding resistance R. Each neighbour
is a ramp of the supply over its fastest edge t, coupled through Cc into R and
the net's whole capacitance C. The lumped response peaks at the ramp's end, at
Vdd R Cc / t (1 - exp(-t / R C)), and the check sums it over all neighbours as
if they switched together. Wire resistance, tens of ohms on these nets, is
left out beside R. The cell Liberty gives the tie
cells a function and nothing else, so the tie is taken as a drive-1 cell
and R is read from ``sg13g2_inv_1``: the slope of its delay against load at
the fastest input slew over ln 2, or of its 20 to 80% transition over ln 4,
whichever is larger (the delay gives the larger). In the kit's transistor
netlist the tie's output device is at least as wide as the inverter's (PMOS
1.155 against 1.12 um, NMOS 0.88 against 0.74 um), so this R errs high. For
each neighbour, t is the smallest output transition that its driver's
Liberty gives at the neighbour's own load (its SPEF capacitance and pin
capacitance) at any input slew, read as if it covered the whole swing, which
overstates the slope. A neighbour driven by a tie is quiet here, and none of
the 1,497 neighbours is driven from a port. The reported figure is the
smaller of the two bounds.

The margin
----------

The kit's datasheets of the two macros give no noise margin and no input
thresholds. Their Operating Conditions section gives only the supply range
(1.08 to 1.32 V), the temperature range and the clock's minimum pulse width,
and the Macro Interface Signal List gives each pin's sense and polarity. The
check therefore compares with 30% of the supply, the band near each rail that
the macros' own Liberty leaves out of its slew measurement (slew thresholds at
30% and 70%). This is close to the usual CMOS input low level of 0.3 Vdd. It
is not the macro's figure. A tie-low net is held to the lower threshold and a
tie-high net to 100% less the upper one.

Release 1.1 and release 1.2
----------------------------

The first form of the second bound, Vdd R Cc / t, left out the net's own
capacitance, which takes part of the charge. With it, release 1.1's base
failed at the typical and slow corners on one net, net352, by charge sharing
(360.4 mV against 360 mV, 338.7 against 324). net352 ties ``A_BIST_DIN[49:52]``
and ``A_BIST_BM[49:52]`` of port 0's lower window macro low. Its pins stand
between x = 677.7 and 717.1 um on the macro's edge, but timing-driven placement
had left its tie cell at x = 859.2 um, so the net ran 155 um on Metal5 beside
a scan flop's output, which gave 17.3 fF of its 19.7 fF of coupling. The 45 um
rule bounded the spread of a group's pins and not the distance of its tie.

Release 1.2 places each tie of macro pins at the middle of its pins, outside
the macro, before legalization, and the check takes the ramp response. The
table gives the worst net at each corner, on the sign-off's extraction of
release 1.1's base (run release11-base) and of release 1.2's base (run
signoff-10), with the check of commit 2d9572b and later.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply and margin
     - Holding R, up and down
     - Release 1.1, worst net
     - Release 1.2, worst net
   * - typical, 25 C
     - 1.20 V, 360 mV
     - 3.99 and 3.19 kohm
     - net352, 243.8 mV
     - net1219, 184.1 mV
   * - slow, 125 C
     - 1.08 V, 324 mV
     - 6.25 and 5.32 kohm
     - net352, 229.1 mV
     - net1219, 178.3 mV
   * - fast, -40 C
     - 1.32 V, 396 mV
     - 2.54 and 2.14 kohm
     - net352, 252.6 mV
     - net1219, 179.0 mV

All 256 nets pass on both releases. net1219 ties ``A_BM[60:63]`` of port 0's
high context macro high, and its main neighbour is a reset tree net (3.2 fF).
The fast corner reads the macros' Liberty at -55 C, the only fast corner that
the kit gives for them. Each corner takes about 9 s. The respin has the same
tie nets and cells as its base.

Seen to fail
------------

``make tie-noise-test`` runs the check on the typical extraction and then on
copies of it. In one, both lines that hold the coupling between the worst net
and its main neighbour are multiplied by 10. Its figure rises from 184.1 to
453.7 mV and the check fails against a bound 5% above the extracted figure,
which the extraction as it is passes. A SPEF cut inside a net, one cut before
the worst net, and one with an unreadable capacitance each stop the check with
exit 2. A missing or cut DEF stops it too (run by hand).

What is weak
------------

- The margin of 30% of the supply is not the macro's figure, since the
  datasheets give none.
- Neighbour edges are read from Liberty at each neighbour's load, not from the
  slews that the sign-off reports, and no circuit simulation was run.
- The tie cell's holding resistance is taken from ``sg13g2_inv_1``.
- ``make signoff`` and ``make signoff-respin`` run the check at all three
  corners since commit 70c84ab; runs signoff-10 and
  signoff-respin-3 ran before that, and their figures above come from
  ``make tie-noise`` on their extraction.
