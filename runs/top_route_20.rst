=====================================================================
Top routes 19 to 24: channel overflow, the mirrored upper row
=====================================================================

1 Runs
======

Each run takes the top from floorplan towards GDS at eight threads (six for
top routes 23 and 24) with ``ROUTE_DIRTY=1`` on the RTL of commit 2849a24
(age steps of 256 cycles), on the slice named with it
(runs/slice_route_7.rst, runs/slice_route_8.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, slice
     - Change
     - End
   * - Top route 19
     - a467fbd, s8
     - slice pins moved with the slice's netlist
     - global route overflow 18,662 tracks; stopped in the detailed route
   * - Top route 20
     - 7c43f8f, s9
     - slice pins from slice s6's table; die 980 um high
     - overflow 16,800 tracks, -247 ps after repair, 720 router markers;
       stopped in the closing stage
   * - Top route 21
     - 856c8bf, s10
     - repair share 6% in the slice, die 970 um high again
     - GDS; built twice from its commit with the same figures up to the
       repaired global route
   * - Top route 22
     - an experiment on s11 (slice repair share 8%), not committed
     - slice die 153.36 um high
     - overflow 15,658 tracks; stopped
   * - Top route 23
     - e2ca6cc, s12
     - the west leg's upper row mirrored about y
     - GDS; the layout that sign-off judges
   * - Top route 24
     - an experiment on e2ca6cc, not committed
     - the slice's abstract kept as drawn within 2 um of its edge
       (``-bloat_factor 0 -edge_detail 2.0``)
     - global route overflow 28,862 tracks; stopped by the flow (GRT-0116)

A supply grid experiment on slice s10 (top route 21's sources with the grid
of commit 22b5a72) overflowed by about 13,234 tracks at global route, so
the grid of commit 93b48ef was not the cause of the overflow: the top's
signals use M2 to M7 and the new straps are on M7 to M9.

2 Results
=========

The flow's figures with its own extraction and the project's checks,
against top route 18 (commit a503283, runs/top_route_18.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top route 18
     - Top route 21
     - Top route 23
   * - Placement setup (ideal clocks)
     - -6.0 ps
     - -0.7 ps
     - +4.6 ps
   * - Clock tree, setup and hold
     - -114.5 ps, -53.5 ps
     - -99.4 ps, -33.2 ps
     - -80.1 ps, -44.9 ps
   * - Global route overflow
     - 933 tracks
     - 10,109 tracks
     - 16 tracks
   * - Global route before repair, setup
     - not recorded
     - -154.7 ps
     - -119.8 ps
   * - Global route repaired, setup and hold
     - -115.6 ps, -4.4 ps
     - -198.7 ps, -7.2 ps
     - -104.9 ps, -52.4 ps
   * - After the closing stage: setup (ends, total), hold
     - -45.3 ps (total -16,144 ps), +5.2 ps
     - -89.1 ps (172 ends, total -4,133 ps), -0.2 ps
     - -79.5 ps (223 ends, total -6,615 ps), +1.0 ps
   * - Shift hold, slow and fast
     - +14.6 ps, +7.8 ps
     - +19.0 ps, -0.2 ps
     - +19.6 ps, +8.3 ps
   * - Router markers (check of the final layout)
     - 417
     - 466
     - 426 (352 after the closing stage's own pass)
   * - Clock insertion and skew, SS (``make check-clock-top``)
     - 605 ps, 61 ps
     - not run
     - 616 ps, 77 ps
   * - Forwarded clocks, worst (``make check-fwd-top``)
     - +7.7 ps slow, -8.5 ps fast
     - not run
     - -8.3 ps slow, -7.9 ps fast (fwd_clk_lnk5), all 13 within 20 ps
   * - SLVT share of the chip (``make check-slvt``)
     - 27.6%
     - 30.0% at the top
     - 27.6% (top 26.8%, slice 27.8%)
   * - Cells at the end
     - 208,243
     - 199,937
     - 217,780

3 Causes and fixes
==================

3.1 The channel between slices 1 and 2
--------------------------------------

Top route 21's congestion report holds 3,987 gcells over capacity, 10,104
of the 10,109 tracks horizontal, all in the channel between the west leg's
rows at x = 320 to 400 um (2,603 and 2,544 tracks in the two 20 um squares
at x = 360 and 380 um, y = 640). Both rows of the west leg have their
write-back pins (``wb_data`` and the rest, 632 wires a slice, x = 115 to
206 um of the slice) on the channel, and the write-back stage of slices 0
to 3 stands south of the lower row, so both buses cross the lower slice on
M7, the one layer that the top has over a slice. Unmirrored, slices 1 and
2 put their pins over the same 90 um of slice 2; its M7 tracks there hold
about 1,000 wires after the layer adjustment, so the router spread the
wires west along the channel to reach free tracks, and the channel's
horizontal tracks ran out. Why top route 18, with the same pins on slice
s7, overflowed by only 933 tracks was not analysed; the demand there sat
near the capacity.

Commit e2ca6cc places the upper row FN, so that its write-back pins stand
over the other half of the lower slice, x = 303 to 394 um for slice 1
against 387 to 478 um for slice 2. Top route 23's global route overflowed
by 16 tracks, and setup before repair went from -154.7 to -119.8 ps.

3.2 Setup after the closing stage
---------------------------------

The worst ends of top route 23 are the merges' front selects (80 of 223),
``axi3_wdata`` (59) and the descriptor queue's ``no_work_q``. The worst
path::

    clock network delay (propagated)           595.4
    input external delay                352.0  947.4  axi2_wready
    port_buffer_1832/Y (BUFx4)           40.5 1000.2
    hold368793/Y (BUFx2)                 43.2 1043.4
    remap78431/Y (OA21x2)                34.9 1078.3
    rebuffer56504/Y (BUFx6f)             31.9 1110.2
    hold368799/Y (BUFx2)                 51.7 1161.9
    _112371_/Y (AO33x2)                  42.1 1204.0  u_merge2.front_sel_q[4]/D
    capture clock                              1160.0  (-20.0 uncertainty, -15.5 setup)
    slack                                       -79.5

The input's budget counts from a port register clocked at 595 ps, the
merge's register is clocked at 520 ps, and two hold buffers (95 ps) sit on
the shared part of the ready input's fan-out. The global route's hold
repair stopped at its buffer limit (RSZ-0508, 32,935 buffers) with -52.4 ps
left, on input ports whose budgets count from the same late reference
(``axi0_awready`` to ``u_merge0.aw_accept_q``, the descriptor queue's
entries from ``desc_data``); the closing stage then took 1,034 of 1,296 hold
buffers off failing setup paths and ended at +1.0 ps of hold. Moving the
hold padding off the shared fan-out, or clocking the merges' registers
nearer the reference, was not tried.

3.3 Router markers
------------------

Of top route 23's 494 entries of the detailed route's report, 113 lie at
y = 806 um (the west leg's upper edge), 103 at y = 480 um and 84 at
y = 219 um, all on slice edges with pins: shorts of the top's M4 to M6
wires with a slice (``inst:u_slice0``) over the pins, and spacing and
end-of-line rules beside them. The slice's abstract grows its shapes to
merge (``-bloat_factor`` 10), which closes the gaps between pins on M5.
Top route 24 wrote the abstract as drawn within 2 um of the edge: the
global route then overflowed by 28,862 vertical tracks in the channel
between the west leg's columns (x = 240 to 280 um, y = 480 to 620 um), and
the flow stopped. The abstract was left as it was.

4 Static drop
=============

The grid over the slices was changed in commit 93b48ef after three
attempts, judged with the project's drop probe (``make ir-probe-top``, the
router's analysis of the top's grid with each slice's 141 mW on its
instance and the sign-off bumps) on top route 17's database, against the
limit of 14 mV (2% of 0.7 V):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Commit 22b5a72 (top route 17)
     - 46.7 mV
     - 31.6 mV
   * - 1: M8 at every 8 um over the slices' rows, one rail
     - 35.5 mV
     - 21.0 mV
   * - 2: and M7 pairs 1.5 um inside each slice edge
     - 24.9 mV
     - 12.5 mV
   * - 3: M8 alternating between the rails every 4 um (commit 93b48ef)
     - 12.9 mV
     - 12.6 mV

On top route 21's final database the probe read 16.0 mV (2.28%) on VDD, at
a clock buffer of the south leg's port band beside the notch (599.0,
377.7 um), and 13.6 mV (1.95%) on VSS. Sign-off's own figures on top route
23 are in runs/top_signoff_23.rst.

5 Not done
==========

The closing stage's setup miss of -79.5 ps is 34 ps short of top route
18's -45.3 ps, and the markers (426) are above top route 16's 288; both
stand in signoff/pending. No ECO beyond the closing stage ran on top route
23.
