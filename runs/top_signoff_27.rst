============================================
Top sign-off 27 to 34: top routes 27 and 28
============================================

1 Runs
======

Sign-off runs with ``--only``, each with its own output folder, on the
machine that built the layouts (15 cores, 47 GB), with slice s12's views
and GDS. Top route 27 (commit 2f2065d) and top route 28 (commit 655ca11)
are recorded in runs/top_route_25.rst; the runs on top route 28 started
from a checkout of commit 655ca11.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout, jobs
     - Checks
     - Result
   * - Top sign-off 27
     - top route 27, 2
     - slack, electrical, corners, parasitics
     - stopped after about 50 minutes, once top route 27 had been set
       aside; its func SS report read -57.4 ps of setup
   * - Top sign-off 28
     - top route 27, 2
     - clocks, sdc, constrained, exceptions
     - stopped with top sign-off 27, no verdict
   * - Top sign-off 29
     - top route 28, 2
     - slack, electrical, corners, parasitics
     - electrical, corners and parasitics pass, slack open, 2,255 s
   * - Top sign-off 30
     - top route 28, 2
     - clocks, sdc, constrained, exceptions
     - stopped after 1 h 50 min for memory and time, no verdict: the
       constraint audit of func mode at SS had been running for 73 minutes
       and had reached the link ports' outputs
   * - Top sign-off 31
     - top route 28, 2
     - ir, power
     - power and VDDA pass, ir open, 4,242 s
   * - Top sign-off 32
     - top route 28, 2
     - placement, macros, grid, routing, antenna, structure, crossings,
       frozen, size, rebuilt, levels
     - size, structure and crossings pass; antenna, frozen and rebuilt
       N/A; the command's own process was ended by the kernel for memory
       (26.2 GB resident) after 1,179 s, while the routing check's trace
       ran beside top sign-offs 30 and 31, so placement, macros, grid,
       routing and levels have no verdict from it
   * - Top sign-off 33
     - top route 28, 2
     - placement, macros, grid, levels, equiv
     - placement, macros, grid and equiv pass; levels fails, 1,312 s
   * - Top sign-off 34
     - top route 28, 1
     - routing
     - stopped without a verdict after its wire trace, in the first of its
       DRC strips (x up to 33 um), for want of time; the router's own check
       of the final layout finds 8 markers

2 Results
=========

Top sign-off 29::

    fail setup/func/SS: -0.057406 ns (at least 0), u_slice1/wb_data[456] to
         g_port[1].g_wb_stages.u_wb_pipe.data[1152]$_DFF_P_/D; 257 of 53445 endpoints miss, by 4.905 ns in all
    fail hold/func/FF: -0.006103 ns (at least 0), axi2_wready to u_merge2.w_done_q$_SDFF_PP0_/D;
         13 of 53480 endpoints miss, by 0.02507 ns in all

Its other slack figures: func hold at SS +15.1 ps, func setup and hold at
TT +29.4 and +3.9 ps, func setup at FF +72.0 ps, and shift hold +21.4,
+13.8 and +8.5 ps at SS, TT and FF. Against top route 23 (top sign-off 24:
-69.5 ps on 138 ends, -4.2 ps on 7 ends), setup is 12.1 ps better and hold
1.9 ps worse; top route 16 read -51.5 ps and -6.0 ps (top sign-off 18).

Top sign-off 33::

    PASS  equiv        6 of 6 items passed, 111 s
    PASS  placement    4 of 4 items passed, 743 s
    PASS  grid         9 of 9 items passed, 1292 s
    PASS  macros       11 of 11 items passed, 1307 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail inr_slice: no run of its own has judged this GDS

The slice's GDS was built again on this machine from commit 4cb451e with
the same layout figures, and slice sign-off 7, the whole run that passed,
judged the GDS of the machine before; no whole slice run has judged this
one (slice sign-off 7 took 12,870 s).

Top sign-off 32 passed size (2 items), structure (7 items) and crossings
(10 items, 1,130 s) before its end.

Top sign-off 31::

    PASS  power        5 of 5 items passed, 947 s
    OPEN  ir           1 of 3 items passed, 4237 s
            fail drop/VDD: 3.226 % (at most 2), 22.6 mV at clkbuf_leaf_206_port_inner_2630 (598.374, 377.73)
            fail drop/VSS: 3.0573 % (at most 2), 21.4 mV at _081747_ (861.084, 383.94)

Power 145.2 mW (top route 23: 153.8 mW). The drop stands where it stood on
top route 23 (3.19% and 3.03%, top sign-off 25), in the south leg's link
band under the notch.
