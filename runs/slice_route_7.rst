=====================================================================
Slice route 7: age steps of 256 cycles, repair share, fixed pins
=====================================================================

1 Runs
======

The slice was laid out from synthesis to GDS at eight threads for the RTL of
commit 2849a24, in which the scoreboard ages its entries in steps of 256
cycles and a first flit no longer takes a step off the age. Build s8
(commit a467fbd) sizes the core with a repair share of 9% in place of 6%.
Build s9 (commit 7c43f8f) places every signal pin from the table of slice
s6's positions.

2 Results
=========

The flow's figures at the slow corner (setup) and the fast corner (hold),
with its own extraction, and the project's checks are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - s7 (commit 9fa674a)
     - s8
     - s9
   * - Synthesized cells
     - 83,124
     - 82,470
     - 82,470
   * - Placement setup (ideal clocks)
     - -4.2 ps
     - -3.9 ps
     - -12.8 ps
   * - Clock tree, setup and hold
     - -0.7 ps, not recorded
     - +4.5 ps, +4.5 ps
     - +1.3 ps, +8.4 ps
   * - Route, setup and hold
     - -0.4 ps (2 ends), +8.3 ps
     - +7.0 ps, +8.0 ps
     - +0.9 ps, +8.6 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - SLVT share (``make check-slvt-slice``)
     - 27.9%
     - 24.2%
     - 22.3%
   * - Utilization (``make check-utilization``, 63 +/- 1%)
     - 64.4% (fail)
     - 62.4%
     - 62.1%
   * - Clock insertion and skew, SS (``make check-clock-slice``)
     - 240 ps, 29 ps
     - 173 ps, 23 ps
     - 246 ps, 31 ps
   * - Cells at the end
     - 94,237
     - 94,757
     - 93,636
   * - Die
     - 234.09 x 151.2 um
     - 236.628 x 153.36 um
     - 236.628 x 153.36 um

3 Causes and fixes
==================

The floorplan sizes the core from the synthesized cells, the scan swap, the
hold buffers of the SRAM inputs and a repair share of the cell area. Slice
s7 was sized with 6% and grew its cells by 10.0%::

    outline: macros 6786, cells 11863, scan 1400, hold 490, repair 712 um2
    utilization: core 33749 um2, cells 14936 um2, macros 6786 um2
    UTILIZATION FAIL: 64.4% (target 63 +/- 1%)

With 9% the core of s8 came out at 34,623 um2 and the slice at 62.4%.

On slice s8 the top's global route overflowed by 18,662 tracks, nearly all
horizontal at the north edge of slice 2 between x = 320 and 440 um (top
route 19, runs/top_route_20.rst). The pin placer had put the pins of s8
elsewhere than those of s7, since it follows the netlist::

    sd_data   s6/s7 x  37.5 - 229.7 um   s8 x  37.5 - 140.8 um
    wb_data   s6/s7 x 115.4 - 206.3 um   s8 x 119.6 - 196.6 um
    wb_strb   s6/s7 x 176.3 - 201.9 um   s8 x 145.6 - 174.7 um

The descriptor inputs closed up onto the write-back bus, whose wires cross
the channel to the top's write-back stage. Build s9 places each pin at the
position that s6's pin placer chose (s7 kept s6's floorplan), from
``flow/slice/pins.txt``, written by ``scripts/slice_pin_table.py`` from s6's
abstract. The table fixes the slice's interface to the top: a later netlist
no longer moves it.

4 Not done
==========

The placement stage of s9 reads -12.8 ps with ideal clocks on the converter's
``leaders_fp32_1`` registers, which the clock tree stage repairs (+1.3 ps).
It stands as a pending row of the flow's placement figure. The setup margin
after routing is 0.9 ps, and sign-off judges the slack with its own
extraction.
