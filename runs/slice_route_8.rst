=====================================================================
Slice route 8: the core's area and the repair share
=====================================================================

1 Runs
======

The slice was laid out from synthesis to GDS and views for the RTL of
commit 2849a24 with the pin table of commit 7c43f8f. Build s10 (commit
856c8bf) sizes the core with a repair share of 6%, build s11 (an experiment
on that commit's sources with a share of 8%, not committed) with 8%, and
build s12 (commit ea6c560) derives the core's width from its stepped height
with a share of 7.5%. Slices s10 and s12 ran at eight and six threads; s10
was built twice from its commit, on two machines, with the same figures.

2 Results
=========

The flow's figures at the slow corner (setup) and the fast corner (hold),
with its own extraction, and the project's checks are listed below. s11
was judged by its die and utilization alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - s10 (commit 856c8bf)
     - s11 (share 8%)
     - s12 (commit ea6c560)
   * - Synthesized cells
     - 82,470
     - 82,470
     - 82,470
   * - Core, die
     - 230.364 x 146.880 um, 234.684 x 151.200 um
     - 231.660 x 149.040 um, 235.980 x 153.360 um
     - 232.794 x 146.880 um, 237.114 x 151.200 um
   * - Placement setup (ideal clocks)
     - -1.6 ps
     - not recorded
     - +0.1 ps
   * - Clock tree, setup and hold
     - +0.9 ps, +8.1 ps
     - not recorded
     - +0.9 ps, +7.9 ps
   * - Global route, repaired, setup and hold
     - +3.1 ps, +9.1 ps
     - not recorded
     - -0.8 ps, +8.8 ps
   * - Route, setup and hold
     - +2.2 ps, +8.5 ps
     - not recorded
     - +2.5 ps, +9.0 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - Utilization (``make check-utilization``, 63 +/- 1%)
     - 64.1% (fail)
     - 62.4%
     - 63.3%
   * - SLVT share (``make check-slvt-slice``)
     - 25.5%
     - not recorded
     - 27.8%
   * - Clock insertion and skew, SS (``make check-clock-slice``)
     - 222 ps, 25 ps
     - not recorded
     - 223 ps, 25 ps
   * - Cells at the end
     - 94,806
     - not recorded
     - 94,030

3 Causes and fixes
==================

The floorplan sums the macros, the synthesized cells, the scan swap, the
SRAM inputs' hold buffers and a repair share of the cell area, and divides
by the target of 63%. Slice s10's floorplan log reads::

    outline: macros 6786, cells 11958, scan 1408, hold 490, repair 717 um2
    outline: core 230.364 x 146.880 um, die 234.684 x 151.200 um

and its routed cells came to 14,889 um2, 8.6% over the synthesized, scan
and hold cells where 6% was allowed. The core was also 0.2% under the sum's
area, since the width was taken from the aspect and the height then rounded
to the step of 2.16 um, so s10 filled 64.1%.

A share of 8% (s11) asked for a height of 148.0 um, which the step rounded
up to 149.04 um: the slice then filled 62.4%, but its die of 153.36 um
would have made the top's die 980 um high. On s11 the top's global route
overflowed by 15,658 tracks in the channel between slices 1 and 2
(runs/top_route_20.rst), and s11 was set aside.

Build s12 takes the height from the aspect, rounds it to the step, and
takes the width from the area over that height, so that the core has the
sum's area. A share of 7.5% keeps the height of 146.88 um and widens the
core by 2.4 um; the top's die stays 1,040 x 970 um, since the notch's x
rounds 2 x 237.114 + 42 um up to 520 um as before::

    outline: macros 6786, cells 11958, scan 1408, hold 490, repair 897 um2
    outline: core 232.794 x 146.880 um, die 237.114 x 151.200 um
    utilization: core 34193 um2, cells 14841 um2, macros 6786 um2
    UTILIZATION PASS: 63.3% (target 63 +/- 1%)

4 Not done
==========

The setup margin after routing is 2.5 ps on s12, and sign-off judges the
slack with its own extraction (runs/slice_signoff_7.rst).
