==========================================================================
Top route 6 and top sign-off 3: the closing stage without its plain round
==========================================================================

1 Run
=====

On a new build folder, the slice was built from the sources of commit
06a23c0 (``make slice-routed views-slice THREADS=8``: the figures of slice
s4 again), and the top through its GDS with the closing stage of commit
c095991 (``make top-routed THREADS=8 ROUTE_DIRTY=1``). The same top flow at
four threads on a copy of the build folder gave the same figures at every
stage. The top's whole flow took about 25 minutes from placement to GDS.
The closing stage's file then differed from c095991 by comments only; the
landing test's run of the flow step ran that stage again on c095991 and
repeated its figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - synthesis
     -
     -
     - 69,316
   * - placement (ideal clocks)
     - -1.4 (one end)
     - +2.7
     -
   * - clock tree, after repair
     - -98.8
     - -56.9
     - 137,265
   * - global route, after repair
     - -84.6
     - -7.0
     - 184,426
   * - detailed route (627 markers)
     - -88.6
     - -1.3
     -
   * - closing: repair on extracted wires
     - -36.0
     - +2.6
     - 184,672
   * - final, extracted (357 markers)
     - -35.3
     - +2.6
     - 184,672

Hold met after the repair on extracted wires, so the stage printed
``eco: hold met after the repair on extracted wires, no plain round``. The
flow's limit report of the final layout is empty. The router's marker report
lists 409 entries (Short 162, Metal Spacing 151, Lef58EolKeepOut 65,
Lef58SpacingEndOfLine 25; 169 on M5, 151 on M6, 69 on M4), where the
router's own count is 357. Worst setup ends of the flow's final report::

    u_desc_queue.head_no_work_q$_SDFFE_PP0P_/D  1097.63 1132.89  -35.26 (VIOLATED)
    u_merge0.w_done_q$_SDFF_PP0_/D              1111.80 1146.49  -34.70 (VIOLATED)
    axi0_wdata[476] (output)                     785.10  818.13  -33.03 (VIOLATED)
    u_merge3.front_q$_SDFF_PP0_/D               1115.85 1145.62  -29.77 (VIOLATED)

2 Project checks on this layout
===============================

``make check-slvt check-utilization check-channels check-clock-top
check-fwd-top check-scan-top`` and ``make -j2 check-flat-top``::

    SLVT SHARE PASS: SLVT 30.0% of the chip's cells, worst level 30.0% (limit 32%)
    UTILIZATION PASS: 63.5% (target 63 +/- 1%)
    CHANNELS FAIL: 8 channels, widest 23.87 um (limit 12 um)
    CLOCK TREE PASS: slow insertion 612 ps, skew 94 ps, fast insertion 392 ps, skew 69 ps, from the PLL
    FORWARDED CLOCK PHASE PASS: slow, worst fwd_clk_lnk3 +10.4 ps, all 13 within 20 ps
    FORWARDED CLOCK PHASE PASS: fast, worst fwd_clk_lnk6 -9.8 ps, all 13 within 20 ps
    SCAN SHIFT PASS: 36 chains, 177696 flops, 12312 cycles
    FLAT TIMING FAIL: func slow, setup -44.5, hold 10.6 ps
    FLAT TIMING FAIL: func fast, setup 68.0, hold -10.9 ps
    FLAT TIMING FAIL: shift slow, setup 850.0, hold -51.8 ps
    FLAT TIMING FAIL: shift fast, setup 1952.9, hold -23.9 ps

The shift-mode hold misses are on descriptor and AXI inputs that the
constraints hold steady during shift and time against scan_clk from the
register at the mean arrival: in the flat slow session ``desc_valid`` starts
at 912.8 ps and the descriptor queue's ``head_no_work_q`` captures at
1,051.8 ps, with no common clock path to credit.

3 Top sign-off 3: slack and electrical alone
============================================

``signoff run signoff/inr_top.toml --only slack,electrical -j 1 --out
build/so_slack6`` on this layout ended with a verdict after about 28
minutes, its memory sampled every 30 s at 8.1 GB at most. Excerpt::

    OPEN  electrical   11 of 13 items passed, 1700 s
            fail slew/func/SS: 20 pins over; worst u_link6.rsp_stage[554]$_SDFF_PP0_/SE 0.3227 ns (at most 0.32)
            fail slew/shift/SS: 20 pins over; worst u_link6.rsp_stage[554]$_SDFF_PP0_/SE 0.3227 ns (at most 0.32)
    OPEN  slack        36 of 42 items passed, 1702 s
            fail setup/func/SS: -0.04167 ns (at least 0), desc_data[111] to u_desc_queue.head_no_work_q$_SDFFE_PP0P_/D; 164 of 53425 endpoints miss
            fail hold/func/TT: -0.002574 ns (at least 0), u_desc_queue.sd_data_q[102]$_SDFFE_PP0P_/QN to g_port[0].u_desc_pipe.data[212]$_DFF_P_/D; 1 of 53460 endpoints miss
            fail hold/func/FF: -0.017278 ns (at least 0), u_desc_queue.sd_data_q[24]$_SDFFE_PP0P_/QN to g_port[3].u_desc_pipe.data[134]$_DFF_P_/D; 30 of 53460 endpoints miss
            fail hold/shift/SS: -0.0397 ns (at least 0), axi2_wready to u_merge2.w_done_q$_SDFF_PP0_/D; 391 of 53461 endpoints miss
            fail hold/shift/TT: -0.035927 ns (at least 0), axi3_awready to u_merge3.aw_done_q$_SDFF_PP0_/D; 825 of 53461 endpoints miss
            fail hold/shift/FF: -0.037211 ns (at least 0), axi3_awready to u_merge3.aw_done_q$_SDFF_PP0_/D; 1858 of 53461 endpoints miss
    SIGNOFF PARTIAL inr_top (not signed off): 0 passed; open: slack, electrical; not run: lock, design, ...

So the top's timing checks run within this machine's memory when they run
alone at one job; the rows for slack and electrical in signoff/pending now
carry these figures and no longer start with 'tool:'. The other checks were
not run on this layout, and no whole run was tried: its DRC check alone
needs about nine hours at six windows at a time.

4 Landing test steps on these sources
=====================================

``make ci`` with the steps lock, convert, xcheck, slice-flow, slice-checks,
slice-early, slice-equiv, top-flow, top-checks, top-early and top-equiv at
``THREADS=4`` on this build folder: 11 passed, 0 failed. The function steps
(bench, coverage and mutants of both levels) were not run on these sources.
