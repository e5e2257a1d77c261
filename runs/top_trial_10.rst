===========================================================================
Top trials 10 to 12: the replicated slot select, and the closing stage
===========================================================================

1 Runs
======

Top trial 10 ran the whole top flow at four threads on the sources of
commits adc1838 and 06a23c0 (the replicated slot select and the synthesis
budgets), to a GDS. Trials 11 and 12 ran the closing stage alone on trial
10's detailed route, each with a changed ``flow/top/eco.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage (trial 10)
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - synthesis
     -
     -
     - 69,316
   * - placement (ideal clocks)
     - -1.4 (one end)
     -
     -
   * - clock tree, built
     - -88.6
     -
     -
   * - clock tree, after repair
     - -98.8
     - -56.9
     - 137,265
   * - global route, before repair
     - -186.8
     -
     -
   * - global route, after repair
     - -84.6
     - -7.0
     - 184,426
   * - detailed route (627 markers)
     - -88.6
     - -1.3
     -
   * - closing: hold buffers on failing setup released
     - -69.5
     -
     -
   * - closing: repair on extracted wires (kept)
     - -36.0
     - +2.6
     - 184,672
   * - closing: plain round of limit and hold repair
     - -156.7
     -
     -
   * - final (297 markers)
     - -160.0
     -
     - 184,703

Placement went from -34.6 ps (top route 5) to -1.4 ps, and the global
route after repair from -110.3 ps to -84.6 ps with 21,000 fewer cells. The
worst end after the tree was ``desc_data[111]`` into the descriptor queue's
``no_work_q[7]`` (-98.8 ps, through a hold buffer); the merges' ready paths
read -50 to -70 ps and link 7's response stage -42 ps. The closing stage
released 108 hold buffers on failing setup ends, took 27,601 cells from
SLVT to LVT (45.0% to 30.0%), and its repair on extracted wires kept its
round, at -36.0 ps and +2.6 ps.

2 The plain round
=================

The closing stage then ran its plain round of limit and hold repair (commit
7c22233), although hold already met. The limit repair buffered long nets
without timing them, and after the detailed route the write-back nets of
slice 2 into ``g_port[2].g_wb_stages.u_wb_pipe.data[980]`` carried
``load_slew`` and wire buffers of RVT in series: setup fell to -156.7 ps.

Trial 11 put a setup repair between the limit and hold repairs of that
round: -153.2 ps and 325 markers, so it was stopped. Trial 12 ran the round
only where hold misses after the repair on extracted wires, and there as a
hold repair alone; it was running when the machine was replaced, and its
figures were lost. That closing stage is committed as c095991, and its
figures come from top route 6 (runs/top_route_6.rst), which ran the whole
flow on the same sources.
