=====================================================
Slice sign-off 7: slice s12 on the 256-cycle age RTL
=====================================================

1 Run
=====

One whole sign-off run, ``signoff run signoff/inr_slice.toml -j 3
--record``, judged slice s12 (commit ea6c560, runs/slice_route_8.rst) on
the sources of that commit, on a machine shared with the top's layout runs
and sign-off runs. It took 12,870 s, most of it in the constraint audits
(clocks, constrained, exceptions and sdc ended after 12,828 to 12,831 s).
Slice sign-off 6 (slice s7) was the last whole run before it; no sign-off
ran on slices s8 to s11.

2 Result
========

::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, from the run's report (runs/signoff.csv holds those that it
recorded):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS (func)
     - +16.3 ps, ``sd_data[90]`` to ``u_desc_queue.in_data[90]``
   * - Hold, FF (func and shift)
     - +8.3 ps
   * - Static IR drop, VDD and VSS (limit 1%)
     - 0.73% (5.08 mV) and 0.72% (5.05 mV), at clkbuf_5_20__f_clk
   * - Power
     - 138.9 mW
   * - Mutants caught, all and control (bars 85% and 70%)
     - 26 of 30 (86.7%), 17 of 20 (85%, one more proved equivalent)
   * - Coverage, lines and branches
     - 99.79% (948 of 950), 99.53% (420 of 422)
   * - Bench flits per cycle
     - 0.999
   * - DRC
     - no marker on 77 of the die's 384 windows; 43,106 markers in the 12
       rules that stock blocks break too are not judged
   * - Utilization (sign-off's figure)
     - 63.25%

The mutants that survive, as the run lists them:

- all: 0 (``inr_slice_scoreboard.sv:179``, bit 2 of the state read's
  address), 8 (``inr_slice_grants.sv:231``, ``grants < GRANT_LIMIT`` stuck
  at 1), 18 (``inr_ram_chunk_state.sv:16``, the read enable of a state
  macro inverted), 22 (a constant bit of the row records' pending write);
- control: 93 (``inr_slice_row_records.sv:86``, ``update_scale_we`` stuck at
  1), 94 (``inr_slice_row_records.sv:70``, ``start`` stuck at 1), 106
  (``inr_slice.sv:315``, ``state_re`` inverted).

No test was added for them here; they stand as open items in the README.
