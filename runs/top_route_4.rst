====================================================================
Top route 4: grid by the via rules, budgets read on the tree, closing
====================================================================

1 Run
=====

The top was laid out again from synthesis to a GDS on the sources of commit
f4a0f82, on the views and GDS of the signed-off slice (slice s4, commit
e566699), with 8 threads and ``ROUTE_DIRTY=1``, in a clean clone. The
outline is that of top route 3. Its changes against top route 3 are listed
below, each with the report line that called for it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Cause
   * - Grid layers joined only to the next, on M6 and M7 straps of their
       own direction, and cuts between M6 and M7 78 nm apart
     - the stacked M5 to M8 vias broke V5.M6.AUX.2, V6.S.1-2-3 and
       V7.M8.AUX.2 at every crossing, tens of thousands of markers in sign-off's
       DRC (top sign-off 1)
   * - Constraints read again once the tree's wires are estimated, at the
       tree, at global route and on extracted wires
     - the port budgets' reference pin, picked as the constraints are read,
       sat 90 ps before sign-off's at the slow corner
   * - A closing stage on the routed database (flow/top/eco.tcl)
     - hold padding on failing setup paths, 41.9% SLVT at the top, slews
       of the scan enables over their limit in sign-off
   * - A forwarded clock's delay buffers kept only where they bring its port
       closer
     - fwd_clk_lnk3 left 36.6 ps early behind two delay buffers, where a
       tree net without them gave +14.0 ps

2 Figures by stage
==================

Setup is read at the slow corner and hold at the fast one. The closing stage
is timed from the extracted SPEF, read with the constraints again.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - Placement
     - -34.6
     -
     - +3.3
     -
   * - Tree and repair
     - -106.2
     - -79,333
     - -43.9
     - 139,711
   * - Global route repaired
     - -110.3
     - -116,561
     - 0.0
     - 205,651
   * - Detailed route, extracted
     - -93.7
     - -146,232
     - -7.5
     - 205,651
   * - Hold padding released
     - -80.3
     - -70,222
     - -7.5
     - 198,378
   * - Final
     - -80.3
     - -70,371
     - -7.5
     - 198,378

Placement reads 13.7 ps worse than in top route 3, and the trial netlist's
bar of -32 ps is missed again. Global routing left 6 gcell edges with more
wires than free tracks, and after repair 1,106 over the adjusted capacity by
1,115 tracks, all within their free tracks (top route 3: 3,109 by 3,602).
The detailed route left 319 markers after the closing pass, and the final
layout 316.

The closing stage took out 7,263 of the 15,944 hold buffers on failing
setup paths, where the hold slack behind them kept 27 ps, and moved 10
loads ahead of shared padding. TNS fell from -146.2 ns to -70.2 ns and the
worst end from -93.7 to -80.3 ps. It then swapped 16,547 SLVT cells with
over 40 ps of setup slack to LVT in place, which took the top's own cells
from 37.0% to 30.0% SLVT with no change of setup. The repair on extracted
wires that follows took each of its three rounds back, since each brought
three more router markers, although each mended hold (+1.5 ps) and most
pins at their limits (297 to 46). Hold therefore stayed at -7.5 ps. Commit
7c22233 adds a plain round of limit and hold repair after it; that round is
not part of this layout. Tried on this layout's detailed route, it met hold
(+1.0 ps, 320 markers, setup -81.2 ps) with 21,054 hold buffers at a margin
of 0 ps, because the repair pads ends that meet hold narrowly; at -0.5 ps
(commit 58c8894) it put 19 buffers on 17 ends. The kernel ended that trial
together with top sign-off 2, and a second trial (closing trial 7) ran the
stage of commit 58c8894 to its end on the same detailed route:

.. list-table::
   :header-rows: 1

   * - Closing stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Markers
     - Cells
   * - Top route 4 (commit f4a0f82)
     - -80.3
     - -70,371
     - -7.5
     - 316
     - 198,378
   * - Closing trial 7 (commit 58c8894)
     - -80.5
     - -70,832
     - +1.6
     - 317
     - 198,405

Closing trial 7 was given no sign-off run and none of the project's checks
but the flow-slack check.

A second run of synthesis and placement in the same folder
repeated placement's worst slack and failing end count exactly
(-34.57 ps, 1,055 ends).

3 Project checks
================

The project's checks ran on the routed top with the slice's netlist and
SPEF. The lines below are as printed::

    SCAN SHIFT PASS: 36 chains, 177616 flops, 12272 cycles
    UTILIZATION PASS: 63.5% (target 63 +/- 1%)
    CHANNELS FAIL: 8 channels, widest 23.87 um (limit 12 um)
    SLVT SHARE PASS: SLVT 30.0% of the chip's cells, worst level 30.0% (limit 32%)
    CLOCK TREE PASS: slow insertion 532 ps, skew 61 ps, fast insertion 352 ps, skew 46 ps, from the PLL
    FLAT TIMING FAIL: func slow, setup -74.1, hold 7.4 ps
    FLAT TIMING FAIL: func fast, setup 56.3, hold -4.7 ps
    FLAT TIMING FAIL: shift slow, setup 1140.5, hold -56.5 ps
    FLAT TIMING FAIL: shift fast, setup 2054.9, hold -32.6 ps
    FORWARDED CLOCK PHASE PASS: slow, worst fwd_clk_lnk4 +9.4 ps, all 13 within 20 ps
    FORWARDED CLOCK PHASE PASS: fast, worst fwd_clk_lnk6 -9.5 ps, all 13 within 20 ps

Against top route 3, flat setup in func mode rose from -119.6 to -74.1 ps,
the clock insertion fell from 605 to 532 ps and the skew across both levels
from 90 to 61 ps, and the SLVT share now passes. Shift hold fell from -42.6
to -56.5 ps at the slow corner.

4 Open
======

- setup after routing (-80.3 ps), hold (-7.5 ps) and the 316 router
  markers;
- flat timing in both modes, above all shift hold;
- the channels of 24 um against 12 um;
- placement at -34.6 ps against the trial bar of -32 ps.
