==============================
Kolwezi-INR top floorplan
==============================

1 Outline
=========

The top is an L. The link-layer neighbor fills a notch at the northeast that
takes half the width and 60% of the height, and hands over the reference
clock at the notch's inside corner. The die is a polygon in the layout
database, so the notch holds no rows, no wires and no pins. The outline
follows from the slice's abstract by the rules of section 4. The figures below
are those of the present abstract (237.11 x 151.20 um, slice s12).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Rule
   * - Bounding box
     - 1,040 x 970 um
     - section 4
   * - Notch
     - x from 520, y from 388 um
     - half the width, 60% of the height
   * - Die area
     - 706,160 um2
     - bounding box less the notch
   * - Core margin
     - 2.16 um
     - eight rows
   * - Rows
     - 393,225 um2
     - after cuts around macros and the PLL's keep-out

2 Slice blocks
==============

The eight slices stand in two blocks of two by two, one in each leg. A slice
has its link pins on the eastern half of its north edge and its write-back,
descriptor, clock and scan pins on its south edge. The table below gives the
placement of each slice (lower left corner).

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 40

   * - Slice
     - Corner (um)
     - Orientation
     - Place
   * - 0
     - 10.830, 655.020
     - FN
     - west leg, upper row, west
   * - 1
     - 271.758, 655.020
     - FN
     - west leg, upper row, east
   * - 3
     - 10.800, 480.060
     - FS
     - west leg, lower row, west
   * - 2
     - 271.728, 480.060
     - FS
     - west leg, lower row, east
   * - 5
     - 530.496, 218.700
     - N
     - south leg, upper row, west
   * - 7
     - 791.424, 218.700
     - N
     - south leg, upper row, east
   * - 4
     - 530.526, 43.740
     - FN
     - south leg, lower row, west
   * - 6
     - 791.454, 43.740
     - FN
     - south leg, lower row, east

A block is 498.0 x 326.2 um. Slices snap to 0.432 um in x (site and M5 track)
and to a row in y, which leaves channels of 23.81 um between columns and
23.76 um between rows. That is twice the limit of 12 um, because the
write-back buses of the facing rows need the tracks, and 12 um channels
overflowed at global route (run record Top route 1). The lower row of the west
leg is flipped so that its link edge faces the south band. The write-back
pins of both rows of the west leg then face the channel between them, and
both rows' write-back buses run south over the lower row on M7, the only
layer that the top has there. The upper row is therefore mirrored about y:
its write-back pins stand over the other half of the lower slice from the
lower slice's own, where unmirrored both buses, some 1,260 wires, had the
same 90 um of M7 over the lower slice and spread along the channel to reach
it (run record Top route 20). The lower row of the south leg is mirrored, so
that its link pins lie under the half of the upper slice that has none and
each port's pins stand straight above its slice's pins. The slice is
4,939.875 M5 pitches wide, so a slice mirrored about y is moved 0.030 um east
of the grid to keep its M5 pins on the top's tracks.

3 Bands
=======

The top's own logic and the link buses live in bands around the blocks, since
over a slice the top has only M7, which runs north-south. The bands are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Band
     - Height
     - Contents
   * - North band, west leg
     - 155 um
     - ports 0 and 1 from the notch to the upper row, their link registers
   * - South band, west leg
     - 92 um
     - ports 2 and 3 to the lower row, their link registers
   * - Link band, south leg
     - 18 um
     - link registers of ports 4 to 7, between the pins and the upper row
   * - AXI band, south leg
     - 43 um
     - write-back merges 2 and 3 and their AXI pins
   * - Southwest square
     - 520 x 388 um
     - PLL, descriptor queue, ring node, resets, merges 0 and 1

A west band carries two ports, 1,268 wires. M4 and M6 give 36.5 horizontal
tracks per micron, and at half of them the wires take 70 um. Rows for the
link registers (two ports of 632 flops, 460 um2) and their repeaters add
22 um, so a band is 92 um. The north band takes the rest of the leg. The
link band of the south leg holds 2,528 flops (920 um2) in 15 um of rows, and
the AXI band holds two merges of about 830 um2 each in 30 um of rows.

Rows stop 1.08 um from a slice, so the 24 um channels of a block hold about
21.6 um of rows. Those between the rows of slices take the repeaters of the
buses that cross the block on M7 and the first buffers of the slice pins that
face the channel. The channels between the columns are now wide enough for
taps and hold rows as well.

4 Outline from the slice size
=============================

The outline follows from the slice abstract, with a slice of width w and
height h, the channel c of 24 um and a side margin of 9 um:

- notch x = 2w + c + 18, rounded up to 10 um, and width = twice that;
- height = the larger of (18 + 2h + c + 40) / 0.4 and
  (2h + c + 92 + 92) / 0.6, rounded up to 10 um.

The present abstract (237.11 x 151.20 um, slice s12) gives 1,040 x 970 um, against
1,000 x 940 um with 12 um channels. The slice of the plan, 180 x 115 um, gave
780 x 730 um with 12 um channels.

5 PLL and reference clock
=========================

The PLL (45 x 35 um) stands at the northeast corner of the southwest square,
with its lower left corner at 466.992, 343.440 um and its upper right corner
inside the core margin at the notch corner. Its keep-out
of 8 um is a placement blockage and holds no rows. A routing
obstruction on M1 to M7 covers the PLL and its keep-out, except a corridor on
M4 in front of its west edge, where its signal pins are. The corridor ends at
the PLL, so no other net can pass through it.

``ref_clk`` enters at the notch corner, 1 um above it on the notch's
west-facing side. One BUFx4 is fixed just outside the keep-out, level with
``ref_in``, and drives it through the corridor, which keeps the pin's
transition under the PLL's limit of 20 ps.

6 Pins
======

Every pin is placed by script, in port order within each interface. Each pin
shape lies wholly inside the die. On the notch's two sides the pins stop
0.096 um short of the edge, because the router treats the notch as wide
metal, so the neighbour's wires reach in to them. The
table below gives the edges and spans.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Interface
     - Layer
     - Edge
     - Span (um)
   * - Link 0, 1
     - M4
     - notch, west-facing
     - y 967.8 to 846.3, port 0 north
   * - Link 2, 3
     - M4
     - notch, west-facing
     - y 516.7 to 395.2, port 3 south
   * - Link 4 to 7
     - M5
     - notch, south-facing
     - x 576 to 984, each above its slice's link pins
   * - AXI 0 to 3
     - M5
     - south
     - x 84.9, 313.4, 619.3 and 877.6, 63 um each
   * - Descriptor, ring, resets, test
     - M4
     - west
     - y 307.9 to 368.0
   * - ``ref_clk``
     - M4
     - notch corner
     - y 389.0

Link and AXI pins are 0.096 um apart (two tracks), the west-edge pins 0.192 um.

7 Power grid
============

The slices bring VDD and VSS out on M6. The top distributes both on M8 and
M9, in straps 1.6 um wide with 40 um between straps of one rail and the other
rail half a pitch away. A bump of each rail sits on every crossing of its own
rail's straps, so each rail has a bump every 40 um in both directions, and the
two arrays interleave. Each bump is a 16 um pad over its M9 strap. The M9
straps cross the slices, and M7 straps every 40 um join them to the slices'
M6 pins. In the top's own rows, the M1 and M2 rails are gathered by M5 straps
0.12 um wide at 5.4 um, and M6 straps every 20 um join the M5 straps to M7.
Each layer joins only the next one up.

The port bands along the south edge and along the south leg's north edge hold
the merges, the link registers and the leaf clock buffers that drive them,
and draw up to 1.5 W/mm2, against well under 0.1 W/mm2 over most of the
core. Across both bands, 40 um deep, M6 runs every 6.7 um. The bump rows lie
so that a VSS row runs inside each band (y = 12.2 um and 372.2 um), and a
VDD strap on M8 runs along the inner side of each band, 3 um from its edge.
The west leg's port registers, in the 92 um between the notch and its lower
slices and north of its upper slices, have M6 every 6.7 um too, from 60 um
below the lower slices up to them and over 100 um north of the upper ones.
M7 keeps its 40 um pitch over the slices, since the write-back buses cross
the slices on it; wider M5 straps (0.216 um) were tried and cost 52 ps of
setup at global route (top trial 23).

The slices draw about 3 W/mm2. A bump area of 40 x 40 um then carries
4.8 mW, or 7.6 mA at 0.63 V, and the top's share of the drop is 2%. The grid
is offset so that its M9 straps cross the PLL clear of its supply pins, and
the M8 straps that cross it join its VSS pin. Since no core bump comes
within 20 um of a VDDA bump, the PLL's VSS current reaches the bumps on the
neighbouring M9 straps over ten more VSS straps on M8, five in each of the
two 20 um gaps of the lattice that cross the PLL, 1.6 um wide and 3.2 um
apart. They lie off the bump lattice and get no bump.

VDDA has two bumps of its own, one on each of the PLL's two M9 VDDA pins, on
M9 wires drawn over those pins, and no strap of the core grid. It is on M9
alone and feeds only the PLL (4 mW).

8 Scan and fences
=================

The top's own flops are swapped to scan flops after the floorplan, except the
synchronizer stages and the PLL's applied configuration. After a first
placement they are stitched by location into four chains of about 3,090 flops
each, on ``scan_in[3:0]`` and ``scan_out[3:0]``.

Units whose placement sets their timing are fenced. A fence holds the unit's
flops and every gate whose loads all lie in the unit, and the table below
lists them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Fence
     - Place
   * - Write-back merges
     - Along the south edge in front of each master's pins, 18 um deep: one
       half of the southwest square's edge for masters 0 and 1, one slice
       wide for masters 2 and 3. The AXI ready inputs fan out to every bit of
       the output registers.
   * - Descriptor queue
     - At the descriptor pins on the west edge, 70 um wide, because
       ``desc_valid`` arrives 288 ps into the cycle.
   * - Completion counters, ring node
     - Side by side under the queue, by the west edge.
   * - Slice ports
     - 16 x 4 um in the rows in front of each slice's ``wb_ready`` pin.
   * - Links 4 to 7
     - The upper 8 um of the band between the notch and the south leg's
       upper row, under each port's pins. The rows below stay free for the
       buffers of the wires that cross the upper row.
   * - Register stages
     - One fence for the stages that fall at one place, at half density.

The placer leaves a register stage between two far units at one end of its
way, since the wire on either side is as long wherever the stage stands. Stage
*i* of *n* is therefore fenced at *i* / (*n* + 1) of the way's length. A way
leaves a west leg slice port at a gate 8 um below the lower row, and a south
leg port along the band under the lower row or along the channel between the
rows to the notch's x. From there it runs straight to the queue, the ring
node, the completion counters or the merge. The descriptor, credit and event
stages of a west leg slice fall at its gate, and its write-back stage halfway
to its merge, in the southwest square.

Each unit's reset register joins its unit's fence, but the reset register of
a west leg slice stays free, since its loads reach from the slice down to the
write-back stage.

9 Port buffers and clock tree
=============================

Every switching port meets a BUFx4 in SLVT placed at its pin, which later
repair leaves in place. The port keeps its name on the outer net. The reference
clock already meets its fixed buffer beside the PLL and gets no port buffer.
The tree builder puts two buffers ahead of the fixed one, and ``ref_in`` then
sees about 9 ps of transition, against 24 ps from the fixed buffer alone.

The core tree starts at the PLL's ``clk_out``. The bypass mux is fixed just
outside the keep-out, level with ``clk_out``, and drives the tree of the top's
24,069 flops and the eight slice clock pins. The builder balances each slice
pin with the slice's own tree as its Liberty view gives it (188 to 230 ps at
the slow corner), so the slice pins are clocked about 210 ps ahead of the
top's flops. The settings of the tree are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - Root buffer
     - BUFx24 in SLVT
   * - Tree buffers
     - BUFx4, BUFx8, BUFx12f and BUFx16f in SLVT
   * - Skew limit of the top's tree
     - 40 ps
   * - Slew aim at the flops
     - 50 ps at the slow corner
   * - Distance between tree cells
     - 150 um
   * - Wider rules
     - upper half of the levels
   * - Data paths
     - not looked at while the tree is built

The builder's default distance gave stages about 60 um apart and 27 levels to
the far ends of the L, and a tree built with the data paths came about 120 ps
later everywhere.

The AXI and descriptor ports count from the register clock pin nearest the
mean arrival of the top's registers. After the tree, each leaf of the
registers that these ports reach or leave that stands over 10 ps before the
mean at both corners takes delay buffers ahead of those registers, measured
on the tree's estimate. The closing stage then takes out the hold buffers on
these ports' failing setup paths and pads each input's end that misses hold at
its own pin, so that an end with one gate behind its input no longer pads the
fan-out that it shares with ends four gates deep. The targets across both levels are 650 ps of insertion
from ``clk_out`` and 120 ps of skew. The figures of the present layout are in
the run record Top route 2.

10 Routing
==========

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry the
supply grid alone, and no signal crosses the PLL or its keep-out on M1 to M7.
The global router keeps 25% of each layer's tracks in hand and stops on any
overflow. Detailed routing starts only from a global route whose setup misses
by no more than 32 ps (5% of the period) and whose hold misses by no more than
10 ps. A trial pass to GDS can be taken past that check with ``ROUTE_DIRTY=1``
on make's command line, and the misses are then only reported.

Each slice has its write-back pins on M5 within 80.5 um of its south edge. In
the west leg the lower row is flipped, so the buses of an upper and a lower
slice start in the same span across the channel, and both cross the lower
slice on M7, the only free layer over it. The span holds 1,258 M7 tracks for
about 1,260 wires, so the rest must spread sideways in the channel first.
With 12 um channels the global route overflowed there. With 24 um channels
it closes with every gcell edge within its free tracks.

The slice's pins are 0.024 um wide at a pitch of 0.096 um on M5, along its
north and south edges. The abstract writer grows the slice's shapes until
neighbours merge, which covers the pin rows, pins and gaps alike, and the
router then read every wire that reaches a pin as a short. In a strip 0.3 um
deep along each pin edge, the abstract's M4 to M6 obstructions are therefore
replaced by the shapes of the slice's GDS: a shape that touches a pin on its
layer is that pin's own wire and joins its port, and every other shape stays
an obstruction (``flow/slice/abstract_edges.py``).
