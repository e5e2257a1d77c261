=============================================================
Slice route 5: output registers at their pins (build s5)
=============================================================

1 Runs
======

The slice was taken from synthesis to views with the RTL of commit 554f396,
which mends the PLL release, the timeouts under steady traffic and the link
rate. The first build used the layout scripts as they stood (s5a). A trial
copy then changed the placement, the clock tree stage and the route stage in
turn, and the result was built again in the project's build folder at
eight threads (s5, commits 2f6c1c8 and d5a71bd).

2 Results
=========

The flow's figures at the slow corner (setup) and the fast corner (hold),
with its own extraction, are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - s5a
     - output registers moved
     - s5
   * - Synthesized cells
     - 81,900
     - 81,900
     - 81,900
   * - Placement setup (ideal clocks)
     - -35.1 ps
     - -6.9 ps
     - -6.9 ps
   * - Global route repaired, setup
     - -56.1 ps
     - -14.5 ps
     - -0.9 ps
   * - Route, setup and hold
     - -42.1 ps (150 ends), +5.0 ps
     - -11.1 ps (422 ends), +8.5 ps
     - +2.2 ps, +8.7 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - Cells after route
     - 93,525
     - 96,332
     - 92,113

The project's checks on s5 read 63.7% utilization (target 63 +/- 1%) and
21.6% SLVT cells in the slice.

3 Causes and fixes
==================

Every failing end of s5a was an output. The placer had left output registers
on the far edge from their pins::

    lnk_req_data[14] pin at 136.224 151.116
    u_walker.req_data[14]$_DFF_P_ at 137.43 2.97
    wb_data[503] pin at 139.008 0.0
    u_drain.wb_data[503]$_DFFE_PP_ at 137.484 118.26

The first, timing-free placement already put ``u_walker.req_data[14]`` at
y = 24 um, and the timing-driven pass moved it further south. An output
keeps about 140 ps after its register's clock, and these paths spent 100 ps
in four or five repeaters. Slice trial 5 had seen the same of the request
register before the RTL gave it a single flop source.

The placement now moves each register that drives an output through
inverters and buffers alone, with them, to the core edge in front of its pin
after the first placement (1,472 cells), so that the scan chains are
stitched with them there, holds them through the timing-driven pass, and
leaves them to detailed placement. The remaining misses (-11.1 ps) were the
registers' own output inverters, kept at the synthesized x1 with an 80 ps
slew: the clock tree stage keeps port drivers from repair, so that sign-off
finds buffers and inverters alone at the ports, and so the repair on routes
could not size them (ODB-0368 on an attempt by hand). The stage now gives a
port driver below x4 the x4 of its own threshold before it keeps it. The
route stage also repairs on the extracted wires after detailed routing,
with the repair step that the top's closing stage uses.

4 Not checked here
==================

The sign-off run on s5 is recorded with the top's runs of the same commit.
The repair on routes and the x4 drivers were not tried apart, so their
shares of the last 14 ps are not known.
