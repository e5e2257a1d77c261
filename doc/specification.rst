=========================
Kolwezi-INR specification
=========================

1 Design
========

Kolwezi-INR is the in-network reduction requester of the training accelerator.
One instance per die serves the chip's eight scale-up ports. It takes reduction
descriptors from the command processor, asks the scale-up switch for the reduced
chunks of each tensor on eight link ports, converts the returned sums to the
destination format and writes the results to the NoC through four 512-bit AXI4
write masters.

The design has two levels. The slice (``inr_slice``) is one hardened partition,
placed eight times, one per link port. The top (``inr_top``) holds the eight
slices, the analog team's clock PLL (``pll_core``) and the shared logic. The
process is ASAP7 and the core clock is 1.5625 GHz (640 ps).

The main figures of the design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock
     - ``core_clk``, 1.5625 GHz, ten times the 156.25 MHz reference
   * - Link ports
     - 8, each with a 96-bit request and a 512-bit response flit
   * - Slice throughput
     - one response flit per cycle (800 Gb/s), one 256-byte chunk per four cycles
   * - Outstanding window
     - ``WINDOW`` = 48 requests per slice (accepted range 48 to 224)
   * - Scoreboard
     - ``WINDOW`` + 4 entries per slice, in flip-flops
   * - Descriptors in flight
     - 16 (4-bit tag)
   * - Write-back
     - four AXI4 write masters, 512-bit data, each serving two slices
   * - Latency
     - 16 cycles at most from an FP32 response flit at a link pin to its write
       data at an AXI pin, without contention (section 3.5)
   * - SRAM macros
     - per slice four ``fakeram7_64x256`` and two ``fakeregfile_128x64``,
       48 in all
   * - Size (synthesis)
     - 82,968 cells per slice and 69,972 of the top's own, about 734,000
       cells in all (section 11.1)

2 Function
==========

2.1 Descriptors and chunks
--------------------------

A descriptor names a source tensor (its base address in the switch's address
space), a result base, a length in 256-byte chunks, the source format (FP32 or
BF16), the destination format (FP32, BF16, E4M3, E5M2, or MXFP8 with E4M3 or
E5M2 elements) and a 4-bit tag. Its format is given in the interface
specification, section 3. Up to eight descriptors wait in the descriptor queue,
and up to 16 are in flight, one per tag.

The queue head is broadcast to all eight slices at once, when every slice has
room in its four-entry descriptor queue. Chunk *i* of the tensor belongs to
slice *i* mod 8, so slice *s* walks chunks *s*, *s* + 8, *s* + 16 and so on
below the length. A slice that owns no chunk of a descriptor drops it. The
walker closes its share of a descriptor on the last chunk it owns, in the
manner of the descriptor FIFO with an end-of-chunk flag that feeds the microcode
DMA bursts in the mmWave radar microcode control thesis, section 3.1.

2.2 Requests
------------

For each chunk the slice allocates a scoreboard entry, writes the chunk's index,
descriptor tag and formats to the chunk-state SRAM at the entry's address, and
sends one load-reduce request on its link port. The request carries the
chunk's source address, the tag (entry index and generation bit) and the source
format. A request spends one request credit from the switch. The walker sends
at most one request every four cycles and keeps at most ``WINDOW`` + 2 chunks
outstanding (section 4.1).

2.3 Responses and grants
------------------------

The switch returns each chunk as four 512-bit flits, each flagged with its
64-byte part of the chunk. Flits of different chunks can interleave and arrive
in any order. The response path has no ready signal, so the slice takes one
flit in every cycle.

The switch may send a chunk's flits only against a response grant. The slice
sends a grant as a one-cycle pulse on ``lnk_rsp_credit`` when it has reserved
staging rows for one more chunk, and the switch then sends all four flits of
any one chunk that it holds for this slice. The grant loop ends in the on-die
link layer, which buffers returned chunks for the whole window, so the first
flit follows its grant within 64 cycles, or within 64 cycles of the chunk's
return to the link layer if that is later. The slice holds at most 16 unused
grants at the switch. The reservation rules are given in section 6.

2.4 Conversion
--------------

For each flit the slice looks the tag up in the scoreboard, reads the chunk's
formats and index from the chunk-state SRAM and converts the sums. FP32 flits
carry 16 lanes and BF16 flits 32 lanes. Narrowing conversions round to nearest
even and saturate. An MXFP8 block holds 32 consecutive elements with one shared
E8M0 scale. For BF16 sums a block is one flit. For FP32 sums a block spans two
flits (flits 0 and 1, or 2 and 3), so the first of the two to arrive is parked
raw in staging and the block is converted on 32 lanes when its partner arrives.
The conversion rules, bit for bit, are given in the interface specification,
section 7.

2.5 Staging and drain
---------------------

Converted pieces are written to the result staging memory, four single-port
``fakeram7_64x256`` macros used as two banks of 64 rows by 512 bits. A staging
row is 1,024 bits across all four macros. The arrangement follows the banked
intra register files beside the ALU cluster in *Design and Implementation of an
ALU Cluster Intellectual Property as a Reconfigurable Hardware Accelerator for
Media Streaming Architecture*, chapter 3. A chunk takes one, two or four rows,
depending on its formats (section 5).

A 64-byte result beat is complete when all flits that contribute to it have
been converted. The flit that completes a beat reads the beat's earlier pieces
from staging and sends the beat straight to the slice's output queue, three
beats deep in front of the output register, so a beat usually passes staging
once. When the queue has no room, the beat is written to staging and read
again by the drain. A row returns to the free list when its last beat has been
read into the output queue.

2.6 Write-back and completion
-----------------------------

The slice sends each beat to the top as one write-back transfer with its
address, strobes, descriptor tag and error flag. For MXFP8 results the slice
follows each element beat with a 2-byte scale write. AXI master *m* serves
slices 2\ *m* and 2\ *m* + 1, with round-robin arbitration per transfer and no
idle cycle while both slices have transfers waiting. Two slices together fill
their master at one transfer per cycle, and a slice alone gets every other
transfer. Each transfer is a single-beat AXI burst.

The top counts, per tag, the writes a descriptor will produce and the AXI write
responses returned for it. When the two are equal, the tag is reported on the
completion port, with an error flag if any response, flit, timeout or lock loss
touched the descriptor.

3 Units
=======

3.1 Top units
-------------

The units of the top are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Descriptor queue
     - Eight-entry FIFO on the descriptor port. Holds a descriptor whose tag is
       still in flight at its head until that tag is reported. Completes
       zero-length and reserved-format descriptors without dispatch. Broadcasts
       every other descriptor to all slices and sets the expected write count
       of its tag. Keeps one descriptor credit per slice and dispatches only
       when all eight are held.
   * - Completion counter
     - 16 counters, one per tag, of expected and received AXI write responses,
       and an error flag per tag. Reports finished tags on the completion port.
       When several tags wait, the lowest is reported first.
   * - Slice port
     - One per slice. Takes the slice's descriptors and write-back transfers.
       Returns a descriptor credit to the queue per descriptor taken, and
       raises ``wb_ready`` from a credit count of the merge buffer's free
       entries.
   * - Write-back merge
     - Four units. Merge *m* has a buffer per slice and two output slots that
       take turns on the pins of master *m*. It picks between the buffers of
       slices 2\ *m* and 2\ *m* + 1 round robin per transfer.
   * - Cross-die stages
     - Register stages on the long paths between the queue and the slice
       ports, the slice ports and the merge buffers, and the merges and the
       completion counter, so that no path has more than one long wire per
       cycle.
   * - Link pipeline
     - One register in each direction between a link port's pins and its
       slice.
   * - Ring node
     - The register ring's node on 125 MHz: PLL configuration and bypass,
       status and event counters (interface specification, section 6).
   * - Clock and reset control
     - PLL wrapper, clock muxes to ``scan_clk`` in test mode, reset
       synchronizers per domain, lock synchronizer, the registered core reset
       tree (section 9.3), the applied copy of the PLL configuration and the
       forwarded clock outputs.

The numbers of cross-die stages are parameters of ``inr_top``, two bits per
slice or merge, so that the flow can set them from placement. Their defaults
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Parameter
     - Path
     - Default
   * - ``DESC_STAGES``
     - Queue to slice *s*'s port, and its descriptor credit back; also the
       slice's event pulses to the ring counters
     - 1 for slices 0 to 3, 2 for slices 4 to 7
   * - ``WB_STAGES``
     - Slice *s*'s port to its merge buffer, and the buffer's credit back
     - 1 for slices 0 to 3, 0 for slices 4 to 7
   * - ``REPORT_STAGES``
     - Merge *m*'s address and write response reports to the completion
       counter and the ring's AXI error count
     - 1 for merges 0 and 1, 2 for merges 2 and 3

A descriptor with work is dispatched only when all eight descriptor credits
are back, so the queue dispatches one per 2 x ``DESC_STAGES`` + 4 cycles, 8
cycles with the defaults. Each merge buffer has ``WB_STAGES`` + 1 entries, and
the slice port counts as many write-back credits.

3.2 Slice units
---------------

The units of the slice are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Chunk walker
     - Takes slice descriptors from a four-entry queue, issues one request per
       four cycles at most, spends one request credit each and writes the chunk
       state. Applies the row stall of section 6 and the format barrier of
       section 5.7.
   * - Scoreboard
     - ``WINDOW`` + 4 entries in flip-flops, each with a generation bit, a flit
       mask, a 2-bit age, its staging rows and its state (free, waiting,
       quarantined). Four ports per cycle (section 3.4).
   * - Chunk-state SRAM
     - 256 entries of 64 bits in two ``fakeregfile_128x64``. Holds the chunk
       index, descriptor tag and formats. Written at issue and read by tag for
       every flit, and for a timeout token in a cycle with no flit.
   * - Descriptor table
     - 16 entries in flip-flops, by descriptor tag: result base, scale base,
       formats.
   * - Row records
     - 64 entries in flip-flops, one per staging row: chunk index, descriptor
       tag, drained-beat mask, error flag and four MXFP8 scale bytes. Written
       on a chunk's first flit and read by the drain, which forms the addresses
       from the descriptor table.
   * - Grant control
     - Counts unstarted chunks per row class, unused grants (16 at most) and
       free rows, and sends response grants (section 6). Holds the free-row
       FIFO.
   * - Converter
     - Three pipeline stages. FP32 (16 lanes), BF16 (32 lanes) or an FP32
       block pair (32 lanes) to FP32, BF16, E4M3, E5M2 or MXFP8.
   * - Result staging
     - Four ``fakeram7_64x256``, M0 and M1 as bank 0, M2 and M3 as bank 1.
       One access per macro per cycle, no write mask.
   * - Drain
     - Reads queued beats from staging, forms element and scale addresses and
       strobes, and sends write-back transfers through a three-beat output
       queue and the output register. Issues the writes of timed-out
       chunks.
   * - Timeout
     - A tick every 256 cycles ages the waiting entries. Settles timed-out
       chunks one at a time (section 7).

3.3 Slice pipeline
------------------

Every format pair except FP32 to MXFP8 uses pipeline mode A. FP32 to MXFP8 uses
mode B, which adds the park and partner access on bank 0 (stage S1) before
conversion. The stages of both modes are listed below, counted from cycle c0,
at whose end the flit enters the slice input register.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Mode A
     - Mode B (FP32 to MXFP8)
   * - c0
     - flit into the slice input register
     - flit into the slice input register
   * - c1
     - scoreboard lookup and update by tag, parity check, chunk-state read
     - same as mode A
   * - c2
     - chunk state arrives, converter stage 1
     - chunk state arrives, stage S1: park write or partner read on bank 0
   * - c3
     - converter stage 2
     - converter stage 1 on 32 lanes
   * - c4
     - converter stage 3
     - converter stage 2
   * - c5
     - staging access S
     - converter stage 3
   * - c6
     - read data merged, beat into the output register or the output queue
     - staging access S on bank 1
   * - c7
     -
     - read data merged, beat into the output register or the output queue

A beat enters the output register directly when the output queue is empty,
and otherwise joins the queue, whose head the output register takes when
``wb_ready`` lets it. A parked flit ends its pass at S1. Because the two modes
reach stage S one cycle apart, a mode A flit that follows a mode B flit by one
cycle would meet it at S, and this is one reason for the format barrier of
section 5.7.

3.4 Scoreboard ports
--------------------

The scoreboard serves four ports in every cycle, listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Port
     - Cycle
     - Action
   * - Allocate
     - walker
     - Finds the first free entry, flips its generation bit, clears its flit
       mask and age and marks it waiting.
   * - Lookup
     - c1
     - Reads the entry named by the flit's tag and decides accept or drop.
   * - Update
     - c1
     - Sets the flit's bit in the mask in the same cycle, so the next flit of
       the chunk sees it.
   * - Retire
     - c2
     - Frees the entry in the cycle after the last flit's chunk-state read.

The first-free search takes two registered steps (the search, then the
generation read), so an entry freed by a retire is offered to the walker three
cycles later. Allocations are at least four cycles apart, so the search never
offers an entry twice.

3.5 Latency
-----------

The specification's bound is 16 cycles from an FP32 response flit at a link
pin to its write data at an AXI pin, without contention. It is counted from the
earliest flit of the beat, so a beat that needs four flits first waits up to
three cycles for its last one. The bound covers scale writes, one cycle after
their beat: 16 cycles for FP32 to MXFP8. The segments of an element beat are
listed below for the worst FP32 format (FP32 to MXFP8, mode B, four flits per
beat).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Segment
     - Slices 0 to 3
     - Slices 4 to 7
   * - Waiting for the last flit of the beat
     - 3
     - 3
   * - Link pin through the top's link register to the slice input register
     - 2
     - 2
   * - Slice input register to slice output register (c1 to c7)
     - 7
     - 7
   * - Slice output register to write data at the AXI pin
     - 3
     - 2
   * - Total
     - 15
     - 14

The top's share after the slice output register is ``WB_STAGES`` + 2 cycles:
the write-back stages of section 3.1 (one for slices 0 to 3, none for slices 4
to 7, which lie close to their merges), the merge buffer and the output slot,
whose registers drive the AXI pins. In mode A the slice segment is 6 cycles.

The top testbench measures the figure for every format pair, with one chunk
per slice and the slices 48 cycles apart, so no two slices meet at a master.
The workload run gave the figures listed below, for the worst element beat of
each pair with the flits of a chunk back to back.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - FP32 source to
     - Cycles
     - BF16 source to
     - Cycles
   * - FP32
     - 13
     - FP32
     - 21
   * - BF16
     - 12
     - BF16
     - 13
   * - E4M3, E5M2
     - 14
     - E4M3, E5M2
     - 12
   * - MXFP8
     - 15
     - MXFP8
     - 14

Every FP32-source pair meets the bound, with 15 cycles at most for element
beats. Multi-beat chunks and scale writes can read a cycle or two above the
segments, because a slice alone gets every other transfer of its master
(section 4.2). BF16 to FP32 reads 21 cycles. Each of its flits makes two beats,
and with a transfer every other cycle the beats back up in the slice's output
queue. The bench's figure ``rsp_to_axi_cycles`` is taken over every format
pair, so it is open against its goal of 16. Giving a lone slice every transfer
of its master would take twice the merge buffer entries, about 17,000 cells
more at the top, and has not been done.

4 Throughput
============

4.1 Link rate and the window
----------------------------

A slice takes one flit per cycle, 512 bits at 1.5625 GHz or 800 Gb/s, which is
one chunk every four cycles. With ``WINDOW`` chunks outstanding and a switch
round trip of *T* cycles, the request stream sustains ``WINDOW`` / *T* chunks
per cycle, so full rate holds while *T* stays below 4 x ``WINDOW`` cycles (192
cycles at 48).

``WINDOW`` is 48, the low end of the accepted range. Trial synthesis gave
102,316 cells per slice at 192 and 82,968 at 48, and 48 is the accepted value
that brings the slice nearest the estimate of 35,000 cells (section 11.1).

A chunk counts against the window from the cycle its request leaves the
slice's output register until its last flit, or its timeout token, is looked
up (c2). At the top that span is the round trip at the pins plus six cycles
(the link registers, the slice input register and the lookup), so the walker
issues while fewer than ``WINDOW`` + 2 chunks count. The switch therefore
holds at most ``WINDOW`` + 2 requests of one slice, and at one request per four
cycles no more than ``WINDOW`` while the round trip stays below 4 x
``WINDOW``. A count in
flits (four per request, one less per flit looked up) was tried and rejected.
With interleaved flits a part-delivered chunk then counts as one to three
flits, and the switch was seen to hold 49 whole requests at ``WINDOW`` 48. A
chunk counted whole has at most four flits left, so the chunk count also bounds
the flits in flight.

The walker issues in any cycle that the gap of four cycles, the credits, the
window, the grant rows and the format barrier allow. Its request word passes
through two registers to the pins, and the valid bit follows two cycles after
the issue, so a change of the offered entry just before an issue cannot make
it slip. An issue shares its cycle with an intake event in the grant control
unless it widens the grants (section 6), because at full rate every slipped
issue is a request slot lost for good.

The workload runs at *T* = 4 x ``WINDOW`` - 1 = 191 cycles, measured at the
ports from a request to the last flit of its chunk, with a random
grant-to-first-flit delay of 0 to 32 cycles. The rates measured in the
workload runs at commit 554f396 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Bench
     - ``WINDOW``
     - *T* (cycles)
     - Flits per cycle
   * - slice
     - 48
     - 191
     - 0.999
   * - slice
     - 224
     - 895
     - 1.000
   * - top (eight slices)
     - 48
     - 191
     - 1.000

An entry is held while it is counted and, after a timeout, while it is
quarantined (section 7). The scoreboard has ``WINDOW`` + 4 entries, so up to
two quarantined entries stand aside without narrowing the window.

4.2 Drain rate
--------------

Two slices share one master, which accepts one transfer per cycle. Two slices
together fill their master at one transfer per cycle, and a slice alone gets
every other transfer, because its merge buffer holds half of its write-back
credit loop of 2 x ``WB_STAGES`` + 2 cycles. A slice can therefore count on
half a transfer per cycle, whether its partner is busy or not. A chunk of *N*
writes (interface specification, section 5.2) then drains at 1 / (2\ *N*)
chunks per cycle, and the link supplies one chunk per four cycles. The rows per
chunk *R* and the resulting chunk rate are listed below for each format pair.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Source to destination
     - Rows *R*
     - Writes *N*
     - Chunks per cycle
     - Limited by
   * - FP32 to FP32
     - 2
     - 4
     - 1/8
     - masters
   * - FP32 to BF16
     - 1
     - 2
     - 1/4
     - link
   * - FP32 to E4M3, E5M2
     - 1
     - 1
     - 1/4
     - link
   * - FP32 to MXFP8
     - 2
     - 2
     - 1/4
     - link
   * - BF16 to FP32
     - 4
     - 8
     - 1/16
     - masters
   * - BF16 to BF16
     - 2
     - 4
     - 1/8
     - masters
   * - BF16 to E4M3, E5M2
     - 1
     - 2
     - 1/4
     - link
   * - BF16 to MXFP8
     - 1
     - 4
     - 1/8
     - masters

Results no wider than half the sums, and FP32 to MXFP8 with its scale writes,
drain at the full link rate. The others drain at the masters' rate, and their
grants slow the switch to match (section 6).

4.3 Grant delay and staging rows
--------------------------------

A grant reserves rows from the cycle it is sent until its chunk's first flit,
and the chunk then holds its *R* rows until its last beat has been read out
of staging, which under a busy master follows its transfers. The hold time of
a chunk is one cycle to the pin, up to 64 cycles of grant-to-first-flit delay
at the partner, three cycles for the rest of the flits, one cycle to the input
register, *P* cycles of pipeline (6, or 7 for FP32 to MXFP8) and the chunk's
*N* write-back transfers, counted at two cycles each because a slice gets
every other transfer of its master. That gives *H* = 69 + *P* + 2\ *N*
cycles. By Little's law a chunk rate *r* needs *R* x *r* x *H* rows, so the 64
rows cover a hold time of up to 64 / (*R* x *r*) cycles.

The derivation takes the grant-to-first-flit delay as 64 cycles. The slice
grants as soon as a chunk issues, so a grant can wait at the switch until a
chunk of the slice has returned, up to a whole round trip. At a steady rate
the window covers the round trip (section 4.1), the switch holds returned
chunks of the slice whenever a grant arrives, and the 64 cycles of the
partner rule apply. A longer wait happens only at the start of a stream or
after a gap, when staging is otherwise idle. The 16 unused grants then
reserve 16 x *W* rows at most, 64 at class 4, and each chunk that starts takes
its rows from its own grant's. The rows needed at each format pair's rate
are listed below, with the hold time estimated for a 64-cycle grant delay and
flits of a chunk arriving back to back.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 22 22

   * - Source to destination
     - Hold *H* (cycles)
     - Rows needed
     - Hold covered by 64 rows
     - Margin (cycles)
   * - FP32 to FP32
     - 83
     - 21
     - 256
     - 173
   * - FP32 to BF16
     - 79
     - 20
     - 256
     - 177
   * - FP32 to E4M3, E5M2
     - 77
     - 20
     - 256
     - 179
   * - FP32 to MXFP8
     - 80
     - 40
     - 128
     - 48
   * - BF16 to FP32
     - 91
     - 23
     - 256
     - 165
   * - BF16 to BF16
     - 83
     - 21
     - 256
     - 173
   * - BF16 to E4M3, E5M2
     - 79
     - 20
     - 256
     - 177
   * - BF16 to MXFP8
     - 83
     - 11
     - 512
     - 429

The rows thus cover the steady 64-cycle delay at every row class. FP32 to
MXFP8 has the least margin, 48 cycles, which still allows the flits of a chunk
to spread over about 50 cycles, or about a dozen chunks interleaved at full
rate. Deeper interleaving lowers the rate to 64 / (2 x *H*) chunks per cycle
but never stops the slice. Had the grant loop spanned the switch round trip of 767
cycles planned at ``WINDOW`` 192, the same 64 rows would carry one-row chunks
at 64 / 767 chunks per cycle, which is 0.33 flit per cycle.

The slice holds at most 16 unused grants. Sixteen cover the partner's 64-cycle
grant delay at one chunk per four cycles, and the limit keeps the rows that
unused grants reserve, and must widen before a wider chunk issues, to 16 x
(*R* - *W*) at most (section 6).

5 Staging access schedule
=========================

5.1 Macros, rows and stages
---------------------------

The four macros are M0 and M1 (bank 0) and M2 and M3 (bank 1). Row *r* is
address *r* in all four. A macro is 256 bits wide and has one access per cycle,
read or write, with read data the cycle after and no write mask. A chunk's rows
are called *a*, *b*, *c* and *d* in the order they leave the free-row FIFO, and
the pieces of flit *k* (0 to 3) are written as listed in the tables below.

Intake accesses use stage S (c5 in mode A, c6 in mode B), except the park and
partner accesses of FP32 to MXFP8, which use stage S1 (c2) on bank 0. Only one
flit is at each stage in a cycle, and within one staging mode the intake never
needs two accesses on one macro in a cycle. The drain reads a queued beat at
stage S only in a cycle in which the intake neither uses the beat's macros nor
sends a beat on (a bypass), and only when the output queue has room. The
intake always wins, both for the macros and for the last place in the queue,
because responses cannot be held back (the pipeline model's counterexample in
section 12.3).

A flit that completes a beat reads the beat's other pieces at S and passes the
beat on at the next stage (the bypass), if the output queue has room. Without
room it writes its own piece instead, and the beat is queued for the drain.
Unused bits of a written word are written as zero.

The output queue holds three beats in front of the output register. An
MXFP8 beat and its scale write are one queue item, which leaves the queue
after its scale write has been loaded, so the two always go out back to back.
Stage S may send one beat when the queue and c6 hold fewer than three beats,
and two beats (section 5.5) when they hold fewer than two. The count is taken
after the head that the output register took in the previous cycle has
left.

5.2 Quarter width
-----------------

FP32 to E4M3 and FP32 to E5M2 take one row. Each flit gives a 128-bit piece, and
the four pieces form the chunk's single beat, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 42

   * - Flit
     - Piece in beat
     - Location
     - Access at S
   * - *k*
     - bits 128\ *k* + 127 to 128\ *k*
     - M\ *k* [*a*], bits 127 to 0
     - Write M\ *k* [*a*], or, for the fourth flit to arrive, read the three
       other macros at row *a*
   * - drain
     - whole beat
     - M0 to M3 [*a*]
     - Read all four macros

5.3 Half width
--------------

FP32 to BF16, BF16 to E4M3, BF16 to E5M2 and BF16 to MXFP8 take one row. Each
flit gives a 256-bit piece, and flits 0 and 1 form beat 0 while flits 2 and 3
form beat 1, as listed below. MXFP8 scale bytes go to the row record, not to
staging.

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 42

   * - Flit
     - Piece in beat
     - Location
     - Access at S
   * - *k*
     - beat *k* / 2, bits 256 (*k* mod 2) + 255 to 256 (*k* mod 2)
     - M\ *k* [*a*]
     - Write M\ *k* [*a*], or, if its partner flit *k* xor 1 has arrived, read
       M(*k* xor 1) [*a*]
   * - drain
     - beat 0 or 1
     - M0 and M1, or M2 and M3 [*a*]
     - Read the beat's two macros

5.4 Same width
--------------

FP32 to FP32 and BF16 to BF16 take two rows. Each flit is a whole beat and
needs no partner, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 42

   * - Flit
     - Piece in beat
     - Location
     - Access at S
   * - 0
     - beat 0
     - bank 0 [*a*]
     - none on bypass, else write M0 and M1
   * - 1
     - beat 1
     - bank 1 [*a*]
     - none on bypass, else write M2 and M3
   * - 2
     - beat 2
     - bank 0 [*b*]
     - none on bypass, else write M0 and M1
   * - 3
     - beat 3
     - bank 1 [*b*]
     - none on bypass, else write M2 and M3
   * - drain
     - one beat
     - its bank and row
     - Read the bank's two macros

5.5 Widening
------------

BF16 to FP32 takes four rows. Each flit gives two complete beats. A flit that
finds room for two beats in the output queue sends both on (beat 2\ *k* to the
output register or the queue, beat 2\ *k* + 1 through the queue) and touches
no macro. Without room for both, both beats are written and queued for the
drain, as listed below. The row's two beats are released together.

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 42

   * - Flit
     - Beats
     - Location
     - Access at S
   * - *k*
     - 2\ *k* and 2\ *k* + 1
     - bank 0 and bank 1 of row *k* of the chunk (*a* to *d*)
     - none on bypass, else write beat 2\ *k* to M0 and M1 and beat
       2\ *k* + 1 to M2 and M3
   * - drain
     - one beat
     - its bank and row
     - Read the bank's two macros

A widening stream that cannot take the bypass writes all four macros in every
cycle of a flit. The drain then finds free cycles only because the grants hold
the switch to the masters' rate of one chunk per 16 cycles.

5.6 FP32 to MXFP8
-----------------

FP32 to MXFP8 takes two rows. Block 0 is flits 0 and 1 and block 1 is flits 2
and 3. The first flit of a block to arrive is parked raw in bank 0, and its
partner reads it back before conversion. The 256-bit result of each block goes
to bank 1 of row *a*, and the chunk's single beat is M2 [*a*] followed by
M3 [*a*]. The accesses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Flit
     - Access at S1 (c2)
     - Conversion
     - Access at S (c6)
   * - First of block 0
     - write M0 and M1 [*a*]
     - none
     - none
   * - Second of block 0
     - read M0 and M1 [*a*]
     - block 0 on 32 lanes
     - write M2 [*a*], or read M3 [*a*] if block 1 is done
   * - First of block 1
     - write M0 and M1 [*b*]
     - none
     - none
   * - Second of block 1
     - read M0 and M1 [*b*]
     - block 1 on 32 lanes
     - write M3 [*a*], or read M2 [*a*] if block 0 is done
   * - drain
     - none
     - none
     - read M2 and M3 [*a*]

Each block has its own parking row, so any arrival order, including flit 0 of
every chunk, then flit 2 of every chunk, then flit 1, needs one access on bank 0
and at most one on each macro of bank 1 per flit. Bank 0 is used only at S1 and
bank 1 only at S, and the drain uses bank 1 only. The two scale bytes of the
chunk go to its row record.

5.7 Format barrier
------------------

Chunks of FP32 to MXFP8 and chunks of every other format pair use bank 0 at
different stages, and reach stage S one cycle apart. A slice therefore never
has both kinds in staging. Before it issues a chunk whose staging mode
(FP32 to MXFP8, or any other) differs from that of the chunks in flight, the
walker waits until no chunk is in flight, that is, until every issued chunk has
sent all its beats or been settled by a timeout.

Each change of staging mode costs a slice about one switch round trip and the
drain of the last chunks, about 200 cycles at ``WINDOW`` 48 and the workload's
round trip (an estimate, not measured). For example, a stream that alternates
4,096-chunk descriptors between FP32 to MXFP8 and another format pair keeps
each slice busy for 2,048 cycles between changes, and so runs at about 90% of
the link rate.

6 Grants and rows
=================

Every unused grant reserves the same number of rows, set by the widest row
class among the chunks that are issued and have not started. The slice keeps
the counts listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Count
     - Meaning
   * - unstarted[*R*]
     - Chunks of row class *R* (1, 2 or 4) issued whose first flit has not
       arrived.
   * - *W*
     - The largest *R* with unstarted[*R*] > 0, or 0 if there is none.
   * - *G*
     - Grants sent whose first flit has not arrived.
   * - free_rows
     - Rows neither reserved nor in use, 64 after reset.

The counts change by the rules listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Rule
   * - Grant
     - Sent when *G* < 16, *G* is below the sum of unstarted, free_rows >=
       *W*, no wider chunk waits for rows (below) and no timeout is due
       (section 7). Then free_rows falls by *W* and *G* rises by 1.
   * - Wider chunk waiting
     - While the walker's next chunk has a class *R* > *W* and free_rows <
       (*R* - *W*) x *G*, no grant is sent, so that first flits return the
       rows of unused grants instead of new grants taking them.
   * - Issue of a wider chunk
     - Before the walker issues a chunk of class *R* > *W*, it waits until
       free_rows >= (*R* - *W*) x *G*. Then free_rows falls by (*R* - *W*) x
       *G*, so that every unused grant is widened, and the chunk issues.
   * - *W* falls
     - When no unstarted chunk of the widest class is left, free_rows rises by
       (*W* old - *W* new) x *G*.
   * - First flit of a chunk of class *R*
     - *G* falls by 1 and free_rows rises by *W* - *R* (with *W* as before the
       flit). The chunk takes *R* rows from the free-row FIFO.
   * - Timeout of an unstarted chunk
     - unstarted[*R*] falls by 1, and *W* with it if that was the last chunk
       of the widest class.
   * - First flit of a quarantined chunk that had not started
     - If *G* > 0, *G* falls by 1 and free_rows rises by *W*.
   * - Last beat of a row read out of staging
     - The row returns to free_rows and to the free-row FIFO. Up to two rows
       return in a cycle. Row *b* of an FP32 to MXFP8 chunk, which holds only
       parked flits, returns with row *a*.

The grant control takes an intake event (a first flit, a late flit or a
timeout) and the walker's issue in the same cycle, unless the issue widens the
grants before or after the event, in which case the issue waits a cycle. A
grant is sent only in a cycle with neither.
Rows given back are credited to free_rows one cycle late, which only delays
their use.

The grant limit and the wait for a wider chunk were added after the slice
workload read 0.674 flit per cycle. Without them the slice gave the switch up
to 64 unused one-row grants, which the switch held until its chunks were
ready. The first BF16 to BF16 chunk then needed 64 free rows to widen them,
and the walker stalled for about 650 cycles.

With these rules a grant used for any chunk finds its rows, unused grants
never outnumber the chunks that can use them, and the walker never waits for
rows that unused grants hold.

7 Timeouts and quarantine
=========================

A tick comes every 256 cycles, and a counted tick every 256 counted
cycles. A cycle is counted unless the slice holds a grant back for lack of
drained rows in it or in the cycle before, that is, when all of the following
hold:

* *G* is below the limit of 16;
* *G* is below the sum of unstarted;
* free_rows < *W*, or a wider chunk waits for rows (section 6).

Each waiting entry has a 4-bit age, cleared when the entry is allocated and
again in the cycle its request leaves on the link. A chunk that has started
ages at every tick, and one that has not started at every counted tick. The
cycles of the partner's bound (interface specification, section 4.4) are the
counted cycles before a chunk's first flit and every cycle after it. Ticks of
one stream are 256 such cycles apart, so only the first step after the age is
cleared and the step across the first flit, where the entry changes from
counted ticks to ticks, differ. They cover 1 to 256 and 1 to 511 cycles of
the bound.

At age 10 the entry times out, 2,050 to 2,815 cycles of the bound after its
request left the slice. A chunk in whose life the slice held no grant back
therefore times out 2,050 to 2,815 cycles after its request, and a hold-back
delays only a chunk without a first flit, by the cycles held back. The timeout
unit settles one entry at a time, and only in cycles
with no flit in the slice input register. The switch sends no flit without a
grant, so the slice makes those cycles: no grant is sent while the timeout
unit waits for one, nor in the last 128 cycles (counted cycles for an
unstarted chunk) before a tick at which a waiting entry will reach age 10. The
switch can still hold unused grants at the tick, so the token goes in after
the flits of those grants and of the chunks the switch has started, and the
chunks due at one tick are settled one at a time. The first step passes a token through the scoreboard lookup (c1), which
quarantines the entry and returns its flit mask, rows and chunk state. The
chunk is then settled as follows.

* A chunk that had started gets each missing flit injected into the intake,
  one per cycle with no flit, marked missing. The normal pipeline writes every
  beat not yet sent, with the strobes of missing data low (the bytes of a
  missing flit, and for MXFP8 the elements and scale byte of a block that
  lacks a flit). Flits looked up before the token are processed normally.
* A chunk that had not started leaves the unstarted count at once (*W* may
  fall and release rows by the rules of section 6), and has all its writes
  issued by the drain with every strobe low, from the index, tag and formats
  that the token read from the chunk-state SRAM.

Both kinds are carried in error, so the descriptor's write count completes and
the chunk's rows return. The entry is then quarantined. It ages as before, at
ticks if its chunk had started and at counted ticks if not, and is not
allocated again until nine more of those have passed or all four of its
flits have arrived. Flits that match it meanwhile are dropped as late and
counted, and they still set its flit mask. The first flit of a quarantined
chunk that had not started still uses a grant, so *G* falls by 1 and *W* rows
are released.

An entry whose flits did not all arrive is therefore freed at the nineteenth
of its age steps after its request left the slice or later. The token clears
the age but leaves the ticks in place, so of the 18 spaces between these
steps all but the one across the first flit cover 256 or more cycles of the
bound, and that one and the first step cover at least one each. The entry is
freed at least 4,354 cycles of the bound after the request, and its
generation bit changes at every allocation. A flit that
keeps the partner's bound (interface specification, section 4.4) arrives
while the entry is still quarantined, or, after an early release by four
arrived flits, meets at most the entry's next allocation, whose generation
differs. Either way it is dropped and never matches a later chunk.

Two cases leave a grant counted and its rows reserved until the next core
reset, and are known limits of the design. One is a first flit with a
corrupted tag, which is dropped. The other is a granted chunk whose flits are
all lost or later than the partner's bound, which the partner rules exclude
(interface specification, section 4.4).

The aging rule for unstarted chunks matters for the formats that drain at the
masters' rate. BF16 to FP32 drains one chunk per 16 cycles, so the last chunks
of a full window wait about 768 cycles for their grants at ``WINDOW`` 48,
about 3,072 cycles with the NoC port ready a quarter of the time, and about
3,584 cycles at ``WINDOW`` 224 without back-pressure. They would time out with
neither partner at fault if they aged from their request. Back-pressure from
the NoC port stretches the wait in proportion and is covered in the same way.

8 Errors
========

A flit with its error flag set or with a parity error is staged normally and
marks its chunk in error. The error flag goes with every write-back transfer
from the staging row that the error flit, or a missing flit, is staged in, so
the error flit's own transfer always carries it. The top records the flag for
the tag when the AXI address is accepted. A flit that cannot be matched to a
waiting chunk is dropped and counted. A chunk that times out is settled in
error. An AXI write response other than OKAY marks its tag in error. Every
error and its outcome at the ports is listed in the interface specification,
section 8.

9 Clocks and resets
===================

9.1 Clocks
----------

The clocks of the design are listed below. All four are asynchronous to one
another.

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 640 ps
     - PLL ``clk_out``, ``scan_clk`` in test mode
     - slices, descriptor queue, completion, merges, link pipeline, counters
   * - ``ring_clk``
     - 8 ns
     - ``ring_clk`` pin, ``scan_clk`` in test mode
     - ring node, ring registers, applied PLL configuration
   * - ``ref_clk``
     - 6.4 ns
     - ``ref_clk`` pin
     - PLL reference pin only
   * - ``scan_clk``
     - 5 ns
     - ``scan_clk`` pin
     - every chain in shift mode

``core_clk`` is defined on the PLL's ``clk_out`` pin, and insertion is counted
from there. Insertion is at most 650 ps to every flip-flop and SRAM, and skew at
most 120 ps across both levels. The SRAM clock pins are balanced with the
flip-flops. ``ref_clk`` reaches the PLL through one buffer placed beside it,
which holds the reference pin's transition to 20 ps or less.

9.2 Forwarded clocks
--------------------

The link, descriptor and AXI ports are synchronous to ``core_clk``, which is
made inside the block. Each of these interfaces therefore has a forwarded clock
output (``fwd_clk_lnk0`` to ``fwd_clk_lnk7``, ``fwd_clk_desc``, ``fwd_clk_axi0``
to ``fwd_clk_axi3``), taken from the balanced tree through a forwarding cell
near the interface's pins. Its phase at the pin equals the mean clock arrival
at the interface's registers within ±20 ps. A project script measures it after
the clock tree. The port budgets count against the mean arrival, and so
against the forwarded clock. In shift mode the outputs carry ``scan_clk``.

9.3 Resets
----------

The core and ring domains each have their own asynchronous reset pin,
synchronized in their own domain (asynchronous assertion, synchronous release,
two stages). The reference and scan clocks have no reset. Every
functional flip-flop has a synchronous reset. The effect of each reset alone is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Reset
     - Resets
     - Leaves unchanged
   * - ``core_rst_n``
     - Every core-domain flip-flop: slices, queue, completion counters,
       merges, link pipeline, event counters and ``lock_lost``. Chunks and
       descriptors in flight are abandoned.
     - Ring registers. The applied PLL copy is reloaded from them during the
       reset (section 9.5).
   * - ``ring_rst_n``
     - Ring registers to their reset values, the ring-side copies of the
       counters and the ring node's pipeline. A ring packet in the node is
       lost.
     - The core domain, its traffic, counters and ``lock_lost``, the applied
       PLL copy and the PLL's pins.

The core reset crosses the die through a registered tree. The synchronized
``core_rst_n``, combined with the lock state of section 9.4, loads a root
register, which drives three region registers (the southwest square and each
leg), and each of those drives one register per unit: each slice with its port,
each link pipeline, each merge, the descriptor queue, the completion counter
and the ring node's core half. Every unit sits at the same depth, so all enter
and leave reset in the same cycle. The tree registers have no reset of their
own.

While a domain is in reset, no port of that domain accepts a transfer. The
core outputs reach their reset values by the fourth rising ``core_clk`` edge
after ``core_rst_n`` falls: the synchronizer clears at once, and the root, the
region and the unit registers follow at the first three edges. Release takes
the two synchronizer stages, the lock path and the same three registers. In
the core domain every valid, ready and credit output is then low
(``desc_ready``, ``bready`` and ``lnk_active`` included), and every flit,
credit pulse, descriptor and write response at the inputs is ignored. A slice
reaches its reset values at the first edge that samples its ``rst_n`` low. A
core reset is applied together with the reset of the link partners and of the
NoC port, so that credits, tags and AXI write counts start from zero on both
sides.

9.4 Lock
--------

The PLL's lock output is asynchronous. It is synchronized in the core domain
by a two-stage synchronizer reset by ``core_rst_n``. The internal core reset
is held while ``core_rst_n`` is asserted, then until the release has reached
the ring domain, where the applied PLL configuration stops loading (section
9.5), and has come back through a two-stage synchronizer, and then until the
lock has been high for 256 consecutive core cycles. A sticky flip-flop records
that first lock. The 256 cycles keep the core in reset while a PLL given a new
setting still shows the lock of the old one, and cover a PLL whose lock output
falls up to 25 reference periods after the change. A loss
of lock after the first lock sets the sticky status bit ``lock_lost`` and marks
in error every descriptor between leaving the queue and its last write
response. It resets nothing.

9.5 PLL configuration
---------------------

The ring register ``PLL_CFG`` holds the PLL's 12-bit configuration and its
bypass select. The PLL pins are driven from an applied copy, flip-flops in the
ring domain that load from ``PLL_CFG`` in every ring cycle while
``core_rst_n``, synchronized into the ring domain, is asserted, the last time
at the ring edge at which that release reaches the ring domain. The core
leaves reset only after that edge (section 9.4), so the PLL pins never change
while the core runs. At all other times the copy holds. A ring write to ``PLL_CFG`` while the core runs changes
the register but not the PLL, and takes effect at the next core reset. A ring
reset alone leaves the copy unchanged. The copy has no reset and is kept out
of the scan chains.

9.6 Link start
--------------

Each slice drives ``lnk_active`` high while it is out of reset, through the
link pipeline to the port's ``lnk<p>_active`` pin. The partner sends no
request credit and no response before ``lnk_active`` rises. The slice counts
request credits from zero after reset, and the partner then sends its initial
credits, one per entry of its request buffer (at most 255), as one-cycle pulses
on ``lnk_req_credit``. Response grants start when the slice has a chunk issued.

10 Test
=======

The design has two modes, functional (``func``) and scan shift (``shift``). In
test mode (``test_mode`` high) clock muxes give ``scan_clk`` at 200 MHz to the
core and ring domains, after the PLL. Every functional flip-flop is a scan
flip-flop. Reset synchronizers, synchronizers and the applied PLL configuration
stay out of the chains. The flip-flops are swapped to scan flip-flops after the
floorplan and stitched by location after a first global placement. ``scan_en``
is distributed by a buffer tree.

In shift mode the ring's clock tree reaches its registers several hundred
picoseconds ahead of the core's, which runs on through the slices. The ring's
registers therefore close the top's chain 0, so that a chain only passes from
the core's tree to the ring's, and never the other way. The ring's ports and
``scan_out[0]`` are timed in shift mode from the ring's own registers.

The scan chains are listed below. All 36 reach top ports.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Chains
     - Level
     - Ports
   * - 0 to 3
     - top
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 4 + 4\ *s* to 7 + 4\ *s*
     - slice *s* (0 to 7)
     - slice ``scan_in[3:0]``, ``scan_out[3:0]`` to top ``scan_in[35:4]``,
       ``scan_out[35:4]``

The slice's ``scan_out`` is tied low in the RTL and connected by the stitch.
Clock gates, synchronizers, SRAMs and clock muxes sit behind wrapper modules.

11 Floorplan and power
======================

The figures in this section are planning figures from estimates, except where
a run or synthesis is named. The measured outline of the top is derived in the
top floorplan document.

11.1 Slice
----------

A slice is planned at 63% utilization, counted on the placed area. The plan
built the area up as listed below, from estimates.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Area (um2)
     - Basis
   * - Four ``fakeram7_64x256`` (33.25 x 46.80 um)
     - 6,224
     - macro outline
   * - Two ``fakeregfile_128x64`` (8.36 x 33.60 um)
     - 562
     - macro outline
   * - Logic, about 35,000 cells after synthesis
     - 4,500
     - estimate, 0.13 um2 per cell
   * - Hold buffers on the 1,344 SRAM inputs
     - 240
     - estimate, two small buffers each
   * - Scan flip-flops in place of plain ones, about 15,000
     - 900
     - estimate, 0.06 um2 more each
   * - Clock tree and clock gates
     - 150
     - estimate
   * - Timing repair
     - 510
     - estimate
   * - Total placed
     - 13,090
     -
   * - Outline at 63%
     - 20,780
     - 13,090 / 0.63

The planned outline is 180 x 115 um (20,700 um2). Synthesis gives the sizes
listed below, far above the estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Estimate (cells)
     - Synthesis (cells)
     - Flip-flops
   * - Slice, ``WINDOW`` 48
     - 35,000
     - 82,968
     - 19,170
   * - Slice, ``WINDOW`` 192
     - 35,000
     - 102,316
     -
   * - Top, its own cells
     - 30,000
     - 69,972
     - 24,069

Two causes dominate. An ASAP7 flip-flop needs an inverter beside it, and the
largest units are built of flip-flops: the scoreboard (``WINDOW`` + 4
entries), the 64 row records and the converter's 1,024-bit pipeline. At the
top, the cross-die register stages and the write-back buffers carry 632-bit
transfers. The slice outline is therefore set from the placed netlist, not
from the plan. The latest routed slice (run slice_route_3, 83,384 cells from
the RTL just before the final one) placed 20,974 um2 of cells at 61%, and the
top is floorplanned from a slice abstract of 252.9 x 164.2 um.

The slice's link pins sit on the eastern half of its north edge, and its
write-back, slice descriptor, scan, clock and reset pins on its south edge, so
the data flows from north to south through the slice. Slices are placed in N,
FN or FS orientation only. Slices route on M1 to M6 and bring VDD and VSS out
on M6.

11.2 Top
--------

The top is an L. The link-layer neighbor fills a notch at the northeast that
is half the bounding box's width and 60% of its height. Over a slice the top
routes only on M7, which runs north to south, so link buses move east to west
only in bands and channels outside the slices. Channels between slices are
12 um wide or less.

The regions of the top are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West leg, north of the corner
     - Slices 0 to 3 as a two-by-two block. A north band carries ports 0 and 1
       from the notch's west-facing side to the upper row (N). A south band
       carries ports 2 and 3 to the lower row, which is flipped (FS) so that
       its link edge faces south.
   * - South leg, east of the corner
     - Slices 4 to 7 as a two-by-two block under the notch's south-facing
       side. The upper row (N) takes its links straight down. The lower row
       is mirrored (FN), so its link pins lie under the other half of the
       column, and it takes its links on M7 over the half of the upper slice
       that has no link pins.
   * - Southwest square
     - The PLL at its northeast corner against the notch corner, with its
       8 um keep-out. The descriptor queue, ring node and reset control by
       the west edge. Merges and AXI masters 0 and 1 along the south edge.
   * - South edge of the south leg
     - Merges and AXI masters 2 and 3.

The plan derived the bounding box from the south leg, with the planned slice
of 180 x 115 um, as follows. Two slices and a channel are
2 x 180 + 12 = 372 um wide, and with a 9 um margin on each side the notch's
half width is 390 um, so the box is 780 um wide. Two slice rows and a channel
are 2 x 115 + 12 = 242 um high. With an 18 um band for the link registers of
ports 4 to 7 above them and a 32 um band for merges 2 and 3 below, the south
leg is 292 um high. That is 40% of the height, so the box is 730 um high, and
the L covers 780 x 730 - 390 x 438 = 398,580 um2. In the west leg a band
carries two link ports, 1,268 wires, on M4 and M6 at 36.5 tracks per um. At
half of the tracks they take 70 um, and rows for their link registers and
repeaters add 22 um, so the south band is 92 um high and the north band takes
the remaining 104 um of the notch's 438 um side. These are planning figures.
The same rules applied to the present slice abstract give the measured
outline of 1,080 x 980 um, and the top floorplan document gives it with the
placement of every slice, band and pin and the power grid.

The link pins, about 5,070 with the forwarded clocks, lie in port order, ports 0
to 3 on the notch's west-facing side and 4 to 7 on its south-facing side. The
AXI masters are on the south edge, and the descriptor port, ring, clock inputs
other than ``ref_clk``, resets and test ports on the west edge. The PLL
(45 x 35 um) sits at the notch's inside corner, where the neighbor hands over
the reference. Its 8 um keep-out makes a 61 x 51 um area with no cells and no
signal routing on M1 to M7 except the PLL's own pins.

11.3 Power
----------

The static IR drop limit on VDD is 3%. Because the drops of the two levels add,
the slice is held to 1% and the top to 2%. The top's one limit then also holds
the PLL's analog supply VDDA to 2%. The top routes signals on M1 to M7 and
distributes power on M8 and M9 from the bump array. The slices draw about
3 W/mm2, so over the slices each rail needs a bump pitch of 40 um or less, with
straps under every bump. At the 71 um per rail of a shared 50 um array, the
strap drop between bumps, which grows with the square of the pitch, would be
about three times as large. VDDA has its own two bumps and reaches the PLL on
M9 only, with no core cell on it. The IR analysis uses the estimates
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Power (estimate)
     - Count
   * - ``fakeram7_64x256``
     - 6 mW
     - 32
   * - ``fakeregfile_128x64``
     - 3 mW
     - 16
   * - PLL on VDDA
     - 4 mW
     - 1

The switching activity for the power analysis comes from the top testbench's
workload run.

12 Verification plan
====================

12.1 Benches
------------

Two self-checking testbenches run in the simulator and in Verilator. Both use a
reference model of the conversion and of the AXI writes of each descriptor.
The benches are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bench
     - Contents
   * - Slice bench (``tb/inr_slice_tb.sv``)
     - One slice (``WINDOW`` 48) with a switch model (any-order and
       interleaved flits, request credits after ``lnk_active``, a random
       grant-to-first-flit delay of up to 64 cycles unless a run sets less,
       round trip set per run) and an AXI-side sink with back-pressure.
   * - Top bench (``tb/inr_top_tb.sv``)
     - The top with eight switch models as above, a command processor model, a
       ring master and four AXI slave models. Written from this specification
       by an author other than the RTL's.

12.2 Runs
---------

Each bench selects its run by ``+test=NAME``. The runs and what they cover are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Bench
     - Covers
   * - ``formats``
     - both
     - Every format pair against the reference model, with special
       values, random flit order and interleaving, and a grant-to-first-
       flit delay of up to 64 cycles.
   * - ``workload``
     - both
     - Sustained traffic at a round trip of 4 x ``WINDOW`` - 1 = 191 cycles,
       measured at the ports from a request to the last flit of its chunk,
       with a grant-to-first-flit delay of 0 to 32 cycles and an
       always-ready AXI side. Prints ``FIGURE flits_per_cycle`` (goal at
       least 0.995, and below it the run fails). One FP32 to E4M3 descriptor
       at round trips of 40, 50 and 74 cycles must reach 0.995 too, over the
       middle three fifths of its stream. At the top it then sends one chunk
       per slice of every format pair, the slices 48 cycles apart, and prints
       ``FIGURE
       rsp_to_axi_cycles`` (goal at most 16), the worst over the format
       pairs, counted from the earliest flit of each beat. Activity for
       power.
   * - ``mx``
     - both
     - MXFP8 from FP32 and BF16, with flits sent in rounds (flit 0 of up
       to 16 chunks, then flit 2, then 1, then 3), with raw data and with
       blocks of subnormals below 2^-141 that take the smallest scale.
   * - ``order``
     - both
     - Every format pair with flits sent in rounds as in ``mx``.
   * - ``addr48``
     - both
     - Bases that use all 48 bits, and nonzero ignored low bits.
   * - ``alternate``
     - both
     - Narrowest and widest formats alternating, the switch answering the
       newest chunks first.
   * - ``reset``
     - slice
     - Reset in mid-traffic with the partner reset, traffic after
       release.
   * - ``core_reset``
     - top
     - Core reset alone in mid-traffic, a descriptor offered during it,
       an access in the first cycle after release, and a loss of lock in
       mid-traffic. Descriptors of 2^17 chunks cut short by core resets at
       eight cycle offsets, after which every link must see a request. Then
       24 ``PLL_CFG`` writes of bypass near a release, at the third, second
       or last ring edge before it or the first after it, after resets of two
       and six ring cycles and at three release phases: the period at
       ``fwd_clk_desc`` must not change while ``lnk_active`` is high, and
       ``STATUS`` must show the configuration that the clock shows.
   * - ``ring_reset``
     - top
     - Ring reset alone in mid-traffic, core unaffected and PLL pins
       unchanged, a ring access in the first cycle after release, and a
       ``PLL_CFG`` write while the core runs.
   * - ``errors``
     - both
     - Error flags, parity errors, duplicate flits, lost flits and chunks,
       and flits with an unknown entry or a stale generation. At the top also
       AXI error responses, a zero-length descriptor and the counters.
       ``evt_error`` pulses (and at the top ``CHUNK_ERRORS``) must equal the
       chunks with an error flit plus the chunks that timed out. The slice
       run ends with lost chunks amid a stream of one flit per cycle, once
       with fixed partner delays and once with random round trips of 20 to
       200 cycles and four chunks interleaved: each must time out within
       3,088 cycles of its request at the pins.
   * - ``quarantine``
     - both
     - Lost flits and lost chunks whose late flits come 3,800 to 3,950
       cycles after the request, after the timeout and while the entry is
       still quarantined, and at the slice also chunks lost for good. The
       round trip is 8 to 40 cycles, so the walker wants every entry. The
       late flits must be dropped and counted (at the top, read from the
       ``DROPPED`` and ``TIMEOUTS`` counters), and the switch model fails the
       run if a timed-out entry is requested again less than 4,080 cycles
       after its previous request. The slice run ends with a storm of 48
       timed-out chunks on every entry, with the write-back stalled after
       each timeout, and the top adds late flits on high entries,
       back-pressured BF16 to FP32 with late flits, and chunks lost for good
       behind unused grants. The slice run then holds one chunk back while
       the write-back stalls for 2,300 cycles after its timeout, counting its
       bound from the ports with only certain hold-back cycles left out, and
       sends its flits once its entry has been allocated twice more, or at
       4,032 counted cycles: they must be dropped and the entry's new chunk
       written from its own flits.
   * - ``credits``
     - slice
     - Few request credits, returned late after ``lnk_active``.
   * - ``backpressure``
     - slice
     - Write-back ready 25% of the cycles.
   * - ``tags``
     - top
     - Tags reused while in flight, late initial credits, slow write
       responses and completion ready 20% of the cycles, then a descriptor
       without work behind one held at the slice ports, which must complete
       while a long descriptor is still issuing.

The slice bench checks, in the phases that arm it, that free entries are
handed out lowest first. The top bench checks that each new request on an
entry flips its generation bit, starting from 1 after a core reset.

``make sim-window`` runs the slice workload at ``WINDOW`` 48 and 224.

12.3 Model checking
-------------------

The link and scoreboard protocol is model-checked with two small Murphi
models. The link model holds one slice and its
switch and treats a message that a state does not expect as an error. The
pipeline model steps the slice's response pipeline cycle by cycle, with its
tables and only the stalls and bypasses that this specification states. Both
check ownership, data, order and deadlock, including the grant widening of
section 6. Their sizes, properties and what they leave out are given in the
model checking document. ``make model`` runs them, and both pass in their
final form.

The models found three faults in the earlier rules, and the rules of this
specification carry the decisions listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Model
     - Counterexample
     - Decision
   * - link
     - Every flit of a granted chunk is lost. The chunk times out unstarted
       and leaves the unstarted count, so one grant stays counted with no
       chunk to use it, and every later chunk runs one grant short.
     - Partner rule: once the switch spends a grant on a chunk, at least one
       of its flits arrives within the 4,096-cycle bound. The case is listed
       as a known limit (section 7).
   * - link
     - A duplicated flit arrives after its entry has been allocated twice
       more, matches the third chunk's generation and is accepted as that
       chunk's flit.
     - Partner rule: each flit is delivered at most once, and a duplicate
       arrives before its entry is allocated twice more. A slice-side cure
       (more generation bits with an age rule) costs throughput and was not
       taken.
   * - pipeline
     - The drain reads a queued beat in the cycle in which a same-width flit
       takes the bypass, and both fill the last slot of the output queue.
     - The drain reads only in a cycle without a bypass and with room in
       the queue, so the intake keeps the last place (section 5.1).

The models also confirm, at their sizes, the grant widening and the release
when *W* falls, quarantine with the partner's bound, row ownership, retire in
the cycle after the last chunk-state read, allocation in the cycle of a retire
or lookup, and lookup and update in one cycle. Copies with the widening rule or
the drain's macro check removed fail, as they should.

12.4 Other checks
-----------------

The project's own scripts cover the targets that the sign-off command does not
measure, as listed below. Each prints one verdict line and fails on a miss or
on a missing input, and each was seen failing on a bad input, as its usage
text records.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Run by
     - Target
   * - Converter against reference vectors
     - ``make test-convert``
     - Every format pair, bit for bit
   * - Four-state simulation after reset
     - ``make xcheck``
     - No control output unknown, every valid, credit, active and ready
       output 0 during reset
   * - Scan shift simulation
     - ``make check-scan``
     - A pattern through every one of the 36 chains
   * - Flat timing across both levels
     - ``make check-flat-top``
     - Setup and hold with extracted parasitics at the slow and fast corners
   * - Clock insertion and skew
     - ``make check-clock-top``
     - 650 ps and 120 ps across both levels
   * - Forwarded clock phase
     - ``make check-fwd-top``
     - Within ±20 ps of the mean arrival at the interface's registers
   * - Utilization
     - ``make check-utilization``
     - Slice 63% (within one point) on the placed area
   * - Channels
     - ``make check-channels``
     - 12 um or less between slices
   * - Floorplan rules
     - ``scripts/check_floorplan.py`` and ``scripts/check_floorplan_top.py``
     - Keep-outs, pin sides, macro and slice orientation, routing layers,
       scan chains
   * - SLVT share
     - ``make check-slvt``
     - 32% of cells or less
   * - VDDA drop
     - sign-off's ``ir`` check
     - 2% or less; sign-off holds every supply net of the top, VDDA
       included, to the top's 2%
