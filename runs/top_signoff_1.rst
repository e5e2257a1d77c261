==============================================================
Top sign-off 1: whole run on top route 3, ended in DRC
==============================================================

1 Run
=====

The layout of top route 3 (commit 061fbcd, with the slice of commit
e566699) was given a whole sign-off run, ``signoff run
signoff/inr_top.toml -j 6 --record``, on the sources of commit 069bdb5, from
a clean clone whose build folder linked that layout. An ECO trial of the
top's layout ran beside it for part of the time.

2 Result
========

The run passed every check that it finished. After 1 h 31 min, with 139 of
the top's 2,018 DRC windows judged, the kernel ended the run's driver for
memory (47.4 GB resident on a 47 GB machine), so no verdict and no
report.json were written and nothing was recorded in runs/signoff.csv. The
lines that it printed are these:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended at (s)
   * - lock, design
     - PASS (2, 14 items)
     - 0, 2
   * - size
     - PASS (2 items)
     - 106
   * - bench
     - PASS (17 items)
     - 160
   * - structure
     - PASS (7 items)
     - 164
   * - equiv, rtl
     - PASS (6, 6 items, with ``scan_en`` at 0)
     - 299, 436
   * - coverage
     - PASS (3 items)
     - 331
   * - gatesim
     - PASS (24 items)
     - 1,039
   * - crossings
     - PASS (9 items)
     - 1,065
   * - placement
     - PASS (4 items)
     - 1,680
   * - mutants
     - PASS (2 items)
     - 1,717
   * - grid
     - PASS (9 items)
     - 4,624
   * - antenna, rebuilt, frozen
     - N/A (no antenna rules, nothing listed)
     -

Macros, routing, power, ir, drc, lvs, the timing checks, the constraint
audit, levels, goals and record had not ended. The mutant check's
equivalence proofs of the survivors were ended by the kernel for memory
too, and the check notes that the survivors were not tried for
equivalence. Seven mutants survived. One now fails the top bench. The
other six cannot change what the top does from its ports, for the reasons
given, which come from reading the RTL and were not proved:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Verdict
   * - 21
     - descriptor queue, ``u_desc_pipe.rst_n`` stuck at 0, which holds the
       no-work flag low
     - killed since commit 467557d: the tags run requires a descriptor
       without work to complete while one held at the slice ports waits for
       credits; it fails on the mutant at seeds 1 to 4
   * - 29
     - chunk-state RAM write clock inverted in slice 5, bank 1
     - bank 1 is never written at ``WINDOW`` 48: its write address bit 7 is
       the free search's group 4 pick, always 0 with 48 entries
   * - 93
     - scoreboard, ``!alloc`` stuck at 1 in the free search
     - ``free_valid`` rises one cycle early, in the cycle after an
       allocation in which the walker can't issue; nothing else reads it
   * - 96, 107
     - row records, scale byte 2 written on every update or at a chunk's
       start
     - the extra writes land only in rows whose chunk never reads that byte
       before its own write, and a row is reused only once its last beat has
       left staging
   * - 97
     - row records, ``starting`` stuck at 1 in the pending bit's clear
     - the only enable that it feeds already needs a part match, which sets
       ``starting``
   * - 108
     - scoreboard, the write-back pipe's ``rst_n`` stuck at 1 for one
       entry's generation bit
     - an allocation in the first cycle of a reset is cleared in the next;
       the top's slice resets last several cycles. It could show in a bare
       slice given a one-cycle reset, which the slice bench does not try
       (open)

3 DRC of the top
================

The DRC check cuts the top's GDS into 2,018 windows and runs the kit's deck
on each. The first 139 took 36.6 minutes at six at a time, about 95 s a
window on one core, so the check alone would have needed about nine hours
at that rate, and about three and a half on all 15 cores. The 139 windows
that were judged held tens of thousands of markers; in the first 40 the
largest groups were these:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Cause
   * - V5.M6.AUX.2
     - 13,426
     - cuts on the M6 pads of the grid's stacked M5 to M8 vias
   * - V4.M5.AUX.2, V2.M3.AUX.2
     - 3,096, 1,546
     - signal and grid vias, not yet traced
   * - LIG.S.4-5, M4.S.5, M5.S.5
     - 2,459, 2,162, 1,018
     - cells and signal wires, not yet traced
   * - V6.S.1-2-3
     - 2,030
     - grid cuts 34 nm apart on those stacks and on the slices' M6 to M9 stacks
   * - V7.M8.AUX.2
     - 609
     - cuts on the M7 pads of the same stacks

The stacked vias of the grid are the cause of the three grid rules. The
grid of commit 4cb3695 joins each layer only to the next on straps of its
own direction. Cut from the top's floorplan at one crossing of M5 and M8
(240 to 262 um by 588 to 606 um) and read by the kit's deck, the old grid
gave 145 markers in that window and the new one none, apart from six that
the deck finds at the origin of the via cells themselves, in both.

4 Not checked
=============

No verdict was reached, so the top is not signed off. The run gives no
figure for slack, electrical limits, clocks, LVS, IR drop or power, and the
constraint audit did not start.
