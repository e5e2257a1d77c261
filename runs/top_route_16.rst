==================================================
Top route 16: the mended RTL on slice s5
==================================================

1 Run
=====

The top was built from synthesis with the RTL of commit 554f396, the views of
slice s5 and the layout scripts of commit c5bb6d2, with ``make top-routed
bumps-top THREADS=8 ROUTE_DIRTY=1``, after top route 15 had stopped
(runs/top_route_15.rst). Synthesis gave 69,463 cells (69,316 on top route
12).

2 Results
=========

The flow's figures with its own extraction are listed below, against top
route 12 (commit d697d2d, the former RTL and slice s4).

.. list-table::
   :header-rows: 1

   * - Stage
     - Top route 12
     - Top route 16
   * - Placement setup (ideal clocks)
     - -12.3 ps
     - -18.5 ps (u_completion.remaining_q[366])
   * - Clock tree, setup and hold
     - -79.3 ps, -38.8 ps
     - -91.2 ps, -39.8 ps
   * - Global route repaired, setup and hold
     - -117.2 ps, +0.2 ps
     - -106.8 ps, -6.8 ps
   * - After the closing stage: setup, hold
     - -42.9 ps, +3.4 ps
     - -51.3 ps (752 ends), +2.3 ps
   * - Shift hold, slow and fast
     - +15.2 ps, +3.2 ps
     - +16.4 ps, +3.2 ps
   * - Router markers after the detailed route and at the end
     - 828, 363
     - 367, 285 (288 report entries)
   * - Cells at the end
     - 197,001
     - 193,281

The project's checks on top route 16::

    CLOCK TREE PASS: slow insertion 614 ps, skew 88 ps, fast insertion 417 ps, skew 83 ps, from the PLL
    FORWARDED CLOCK PHASE FAIL: slow, worst fwd_clk_lnk3 +21.8 ps, 1 of 13 off by more than 20 ps
    FORWARDED CLOCK PHASE PASS: fast, worst fwd_clk_lnk3 +11.5 ps, all 13 within 20 ps
    SCAN SHIFT PASS: 36 chains, 177721 flops, 12318 cycles
    UTILIZATION PASS: 63.7% (target 63 +/- 1%)
    SLVT SHARE PASS: SLVT 23.3% of the chip's cells, worst level 30.0% (limit 32%)
    CHANNELS FAIL: 8 channels, widest 23.87 um (limit 12 um)

3 Notes
=======

The worst ends after the closing stage are again the merges' front selects
and handshake registers (``u_merge2.front_sel_q[0]`` at -51.4 ps). The
clock insertion rose from 558 to 614 ps: the slices' clock pins are reached
at 380 to 437 ps, and the top's registers are balanced against the slices'
own trees behind them (225 ps at SS on slice s5). The global route
overflowed its gcell edges by 6,116 tracks in the channel between slices 1
and 2, where slice 2's write-back outputs run through their repeaters; the
detailed route came down to 367 violations all the same. Why the channel
holds more demand than on top route 12 was not found.

The closing stage padded one end for shift hold, with one buffer. The
release synchronizer's wire, which that padding could not mend on top trial
24, is bounded with its hold left out (commit de7387b).
