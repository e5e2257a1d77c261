===========================================================================
Top route 12 and top sign-off 10: new grid, held-input budget, clock sizing
===========================================================================

1 Build
=======

Sources of commit d697d2d: the grid of top trial 22 (M6 bands at the west
leg's port registers, ten M8 VSS straps across the PLL), the held inputs'
shift budget from 1 ns (commit 31ac3c1), and the closing stage's clock
sizing and wide-wire steps. ``make top-routed bumps-top THREADS=8
ROUTE_DIRTY=1`` from the floorplan on; the bump list did not change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow)
     - Hold (fast)
     - Other
   * - tree, after repair
     - -79.3 ps
     - -38.8 ps
     - 140,193 cells; top flops' clock at 198 to 596 ps (mean 570),
       slice pins at 360 to 366 ps (top route 10: mean 658, 435 to 459)
   * - global route, after repair
     - -117.2 ps
     - +0.2 ps
     - 196,758 cells (route 10: -118.8, -3.1)
   * - detailed route
     - -95.8 ps
     - -4.0 ps
     - 828 router markers
   * - closing stage
     - -42.9 ps
     - +3.4 ps
     - shift hold +15.2 ps (slow), +3.2 ps (fast); 363 markers; 197,001
       cells; SLVT 30.0%

The clock tree came out about 90 ps shallower than on top route 10 with the
same tree settings; the cause was not traced. The closing stage's clock
sizing ran three rounds and upsized 55 stages; the latest register stayed at
537 to 541 ps (without derate), under its 630 ps aim, and the rounds worked
on the 25 ps aim past the port registers' mean (494 ps), taking the
registers over it from 730 to 153, with setup going from -59.6 to -58.4 ps
ahead of the repair. No load exceeded 240 ps, so no wire was widened. The
shift-hold step padded 8 ends.

2 Project checks
================

On this build (``make -k check-slvt check-utilization check-channels
check-clock-top check-fwd-top check-scan-top`` and ``make -k -j2
check-flat-top``)::

    SLVT SHARE PASS: SLVT 30.0% of the chip's cells, worst level 30.0% (limit 32%)
    UTILIZATION PASS: 63.5% (target 63 +/- 1%)
    CHANNELS FAIL: 8 channels, widest 23.87 um (limit 12 um)
    CLOCK TREE PASS: slow insertion 558 ps, skew 95 ps, fast insertion 388 ps, skew 95 ps, from the PLL
    FORWARDED CLOCK PHASE PASS: slow, worst fwd_clk_lnk6 -17.2 ps, all 13 within 20 ps
    FORWARDED CLOCK PHASE PASS: fast, worst fwd_clk_lnk6 -12.5 ps, all 13 within 20 ps
    SCAN SHIFT PASS: 36 chains, 177696 flops, 12312 cycles
    FLAT TIMING FAIL: func slow, setup -67.7, hold 3.2 ps
    FLAT TIMING FAIL: func fast, setup 42.8, hold -31.9 ps
    FLAT TIMING PASS: shift slow, setup 1154.6, hold 3.2 ps
    FLAT TIMING FAIL: shift fast, setup 2063.3, hold -31.9 ps

The clock insertion is back under its limit (659 ps on top route 10). The
flat misses are port paths of the merges: flat, the port budgets count from
the register nearest the mean arrival of all registers, the slices' own
included, which lies 58 ps (slow) to 88 ps (fast) after the merges'
registers, so the AXI inputs' setup and the AXI outputs' hold lose that
much against the top's own timing.

3 Top sign-off 10: slack and electrical
=======================================

``signoff run signoff/inr_top.toml --only slack,electrical -j 1`` on this
layout, 28 minutes, 6.7 GB::

    FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row inr_top:electrical: remove the row
    OPEN  slack        39 of 42 items passed
        fail setup/func/SS: -0.063539 ns, u_slice1/wb_data[4] to g_port[1].g_wb_stages.u_wb_pipe.data[700]$_DFF_P_/D; 408 of 53425 endpoints miss
        fail hold/func/FF: -0.006501 ns, u_desc_queue.sd_data_q[18]$_SDFFE_PP0P_/QN to g_port[2].u_desc_pipe.data[128]$_DFF_P_/D; 9 of 53460 endpoints miss
        fail hold/shift/FF: -0.006501 ns, (the same path); 9 of 53461 endpoints miss

Electrical passes, so its pending row is removed. Shift setup and every
other hold item pass: the held inputs' shift hold, which missed by up to
22.8 ps as the flow timed it on top route 10, is met.

Setup reads -63.5 ps where the flow read -36.1 ps on the same path. On the
worst path (a slice's write-back output through sixteen buffers to the west
leg's write-back stage) sign-off's launch clock reaches the slice pin at
361.0 ps against the flow's 340.6 ps, its data path takes 468.4 ps against
447.4 ps, and its capture clock is 7.6 ps later. On top route 10 the two
read -35.3 and -35.7 ps. Hold misses by 6.5 ps on 9 ends of the descriptor
pipe, where the flow read +3.4 ps of hold at FF.

4 Not run on this layout
========================

DRC and LVS (their 'tool:' rows stand). Clocks, constrained, ir and power
run on it separately (runs/runs.csv).

5 Top sign-off 11: ir and power
===============================

``signoff run signoff/inr_top.toml --only ir,power -j 1`` on this layout,
60 minutes, 15.3 GB at most for the command::

    PASS  power        5 of 5 items passed
    OPEN  ir           1 of 3 items passed
        fail drop/VDD: 2.7157 % (at most 2), 19 mV at clkbuf_leaf_782_port_inner_2607 (642.897, 20.25)
        fail drop/VSS: 2.2866 % (at most 2), 16 mV at _075753_ (666.873, 20.52)

VDDA passes. Against top sign-off 8 (top route 10: 3.45% and 3.90%) the
PLL's VSS pin and the west leg's bands are gone from the worst points, as
the probe of top trial 22 showed; the south edge's port band is now the
worst on both rails. Binned over 40 um squares, VDD reads 13 to 19 mV along
the south edge and 12 to 15 mV along the south leg's north edge. The probe
read 14.9 mV on VDD on this database, so sign-off read 1.28 times it.

6 Top trial 23: wider M5 straps
===============================

On this database the probe read 12.3 mV on VDD and 11.5 mV on VSS with the
M5 straps at 0.216 um (the kit's next width) in place of 0.12 um. The trial
flow (floorplan to detailed route at four threads, in a copy of the
sources with only that change) read -169.2 ps of setup after the global
route's repair, against -117.2 ps on top route 12, and 963 markers after the
detailed route against 828, so the change was not taken.

7 Top sign-offs 12 and 13: clocks, constrained
==============================================

Each alone at one job on this layout, side by side, 3 h 22 min and 6.7 GB
each::

    OPEN  clocks       13 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.040639 ns (at most 0.032), u_link1.rsp_stage[714]$_SDFF_PP0_/CLK at 0.5282, mean 0.4876; 696 of 11184 port registers over
        fail port_skew/func/TT/core_clk: 0.039642 ns (at most 0.032), ...; 784 of 11184 port registers over
        fail port_skew/func/FF/core_clk: 0.03905 ns (at most 0.032), ...; 825 of 11184 port registers over
    FAIL  constrained  19 of 20 items passed
        fail pending/*: nothing fails under the pending row inr_top:constrained: remove the row

Constrained passes with the held inputs' hold kept from a 1 ns budget, so
its row is removed. Port skew fell from 71.0 ps (top route 8) to 40.6 ps,
with more registers over the 32 ps bar (696 against 46): the shallower tree
and the clock sizing drew the late registers in, and the worst now lie
about 41 ps after the mean.

8 Top sign-off 15: LVS tried again
==================================

``signoff run signoff/inr_top.toml --only lvs -j 1`` alone on this layout,
with nothing else running: the machine's used memory stayed near 12 GB for
the first eight minutes, rose to 45 GB by the sixteenth, and the kernel
ended the run (exit 137), as on top route 6. The row keeps its 'tool:'
reason.
