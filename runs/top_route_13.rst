===========================================================================
Top route 13 and top sign-off 14: 8 ps of hold in hand
===========================================================================

Top route 12 was built again from an empty build folder in a fresh
checkout of commit 0d1cb30 by the landing test's layout steps (10 of 10
passed; the same final netlist as top route 12, byte for byte). In that
checkout the closing stage was then run again with the repair on extracted
wires keeping 8 ps of hold in hand in place of 2 ps; ``flow/top/eco.tcl``
of commit 37f2de8 differs from the file that ran only in the comment above
that line. ``make top-routed THREADS=8 ROUTE_DIRTY=1`` ran the closing
stage and the GDS alone.

Closing stage::

    eco repaired: setup wns -43.0 ps, tns -4505.1 ps (slow)
    eco repaired: hold wns 6.5 ps, tns 0.0 ps (fast)
    route: setup wns -43.0 ps, tns -4502.0 ps (slow)
    route: hold wns 6.6 ps, tns 0.0 ps (fast)
    route: shift hold wns 3.2 ps, tns 0.0 ps (shift_fast)
    route: cells 196968, SLVT 59059 (30.0%), LVT 41372, RVT 96537

359 router markers (431 report entries). The project checks on that build:
SLVT 30.0%, utilization 63.5%, clock tree 558 ps and 95 ps, forwarded
clocks within 17.2 ps and scan shift pass as on top route 12; flat timing
reads func setup -67.8 ps, hold -28.9 ps, shift hold -28.9 ps.

Top sign-off 14, ``signoff run signoff/inr_top.toml --only slack -j 1`` in
that checkout, 30 minutes::

    OPEN  slack        39 of 42 items passed
        fail setup/func/SS: -0.06362 ns, u_slice1/wb_data[4] to g_port[1].g_wb_stages.u_wb_pipe.data[700]$_DFF_P_/D; 403 of 53425 endpoints miss
        fail hold/func/FF: -0.004695 ns, u_desc_queue.sd_data_q[39]$_SDFFE_PP0P_/QN to g_port[2].u_desc_pipe.data[149]$_DFF_P_/D; 7 of 53460 endpoints miss
        fail hold/shift/FF: -0.004695 ns, (the same path); 7 of 53461 endpoints miss

The margin took the descriptor pipe's hold from -6.5 ps on 9 ends to
-4.7 ps on 7: those ends keep more than 8 ps in the flow's timing, and
their capture clock runs through the tree's long stages, which sign-off
reads 10 to 20% slower. Setup did not move. The change is kept, since it
cost nothing; the descriptor pipe's ends need a margin of their own, or a
clock tree with shorter stages.
