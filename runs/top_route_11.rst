===========================================================================
Top route 11: the closing stage's shift-hold padding
===========================================================================

Commit 422ea95 (the grid and constraints of top route 10, with the closing
stage's shift-hold step of commit ed6abcc and the held inputs' hold
exception taken back in bbb860e), ``make top-routed THREADS=8
ROUTE_DIRTY=1``. The floorplan, placement, tree, global and detailed routes
were those of top route 10 (global route after repair -118.8 ps setup,
-3.1 ps hold; 618 router markers after the detailed route).

Closing stage, from ``build/inr_top/6_eco.log``::

    eco both modes: setup wns -35.6 ps, tns -4563.7 ps (slow)
    eco both modes: shift hold wns -21.4 ps, tns -607.1 ps (shift_slow)
    eco both modes: shift hold wns -22.8 ps, tns -15977.7 ps (shift_fast)
    eco: shift hold padding on 1072 ends, 1327 buffers; 914 ends without the setup slack for one
    eco shift padded: setup wns -53.0 ps, tns -7746.9 ps (slow)
    eco shift padded: shift hold wns -22.7 ps, tns -9446.9 ps (shift_fast)
    route: setup wns -53.2 ps, tns -7872.3 ps (slow)
    route: hold wns 1.6 ps, tns 0.0 ps (fast)
    route: cells 201288, SLVT 59974 (29.8%), LVT 46161, RVT 95153

Router markers: 335. Padding the shift-hold misses left the worst of them
where it was, since the 914 ends that needed most had no functional setup
slack for one buffer, and it cost 17.4 ps of functional setup although the
step pads only ends with 25 ps of setup slack (the cause was not traced).
The held inputs'
shift budget was changed instead (commit 31ac3c1: they change 1 ns or more
after scan_clk rises, as the tester's strobe does and as the scan shift
check already drives them), so the step finds nothing to pad on the next
layout.

The same database served two trials of the closing steps of commit
d697d2d, on a copy with the fill taken out: upsizing the clock stages of
the latest registers took the latest from 659 to 621 ps in three rounds
(setup -40.0 to -48.9 ps ahead of the repair), and a 0.16 um M7 wire on
net31919, the one load over 240 ps (275 ps, across slice 2), took its wire
from 58.3 to 43.7 fF and its load under 240 ps. No sign-off ran on this
layout.
