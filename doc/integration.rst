===============================
Kolwezi-INR integration notes
===============================

1 Block
=======

Kolwezi-INR is one hard macro per die, an L-shaped top (``inr_top``) that holds
eight hardened slices (``inr_slice``) and the clock PLL (``pll_core``) as a
black box. It sits with its notch around the link-layer neighbor, which also
hands over the 156.25 MHz reference at the notch's inside corner. The ports,
formats and registers are given in the interface specification. These notes
give what the chip around the block must do, and what is handed over.

2 Obligations of the partners
=============================

The block relies on the rules listed below. A partner that breaks one can lose
data or stop the block, and the block does not detect every such case.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Partner
     - Obligation
   * - Link layer and switch
     - Sends no request credit and no response flit on a port before its
       ``lnk<p>_active`` is high.
   * - Link layer and switch
     - After ``lnk<p>_active`` rises, sends its initial request credits, one
       pulse per entry of its request buffer, and never has more than 255
       credits outstanding toward one port.
   * - Link layer and switch
     - Sends flits only against a response grant, all four flits of one
       outstanding chunk per grant, the first of them at most 64 cycles after
       the grant, or after the chunk has returned to the link layer if that
       is later. The on-die link layer buffers the returned chunks for the
       whole window (50 chunks per port at ``WINDOW`` 48), so the grant loop
       does not reach the switch. A slice never has more than 16 grants out
       whose first flit has not arrived.
   * - Link layer and switch
     - Delivers every response within 4,096 cycles of its request, or never.
       Once it has spent a grant on a chunk, at least one flit of that chunk
       arrives within that bound. Until a chunk's first flit arrives, only
       the cycles in which the slice holds grants back for lack of staging
       rows, and the cycle after each, are left out of its bound; cycles in
       which the switch grants other chunks count, so returned chunks must be
       granted in a fair order (interface specification, section 4.4). A
       response later than 2,048 counted cycles after its request can find
       its chunk timed out (interface specification, section 8).
   * - Link layer and switch
     - If it can duplicate a flit, delivers the copy before the entry of its
       tag is allocated twice more.
   * - Link layer and switch
     - Returns the request's tag unchanged and protects the tag and flit
       fields, because the response parity covers the data only.
   * - Command processor
     - Never reuses a tag before its completion report has been taken. A
       reused tag is held at the queue head and holds back every descriptor
       behind it.
   * - Command processor
     - Gives descriptors in flight result ranges (elements and MXFP8 scales)
       that do not overlap one another, because the order of their writes is
       free. Takes completion reports, or the block runs out of tags.
   * - NoC port
     - Behaves as an AXI4 slave for single-beat INCR writes of 64 bytes and
       narrow 2-byte writes, with any strobe pattern including all strobes
       low. Returns exactly one write response per write, with ``bid`` equal
       to ``awid``, in any order. Ties off AWLOCK, AWCACHE, AWPROT, AWQOS and
       AWREGION, which the masters do not drive.
   * - Register ring
     - Sends no packet to the block in the first two ring cycles after
       ``ring_rst_n`` rises. Such a packet is lost and not answered. Reads
       ``STATUS`` no earlier than about five ring cycles after a
       ``STATUS_CLEAR`` write, which is how long the clear of ``lock_lost``
       takes.
   * - All core partners
     - Are reset together with ``core_rst_n``: the link partners of all eight
       ports and the NoC port. Chunks and writes in flight are abandoned on
       both sides, and credits start from zero. The block's outputs reach
       their reset values by the fourth rising ``core_clk`` edge after
       ``core_rst_n`` falls, so a partner ignores them until then.
   * - Reset control
     - Keeps ``ring_clk`` and ``ref_clk`` running while ``core_rst_n`` is
       asserted, and asserts ``core_rst_n`` for at least two ring cycles, so
       that the applied PLL configuration is loaded at a ring clock edge
       before the release. ``ring_rst_n`` may be asserted alone at any time.

3 Rates and latency
===================

Each link port takes one response flit per cycle, and its slice keeps up to
50 requests outstanding (48 while the round trip stays below 192 cycles). At
a round trip of 191 cycles (4 x 48 - 1), from a request at the pins to the
last flit of its chunk, the slice workload sustains 0.999 flit per cycle and
the top workload 1.000 per port (commit 554f396). A longer round trip lowers
the rate in proportion. Two slices together fill their AXI
master at one transfer per cycle, and a slice alone gets every other transfer.
In the top testbench the element beats of FP32 sums reach the AXI pins at most
15 cycles after their earliest flit at the link pins, without contention. The
bound of 16 cycles covers scale writes, one cycle after their beat: 16 cycles
for FP32 to MXFP8. BF16 to FP32 results take up to 21 cycles, because each
flit makes two beats, so the testbench's goal of 16 cycles is still open.

4 Forwarded clocks
==================

The link, descriptor and AXI ports are synchronous to the core clock that the
block's own PLL makes. The block forwards that clock at each interface, taken
from its balanced clock tree, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Forwarded clock
     - Ports timed against it
     - Input budget
     - Output budget
   * - ``fwd_clk_lnk<p>``
     - ``lnk<p>_*``
     - 224 ps
     - 224 ps
   * - ``fwd_clk_desc``
     - ``desc_*``
     - 288 ps
     - 288 ps
   * - ``fwd_clk_axi<m>``
     - ``axi<m>_*``
     - 352 ps
     - 352 ps

The rising edge of a forwarded clock at its pin lies within ±20 ps of the mean
clock arrival at the registers of its interface, measured by a project script
after the clock tree and included in flat timing. A partner launches the
block's inputs from the forwarded edge and must have them stable at the pin no
later than the input budget after it, and keep them until at least that edge.
The block's outputs are stable at the pin no later than 640 ps minus the
output budget after a forwarded edge, and held until the next edge. The
partner's margin includes the ±20 ps phase window and the 20 ps setup
uncertainty. Before the PLL locks the forwarded clocks follow the PLL output,
whose frequency is then not defined, so partners wait for ``lnk<p>_active``,
``desc_ready`` or ``bready``. In test mode the forwarded clocks carry
``scan_clk``.

5 PLL
=====

The PLL is the analog team's ``pll_core``, 45 x 35 um, placed at the notch's
inside corner. Its hook-up is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Hook-up
   * - ``ref_in``
     - From the ``ref_clk`` port at the notch corner through one buffer placed
       beside the PLL. The transition at the pin is 20 ps or less.
   * - ``clk_out``
     - Root of ``core_clk``, ten times the reference. Through the test-mode
       clock mux to the core tree. Insertion from this pin is at most 650 ps
       to every flip-flop and SRAM.
   * - ``lock``
     - Asynchronous. Synchronized in the core domain. The core is held in
       reset after ``core_rst_n`` is released until the applied configuration
       is final and the lock has then been high for 256 core cycles. The PLL
       must lower its lock within 25 reference periods of a change at
       ``cfg`` or ``bypass`` if the change takes it out of lock.
   * - ``cfg[11:0]``, ``bypass``
     - From the applied copy of the ring register ``PLL_CFG``, which changes
       only while ``core_rst_n`` is asserted. Static otherwise and untimed.
   * - ``VDDA``
     - The PLL's analog supply, from two bumps of its own, on M9 only, with
       no core cell on it. Static IR drop 2% or less at 4 mW (estimate).
   * - ``VSS``
     - Ground, shared with the core.

An 8 um keep-out surrounds the PLL, and neither the PLL nor its keep-out
carries cells or signal routing on M1 to M7 other than the PLL's own pins.
The block's PLL views (abstract, Liberty for SS, TT and FF, and a simulation
model) are written by the project from the analog team's sheet.

6 Supplies
==========

The block routes signals on M1 to M7 and takes VDD and VSS on M8 and M9 from
the bump array. Over the slices each rail needs a bump pitch of 40 um or less,
with straps under every bump. The static IR drop on VDD is 3% in all, of which
the top takes 2% and the slices 1%.

7 Test
======

The block is timed in two modes, functional and scan shift. For test,
``test_mode`` is held high, which gives ``scan_clk`` (200 MHz) to the core and
ring domains through muxes after the PLL. ``scan_en`` selects shift. The 36
chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - The top's own four chains.
   * - ``scan_in[4s+7:4s+4]``, ``scan_out[4s+7:4s+4]``
     - The four chains of slice *s* (0 to 7).

In shift mode the scan ports have a budget of 1 ns in each direction against
``scan_clk``. Reset synchronizers, synchronizers and the applied PLL
configuration are not in any chain, so a shift never moves the PLL's pins.
``test_mode`` must stay low in functional operation.

8 Hand-off
==========

The views listed below are handed over. They are to be built by
``make views`` from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Slice layout, and the top layout with the eight slice instances and the
       PLL as a black box.
   * - LEF
     - Abstracts of the slice and of the top, and of the PLL.
   * - Liberty
     - Timing models of the slice and of the PLL for the SS (0.63 V, 100 C),
       TT and FF corners.
   * - Netlist
     - Verilog netlists of the slice and of the top after routing.
   * - SPEF
     - Extracted parasitics of the slice and of the top, at each corner.
   * - SDC
     - Constraints of both levels for the functional and scan shift modes.
   * - Slice budgets
     - The slice's port budgets, as given in the interface specification,
       section 2.2.
   * - PLL simulation model
     - Behavioural model that runs ``clk_out`` at ten times ``ref_in`` after
       lock.
