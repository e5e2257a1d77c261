=====================================================================
Top trials 13 to 15: the scan clock's way to the bypass mux
=====================================================================

1 Cause
=======

Sign-off's run on top route 6 (top sign-off 3) found shift-mode hold misses
of -39.7 ps at SS and -37.2 ps at FF on held descriptor, link and AXI inputs,
where the functional mode met hold. Timing route 6's tree (its ``4_cts.odb``,
placement estimate) in the shift mode showed why: scan_clk came from its pin
on the west edge to the bypass mux about 450 um away through the port buffer
alone, and the mux's arc from it took 503.5 ps early and 772.1 ps late at the
fast corner, where its arc from the PLL's clk_out took 26.9 and 34.0 ps. The
port budgets count from one register's clock pin, with no credit for the
path that it shares with the capturing register, so that spread came on top
of every held input's hold check: -252.9 ps on axi2_wready to
u_merge2.front_sel_q[7] at that stage, where the functional mode read
+15.5 ps.

Four BUFx12f repeaters placed on the straight line from the port buffer to
the mux, tried on the same database, took that path to -14.6 ps, the
remaining 30 ps being the chain's own spread and the mux's two arcs from
scan_clk (32.1 ps early, 53.3 ps late).

2 Runs
======

Each trial ran the top flow from the tree to the GDS at eight threads, on
copies of a build folder made from the sources of commit 8a8d78a with the
changes named, in build folders of their own. The placement was made again
there from the same inputs and gave the same figures as top route 6.

Trial 13: repeaters, and repair in both modes from the tree on
--------------------------------------------------------------

The tree, route and closing stages each timed the functional and the shift
mode in one session (OpenSTA scenes ``slow`` and ``fast`` for ``func``,
``shift_slow`` and ``shift_fast`` for ``shift``), so that hold repair padded
for both. Before the tree's repair the shift mode read -107.2 ps (SS) and
-101.8 ps (FF), total -326,182 ps; the repair added 23,306 cells more than
without the shift mode (158,881 against 135,575), and setup read -150.6 ps
after the tree and -347.7 ps at global route (top route 6: -98.8 and
-186.8 ps), with the incremental global route warning of 5,523 tracks of
overflow. The run was stopped there.

Trial 14: repeaters alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - clock tree, after repair
     - -103.7
     - -74.9
     - 135,575
   * - global route, after repair
     - -82.4
     - +0.8
     - 201,411
   * - detailed route (702 markers)
     - -51.7
     - -4.5
     -
   * - final, extracted (367 markers)
     - -40.9
     - +2.3
     - 201,514

Timed in both modes on its final database and SPEF, shift hold read
-21.1 ps at the slow corner and -22.4 ps at the fast one, against -56.3 and
-34.9 ps for top route 6 timed the same way.

Trial 15: repeaters, and repair in both modes at the closing stage
------------------------------------------------------------------

The closing stage of trial 14 again, on its detailed route, timing both
modes. The repair on extracted wires left both modes' hold as it found them
(-4.5 ps functional, -29.2 ps shift at the fast corner), so the plain hold
round ran: functional hold +3.7 ps, shift hold -8.0 ps (slow) and -21.0 ps
(fast), setup -54.1 ps, 437 markers, 201,660 cells.

3 Decision
==========

The repeaters stay (commit after 8a8d78a; top route 7). Repair in both modes
is not kept: from the tree on it cost more setup than the tree could recover,
and at the closing stage it took 13 ps of setup and 70 markers for 1.4 ps of
shift hold at the fast corner. The closing stage times the shift mode for its
final figures only.
