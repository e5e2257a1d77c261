=====================================================================
Top routes 25 to 30: the slice's pin rows, the ports' hold padding
=====================================================================

1 Runs
======

Each run takes the top towards GDS at six threads with ``ROUTE_DIRTY=1`` on
the RTL of commit 2849a24 and slice s12 (runs/slice_route_8.rst), on a new
machine, where slice s12 was built again from commit 4cb451e with the same
figures (+2.5 ps of setup and +9.0 ps of hold after routing). Top routes 27,
28 and 30 start from top route 26's placement, tree and routes, and top route
29 from its placement; the stamps of the build redo only the stages whose
inputs changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - End
   * - Top route 25
     - an experiment on 4cb451e, not committed
     - port leaves balanced after the tree; the closing stage takes out the
       hold buffers on the inputs' failing paths and pads the inputs' ends
     - GDS
   * - Top route 26
     - 42d326a with the tree of 8cc65f5 (its comment aside)
     - the slice's abstract with its pin rows drawn as laid out
     - stopped in the closing stage: its clock sizing met a port skew buffer
       (ODB-0368)
   * - Top route 27
     - 2f2065d
     - the closing stage also takes out the outputs' hold buffers and
       delays the port leaves that are still early
     - GDS
   * - Top route 28
     - 655ca11
     - no delay buffers on port leaves in the closing stage
     - GDS
   * - Top route 29
     - 29ae133
     - the tree as on top route 23 (no port leaf balancing)
     - GDS
   * - Top route 30
     - aef22f7
     - the closing stage's clock sizing may upsize port skew buffers
     - GDS

2 Results
=========

The flow's figures with its own extraction and the project's checks,
against top route 23 (commit e2ca6cc, runs/top_route_20.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top route 23
     - Top route 25
     - Top route 27
     - Top route 28
     - Top route 29
   * - Global route overflow
     - 16 tracks
     - 10 tracks
     - 25 tracks
     - 25 tracks
     - 25 tracks
   * - Global route repaired, setup and hold
     - -104.9 ps, -52.4 ps
     - -132.8 ps, -7.4 ps
     - -102.5 ps, -8.6 ps
     - -102.5 ps, -8.6 ps
     - -137.4 ps, -1.7 ps
   * - After the closing stage: setup (total), hold
     - -79.5 ps (-6,615 ps), +1.0 ps
     - -80.0 ps (-11,001 ps), -0.6 ps
     - -55.3 ps (-10,799 ps), -0.2 ps
     - -55.2 ps (-5,757 ps, 286 ends), +1.2 ps
     - -117.2 ps (-21,895 ps), +1.1 ps
   * - Shift hold, slow and fast
     - +19.6 ps, +8.3 ps
     - +18.9 ps, +4.7 ps
     - +21.5 ps, +8.3 ps
     - +21.5 ps, +8.2 ps
     - +17.0 ps, +8.0 ps
   * - Router markers (check of the final layout)
     - 426
     - 403 after the closing pass
     - 8
     - 8
     - not read
   * - Clock insertion and skew, SS (``make check-clock-top``)
     - 616 ps, 77 ps
     - not run
     - 674 ps, 98 ps
     - 656 ps, 69 ps
     - not run
   * - Flat timing: func setup SS, func hold FF, shift hold FF
     - -76.0, +1.5, +7.7 ps
     - not run
     - -104.8, -5.3, -5.3 ps
     - -58.7, -5.2, -5.2 ps
     - not run
   * - Cells at the end
     - 217,780
     - 198,757
     - 198,310
     - 197,988
     - 216,711

On top route 28 the forwarded clocks are within 12.2 ps of their registers
(all 13 within 20 ps), the 36 scan chains shift (178,609 flops), utilization
is 63.3%, the SLVT share 28.3% of the chip's cells (worst level 29.8%), and
the channels are 23.81 um against 12 um.

3 Causes and fixes
==================

3.1 Router markers
------------------

The slice's pins are 0.024 um wide at 0.096 um pitch on M5 along its north
and south edges. The abstract writer grows the slice's shapes until
neighbours merge, so its M5 obstructions covered the pin rows, pins and gaps
alike: for example one obstruction spanned x = 79.872 to 82.104 um, y = 0 to
0.084 um, over seven pins whose only metal there is their own wires. The
top's router read every wire that reaches such a pin as a short. Commit
42d326a redraws a 0.3 um strip along each pin edge from the slice's GDS (275
obstructions cut, 397 drawn shapes added, 1,235 pin-wire rectangles added to
their pins' ports). Top route 26's detailed route left 8 markers and the
closing pass none, against 503 and 404 on top route 25. The check of the
final layout finds 8, all V6 cut spacing on VSS at x = 477.8 to 478.0 um,
y = 593.0 to 593.3 um, inside slice 2's outline, between vias of the top's
supply grid; they were not mended.

3.2 The ports' setup
--------------------

The AXI and descriptor ports count from the register clock pin nearest the
mean arrival, with no credit for the clock path that it shares with the port
register. With the 5% derates on about 600 ps of tree, that costs about 50
ps of setup at SS on every port path, and hold needs about as much data
delay at FF. Top route 23's worst path (section 3.2 of runs/top_route_20.rst)
carried two hold buffers (95 ps) on the shared fan-out of ``axi2_wready``,
and on top route 25 ``axi1_wdata[436]`` carried 108 ps of hold buffers behind
``u_merge1.slot_q[500]`` while the other input of its output mux met hold at
FF by 10.6 ps with none. The closing stage now takes out the hold buffers on
the ports' failing setup paths (230 of 265 on top route 28) and pads each
input's end that then misses hold at its own pin; its repair on extracted
wires pads the outputs. On top route 28 the flow's worst ends are the
merges' front selects (``axi0_awready`` to ``u_merge0.front_sel_q[15]``,
-55.2 ps, with no hold buffer on the path: 226 ps from the port against 171 ps
left after the port budget, the uncertainty, the setup time and 85 ps
between the reference pin's late clock and the register's early one), the
descriptor queue's ``no_work_q`` (-54.5 ps) and the write-back stage of
port 1 (-52.1 ps).

3.3 Port leaf balancing
-----------------------

Commit 8cc65f5 balances the port registers' leaves after the tree, measured
on the tree's estimate. On top route 26 it took 11 leaves from 10 to 15 ps
early to 20 to 28 ps late, since one buffer of the fastest master added
about 35 ps, and kept them. Commit 2f2065d added delay buffers to early
port leaves in the closing stage with masters chosen by a delay guessed for
a light load; behind them merge 2's slot registers took the clock at
673.5 ps (top route 27), with a clock slew of 132 ps at some registers, and
flat timing read -104.8 ps on the AXI write data. Commit 655ca11 took that
step out. Without the balancing (top route 29) the global route's repair
ended at -137.4 ps and the closing stage at -117.2 ps, so commit d63b867
restores it. On top route 28 the latest registers, 33 of merge 2's at up to
655.8 ps, stand behind one of its buffers, which the closing stage's clock
sizing was not allowed to upsize.

3.4 Flat hold
-------------

Flat timing picks its reference pin among the slices' registers too. Its
worst hold ends on top route 28 are AXI write data outputs whose hold
buffers the closing stage took out, for example ``u_merge0.slot_q[890]`` to
``axi0_wdata[194]`` at -5.2 ps, where the flow reads hold as met. The
outputs' padding was not made to cover flat timing's reference.

4 Top route 30
==============

Top route 30 lets the closing stage's clock sizing upsize the tree's port
skew buffers. Its flow figures: setup -58.1 ps (total -5,699 ps), hold
+1.3 ps; ``make check-clock-top`` reads 651 ps of insertion at SS (limit
650 ps) and 63 ps of skew, and flat timing -60.4 ps of func setup at the
slow corner and -5.1 ps of hold at the fast one. Neither it nor top route 28 meets the insertion
limit, and top route 28 has the better setup, so commit bfdfd40 takes
the closing stage back to commit 655ca11's, and top route 28 is the layout
of record.

5 The layout of record
======================

Top route 28 is built by commit 655ca11. The commits after it that carry
this record change its flow files in one comment only (commit cc6842b, in
flow/slice/abstract_edges.py). Its sign-off runs are in
runs/top_signoff_27.rst.
