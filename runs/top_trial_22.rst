===========================================================================
Top trial 22: straps for the PLL's VSS pin and the west leg's port bands
===========================================================================

1 Cause
=======

Top sign-off 8 (ir alone, top route 10) read 3.45% (24.2 mV) on VDD at the
foot of the west leg's lower slices (x 507 um, y 474 um) and 3.90% (27.3 mV)
on VSS at the PLL's VSS pin, against the top's 2%. The PLL's one VSS pin is
an M9 bar that met the grid only where the one M8 VSS strap across the PLL
crosses it; the nearest VSS bumps stand 33 to 47 um away on the M9 straps on
either side, since no core bump comes within 20 um of a VDDA bump. The
west leg's port registers (those of the lower slices in the 92 um between
the notch and the slices, and those of the upper slices north of them) had
M6 every 20 um, where the south edge's bands have it every 6.7 um.

2 Probe
=======

``make ir-probe-top`` (scripts/ir_probe.tcl, now in the repository) reads a
database, can draw the grid again from a grid script, and solves VDD and VSS
with the router's own grid analysis from the bump points of the sign-off
power table, in about 20 seconds. Cells draw their slow-corner power at an
activity of 0.1, the PLL's 4 mW (the specification's estimate) goes on its
instance, each rail's current is taken from 0.7 V, and the layers take the
platform's sheet resistances with 0.4 ohm a square on M8 and M9. It is a
comparison between grids, not a sign-off figure: on top route 10 it read
17.1 mV on VDD and 29.0 mV on VSS where sign-off read 24.2 and 27.3 mV.

Both rows were run on top route 10's final database (commit 4180725's
build), at four threads, with ``IR_GRID`` empty for the first and
``flow/top/power.tcl`` of this commit for the second. Worst drop in mV,
binned over 40 um squares:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD west leg foot
     - VDD west leg north
     - VSS at the PLL
     - VDD south edge
   * - top route 10
     - 17.1
     - 29.0
     - 17.1
     - 15.5
     - 29.0
     - 14.5
   * - this commit
     - 14.5
     - 12.3
     - 7.4
     - 9.8
     - 4.4
     - 14.5

Variants read on the way (same database; VSS solved before VDD, which took
VSS's current from 0.63 V, so their VSS figures are about 1.1 times those
above): the foot band 60 um deep but stopping 17 um short of the slices left
the foot at 16.2 mV; 40 um over the upper slices left 14.6 mV there, 100 um
gave 9.8 mV and 160 um the same; an M8 VDD strap along the two new bands
changed nothing; three M8 straps in each gap across the PLL left 11.4 mV at
its pin, five 4.5 mV. M7 every 20 um a rail over the whole core took the
south edge from 14.5 to 12.1 mV on VDD, but M7 carries the write-back buses
over the slices, and denser M7 cost 40 to 80 ps at global route in top
trials 16 to 20, so it was not taken.

3 Change
========

``flow/top/power.tcl`` adds M6 every 6.7 um from 60 um below the west leg's
lower slices up to them and over 100 um north of its upper slices, and five
1.6 um VSS straps on M8, 3.2 um apart, in each of the two 20 um gaps of the
M8 lattice that cross the PLL. The new M8 straps lie off the bump lattice,
so the bump list does not change.

4 What is left
==============

The worst drop is now the south edge's port band (14.5 mV on VDD in the
probe, which is 2.07% of 0.7 V), and the south leg's north band (14 mV).
In the lowest band the probe reads a plateau of 11 to 13 mV below y = 18 um,
falling to 3 mV at the VDD bump row (y = 32 um): the registers' current
travels south from the bump row on M5 (0.12 um every 5.4 um) and on M7
(every 40 um), and the M6 band straps only spread it sideways. Sign-off has
read 1.2 to 1.5 times the probe, so the top's ir item is expected to stay
open; it is run again on the next full layout.
