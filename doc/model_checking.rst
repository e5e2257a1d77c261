==============================================
Kolwezi-INR link and pipeline model checking
==============================================

The link protocol between a slice and its switch, and the slice's response
pipeline, are checked with two explicit-state Murphi models. Both are written
for rumur and run by ``make model``. Each model is scaled down until its whole
state space is explored in under five minutes, and every property below holds
in every reachable state of that scaled model.

1 Link model
============

1.1 Design
----------

``model/link.m`` holds one slice and its switch. The slice side contains the
scoreboard (state, generation bit, flit mask, started flag, age and quarantine
age per entry), the grant and row counters of the specification's grant rules
(``unstarted`` per row class, ``grants``, ``free_rows``) and the staging rows
with their owner and missing pieces. The switch side contains the requests it
holds, the grants it has not used and the flits on the wire.

The switch may answer any held request on any grant, in any order. Its flits
sit in an unordered set, so they interleave, wait and arrive in any order. A
flit may be lost, duplicated once, or delivered late, up to the point where the
quarantine of its chunk ends. A global tick ages every waiting entry. At age 3
the entry times out: a started chunk has its missing pieces marked as arrived
with error, and an unstarted chunk is written with every strobe low. The entry
is then quarantined for two ticks, or until every flit has arrived. A late flit
of a quarantined chunk is dropped, and the first one of an unstarted chunk
still consumes its grant.

Flits that the specification drops and counts (free entry, wrong generation,
flit bit already set) are dropped by the model. Every other unexpected event
is an assertion.

1.2 Sizes
---------

The sizes are the smallest at which two requests collide on the link and a
widened grant can be needed. They are listed in the following table.

============================  =========  ======================
Item                          Model      Slice
============================  =========  ======================
Scoreboard entries            2          ``WINDOW`` + 4
Outstanding requests          2          ``WINDOW``
Generation bits               1          1
Flits per chunk               2          4
Row classes                   1, 2       1, 2, 4
Staging rows                  3          64
Request credits               2          switch buffer depth
Flits on the wire             3          unbounded
Duplicates on the wire        1          (partner rule)
Timeout, quarantine (steps)   3, 2       10, 9
============================  =========  ======================

1.3 Properties
--------------

The following table lists what is checked and how.

====================================================  ===========================
Property                                              Form
====================================================  ===========================
A flit is accepted only for its own chunk             assertion at intake
A flit is staged only in a row of its own chunk       assertion at intake
A piece is staged once                                assertion at intake
A first flit finds a grant and its rows               assertion at intake
Credits come after ``lnk_active``, within the depth   assertion at the credit
Unused grants never outnumber unstarted chunks        invariant
``free_rows`` + W x grants + rows in use = rows       invariant
Waiting entries never exceed the window               invariant
A started chunk's missing flits own their rows        invariant
The walker can always come to issue its next chunk    liveness
Every chunk settles, every row and grant returns      liveness
====================================================  ===========================

A liveness property in rumur holds when, from every reachable state, some
state in which it is true can be reached. "Every chunk settles" therefore
covers a chunk that is written in full and one that times out and is written
with its strobes low.

1.4 Left out
------------

The link model leaves out the following:

- Core reset in mid-traffic. Only the start after reset is modelled, with no
  credit before ``lnk_active``.
- Row class 4 and four-flit chunks.
- Spare scoreboard entries. The model has as many entries as the window, so
  a quarantined entry blocks the walker.
- Request credits are returned as the switch takes the request, in the same
  step.
- A row is drained as soon as its pieces are in, so output back-pressure is
  not seen by the walker.
- Error and parity flits, which are staged like good flits, and corrupted
  tags.
- The chunk-state read of an unstarted chunk at timeout.
- Tick timing. The model's tick stands for the slice's age steps, three to
  the timeout and two more to the end of the quarantine, where the slice
  takes ten and nine steps of 256 cycles. The switch's 4096-cycle bound is
  applied by removing a chunk's flits when its quarantine ends, which in the
  slice is at least 4,354 cycles of the bound after the request
  (specification, section 7). This holds only because the age is cleared in
  the cycle in which the request leaves the slice.

2 Pipeline model
================

2.1 Design
----------

``model/pipeline.m`` advances the slice's response pipeline one clock cycle
per rule. The inputs of every cycle are chosen freely: a flit at the link pin
(any unsent flit of any issued chunk, or none), ``wb_ready``, a walker issue
and the staged beat the drain may try.

The pipeline stages and tables are modelled as the specification states them,
and only these stalls and bypasses exist:

- c1 looks up the scoreboard and updates the flit mask in the same cycle, and
  a first flit pops its row from the free-row FIFO and writes the row record.
- c1 issues the chunk-state read. The entry retires in the cycle after the
  last flit's read, and a read in the cycle of a walker write returns the old
  data.
- The walker allocates the first entry that is free at the start of the
  cycle, in the same cycle as a retire or a lookup.
- c2 to c4 carry the flit through the converter.
- c5 is the staging access S. A flit that completes a beat reads the earlier
  pieces and bypasses to the output queue when it has room, or else writes its
  piece and queues the beat for the drain.
- The drain reads a queued beat at S only when the intake leaves its macros
  free and the output queue has room after the intake's bypass.
- The output register takes the queue head and presents it on the write-back
  port. A row returns to the free-row FIFO when its last beat is output.

2.2 Sizes
---------

Two staging formats are modelled. A narrow beat is made of the pieces of both
flits (piece k in macro k, as the half- and quarter-width formats), and a same-
width chunk gives one beat per flit. The sizes are given in the following
table.

============================  =========  ======================
Item                          Model      Slice
============================  =========  ======================
Scoreboard entries            2          ``WINDOW`` + 4
Flits per chunk               2          4
Staging rows                  2          64
Staging macros                2          4
Output queue (beats)          1          set by the RTL
Pipeline stages c1 to c5      5          5
============================  =========  ======================

2.3 Properties
--------------

The following table lists what is checked.

==================================================  ===========================
Property                                            Form
==================================================  ===========================
A flit reaches a busy entry of its own chunk        assertion at c1
A first flit finds a row in the free-row FIFO       assertion at c1
Chunk-state data at c2 belongs to the flit's chunk  assertion at c2
A flit is staged only in its own chunk's row        assertion at S
The completing flit finds the earlier pieces        assertion at S
No macro is accessed twice in one cycle             assertion at S
The output queue never overflows                    assertion at S
A beat is output exactly once, from a busy row      assertion at the port
Every row is in the FIFO or owned                   invariant
Every owned row was promised at issue               invariant
All work drains                                     liveness
==================================================  ===========================

2.4 Left out
------------

The FP32 to MXFP8 stage S1 is not modelled, because the format barrier keeps
those chunks apart from all others. Widening, scale writes, error flags,
timeouts and link faults are also left out. Flits arrive once each, in any
order, and a row is reserved at issue in place of the grant rules, which the
link model checks. The model passes a beat from S through a queue to the
output register, which is one register more than the slice has.

3 Results
=========

3.1 Run
-------

The run of 2026-12-21 at 07:09 UTC used ``make model`` with rumur 2025.02.02,
the C verifiers compiled with ``-O2 -mcx16`` and two threads. Both models
passed. The results are given in the following table.

==========  ===========  ============  =========  ===============
Model       States       Rules fired   Time (s)   Result
==========  ===========  ============  =========  ===============
link        4,412,082    27,255,275    199        No error found
pipeline    294,776      1,102,384     25         No error found
==========  ===========  ============  =========  ===============

The whole target, compilation included, took 3 min 53 s. About half of the
link model's time is spent proving the two liveness properties after the state
space is explored. With other jobs on the machine the link model took between
182 s and 199 s in four runs, so its margin to the limit is about 100 s. The
target fails when rumur is not on the path, when a verifier reports an error
or exits abnormally, and when a run exceeds 300 s (``MODEL_LIMIT``), which was
seen by running it with ``MODEL_LIMIT=5``.

3.2 Broken rules
----------------

Each model was shown to fail on a deliberately broken rule, in a copy under
``build/model/`` compiled and run with one thread. The runs are listed in the
following table.

=====================  =====================================  ======================================  ========
Copy                   Change                                 Result                                  States
=====================  =====================================  ======================================  ========
``bad_no_widen.m``     walker issues a wider chunk without    invariant "row accounting" fails        35
                       widening the unused grants
``bad_drain_clash.m``  drain reads without the macro check    "macro accessed twice in one cycle"     7,064
=====================  =====================================  ======================================  ========

4 Findings
==========

Three counterexamples were found. Each is kept in the model as a constant,
so that setting it back reproduces the failure.

4.1 Lost granted chunk leaks a grant
------------------------------------

With ``LOSE_ANY`` true, the switch answers a one-row chunk on a grant and
neither flit arrives. The chunk times out unstarted and its quarantine ends,
so it leaves ``unstarted`` while the grant stays counted. The invariant
"unused grants never outnumber unstarted chunks" fails (3,238 states). From
then on the slice is one grant short until core reset, and a chunk that is
alone in flight always times out.

Decision: the partner rules require that a chunk on which the switch has
spent a grant delivers at least one flit within the 4096-cycle bound. A whole
granted chunk that is lost is listed as a known weakness beside the corrupted
tag. The model loses a flit only when another flit of its chunk still arrives.

4.2 Duplicate two generations late
----------------------------------

With ``LATE_COPY`` true, flit 1 of chunk A on entry 0 is duplicated and the
copy completes A. Chunks B and C then issue on entry 0 and C has the same
generation as A. The original flit 1 of A arrives and is accepted as C's flit
(76,151 states). The generation bit stops a duplicate only until its entry is
allocated a second time, and first-free allocation reuses an entry well
inside the 4096-cycle bound.

Decision: the partner rules state that the link delivers each flit at most
once, and that a duplicate, where the link can make one, arrives before the
entry of its tag is allocated twice more. The duplicate-after-retire bench
case keeps its duplicate within one reuse. The model's walker does not
allocate an entry while a flit from two generations back is in flight. With
this rule the early end of quarantine, once every flit has arrived, is safe.

4.3 Drain and bypass share the last queue slot
----------------------------------------------

With ``DRAIN_SEES_BYPASS`` false, both the bypass and the drain size
themselves against the output queue count at the start of the cycle. A
same-width bypass uses no macro, so the drain reads a staged beat in the same
cycle and two beats enter a queue with one free slot (7,076 states).

Decision: the drain reads only when the output queue still has room after the
intake's bypass of that cycle, so the intake has priority for the slot.
