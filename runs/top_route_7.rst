===========================================================================
Top routes 7 and 8, top sign-offs 5 and 6: the scan clock and scan enable
===========================================================================

1 Run
=====

On a new build folder, the slice was built from the sources of commit
8a8d78a (``make slice-routed views-slice THREADS=8``: +3.5 ps setup, +7.6 ps
hold, no marker, 96,280 cells, the figures of slice s4 again) and the top
through its GDS (``make top-routed THREADS=8 ROUTE_DIRTY=1``). The top flow
of commit 8a8d78a repeated top route 6's figures at every stage. The flow of
commit 8e7d08c, which drives scan_clk to the bypass mux through four
repeaters and times the shift mode in the closing stage's final figures
(runs/top_trial_13.rst), then ran from the tree to the GDS in the same
folder; its figures equal those of top trial 14. On this machine the top's
flow from the tree to the GDS took about 25 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - placement (ideal clocks)
     - -1.4 (one end)
     - +2.7
     -
   * - clock tree, built
     - -100.9
     - -72.7
     - 127,148
   * - clock tree, after repair
     - -103.7
     - -74.9
     - 135,575
   * - global route, before repair
     - -128.1
     - -102.6
     -
   * - global route, after repair
     - -82.4
     - +0.8
     - 201,411
   * - detailed route (702 markers)
     - -51.7
     - -4.5
     -
   * - closing: repair on extracted wires
     - -41.0
     - +2.3
     - 201,514
   * - final, extracted (367 markers)
     - -40.9
     - +2.3
     - 201,514

The final figures time the shift mode too: hold -21.1 ps at the slow corner
and -22.4 ps at the fast one (top route 6, timed the same way: -56.3 and
-34.9 ps). Hold repair at global route added 65,836 cells here against
47,161 in top route 6, since hold before it read -102.6 ps against -57.5 ps;
the cause was not traced. 17,644 SLVT cells went to LVT in the closing stage
(38.7% to 30.0%), and hold met after the repair on extracted wires, so no
plain round ran. The flow's limit report is empty. The router's marker
report lists 422 entries (Short 177, Metal Spacing 149, Lef58EolKeepOut 67,
Lef58SpacingEndOfLine 23; 169 on M5, 148 on M6, 77 on M4), where its own
count is 367. 447 ends miss setup;
the worst, from the flow's final report::

    u_merge3.front_sel_q[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1090.74 1131.65  -40.91 (VIOLATED)
    u_merge1.front_sel_q[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1069.61 1110.15  -40.53 (VIOLATED)
    u_merge3.front_sel_q[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1084.76 1123.72  -38.96 (VIOLATED)
    u_merge3.aw_done_q$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R) 1092.35 1127.04  -34.70 (VIOLATED)

2 Project checks on this layout
===============================

``make check-slvt check-utilization check-channels check-clock-top
check-fwd-top check-scan-top`` and ``make -j2 check-flat-top``::

    SLVT SHARE PASS: SLVT 30.0% of the chip's cells, worst level 30.0% (limit 32%)
    UTILIZATION PASS: 63.5% (target 63 +/- 1%)
    CHANNELS FAIL: 8 channels, widest 23.87 um (limit 12 um)
    CLOCK TREE PASS: slow insertion 617 ps, skew 111 ps, fast insertion 416 ps, skew 94 ps, from the PLL
    FORWARDED CLOCK PHASE PASS: slow, worst fwd_clk_lnk3 +15.8 ps, all 13 within 20 ps
    FORWARDED CLOCK PHASE PASS: fast, worst fwd_clk_lnk6 -10.8 ps, all 13 within 20 ps
    SCAN SHIFT PASS: 36 chains, 177696 flops, 12312 cycles
    FLAT TIMING FAIL: func slow, setup -60.0, hold 7.7 ps
    FLAT TIMING FAIL: func fast, setup 56.9, hold -11.2 ps
    FLAT TIMING FAIL: shift slow, setup 889.6, hold -7.8 ps
    FLAT TIMING FAIL: shift fast, setup 1953.6, hold -11.2 ps

Shift hold across both levels went from -51.8 and -23.9 ps (top route 6) to
-7.8 and -11.2 ps. Functional setup across both levels went from -44.5 to
-60.0 ps: its worst path runs from axi3_awready, budgeted from the register
at the mean arrival (581.9 ps late), to u_merge3.front_sel_q[6], whose clock
arrives at 483.4 ps early. ``make ci-top-checks`` passed, with the route's
setup and markers listed in signoff/pending.

3 Top sign-off 5: slack and electrical alone
============================================

``signoff run signoff/inr_top.toml --only slack,electrical -j 1 --out
build/so_slack7`` on this layout ended with a verdict in 30 minutes; the
command's own process peaked at 6.8 GB. Excerpt::

    OPEN  electrical   11 of 13 items passed, 1795 s
            fail slew/func/SS: 253 pins over; worst u_merge1.slot_q[1102]$_DFFE_PP_/SE 0.3592 ns (at most 0.32)
            fail slew/shift/SS: 253 pins over; worst u_merge1.slot_q[1102]$_DFFE_PP_/SE 0.3592 ns (at most 0.32)
    OPEN  slack        38 of 42 items passed, 1796 s
            fail setup/func/SS: -0.048456 ns (at least 0), u_slice0/wb_data[181] to g_port[0].g_wb_stages.u_wb_pipe.data[877]$_DFF_P_/D; 322 of 53425 endpoints miss
            fail hold/shift/SS: -0.013343 ns (at least 0), axi2_awready to u_merge2.aw_accept_q$_SDFF_PP0_/D; 7 of 53461 endpoints miss
            fail hold/shift/TT: -0.014764 ns (at least 0), axi2_awready to u_merge2.aw_accept_q$_SDFF_PP0_/D; 25 of 53461 endpoints miss
            fail hold/shift/FF: -0.015745 ns (at least 0), axi3_bvalid to u_merge3.b_valid_q$_SDFF_PP0_/D; 461 of 53461 endpoints miss

Against top sign-off 3 on top route 6: functional hold now passes at every
corner (it missed by 17.3 ps at FF and 2.6 ps at TT), shift hold misses by
15.7 ps at worst in place of 39.7 ps, and functional setup misses by 48.5 ps
in place of 41.7 ps, now worst on a slice's write-back output to the top's
write-back stage. 253 pins are over their slew limit against 20: the scan
enables of the merges' registers, at the end of a chain of about 30 weak
buffers from scan_en whose last BUFx2 drives 37 loads (359 ps). Both modes
hold scan_en constant, so the flow's repairs never see those slews, while
sign-off judges them.

4 Top route 8: the scan enable tree repaired
============================================

Commit 7ebe847 adds a step to the closing stage: with the case analysis
lifted from scan_en, the buffers and nets of its tree alone are repaired for
their limits, every other cell and net kept, then routed and extracted again.
The closing stage ran again on top route 7's detailed route (``make
top-routed THREADS=8 ROUTE_DIRTY=1``; the stages before it were unchanged);
the same step had given the same figures in a trial build folder first.

The step printed ``eco: scan enable tree of 1571 buffers; pins over a slew
limit with scan_en free: 320 before, 0 after`` and added 51 cells. Final
figures: setup -40.9 ps, hold +2.3 ps, shift hold -21.1 ps (slow) and
-22.4 ps (fast), 201,565 cells, SLVT 30.0%, 428 router markers (482 entries
in the marker report: Short 182, Metal Spacing 152, Lef58EolKeepOut 100;
173 on M5, 153 on M6, 120 on M4), 448 ends missing setup. The project
checks repeated top route 7's figures but for flat timing::

    FLAT TIMING FAIL: func slow, setup -59.5, hold 17.1 ps
    FLAT TIMING FAIL: func fast, setup 57.4, hold -12.9 ps
    FLAT TIMING FAIL: shift slow, setup 889.6, hold -7.7 ps
    FLAT TIMING FAIL: shift fast, setup 1953.6, hold -11.2 ps

``make ci-top-checks`` passed with the route's setup and markers listed in
signoff/pending, and the landing test's steps other than the function
steps (``make ci CI_STEPS="lock convert xcheck slice-flow slice-checks
slice-early slice-equiv top-flow top-checks top-early top-equiv"
THREADS=4``) passed 11 of 11 on this build folder. The layout picture in
doc/images is of this layout.

5 Top sign-off 6: slack and electrical alone on top route 8
===========================================================

``signoff run signoff/inr_top.toml --only slack,electrical -j 1 --out
build/so_slack8`` on this layout ended in 34 minutes; the command's own
process peaked at 6.8 GB. Excerpt::

    FAIL  electrical   13 of 14 items passed, 2064 s
            fail pending/*: nothing fails under the pending row inr_top:electrical: remove the row
    OPEN  slack        38 of 42 items passed, 2066 s
            fail setup/func/SS: -0.048456 ns (at least 0), u_slice0/wb_data[181] to g_port[0].g_wb_stages.u_wb_pipe.data[877]$_DFF_P_/D; 321 of 53425 endpoints miss
            fail hold/shift/SS: -0.012687 ns (at least 0), axi2_awready to u_merge2.aw_accept_q$_SDFF_PP0_/D; 6 of 53461 endpoints miss
            fail hold/shift/TT: -0.014303 ns (at least 0), axi2_awready to u_merge2.aw_accept_q$_SDFF_PP0_/D; 24 of 53461 endpoints miss
            fail hold/shift/FF: -0.016715 ns (at least 0), axi3_bvalid to u_merge3.b_valid_q$_SDFF_PP0_/D; 566 of 53461 endpoints miss

Every slew, capacitance and fanout item passed in both modes at every
corner; the check failed only because its pending row was stale, and the
row is gone. Slack is as on top route 7 within 1 ps; functional hold passes
at every corner.
