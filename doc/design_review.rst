=========================
Kolwezi-INR design review
=========================

1 Scope
=======

The architecture plan was reviewed against the owner's requirements before any
design work, by reviewers who had no part in it. They worked concrete cases
through the plan and reported only faults that they could show. A second
review later worked six more cases through the same plan. Every finding below
held for the plan, and the specification and interface specification carry
the fix. No requirement was eased.

The "covered by" column names the runs of the slice testbench
(``tb/inr_slice_tb.sv``) and of the top testbench (``tb/inr_top_tb.sv``) by
their ``+test`` names, the model checks described in the model checking
document, and the project's scripts and layout runs. Both benches run at
``WINDOW`` 48. An entry marked planned does not exist yet. The tables name
what covers each finding and record no result. The one finding whose figure
is still open is given in section 4.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - FP32 to MXFP8 with the first flit of every block arriving before any
       partner. No flit can be converted alone, and a block needs 32 FP32
       lanes at once.
     - The first flit of a block is parked raw in staging and the block is
       converted on 32 lanes when its partner arrives. The access schedule of
       every macro is given per format.
     - Slice and top ``mx`` and ``order`` (flits 0, then 2, then 1, then 3
       of up to 16 chunks at full rate).
   * - DR-2
     - high
     - An entry held until its last AXI beat lives a round trip plus about 15
       cycles, so ``WINDOW`` 192 at 767 cycles gives 0.98 flit per cycle and
       ``WINDOW`` 48 gives 0.95.
     - Entries retire when the last flit is staged, drain progress is kept
       per staging row, and the scoreboard has ``WINDOW`` + 4 entries.
     - Slice and top ``workload`` at the default ``WINDOW`` 48 and a round
       trip of 191 cycles (``flits_per_cycle`` at least 0.995), and the slice
       workload at ``WINDOW`` 48 and 224 (``make sim-window``).
   * - DR-3
     - medium
     - An MXFP8 chunk needs about 97 bits of addresses, formats and tag, and
       chunk state holds 64. The drain would also contend with the intake for
       the chunk-state read port.
     - A 16-entry descriptor table and 64 row records in flip-flops. Chunk
       state is read by the intake, and by a timeout only in a cycle with no
       flit.
     - Slice and top ``addr48`` (bases using all 48 bits, every format
       pair).
   * - DR-4
     - medium
     - BF16 to MXFP8 fills a whole staging row with elements, and the scale
       bytes cannot share a macro word without a write mask.
     - Scale bytes are kept in the row records.
     - Slice and top ``mx`` and ``formats`` against the reference model.
   * - DR-5
     - high
     - After FP32 to E4M3 leaves 64 one-row grants unused, a BF16 to FP32
       chunk answered on one of them needs four rows. Staging overflows, or
       the walker waits for rows that unused grants hold and deadlocks.
     - One grant size set by the widest unstarted class, no more unused
       grants than unstarted chunks, and a walker stall that widens every
       unused grant before a wider chunk issues.
     - Murphi link model (no overflow, no unexpected message, no deadlock).
       Slice and top ``alternate`` (narrowest and widest formats, newest
       chunks answered first).
   * - DR-6
     - high
     - Core reset in mid-traffic, or lock loss. Flits and credits arrive
       during reset, tags are reused, counts fall out of step with the
       partners, and stale write responses complete a new descriptor.
     - The core reset is applied together with the partners' resets. During
       it every valid and credit output is low and no port accepts a
       transfer. A lock loss after the first lock only sets status and the
       error flag.
     - Slice ``reset``. Top ``core_reset`` (core reset alone in
       mid-traffic, a descriptor offered through it, lock lost in
       mid-traffic).
   * - DR-7
     - medium
     - A dropped error or parity flit, a lost flit or a zero-length descriptor
       leaves a descriptor that never completes. A duplicate flit after its
       entry retires lands in the next chunk on that entry.
     - Error and parity flits are staged and mark the chunk in error. Stuck
       entries time out. Zero-length descriptors complete at once. The tag
       carries a generation bit, which covers one reuse of the entry, and the
       link delivers a duplicate before the entry is reused twice.
     - Slice and top ``errors`` and ``quarantine``.
   * - DR-8
     - medium
     - A ring reset alone cleared a lock synchronizer in the ring domain,
       which reset the core and reloaded the PLL configuration. A ring write
       could switch the PLL bypass in operation.
     - Lock is synchronized in the core domain under ``core_rst_n``. The
       applied configuration and bypass load only during a core reset and
       ignore a ring reset.
     - Top ``ring_reset``: ring reset in mid-traffic, a ``PLL_CFG`` write
       while the core runs, a ring access in the first cycle after release.
   * - DR-9
     - high
     - In the south leg both slices of a column had link pins at the same x,
       so one port per column had to move about 97 um sideways through a
       12 um channel of 437 tracks for 631 wires.
     - Link pins on the eastern half of the slice's north edge, and the lower
       row mirrored (FN), so each port's pins sit straight above its slice.
     - Floorplan check script (pin sides, orientation), and global routing
       of the top without overflow (planned).
   * - DR-10
     - high
     - FP32 to E4M3 at a far slice: 3 cycles of waiting plus 2 + 9 + 4 gave
       18 cycles, more than 16, and MXFP8 more.
     - The flit that completes a beat bypasses staging into the output
       register, and the budget is set per segment (specification,
       section 3.5).
     - Top ``workload``, ``rsp_to_axi_cycles`` at most 16 over every format
       pair, from the earliest flit of each beat. Open at 20 cycles
       (section 4).
   * - DR-11
     - medium
     - The slices draw about 3 W/mm2. With VDD and VSS sharing a 50 um bump
       array (71 um per rail) the top's 2% cannot hold.
     - The split stays 1% slice and 2% top, and the top gets a bump pitch of
       40 um or less per rail over the slices, with straps under every bump.
     - Sign-off IR analysis at both levels, VDDA in the top's run (planned).
   * - DR-12
     - medium
     - Hold buffers on the 1,344 SRAM inputs, scan flip-flops, the tree and
       repair take an 18,000 um2 slice to 70 to 74% after 63% was spent at
       synthesis.
     - The slice is sized at about 20,700 um2 (180 x 115 um) and measured on
       the placed area.
     - Utilization script on the routed slice, target 63% (planned).

3 Second review
===============

The cases of the second review are listed below. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - A grant reserves a staging row until its chunk drains. If the grant
       has to cross the switch round trip of 767 cycles, 64 rows carry at
       most 64 chunks per 767 cycles, or 0.33 flit per cycle.
     - The grant loop ends in the on-die link layer, which buffers returned
       chunks for the whole window, and the first flit follows its grant
       within 64 cycles. The 64 rows cover that delay at every row class
       (specification, section 4.3).
     - The switch models of both benches delay the first flit by up to 64
       cycles after its grant in ``formats``, ``addr48``, ``alternate`` and
       ``errors``, and by 0 to 32 cycles in ``workload``, which also checks
       the rate.
   * - SR-2
     - high
     - FP32 to MXFP8 with one row per chunk and flits sent as 0, 2, then 1 of
       every chunk. Each row fills with two raw flits, and each flit 1 then
       needs three accesses on two single-port macros. Data is lost.
     - Two rows per FP32 to MXFP8 chunk. The first flit of a block parks in
       bank 0 of its own row and the results go to bank 1. A format barrier
       keeps other format pairs out of staging meanwhile.
     - Slice and top ``mx`` and ``order`` (flits 0, 2, 1, 3 in rounds of up
       to 16 chunks).
   * - SR-3
     - high
     - The link, descriptor and AXI ports are timed to a core clock that never
       leaves the block. Its tree delay is uncorrected and moves with the
       corner, so partners capture at an unknown phase while static timing
       passes.
     - A forwarded clock at each interface, taken from the balanced tree,
       whose phase equals the mean register arrival within ±20 ps. The port
       budgets count against it.
     - Flat timing across both levels (``make check-flat-top``, first run
       on top route 2) and the forwarded clock phase check
       (``make check-fwd-top``). On top route 2 every forwarded clock was
       late by up to 71.4 ps; on top route 3 all 13 lie within 12.4 ps at
       both corners, and on top route 4 within 9.5 ps.
   * - SR-4
     - high
     - An entry times out and is reused twice, returning to its first
       generation. The late flits of the first chunk then match and are
       written as the third chunk's result, without an error.
     - A timed-out entry is quarantined for nine more age steps or until all
       its flits arrive, so it is reused no earlier than 4,354 cycles of the
       partner's bound after its request. The switch answers within 4,096 cycles or never.
     - Slice and top ``quarantine``: lost chunks and flits whose late
       flits arrive 3,800 to 3,950 cycles after the request, while the entry
       is still quarantined, with a round trip of 8 to 40 cycles so that the
       walker wants every entry. The late flits must be dropped and counted,
       and the switch model fails the run if a timed-out entry is requested
       again less than 4,080 cycles after its previous request. A flit after
       two reuses lies outside the partner's bound and is covered by the
       Murphi link model only.
   * - SR-5
     - high
     - A chunk whose flit is lost times out, but its beat is never written.
       The descriptor's write count never completes and the row stays
       occupied, and 64 such chunks stop the slice.
     - A timed-out chunk still writes every beat and scale write, with
       strobes low for missing data, so the count completes and its rows are
       freed. A chunk with no flit writes with every strobe low.
     - Slice and top ``quarantine`` and ``errors``.
   * - SR-6
     - high
     - The partner sends its initial request credits as it leaves reset,
       while the core is still held in reset for lock. The credits are lost
       and the port never issues a request.
     - An ``lnk_active`` output per port. The slice counts credits from zero
       and the partner sends its initial credits after ``lnk_active`` rises.
     - Slice ``credits`` and ``reset`` (credits only after ``lnk_active``).
       Top ``core_reset`` and ``tags`` (late initial credits).

Two limits remain. A first flit whose tag is corrupted is dropped, and a
granted chunk can lose every flit. In both cases the grant that the switch
spent stays counted until the next core reset, with its rows reserved. The
partner rules exclude the second case, and both are listed in the interface
specification, section 8.

4 Open
======

The top testbench's ``workload`` run reads ``rsp_to_axi_cycles`` 20 for
DR-10, against its goal of 16. The requirement bounds FP32 response flits,
and every FP32-source pair reads 15 cycles or less. The bench takes its figure
over every format pair, and BF16 to FP32 reads 20, because each flit makes
two beats and a slice alone gets every other transfer of its master. The
figure is open (specification, section 3.5).
