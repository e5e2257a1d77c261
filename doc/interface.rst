========================
Kolwezi-INR interface
========================

1 Design seen from its ports
============================

Kolwezi-INR takes reduction descriptors from the command processor, sends
load-reduce requests to the scale-up switch on eight link ports, converts the
reduced sums that come back and writes them to the NoC through four AXI4 write
masters. A register ring on its own clock carries the PLL configuration, status
and event counters. This document gives everything that is seen at the ports
of the top (``inr_top``) and of the slice (``inr_slice``), and at the ring's
registers. The internal design is given in the specification.

All link, descriptor and AXI ports are synchronous to ``core_clk``
(1.5625 GHz), which the block makes from its PLL and forwards at each of these
interfaces. Every budget below is an input or output delay counted from the
mean clock arrival at the interface's registers, which the forwarded clock
matches within ±20 ps. Cycle counts run from the rising edge that takes an
input to the edge at which the output changes.

2 Ports
=======

2.1 Top
-------

The ports of ``inr_top`` are listed below by interface. In the names, *p* is a
link port from 0 to 7 and *m* an AXI master from 0 to 3. Each link port has 634
pins with its forwarded clock, so the eight have 5,072.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 16 12 22

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Side
   * - ``lnk<p>_req_valid``
     - out
     - 1
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_req_data``
     - out
     - 96
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_req_credit``
     - in
     - 1
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_rsp_data``
     - in
     - 512
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_rsp_tag``
     - in
     - 9
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_rsp_flit``
     - in
     - 2
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_rsp_error``
     - in
     - 1
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_rsp_parity``
     - in
     - 8
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_rsp_credit``
     - out
     - 1
     - ``core_clk``
     - 224 ps
     - notch
   * - ``lnk<p>_active``
     - out
     - 1
     - ``core_clk``
     - 224 ps
     - notch
   * - ``fwd_clk_lnk<p>``
     - out
     - 1
     - ``core_clk``
     - phase ±20 ps
     - notch
   * - ``desc_valid``
     - in
     - 1
     - ``core_clk``
     - 288 ps
     - west
   * - ``desc_ready``
     - out
     - 1
     - ``core_clk``
     - 288 ps
     - west
   * - ``desc_data``
     - in
     - 128
     - ``core_clk``
     - 288 ps
     - west
   * - ``desc_done_valid``
     - out
     - 1
     - ``core_clk``
     - 288 ps
     - west
   * - ``desc_done_ready``
     - in
     - 1
     - ``core_clk``
     - 288 ps
     - west
   * - ``desc_done_tag``
     - out
     - 4
     - ``core_clk``
     - 288 ps
     - west
   * - ``desc_done_error``
     - out
     - 1
     - ``core_clk``
     - 288 ps
     - west
   * - ``fwd_clk_desc``
     - out
     - 1
     - ``core_clk``
     - phase ±20 ps
     - west
   * - ``axi<m>_awvalid``
     - out
     - 1
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_awready``
     - in
     - 1
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_awid``
     - out
     - 4
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_awaddr``
     - out
     - 48
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_awlen``
     - out
     - 8
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_awsize``
     - out
     - 3
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_awburst``
     - out
     - 2
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_wvalid``
     - out
     - 1
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_wready``
     - in
     - 1
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_wdata``
     - out
     - 512
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_wstrb``
     - out
     - 64
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_wlast``
     - out
     - 1
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_bvalid``
     - in
     - 1
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_bready``
     - out
     - 1
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_bid``
     - in
     - 4
     - ``core_clk``
     - 352 ps
     - south
   * - ``axi<m>_bresp``
     - in
     - 2
     - ``core_clk``
     - 352 ps
     - south
   * - ``fwd_clk_axi<m>``
     - out
     - 1
     - ``core_clk``
     - phase ±20 ps
     - south
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 3.2 ns
     - west
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - 3.2 ns
     - west
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 3.2 ns
     - west
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - 3.2 ns
     - west
   * - ``ref_clk``
     - in
     - 1
     - 156.25 MHz
     -
     - notch corner
   * - ``ring_clk``
     - in
     - 1
     - 125 MHz
     -
     - west
   * - ``scan_clk``
     - in
     - 1
     - 200 MHz
     -
     - west
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - west
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - west
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - west
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 320 ps in ``func``
     - west
   * - ``scan_in``
     - in
     - 36
     - ``scan_clk``
     - 1 ns
     - west
   * - ``scan_out``
     - out
     - 36
     - ``scan_clk``
     - 1 ns
     - west

Ports 0 to 3 sit on the notch's west-facing side and ports 4 to 7 on its
south-facing side, in port order. The PLL's analog supply VDDA comes from two
bumps of its own and has no port. Every input and output has a budget in both
directions (the same figure as minimum zero and maximum as listed). In shift
mode every functional port is timed against ``scan_clk`` with 1 ns in each
direction. The asynchronous resets are bounded to one period of the capturing
clock.

The core reset reaches the units through a registered tree across the die.
Every core-domain output is at its reset value by the fourth rising
``core_clk`` edge after ``core_rst_n`` falls, and from then on until the
release every valid, ready and credit output is low and every transfer at the
inputs is ignored. When the core leaves reset, ``desc_ready`` and ``bready``
rise one cycle before ``lnk_active``.

2.2 Slice
---------

The ports of ``inr_slice`` (parameter ``WINDOW``, default 48) are listed below.
Every output comes from a register and every input goes to a register first.
The budget is the delay outside the slice in functional mode, counted from the
mean clock arrival at the slice's registers. The minimum input delay is 32 ps
and the minimum output delay 0. In shift mode every port has 2,000 ps outside.
The reasons for each share are given in the slice port budgets document.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - ``core_clk`` in ``func``, ``scan_clk`` in ``shift``
   * - ``rst_n``
     - in
     - 1
     - 320 ps
     - synchronous reset, active low, from the top's core reset
   * - ``slice_index``
     - in
     - 3
     - static
     - slice number, tied at the top (two-cycle bound, no hold check)
   * - ``test_mode``
     - in
     - 1
     - 160 ps
     - test mode
   * - ``scan_en``
     - in
     - 1
     - 160 ps
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - 160 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - 480 ps
     - scan chain outputs, tied low in the RTL and connected by the stitch
   * - ``sd_valid``
     - in
     - 1
     - 448 ps
     - slice descriptor valid
   * - ``sd_ready``
     - out
     - 1
     - 480 ps
     - room in the four-entry slice descriptor queue. The walker holds one
       more, so a stalled slice takes five.
   * - ``sd_data``
     - in
     - 124
     - 448 ps
     - descriptor bits 123 to 0
   * - ``lnk_req_valid``
     - out
     - 1
     - 480 ps
     - request valid
   * - ``lnk_req_data``
     - out
     - 96
     - 480 ps
     - request (section 4.1)
   * - ``lnk_req_credit``
     - in
     - 1
     - 448 ps
     - request credit pulse
   * - ``lnk_rsp_valid``
     - in
     - 1
     - 448 ps
     - response flit valid
   * - ``lnk_rsp_data``
     - in
     - 512
     - 448 ps
     - response flit data
   * - ``lnk_rsp_tag``
     - in
     - 9
     - 448 ps
     - response tag
   * - ``lnk_rsp_flit``
     - in
     - 2
     - 448 ps
     - flit number in the chunk
   * - ``lnk_rsp_error``
     - in
     - 1
     - 448 ps
     - error flag from the switch
   * - ``lnk_rsp_parity``
     - in
     - 8
     - 448 ps
     - even parity per 64 data bits
   * - ``lnk_rsp_credit``
     - out
     - 1
     - 480 ps
     - response grant pulse
   * - ``lnk_active``
     - out
     - 1
     - 480 ps
     - slice out of reset
   * - ``wb_valid``
     - out
     - 1
     - 480 ps
     - write-back transfer valid
   * - ``wb_ready``
     - in
     - 1
     - 320 ps
     - write-back transfer accepted
   * - ``wb_addr``
     - out
     - 48
     - 480 ps
     - byte address
   * - ``wb_size``
     - out
     - 3
     - 480 ps
     - 6 for a 64-byte beat, 1 for a 2-byte scale write
   * - ``wb_tag``
     - out
     - 4
     - 480 ps
     - descriptor tag
   * - ``wb_error``
     - out
     - 1
     - 480 ps
     - error flit or missing flit in the transfer's staging row
   * - ``wb_data``
     - out
     - 512
     - 480 ps
     - write data in AXI byte lanes
   * - ``wb_strb``
     - out
     - 64
     - 480 ps
     - byte strobes
   * - ``evt_drop``
     - out
     - 1
     - 480 ps
     - one-cycle pulse per dropped flit
   * - ``evt_timeout``
     - out
     - 1
     - 480 ps
     - one-cycle pulse per timed-out chunk
   * - ``evt_error``
     - out
     - 1
     - 480 ps
     - one-cycle pulse per chunk marked in error

A slice descriptor is taken in a cycle with ``sd_valid`` and ``sd_ready``
high. A descriptor is given to the slice only after every write of an earlier
descriptor with its tag has left the slice.

The write-back port is a valid and ready handshake. A transfer is taken in a
cycle with both high, and ``wb_valid`` and the transfer stay unchanged until
then. ``lnk_req_data``, ``wb_addr``, ``wb_data`` and ``wb_strb`` have no
reset and are defined only while their valid is high. Every output of the
slice is at its reset value from the first rising edge that samples ``rst_n``
low, and no transfer is taken in a cycle with ``rst_n`` low. Each link port
of the top reaches its slice through one register in each direction
(``lnk_req_credit`` and the response fields toward the slice, the request,
grant and ``lnk_active`` toward the pins).

3 Descriptor and completion
===========================

3.1 Descriptor
--------------

A descriptor is taken in a cycle with ``desc_valid`` and ``desc_ready`` high.
Its fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``src_base``
     - Tensor base byte address at the switch. Bits 7:0 must be zero and are
       ignored.
   * - 95:48
     - ``dst_base``
     - Result base byte address. Bits 5:0 must be zero and are ignored.
   * - 115:96
     - ``length``
     - Length in 256-byte chunks, 0 allowed.
   * - 116
     - ``src_fmt``
     - 0 FP32, 1 BF16.
   * - 119:117
     - ``dst_fmt``
     - 0 FP32, 1 BF16, 2 E4M3, 3 E5M2, 4 MXFP8 with E4M3 elements, 5 MXFP8
       with E5M2 elements, 6 and 7 reserved.
   * - 123:120
     - ``tag``
     - Descriptor tag.
   * - 127:124
     -
     - Reserved, ignored.

``desc_ready`` is high while the eight-entry queue has room and the core is
out of reset. Chunk *i* of the tensor (0 to ``length`` - 1) is requested from
``src_base`` + 256 *i* on link port *i* mod 8.

3.2 Completion
--------------

A descriptor's tag is reported on the completion port when all its writes have
their AXI write responses. ``desc_done_valid`` rises five cycles after the last
write response is taken on master 0 or 1, and six cycles after it on master 2
or 3, if no other report is waiting. The report is taken in a cycle with
``desc_done_valid`` and ``desc_done_ready`` high, and holds until then.
``desc_done_error`` is 1 if any of the following touched the descriptor: a
write response other than OKAY, a flit with its error flag or a parity error, a
timed-out chunk, a reserved ``dst_fmt``, or a loss of PLL lock after it left
the queue and before its last write response. A descriptor with ``length`` 0 is
reported without any write and with ``desc_done_error`` 0. A descriptor with a
reserved ``dst_fmt`` is reported without any write and with ``desc_done_error``
1, whatever its length. Both pass through the queue in order and, from an empty
queue, are reported four cycles after they are taken. When several tags wait,
the lowest is reported first. A tag is in flight from the cycle its descriptor
leaves the queue until its report is taken.

4 Link port
===========

4.1 Request
-----------

The slice sends a load-reduce request as a one-cycle ``lnk_req_valid`` with
``lnk_req_data``. The fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - address
     - Chunk source address bits 47:8 (``src_base`` + 256 *i*).
   * - 48:40
     - tag
     - Generation bit (bit 48) and scoreboard entry (bits 47:40).
   * - 49
     - ``src_fmt``
     - 0 FP32, 1 BF16.
   * - 95:50
     -
     - Zero.

Requests are at least four cycles apart. A request is outstanding from the
cycle it leaves the slice until the last flit of its chunk has reached the
slice, and a slice has at most ``WINDOW`` + 2 (50) requests outstanding. While
the round trip from a request to its last flit stays below 4 x ``WINDOW``
(192) cycles, at most ``WINDOW`` are outstanding. The entry
field is below ``WINDOW`` + 4, and the generation bit of an entry changes at
every new request on that entry.

4.2 Request credits
-------------------

A one-cycle pulse on ``lnk_req_credit`` returns one request credit. The slice
counts credits from zero after reset and sends a request only when it holds a
credit. After ``lnk_active`` rises, the switch sends its initial credits, one
per entry of its request buffer, as pulses. The switch never has more than 255
credits outstanding toward one slice.

4.3 Response flit
-----------------

A response flit is one cycle of ``lnk_rsp_valid`` with the fields listed below.
The port has no ready signal, and the slice takes a flit in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``lnk_rsp_data[511:0]``
     - 64 bytes of reduced sums: 16 FP32 lanes (lane *j* in bits 32\ *j* + 31
       to 32\ *j*) or 32 BF16 lanes (lane *j* in bits 16\ *j* + 15 to 16\ *j*).
   * - ``lnk_rsp_tag[8:0]``
     - The request's tag.
   * - ``lnk_rsp_flit[1:0]``
     - Which 64-byte part of the chunk the flit holds.
   * - ``lnk_rsp_error``
     - The switch could not reduce the data correctly.
   * - ``lnk_rsp_parity[7:0]``
     - Even parity. Bit *k* is the XOR of data bits 64\ *k* + 63 to 64\ *k*.

Parity covers the data only. Element *n* of a chunk is in flit *n* / *L*, lane
*n* mod *L*, where *L* is 16 for FP32 and 32 for BF16.

4.4 Response grants
-------------------

A one-cycle pulse on ``lnk_rsp_credit`` is one response grant. A slice never
has more than 16 grants out for which no first flit has arrived. For each grant
the switch sends all four flits of one outstanding chunk of its choice. Flits
of different chunks can interleave in any order, and the four flits of a chunk
can come in any order. The switch never sends a flit without a grant, and the
first flit of a granted chunk reaches the port at most 64 cycles after the
grant, or after the chunk has returned to the link layer if that is later.
The switch delivers every response within 4,096 cycles of its request, or
never, and once it has spent a grant on a chunk, at least one flit of that
chunk arrives within that bound. Until a chunk's first flit reaches the port,
a cycle does not count toward its bound if the slice holds grants back for
lack of staging rows in that cycle or the one before. The slice does so while
it has fewer than 16 grants out and fewer than its requested chunks without a
first flit, and the rows for one more grant, or for widening the grants to a
wider chunk that waits to issue, are not free (specification, section 6). Every other cycle counts, including cycles in which the switch
spends grants on other chunks, so a switch keeps the bound by granting
returned chunks in a fair order, such as the order of their return. A response
later than 2,048 counted cycles after its request can find its chunk timed out
(section 8). If the link can duplicate a flit, the copy reaches the port
before the entry of its tag is allocated twice more.

4.5 Link start
--------------

``lnk_active`` is high while the slice is out of reset. While it is low every
valid and credit output of the port is low, and every flit and credit pulse
at the port is ignored. The switch sends no credit and no flit before
``lnk_active`` rises. ``lnk_active`` rises in the same cycle at every port,
after ``core_rst_n`` has been released and seen in the ring domain, and the PLL's
lock has then been high for 256 core cycles: 8 to 16 ns and about 265 core
cycles after the release.

5 AXI write masters
===================

5.1 Transfers
-------------

Master *m* carries the write-back of slices 2\ *m* and 2\ *m* + 1. Every
transfer is one single-beat write burst, and its values are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Value
   * - ``awid``
     - Descriptor tag.
   * - ``awaddr``
     - Element or scale address (sections 5.2 and 5.3).
   * - ``awlen``
     - 0.
   * - ``awsize``
     - 6 (64 bytes) for an element beat, 1 (2 bytes) for a scale write.
   * - ``awburst``
     - 1 (INCR).
   * - ``wdata``, ``wstrb``
     - Data and strobes in the AXI byte lanes of the address.
   * - ``wlast``
     - 1.
   * - ``bready``
     - 0 during a core reset, 1 from one cycle after it ends.

The AW and W channels of a transfer are presented in the same cycle. Each is
held until accepted, independently of the other, and the next transfer is
presented only when both have been accepted. The masters have no AWLOCK,
AWCACHE, AWPROT, AWQOS, AWREGION or user signals.

5.2 Element writes
------------------

The writes of one chunk are listed below for each format pair.

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Source to destination
     - Result bytes per chunk (*B*)
     - Element beats
     - Scale writes
     - Writes per chunk
     - Blocks per chunk
   * - FP32 to FP32
     - 256
     - 4
     - 0
     - 4
     -
   * - FP32 to BF16
     - 128
     - 2
     - 0
     - 2
     -
   * - FP32 to E4M3, E5M2
     - 64
     - 1
     - 0
     - 1
     -
   * - FP32 to MXFP8
     - 64
     - 1
     - 1
     - 2
     - 2
   * - BF16 to FP32
     - 512
     - 8
     - 0
     - 8
     -
   * - BF16 to BF16
     - 256
     - 4
     - 0
     - 4
     -
   * - BF16 to E4M3, E5M2
     - 128
     - 2
     - 0
     - 2
     -
   * - BF16 to MXFP8
     - 128
     - 2
     - 2
     - 4
     - 4

Beat *k* of chunk *i* is written to ``dst_base`` + *B* *i* + 64 *k*, with all 64
strobes high. Output element *n* of the chunk is at byte offset *n* x *w* of
the chunk's result, where *w* is the element size in bytes. Within a beat,
element *j* occupies bits *j* x 8\ *w* + 8\ *w* - 1 to *j* x 8\ *w*.
A descriptor produces ``length`` times the writes per chunk, and the top
expects as many write responses for its tag.

5.3 Scale writes
----------------

MXFP8 scales are written to a scale array that follows the elements. Its base
is ``dst_base`` + ``length`` x *B*, which is 64-byte aligned. Block *b* of
chunk *i* has its scale byte at the scale base + *i* x (blocks per chunk) +
*b*. The scale write of element beat *k* carries blocks 2\ *k* and 2\ *k* + 1
(blocks 0 and 1 for FP32 sources) at address scale base + *i* x (blocks per
chunk) + 2\ *k*, with ``awsize`` 1, the two bytes in byte lanes (address mod
64) and (address mod 64) + 1, and only those two strobes high. A slice sends a
scale write as its next transfer after the element beat, and on the master
the other slice's transfers can come between the two.

5.4 Responses and order
-----------------------

The top counts one write response per write. A response whose ``bresp`` is not
OKAY (0), EXOKAY included, marks the tag in error, and the write still counts.
The slave must not return more responses than writes, and the block does not
check for extra ones. Responses can come in any order
within and across IDs, because only their number per tag matters. Writes of
one descriptor can go out in any order on any master, and writes of different
descriptors can interleave, except that a scale write follows its element
beat from the same slice.

5.5 Writes of a timed-out chunk
-------------------------------

A chunk that times out still produces all its writes, so its descriptor's
count completes. Bytes whose data never arrived have their strobes low. For a
chunk that had received some flits, those are the bytes of each missing flit,
and for MXFP8 every element and the scale byte of a block that lacks a flit. A
chunk that had received no flit writes every beat and scale write with all
strobes low. The descriptor of a timed-out chunk is reported with
``desc_done_error`` 1.

6 Register ring
===============

6.1 Packet
----------

The ring carries 48-bit packets on ``ring_in_valid`` and ``ring_in_data``,
on ``ring_clk``. The fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47
     - 1 for a response, 0 for a request.
   * - 46
     - 1 for a write, 0 for a read.
   * - 45:40
     - Node identifier. This block is node 0x2A.
   * - 39:32
     - Register address.
   * - 31:0
     - Data.

Every packet leaves on ``ring_out_valid`` and ``ring_out_data`` one ring cycle
after it arrives. A request to node 0x2A leaves as a response (bit 47 set, bits
46 to 32 kept) whose data is the register's value after the write, or its value
for a read. Every other packet passes unchanged. A packet can arrive in every
ring cycle.

The node is held by its two-stage reset synchronizer for two rising
``ring_clk`` edges after ``ring_rst_n`` rises. A packet sampled at either of
them is lost, neither answered nor passed on, so a packet sent in the first
ring cycle after the release is not answered. From the third edge on, every
packet is handled.

6.2 Register map
----------------

The registers are 32 bits wide and listed below. Bits not named read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4B49_0001
     - Block identifier.
   * - 0x01
     - ``PLL_CFG``
     - RW
     - 0x0000_00A0
     - Bits 11:0 PLL configuration (0x0A0 multiplies the reference by ten),
       bit 12 PLL bypass select, which runs the core on ``ref_clk``. Applied
       to the PLL only during a core reset.
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000_0000 during ring reset
     - Bit 0 PLL lock, bit 1 ``lock_lost``, bit 2 core out of reset,
       bits 15:4 applied PLL configuration, bit 16 applied bypass select.
   * - 0x03
     - ``STATUS_CLEAR``
     - W1C
     - 0x0000_0000
     - Writing 1 to bit 1 clears ``lock_lost``. Reads as 0.
   * - 0x10
     - ``DROPPED``
     - RO
     - 0x0000_0000
     - Dropped flits, all slices.
   * - 0x11
     - ``TIMEOUTS``
     - RO
     - 0x0000_0000
     - Timed-out chunks, all slices.
   * - 0x12
     - ``CHUNK_ERRORS``
     - RO
     - 0x0000_0000
     - Chunks marked in error, all slices.
   * - 0x13
     - ``AXI_ERRORS``
     - RO
     - 0x0000_0000
     - Write responses other than OKAY, all masters.
   * - 0x14
     - ``COMPLETED``
     - RO
     - 0x0000_0000
     - Completion reports taken.

A write to a read-only register is ignored, and its response carries the
register's value. A request to any other address gets a response with data 0.
Status bits 2 to 0 pass through two-stage synchronizers into the ring domain
and lag by two ring cycles. After a ring reset they read 0 until two ring
cycles after the node starts answering.

The counters live in the core domain. They saturate at 0xFFFF_FFFF and are
cleared by a core reset only. A ring read returns a copy that the ring domain
refreshes continuously through a handshake, so the value read is at most
about six ring cycles old. After a ring reset the copy reads 0 until its first
refresh, about six ring cycles later, and during a core reset the counters
read 0 a few ring cycles after it starts. ``lock_lost`` is cleared by a core
reset or by ``STATUS_CLEAR``, never by a ring reset, and a clear has no effect
while the lock is still lost. A clear crosses into the core domain by a
handshake, so ``lock_lost`` clears about five ring cycles after the
``STATUS_CLEAR`` write, and a ``STATUS`` read must come later than that to
show the cleared bit.

7 Conversion
============

The converter must match the reference model bit for bit. The rules are
listed below. Round to nearest even is taken on the exact value, and
subnormal results are produced, never flushed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Rule
   * - FP32 to FP32, BF16 to BF16
     - Bits copied unchanged, NaN payloads included.
   * - BF16 to FP32
     - Exact, the BF16 bits followed by 16 zero bits.
   * - Narrowing (FP32 to BF16, E4M3, E5M2, BF16 to E4M3, E5M2)
     - Round to nearest even. A finite value whose rounded magnitude exceeds
       the largest finite value becomes the largest finite value with its
       sign. Signed zero is kept.
   * - Infinity
     - Stays infinity in BF16 and E5M2 (0x7C, 0xFC). In E4M3, which has none,
       it becomes ±448 (0x7E, 0xFE).
   * - NaN
     - The canonical positive NaN: BF16 0x7FC0, E4M3 0x7F, E5M2 0x7F.
   * - E4M3
     - OCP E4M3: bias 7, largest finite 448 (0x7E), S.1111.111 is NaN, no
       infinity.
   * - E5M2
     - OCP E5M2: bias 15, largest finite 57,344 (0x7B), infinity 0x7C, NaN
       0x7D to 0x7F.
   * - BF16
     - Largest finite 0x7F7F.
   * - MXFP8 block
     - OCP MX, 32 consecutive elements with one E8M0 scale. For FP32 sums,
       block 0 is flits 0 and 1 and block 1 is flits 2 and 3. For BF16 sums,
       block *k* is flit *k*.
   * - MXFP8 shared exponent
     - *X* = (largest biased exponent field among the 32 elements, where a
       zero or subnormal element counts as 1) - 127 - *e*\ max, with *e*\ max 8
       for E4M3 and 15 for E5M2, clamped to -127 to 127. The scale byte is
       *X* + 127.
   * - MXFP8 elements
     - Each element is the narrowing conversion of *x* x 2\ :sup:`-X`, scaled
       exactly, then rounded to nearest even and saturated.
   * - MXFP8 block with NaN or infinity
     - Scale byte 0xFF and every element byte 0x00.

8 Errors
========

Every error and its outcome at the ports is listed below. A dropped flit is
counted in ``DROPPED`` and its data is discarded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Error
     - Outcome
   * - Flit with ``lnk_rsp_error`` high
     - Staged and written normally. The chunk is in error, counted once in
       ``CHUNK_ERRORS``, and the descriptor is reported in error.
   * - Flit with a parity error
     - Same as a flit with its error flag.
   * - Tag entry not below ``WINDOW`` + 4
     - Dropped.
   * - Tag of a free entry
     - Dropped.
   * - Tag with the wrong generation bit
     - Dropped.
   * - Flit received twice
     - The second copy is dropped with its error flag and parity. The first
       copy's data is used.
   * - Flit of a chunk that timed out (late flit)
     - Dropped. The chunk's writes have already gone out with strobes low.
   * - Missing flit or missing chunk
     - The chunk times out at a tick 2,050 to 2,815 cycles after its request
       left the slice, counting before its first flit only the cycles of
       section 4.4 (specification, section 7). It is
       settled in the first cycle after that tick with no flit in the slice
       input register, after the flits of the grants that the switch holds
       and of the chunks it has started, and chunks that time out at one tick
       are settled one at a time. It is written as in section 5.5 and counted
       in ``TIMEOUTS``.
   * - Write response other than OKAY
     - The write counts toward completion, the descriptor is reported in
       error, and ``AXI_ERRORS`` counts it.
   * - Reserved ``dst_fmt``
     - Accepted and reported in error without any write.
   * - Loss of PLL lock after the first lock
     - ``lock_lost`` is set, and every descriptor that has left the queue
       and still waits for write responses is reported in error. Nothing is
       reset.
   * - Flit or credit while ``lnk_active`` is low
     - Ignored.
   * - Flit with a corrupted tag that was the first of its chunk
     - Dropped. The grant the switch spent on it stays counted and its
       staging rows stay reserved until the next core reset.
   * - Every flit of a granted chunk lost, or later than the bound of
       section 4.4
     - The chunk times out and is written with every strobe low. Its grant
       stays counted and its rows reserved until the next core reset, as for
       a corrupted tag. The partner rule of section 4.4 excludes it.

9 Concurrent requests
=====================

Where requests meet on one address or resource, the outcome is listed below,
or that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two descriptors with one tag in flight
     - The second is accepted while the queue has room and waits at the queue
       head, holding back those behind it, until the first one's report is
       taken. It is then processed normally.
   * - Zero-length or reserved-format descriptor with a tag in flight
     - Waits at the queue head in the same way, then is reported at once.
   * - Several tags waiting for their reports
     - Reported one per cycle at most. When several tags wait, the lowest is
       reported first.
   * - Two beats to one address
     - Order free. Writes of different slices, masters and descriptors are
       not ordered, so overlapping result ranges of descriptors in flight
       leave those bytes undefined.
   * - Result range overlapping a source tensor in flight
     - Order free. The block never reads memory, and the switch's reads are
       not ordered against these writes.
   * - Two slices on one master
     - Round robin per transfer, with no idle cycle while both have
       transfers waiting. Order between the slices is free. Two slices
       together fill the master at one transfer per cycle, and a slice alone
       gets every other transfer.
   * - Element beat and its scale write
     - The scale write is the slice's next transfer after the beat. The other
       slice's transfers can come between them on the master.
   * - A grant and several outstanding chunks
     - The switch may use the grant for any outstanding chunk of the slice.
       The slice reserves enough rows for the widest format among its
       unstarted chunks, so any choice fits.
   * - Flits of several chunks interleaved
     - Order free, within and across chunks.
   * - A flit received twice
     - The first copy is used and the second dropped, if the second arrives
       before the entry is allocated twice more. A later copy would match the
       chunk two allocations on, which the partner rule of section 4.4
       excludes.
   * - A late flit after a timeout
     - Dropped. A timed-out entry is requested again only after all four of
       its flits have arrived or more than 4,096 cycles of the bound of section
       4.4 after its previous request, and with the other generation bit.
   * - Credit pulse in the cycle of a request
     - Both take effect, and the credit count stays exact.
   * - Ring write to ``PLL_CFG`` during a core reset
     - Applied to the PLL while the reset lasts. A write in the ring cycle in
       which the core reset's release reaches the ring domain is applied or
       not (order free), and the register keeps the new value for the next
       core reset.
   * - Ring write to ``PLL_CFG`` while the core runs
     - The register changes, the PLL pins do not, and ``STATUS`` shows the
       applied value until the next core reset.
   * - Ring reset during a core reset
     - ``PLL_CFG`` returns to 0x0000_00A0, and that value is applied if the
       core reset lasts beyond the ring reset.
   * - ``STATUS_CLEAR`` write while the lock is lost
     - ``lock_lost`` stays set.
   * - Counter read and counted event in one cycle
     - Order free. The event appears in a later read.
   * - Core reset with chunks and descriptors in flight
     - Abandoned without report. The link partners and the NoC port are
       reset together with the core.
   * - Ring reset with a packet in the node
     - The packet is lost.
