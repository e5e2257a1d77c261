==========================================
Top sign-off 23 to 25: top route 23
==========================================

1 Runs
======

Three sign-off runs judged top route 23 (commit e2ca6cc,
runs/top_route_20.rst) with slice s12's views and GDS, each with its own
output folder, on a machine shared with slice sign-off 7 and the layout
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Checks
     - Result
   * - Top sign-off 23
     - 2
     - clocks, sdc, constrained, exceptions
     - no verdict when this record was written: after 3 h 25 min it was still in the constraint audit of func mode at SS
   * - Top sign-off 24
     - 1
     - slack, electrical, corners, parasitics
     - electrical, corners and parasitics pass, slack open, 3,985 s
   * - Top sign-off 25
     - 2
     - ir, power
     - power and VDDA pass, ir open, 6,248 s

A first run of ir and power, started beside the other three, passed power
(5 items, 1,575 s) and was stopped while the drop analysis ran, when the
machine had 2 GB of memory left; the second run started after slice
sign-off 7's mutants had ended.

2 Results
=========

Top sign-off 24::

    fail setup/func/SS: -0.0695 ns (at least 0), axi2_wready to u_merge2.front_sel_q[7]$_SDFF_PP0_/D;
         138 of 53445 endpoints miss, by 4.747 ns in all
    fail hold/func/FF: -0.004182 ns (at least 0), axi2_awready to u_merge2.aw_accept_q$_SDFF_PP0_/D;
         7 of 53480 endpoints miss, by 0.01244 ns in all
    pass hold/shift/FF: 0.008011 ns, u_link6.rsp_stage[763] to u_link6.rsp_stage[967] SI
    pass output_setup/func/SS: 0.002828 ns, u_merge3.slot_q[1101] to axi3_wdata[405]

Against top sign-off 18 on top route 16 (-51.5 ps setup on 295 ends, hold
-6.0 ps on 8 ends, shift hold -0.7 ps), setup is 18 ps worse on fewer ends,
and hold and shift hold are better. The flow's own extraction read
-79.5 ps and +1.0 ps on the same database.

Top sign-off 25 (total power 153.8 mW)::

    fail drop/VDD: 3.1941 % (at most 2), 22.4 mV at clkbuf_leaf_738_port_inner_2644 (594.351, 377.73)
    fail drop/VSS: 3.0344 % (at most 2), 21.2 mV at u_link6.rsp_stage[754]$_SDFF_PP0_ (860.814, 383.94)

Of the 20,858 supply pins on VDD that drop more than 14 mV, all lie in the
south leg's link band (y = 360 to 400 um), most around x = 580 to 620,
840 to 880 and 940 um: the clock leaves of the link registers and the hold
buffers beside them. On top route 16 sign-off read 8.52% and 8.87% inside
slices 2 and 0 (top sign-off 19); the grid over the slices of commit
93b48ef took the worst out of the slices. The project's drop probe reads
13.6 mV on VDD and 12.3 mV on VSS on the same database.

Top sign-off 23 had finished the timing sessions of both modes and was
auditing the func mode's constraints at SS when this record was written;
it has no verdict here. Top sign-off 26 (lock, design, bench, coverage, mutants, goals at two
jobs, commit 9fc9ab2, 2,532 s, started after top sign-off 25) passed bench
(17 runs), coverage (99.85% of lines, 99.30% of branches) and mutants (29
of 30, 14 of 20 against the bar of 70%) and left the goal
``bench_rsp_to_axi_cycles`` open at 20 cycles against 16. Among the
survivors, mutant 90 holds the plain tick of started entries at 0 in the
scoreboard, so that a started chunk that loses flits never times out; no
top bench run shows it. Whether the slice benches catch the same mutation
was not checked, since slice sign-off 7 drew other mutants.

3 Not run
=========

The layout checks
(placement, macros, grid, routing, antenna, structure, crossings, frozen,
rebuilt, levels, size, rtl, equiv, gatesim), DRC and LVS were not run on
top route 23. The machine's memory was held by the runs above and slice
sign-off 7 while these runs went on, the layout checks needed more than the
machine's 47 GB beside a timing run before (top sign-off 22), LVS alone
grew to 47 GB (top sign-offs 4 and 15), and the DRC check needs about nine
hours.
