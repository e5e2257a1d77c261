===================================================
Slice sign-off 3 to 5: slice s5 on the mended RTL
===================================================

1 Runs
======

Three sign-off runs judged slice s5 (commit d5a71bd, runs/slice_route_5.rst)
at four jobs, on a machine shared with the top's layout and sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Checks
     - Result
   * - Slice sign-off 3
     - commit d5a71bd, the benches before commit 51c19b3
     - all, ``--record``
     - 27 passed, goals failed, 4,255 s
   * - Slice sign-off 4
     - commit 51c19b3 (the benches' new checks)
     - lock, design, bench, coverage, mutants, goals
     - 5 passed, goals failed, 608 s
   * - Slice sign-off 5
     - commit c5bb6d2
     - all, ``--record``
     - SIGNOFF PASS, 28 passed, 4,616 s

2 Results
=========

Sign-off 3 and 4 failed only the goals check, on the pending row of the
throughput, which the runs' own figure no longer needed::

    fail pending/bench_flits_per_cycle: nothing fails under the pending row
    inr_slice:goals:bench_flits_per_cycle: remove the row

The row went in commit bd9bce2, and sign-off 5 ended::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +16.3 ps (``wb_ready`` to ``u_drain.wb_error``), hold
+8.5 ps, static IR drop 0.81% on VDD and 0.62% on VSS, mutants 27 of 30 and
17 of 20, coverage 99.8% of lines and 99.5% of branches, bench flits per
cycle 0.999, 81,894 synthesized cells and 137.9 mW. runs/signoff.csv holds
the figures that it recorded.
