=======================================================================
Top sign-off 4: the checks that had not ended, run alone on top route 6
=======================================================================

1 Runs
======

On a new machine (15 cores, 47 GB), the slice and top route 6 were built again
from commit 8a8d78a with the figures of top route 6 (runs/top_route_6.rst).
The checks whose rows in signoff/pending started with 'tool:' were then
tried again on that layout in runs of their own at one job, each with its
own ``--out``, while layout trials ran beside them. A sampler read the
machine's used memory every 30 s. A run of the function checks on the same
sources ran first.

.. list-table::
   :header-rows: 1

   * - Run (``signoff run signoff/inr_top.toml ...``)
     - Result
   * - ``--only lock,design,bench,coverage,mutants -j 2``
     - PASS: lock, design (14 items), bench (17 items, 945 s), coverage
       (3 items, 980 s), mutants (2 items, 1,852 s). The survivors'
       equivalence proof was again ended by the kernel (yosys exited with
       -9), so survivors were not tried for equivalence. These are the first
       function results on the RTL of commit adc1838.
   * - ``--only clocks,sdc,constrained,exceptions,lvs -j 1``
     - No verdict. The six timing sessions ended (the last at 35 minutes);
       the command's own process then began its constraint audit and grew
       from about 15 GB to 49 GB within three minutes, and the kernel ended
       it (exit 137).
   * - ``--only lvs -j 1``
     - No verdict. After writing the layout's shapes (a 156 MB table), the
       command's own process grew to 47 GB while reading it, and the kernel
       ended it after 15 minutes (exit 137).
   * - ``--only ir,power -j 1``
     - Ended in 64 minutes at 15.4 GB: power PASS (5 items), ir OPEN
       (0 of 3 items).

The ir check's lines::

    OPEN  ir           0 of 3 items passed, 3820 s
            fail drop/VDD: 5.7164 % (at most 2), 40 mV at clkbuf_13_5__f_port_inner_2607 (504.036, 474.93)
            error drop/VDDA: power.sources: ['M9', 471.992, 360.94] lies on no wire of VDDA
            fail drop/VSS: 15.226 % (at most 2), 107 mV at u_merge0.slot_q[946]$_DFFE_PP_ (95.931, 2.7)
            note: static, with ideal supplies: VDD at the 441 points of power.sources; VSS at the 428 points of power.sources

2 What the drop shows
=====================

The cells over 2% of drop in sign-off's VSS map lie in horizontal bands:
y from 0 to 50 um (up to 107 mV), 280 to 340 um (25 mV), 360 to 390 um
around the PLL (58 mV), 440 to 480 um (30 mV), 520 to 590 um (29 mV) and
840 to 880 um (36 mV). The grid's first M6 straps stand at y = 17.7 um (VDD)
and 37.7 um (VSS) above a core that starts at 2.16 um, so the bottom rows
reach a strap only through the 0.12 um M5 straps; the M6 straps also stop at
each slice's edge. The grid check passed on top route 3 (top sign-off 1).
VDDA has no wire of its own in the database: its two sources are on the
PLL's M9 pins, which the check does not count as wires. These are misses of
the design, not of the command, so the rows for ir carry these figures and
no longer start with 'tool:'; the power row goes.

3 What stays open
=================

Whole runs of the top still can't end on this machine: the constraint audit
and LVS each take the command's own process past the machine's memory even
alone, and DRC needs about nine hours at six windows at a time (top sign-off
1). The rows for clocks, sdc, constrained, exceptions, lvs and drc keep
their 'tool:' reason, with these runs named.
