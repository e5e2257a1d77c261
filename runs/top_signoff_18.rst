==========================================
Top sign-off 16 to 19: top route 16
==========================================

1 Runs
======

Four sign-off runs judged the mended RTL and top route 16 (commit c5bb6d2,
runs/top_route_16.rst), each with its own output folder, on a machine
shared with the slice's sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources, jobs
     - Checks
     - Result
   * - Top sign-off 16
     - commit 554f396 (the benches before commit 51c19b3), 2
     - lock, design, bench, coverage, mutants
     - 5 passed, 1,354 s
   * - Top sign-off 17
     - commit 51c19b3, 1
     - lock, design, bench, coverage, mutants, goals
     - 5 passed, goals open (``rsp_to_axi_cycles`` 20 against 16), 4,304 s
   * - Top sign-off 18
     - commit c5bb6d2, 2
     - slack, electrical
     - electrical passed, slack open, 2,395 s
   * - Top sign-off 19
     - commit c5bb6d2, 2
     - ir, power
     - power passed, ir open, 4,536 s

2 Results
=========

Top sign-off 17: mutants 29 of 30 and 16 of 20 caught, coverage 99.85% of
lines and 99.13% of branches, ``bench_flits_per_cycle`` 1.000 (at least
0.995). Top sign-off 18::

    fail setup/func/SS: -0.051498 ns (at least 0), u_slice1/wb_data[102] to
         g_port[1].g_wb_stages.u_wb_pipe.data[798]$_DFF_P_/D; 295 of 53445 endpoints miss
    fail hold/func/FF: -0.00604 ns (at least 0), axi2_bvalid to u_merge2.b_valid_q$_SDFF_PP0_/D;
         8 of 53480 endpoints miss
    fail hold/shift/FF: -0.000673 ns (at least 0), u_link7.rsp_stage[738]$_SDFF_PP0_/QN to
         u_link7.req_stage[131]$_SDFF_PP0_/SI; 1 of 53481 endpoints miss

Top sign-off 19::

    fail drop/VDD: 8.518 % (at most 2), 59.6 mV at u_slice2 (388.746, 555.452)
    fail drop/VSS: 8.8706 % (at most 2), 62.1 mV at u_slice0 (130.842, 730.412)

The project's drop probe (``make ir-probe-top``) on the same database reads
15.2 mV on VDD and 12.3 mV on VSS for the top's own grid, as on top route 12,
where sign-off read 2.72% and 2.29% with slice s4. The rise therefore lies
between the top's grid and slice s5's supply pins (slice s5 is 0.43 um
narrower than slice s4); it was not analysed further.

3 Not run
=========

Clocks, constrained, DRC and LVS were not run on top route 16: clocks and
constrained took 3 h 22 min each on top route 12, DRC about nine hours, and
LVS was ended by the kernel for memory on top routes 6 and 12.
