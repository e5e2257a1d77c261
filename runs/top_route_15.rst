=====================================================
Top route 15: the mended RTL on slice s5 (stopped)
=====================================================

1 Runs
======

The top was taken from synthesis with the RTL of commit 554f396 and the
views of slice s5 (runs/slice_route_5.rst), with ``make top-routed bumps-top
THREADS=8 ROUTE_DIRTY=1``. Top trial 24, the same RTL on the views of the
first slice build of that RTL (s5a), had gone through the closing stage
before it: setup -55.1 ps, hold +0.8 ps, 375 router markers, and shift hold
-153.2 ps on one end, the new release synchronizer's wire, whose exception
came with commit de7387b.

2 First attempt: the clock tree stage stopped
=============================================

The stage ended on the placement check::

    [WARNING DPL-0008] Region placement check failed (1).
     _079429_
    [ERROR DPL-0033] detailed placement checks failed during check placement.

``_079429_`` is the core clock's bypass mux, which the stage places beside
the PLL. The completion fence had taken it into its group by its loads, and
beside the PLL it stands outside that fence.

3 Second attempt: fences on the row grid
========================================

Commit 733003d snapped every fence box inward to the row and site grid,
and the clock tree stage then passed. The global route, however, overflowed
its gcell edges by 11,899 tracks, nearly all horizontal and in the channel
between slices 1 and 2 (x 350 to 400 um, y 600 to 700 um), where the nets
are slice 2's write-back outputs through their repeaters and the port 2
fence (16 x 3.8 um) held 391 cells. The detailed route then held 2,740
violations from its 6th to its 24th iteration, 2,268 of them M7 shorts,
and the run was stopped::

    19545. 11945. 10016. 7539. 3017. 2760. 2740. 2742. 2739 ... 2740

The snapping was reverted, and commit c5bb6d2 takes the bypass mux out of
any fence group before the stage places it (top route 16). The two causes,
the snapped fences and the new slice views, were not separated: top route
16, with the old fences and the same slice views, overflowed by 6,116
tracks at the same place, and its detailed route came down to a few hundred
violations.
