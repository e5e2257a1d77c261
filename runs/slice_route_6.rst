===============================================================
Slice route 6: counted ticks, SLVT relief (builds s6 and s7)
===============================================================

1 Runs
======

The slice was laid out again at eight threads for the RTL of commit 579282e,
in which unstarted and quarantined entries age at counted ticks. Build s6
used the layout scripts of slice s5 unchanged. Build s7 (commit 9fa674a)
adds a step to the route stage that swaps SLVT cells with setup slack to
spare back to their LVT twins, and was restarted from the route stage.

2 Results
=========

The flow's figures at the slow corner (setup) and the fast corner (hold),
with its own extraction, and the project's checks are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - s5 (commit d5a71bd)
     - s6
     - s7
   * - Synthesized cells
     - 81,900
     - 83,124
     - 83,124
   * - Route, setup and hold
     - +2.2 ps, +8.7 ps
     - -0.4 ps (2 ends), +8.3 ps
     - -0.4 ps (2 ends), +8.3 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - SLVT share (``make check-slvt-slice``)
     - 21.6%
     - 33.9%
     - 27.9%
   * - Utilization (``make check-utilization``, 63 +/- 1%)
     - 63.7%
     - 64.4%
     - 64.4%
   * - Clock insertion and skew, SS (``make check-clock-slice``)
     - 225 ps
     - 240 ps, 29 ps
     - 240 ps, 29 ps
   * - Die
     - 234.036 x 151.2 um
     - 234.09 x 151.2 um
     - 234.09 x 151.2 um

3 Causes and fixes
==================

The repairs at the tree, at global route and on the routed wires take SLVT
twins where they gain most. On s6 they left 32,158 of 94,743 cells SLVT,
over the 32% limit. The route stage of s7 extracts the repaired layout and
swaps cells back in batches, with the rule of the top's closing stage that a
batch which lowers the worst slack or raises the failing total is taken
back::

    route repaired: cells 94237, SLVT 32158 (34.1%), LVT 10638, RVT 51441
    vt: 29957 SLVT cells keep over 25.0 ps, 5772 to swap for 28.0%
    vt: 5772 SLVT cells swapped to LVT; setup wns -0.4 ps, tns -0.7 ps (slow)
    route relaxed: cells 94237, SLVT 26386 (28.0%), LVT 16410, RVT 51441

The two failing ends are outputs against their port budgets::

    wb_data[482] (output)                 355.67  356.03   -0.36 (VIOLATED)
    wb_addr[25] (output)                  355.67  356.00   -0.33 (VIOLATED)

4 Not done
==========

The 0.4 ps miss was not repaired; it stands as a pending row for the flow's
route figure, and sign-off judges the slack. The utilization is 0.4 points
over its band: the core is sized from the synthesized netlist, and the
repairs added more cells than the floorplan's allowance. The core was not
resized, since that would lay out the slice and the top again.
