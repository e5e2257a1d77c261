=====================================================================
Top route 5: the committed flow rebuilt, and where the tree costs
=====================================================================

1 Run
=====

The slice and the top were built again from the sources of commit b916bee
on a new build folder (``make slice-routed views-slice THREADS=8``, then
``make top-routed THREADS=8 ROUTE_DIRTY=1``). The slice gave the figures of
slice s4 again: setup +3.5 ps and hold +7.6 ps after the route, no router
marker, 96,280 cells. The top repeated closing trial 7 (runs/top_route_4.rst)
figure for figure, so the flow repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - placement
     - -34.6
     -
     -
   * - clock tree, after repair
     - -106.2
     - -43.9
     - 139,711
   * - global route, after repair
     - -110.3
     -
     -
   * - final, extracted
     - -80.5
     - +1.6
     - 198,405

The final layout has 317 router markers and 30.0% SLVT among the top's own
cells. No sign-off run of it ended on this machine before the machine was
replaced.

2 Where the tree costs
======================

The tree stage's database (before repair) was timed with propagated clocks
at the slow corner. The worst groups were:

- ``u_merge1.front_q`` to ``axi1_wstrb[2]``, -130.5 ps. The slot select of
  each write-back merge drives all 632 output multiplexers of its master
  through five or six buffer stages, about 165 ps.
- ``axi2_wready`` to ``u_merge2.front_q``, -78.2 ps. The port budgets count
  from the register nearest the mean clock arrival; its late arrival,
  derated, meets the capturing register's early arrival with no common clock
  path to credit, about 85 ps against the same path with ideal clocks.
- ``desc_valid`` to the descriptor queue's ``ready_q``, -55.6 ps, for the
  same reason.

A probe of the registers on port paths of top trial 10's tree (a script run
by hand, not committed) found all 11,184 of them within 30 ps of the mean
arrival (slow mean 594.8 ps, fast 398.5 ps): the losses on the port paths
come from derating without a common path, not from skew.

3 What followed
===============

Commit adc1838 gives each merge 20 copies of its slot select, each steering
32 output bits, and commit 06a23c0 maps the AXI and descriptor cones in
synthesis against budgets 80 ps (inputs) and 45 ps (outputs) tighter. Both
are tried in top trial 10 (runs/top_trial_10.rst).
