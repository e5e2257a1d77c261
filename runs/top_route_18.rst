=====================================================================
Top routes 17 and 18: supply straps over the slices, counted-tick RTL
=====================================================================

1 Runs
======

Both runs take the top from floorplan to GDS at eight threads with
``ROUTE_DIRTY=1`` on the slice of the counted-tick RTL (commit 579282e).
Top route 17 (commit 22b5a72) ran on slice s6, top route 18 (commits
9fa674a and a503283 for its closing stage) on slice s7
(runs/slice_route_6.rst). Both have the new supply straps over the slices
(section 3), the shift-hold margin of 8 ps, the functional padding of the
AXI response inputs and up to eight delay buffers for a forwarded clock.
Top route 18's closing stage stopped once on an output port among the
shift-hold ends (STA-2200) and was run again from the routed database after
the fix of commit a503283.

2 Results
=========

The flow's figures with its own extraction and the project's checks are
listed below, against top route 16 (commit c5bb6d2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top route 16
     - Top route 17
     - Top route 18
   * - Placement setup (ideal clocks)
     - -18.5 ps
     - -1.1 ps
     - -6.0 ps (u_merge0.front_sel_q[15])
   * - Clock tree, setup and hold
     - -91.2 ps, -39.8 ps
     - -218.6 ps, -46.4 ps
     - -114.5 ps, -53.5 ps
   * - Global route overflow
     - 6,116 tracks
     - not read
     - 933 tracks
   * - Global route repaired, setup and hold
     - -106.8 ps, -6.8 ps
     - -179.9 ps, -1.7 ps
     - -115.6 ps, -4.4 ps
   * - After the closing stage: setup, hold
     - -51.3 ps, +2.3 ps
     - -70.7 ps, +1.7 ps
     - -45.3 ps, +5.2 ps
   * - Shift hold, slow and fast
     - +16.4 ps, +3.2 ps
     - +15.9 ps, +8.2 ps
     - +14.6 ps, +7.8 ps
   * - Router markers (check of the final layout)
     - 288
     - 368 after the detailed route
     - 417
   * - Clock insertion and skew, SS (``make check-clock-top``)
     - 614 ps, 88 ps
     - 670 ps, 104 ps (fail)
     - 605 ps, 61 ps
   * - Forwarded clocks, worst (``make check-fwd-top``)
     - +21.8 ps (fail)
     - -13.8 ps
     - +7.7 ps slow, -8.5 ps fast
   * - SLVT share of the chip (``make check-slvt``)
     - 23.3%
     - 32.3% (fail, slice s6 33.9%)
     - 27.6%
   * - Cells at the end
     - 193,281
     - 195,865
     - 208,243

Top route 18 is the layout that sign-off judges. Top route 17 is kept only
as this record: its slice's SLVT share and its deeper clock tree (latest
register 692.8 ps after the tree, 672.3 ps after three sizing rounds) failed
the project's checks. With six rounds, top route 18's tree went from 617.5
to 598.8 ps and the fifth round found no stage left to upsize.

3 Supply drop at the slices
===========================

Top sign-off 19 (top route 16) was the first sign-off of the top to count
the slices' own power: 141 mW for each slice, from the slice's sign-off,
1,133 mW of its 1,270 mW. Top route 10's sign-off had counted 114.5 mW in
all. The worst drop lay at the centre of slices 2 and 0 in both rails. The
drop analysis takes a block's current in at the centre and the two ends of
each of its pin shapes, here the 28 M6 straps of each rail that run the
slice's width, and from the centre the current ran 11 to 13 um along M6 to
the nearest M7 strap of its rail, then to M8 straps 40 um apart.

A model of one slice under a piece of the top grid, with ideal supplies on
the M9 straps and the slice's 141 mW, showed where the drop lay (mV at the
slice's centre, VDD and VSS):

.. list-table::
   :header-rows: 1

   * - Grid over the slice
     - Drop
   * - Top route 16's
     - 45, 62
   * - M6 resistance near zero (a bound)
     - 6, 7
   * - M7 VDD and VSS straps 0.5 um either side of the centre
     - 33, 43
   * - That pair, and M8 at twice the density
     - 21, 28
   * - That pair, and three more M8 sets in every 40 um
     - 17, 21

The grid now has the M7 pair over each column of slices and the three M8
sets over the slices' rows (commit 22b5a72). The project's drop probe,
which now puts each slice's 141 mW on its instance (commit abbb295), read
on top route 17's database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Top route 16's, drawn again
     - 58.4 mV (8.34%), at u_slice3
     - 54.6 mV (7.79%), at u_slice2
   * - Commit 22b5a72's
     - 46.7 mV (6.68%), at u_slice5
     - 31.6 mV (4.51%), at u_slice2

The east leg's upper slices (5 and 7) keep the most, 47 and 42 mV on VDD:
the M8 sets stop 6 um short of the PLL's VSS straps, so the slices' upper
45 um has the lattice's VDD strap alone. The drop stays well over the 2%
limit. What is left lies in the slices' own M6 straps and in the top's
M7 to M9, and the next steps would be wider M6 pin straps in the slice and
VDD straps between the PLL's VSS straps.

4 Not done
==========

The merges' front selects remain the worst setup ends: their AXI ready
inputs count from a port register clocked up to 88 ps later than the
merges' own registers, and their hold padding on the same inputs takes
setup slack (two hold buffers, 42 ps, on the worst path of top route 17).
The closing stage's functional hold padding found 10 ends under 8 ps, none
with the setup slack for a buffer. Router markers rose from 288 to 417.
