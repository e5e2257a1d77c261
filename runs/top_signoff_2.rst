===================================================================
Top sign-off 2: every check but DRC on top route 4, ended in timing
===================================================================

1 Run
=====

The layout of top route 4 (commit f4a0f82) was given a run of every check
but DRC, ``signoff run signoff/inr_top.toml --only ... -j 6``, on the
sources of commit 66edda5, from a clean clone whose build folder linked that
layout. DRC was left out because it alone needs about nine hours at six
windows at a time (top sign-off 1). A run of bench, coverage and mutants
alone on the same sources ran before it. Layout trials of the closing stage
ran beside it.

2 Result
========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - PASS (2, 14 items)
   * - size, bench, structure
     - PASS (2, 17, 7 items)
   * - equiv, rtl
     - PASS (6, 6 items, with ``scan_en`` at 0)
   * - gatesim
     - PASS (24 items)
   * - crossings
     - PASS (9 items)
   * - bench, coverage, mutants (run of their own)
     - PASS (17, 3, 2 items); the mutant proofs were again ended by the
       kernel for memory, so survivors were not tried for equivalence

After about 74 minutes, with the three shift-mode timing sessions done and
the grid check under way, the run's driver grew from 17 GB to 49 GB in about
three minutes, with no tool of its own running, and the kernel ended it. A
layout trial of 6 GB, which the kernel ended first, ran beside it. No
verdict or report.json was written.

Sign-off's own reports of the shift-mode sessions give these figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Slew limit misses
   * - SS
     - +1,272.6
     - -43.2
     - 68
   * - FF
     - +2,124.6
     - -34.6
     - 2

The worst hold paths run from held functional inputs (``axi1_wready``,
``lnk3_rsp_data[199]``, ``desc_data[97]``), timed against ``scan_clk``, into
the top's registers. The worst slew is ``load_slew67449/A`` at 354 ps
against 320 ps, then the scan enables of link 1's registers at 331 ps.

3 Not checked
=============

Placement, macros, grid, routing, power, ir, lvs, the functional-mode
timing, the constraint audit, levels and goals had not ended. Together with
top sign-off 1 this shows that signoff's driver outgrows this machine's
47 GB on the top whether DRC runs or not, so its rows in signoff/pending
start with 'tool:'.
