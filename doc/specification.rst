=======================
Orris-IC specification
=======================

Orris-IC is the shared instruction cache of our automotive safety GPU. Four
lockstep core pairs fetch 256-bit words from it, and it holds 64 KB in eight
set-interleaved banks of 8 KB. Each bank has four ways of 32 sets with 64-byte
lines, its own ECC, a scrubber, a slot table that bounds the wait of every
protection domain, and a March BIST engine. Misses go to the L2 over one miss
port and come back over one 256-bit fill port, which also carries the
configuration packets.

The design is hardened as one bank partition (``orris_ic_bank``), placed eight
times as ``u_bank0`` to ``u_bank7``, and a top level (``orris_ic``) that holds
everything else in a vertical spine between two columns of four banks. It is
built in ASAP7 for 1.06 GHz (``clk`` at 0.943 ns) at SS, 0.63 V, 100 C. The
ports, registers and the rules that hold at them are given in
:doc:`interface`, and what the chip around the cache must do is given in
:doc:`integration`.

Address map
===========

A fetch address has 40 bits. Consecutive lines go to consecutive banks, so a
sequential stream visits every bank in turn and comes back to the same bank
after 16 fetch words.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - use
   * - [4:0]
     - byte
     - byte in the 32-byte fetch word, ignored
   * - [5]
     - row
     - which half of the 64-byte line
   * - [8:6]
     - bank
     - selects the bank
   * - [13:9]
     - set
     - set in the bank
   * - [39:14]
     - tag
     - 26-bit tag

The top sends a bank the 32-bit lane address ``{tag, set, row}`` and sends the
L2 the 34-bit line address ``addr[39:6]``. For example, the fetch address
``0x00_1234_5678`` has row 1, bank 1, set 11 and tag ``0x48d1``. Its lane
address is ``0x123457`` and its line address ``0x48d159``.

Request flow
============

Each pair drives two copies of every request (copy A and copy B). The top
registers both copies every cycle and compares valid, address and domain. A
difference is flagged on ``sm_lockstep_error`` for that pair, and copy A is
served whatever copy B holds.

Every bank has one request lane and one response lane per pair, so there are
32 lanes each way. A pair may send a request to a bank only while the top holds a credit
for that (pair, bank) lane. There are ``LANE_CREDITS`` = 2 credits per lane,
and the bank's lane buffer and lane output queue are each that deep. A credit
is spent when the request is sent and comes back when the top takes the
response out of the bank, so a bank never holds a response that it has no
room for.

The core interface carries no tag, so responses go back to each pair in
request order. The top keeps a 16-entry order FIFO per pair with the bank
number of every outstanding request. It also counts, per (pair, bank), the
responses that the bank has reported as queued. When the bank at the head of a
pair's FIFO has a response queued, the top sends that bank a registered take
and pops the FIFO. The take never waits for an answer from the bank, so every
lane can deliver one response per cycle.

Inside a bank, the requests of one lane complete in order. A request stays in
its lane buffer until it has passed cycle 7 or its miss has been answered.

Hit pipeline
============

Cycle 0 is the cycle in which copy A's request is accepted (valid and ready
both high). A hit without contention is valid at the core port in cycle 11.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - cycle
     - where
     - work
   * - 0
     - top
     - request accepted, both copies captured in the input registers
   * - 1
     - top
     - copies compared, credit checked, pair request register loaded
       (the bank is decoded as the request enters the input register)
   * - 2
     - spine
     - lane request travels to the bank and is registered in its lane buffer,
       while the top pushes the bank number into the order FIFO
   * - 3
     - bank
     - slot arbitration, tag SRAM address and enable of every way through the
       BIST mux
   * - 4
     - bank
     - tag SRAM read into the raw tag register
   * - 5
     - bank
     - tag SEC-DED check, tag compare and MSHR match into the hit register
   * - 6
     - bank
     - data and check SRAM address and enable of the hit way only
   * - 7
     - bank
     - SRAM read, way mux, SEC-DED check into the row register, queued
       pulse registered
   * - 8
     - top
     - the pair's FIFO head is this bank and a response is queued, so a take
       is registered, the credit returned and the FIFO popped
   * - 9
     - bank
     - the take pops the queue head into the lane response register
   * - 10
     - spine
     - the pair's AND-OR chain over eight banks into the top response register
   * - 11
     - top
     - ``core_rsp_*`` valid at the port

The tag word is registered straight after its SRAM and checked in the next
cycle, so that no SRAM output reaches the data SRAM address in one cycle. In
the same way the data row is registered raw in cycle 7 with its two
syndromes and the error flags settle within that cycle, so the queued pulse
goes out in time. The row is corrected and its byte parity formed in cycle 8,
on the way from the row register into the lane output queue entry, and a take
can reach that entry only in cycle 9.
Every slot user (a lookup, a fill write, a scrub step or an injection) touches
the tag SRAMs in its slot cycle and the data and check SRAMs exactly
``DATA_OFFSET`` = 3 cycles later. Two slot users therefore never meet on one
SRAM in one cycle, and any access sees every write of an earlier slot and none
of a later one.

Hit latency
===========

The latency of a request is counted from the later of two cycles, its
acceptance and the cycle in which the previous response to the same pair was
valid, to the cycle in which its own ``core_rsp_valid`` is high. We count it
this way because responses are returned in order. A hit behind an older miss
of its own pair can only be answered after that miss, so its count starts
when the miss is answered.

An idle hit takes 11 cycles. It takes 12 when it reaches the bank in the
scrubber's slot while a scrub step is due. The requirement allows 12, so no
spare cycle remains, and neither the cycle-7 path in the bank nor the cycle-10
path in the spine can be split by a register.

Under load a hit waits at most one table rotation (16 cycles) for its slot, so
it returns within 27 cycles, against the limit of 28. The conditions under
which this bound holds are given with the slot table below.

The bench measures 12 cycles at worst for an idle hit and 14 under load. These
are the bench figures of the sign-off runs of bank run 17 and top run 17
(commit bdd7f4c), whose RTL differs from the freeze only in the top's scan
joins.

Bank
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - lane buffers
     - one FIFO of ``LANE_CREDITS`` entries (address and domain) per lane,
       with a pointer to the next entry to arbitrate
   * - slot arbiter
     - 16-slot table, one slot per cycle, picks the user of the tag SRAMs
   * - lookup pipeline
     - cycles 3 to 7 of the hit pipeline
   * - MSHRs
     - one per lane, holding the line, row, domain, victim way, write enable,
       error flag and state
   * - fill unit
     - two-beat fill buffer, parity check, SEC-DED encoding, the slot writes
       of a fill
   * - replacement
     - way mask per domain and one allocated bit per way in each set (32 of
       4 bits)
   * - scrubber
     - one read and correct step per ``SCRUB_INTERVAL`` rotations in slot 0
   * - error injection
     - read, flip and write of one SRAM word in slot 0
   * - configuration
     - the registers written by configuration packets
   * - BIST engine
     - March C- over the twelve SRAMs, then the tag sweep
   * - SRAM wrappers
     - one macro each, with the mux between the functional and the BIST side

Order within a lane
-------------------

A lookup can miss (cycle 5), find its line in a live MSHR (cycle 5), or find
uncorrectable data in its row and turn into a miss (cycle 7). Each outcome is
registered and acts in the next cycle. The younger lookups of the same lane
are cancelled wherever they have got to by then (cycles 3 to 5 after a miss
or a wait, 3 to 7 after a conversion), and the pointer steps back so that they
are arbitrated again in order. A missed request holds its lane until its
response is written into the lane output queue.

For example, pair 0 fetches line L (bank 2, not cached) and one cycle later
line M (bank 2, cached). Both use lane 0 of bank 2. L misses at cycle 5 and M,
one cycle behind, is cancelled. M is looked up again after L's fill has been
queued, so pair 0 gets L's data first and M's second.

A conversion at cycle 7 also cancels every lookup of the same set then in
cycles 3 to 6, in any lane. They replay and find the new MSHR, so a line is
never allocated twice.

MSHRs and fills
---------------

Each lane has one MSHR, which moves through the states free, wait_miss_sent,
wait_fill and writing. A lookup that matches the line of any live MSHR waits
and replays after that MSHR is free, even when its tag hits. A lookup that
misses while its own lane's MSHR is still live (writing) also waits, and so
does a conversion at cycle 7, which passed cycle 5 as a hit.

A miss takes its lane's MSHR only when it is the lane's oldest request. An
older lookup of the same lane can still be in cycles 6 and 7 and convert, and
it must then find the MSHR free, so the miss is allocated one cycle after its
data read would have been (cycle 8) and replays if an older lookup converted.
The MSHR match at cycle 5 also covers misses that are still in cycles 6 to 8.
When a same-set cancel hits several lookups of one lane, that lane rewinds to
its oldest cancelled lookup.

The fill buffer holds one fill at a time. It checks the byte parity of each
beat as it arrives. When both beats are in, the requested row goes straight
into the lane output queue with its error flag set if the L2 flagged the fill
or either beat had a parity error. That answers the miss and frees the lane.
If both beats are clean and the MSHR's write enable is set, the line is then
written in three slot operations:

1. the victim way's tag is written invalid and data row 0 is written,
2. data row 1 is written,
3. the tag is written valid with the new tag.

The MSHR stays live until the third write has passed cycle 5. A lookup of the
line can therefore never find it missing from both the tags and the MSHRs.
The two row writes land at their cycle 6, before the third write reaches
cycle 5, so the fill buffer is never freed while a row write still reads it.
When the line is not written, the MSHR is freed as soon as the response has
been queued. A fill whose id has no MSHR in wait_fill is dropped.

Replacement and the slot table
------------------------------

Each domain has a way mask. The mask limits where the domain's misses are
allocated, and a lookup hits in any valid way whatever its domain. Each set
has one bit per way, set when a miss allocates that way. A miss takes the
lowest way of its domain's mask whose bit is clear. When every way of the mask
has its bit set, the miss clears the bits of its mask and takes the mask's
lowest way. The bits reset to clear. The victim is chosen when the miss is
allocated, in cycle 8. A conversion (found in cycle 7, allocated in cycle 8)
takes the bad way, whatever the requester's mask, and changes no bit.

So the allocations in a set that use one mask go round its ways in order.
When the masks are equal or do not overlap, as with the reset masks or a
partition of the ways, the lines that the domains of one mask bring into a
set do not evict each other as long as they fit in that mask's ways: a line
is replaced only after each other way of its mask has been allocated since,
and with written fills that takes more lines than the mask has ways. A fill
that is not written still uses its allocation, so a refetch after a bad fill
counts as one more. After a ``WAY_MASK`` write the bits set under the old
masks stay, so this holds in a set from the first time the new mask's bits
are cleared there. Where masks overlap, one domain's clear also clears the
shared ways' bits for the other, and the choice guarantees no more than that
each allocation stays inside the requester's mask and takes a way whose bit is
clear when its mask has one.
Apart from conversions, a domain with an empty mask never allocates, and its
misses are answered from the fill buffer.

The slot table has 16 slots and advances one slot per cycle. Slot 0 belongs to
the scrubber and slots 5, 10 and 15 to the fill unit. These four are fixed.
The other twelve each hold a domain, and at reset they are given to domains
0, 1, 2, 3 in turn, so every domain has three slots with gaps of 5, 5 and 6.
A table write takes effect at the next slot 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - slot
     - first served, then the next in line when the first has nothing
   * - domain slot
     - the owner domain's lanes in round-robin order, then any lane in
       round-robin order, then the fill unit
   * - fill slot
     - the fill unit, then any lane in round-robin order
   * - slot 0
     - a due injection or scrub step, then any lane, then the fill unit

A lane offers only its oldest request that has not yet been arbitrated. The
table is work-conserving, but a busy owner is never passed over, so fills and
the scrubber can never take a slot from a domain that has work.

The loaded bound follows from this. Suppose a domain holds k slots in a bank
and at most k pairs fetch in that domain there. A waiting hit is then served
within its domain's next k slots, because round-robin serves every other lane
of the domain at most once before it. Those k slots fall within one rotation
of 16 cycles, so the hit waits at most 16 cycles and returns within
11 + 16 = 27. The reset table gives every domain three slots, which covers up
to three pairs sharing a domain.

The bound does not hold in these cases:

* a domain with no slot in a bank is served there only in idle slots and has
  no bound,
* a domain used by more pairs than it has slots can wait more than one
  rotation,
* a request whose wait spans a slot table change,
* a lookup cancelled by an uncorrectable-data conversion in its set, and a
  lookup that finds its line in a live MSHR, since those are misses.

Software should give a domain either no slot in a bank or at least as many
slots as the pairs that fetch in it.

ECC
---

The tag word ``{valid, tag}`` has 27 bits and is protected by a (34,27)
Hsiao SEC-DED code with 7 check bits. The 34-bit code word sits in bits
[33:0] of the 46-bit tag SRAM word, and bits [45:34] are written 0 and never
read. A data row of 256 bits is coded as two 128-bit halves, each with a
(137,128) code of 9 check bits. The check SRAM word is
``{3'b000, check_high, check_low}``.

A lookup corrects single-bit tag and data errors on the fly and reports them
on ``ecc_corrected``, without writing anything back. An uncorrectable tag word
never hits. Uncorrectable data in the hit row turns the lookup into a miss
with the bad way as victim, so the line is fetched again from the L2. Both are
reported on ``ecc_uncorrected``. If the refetched line is not written (a bad
fill), the bad line stays valid until the scrubber reaches it, and every
lookup of it is converted again.

Scrubber
--------

The scrubber takes one step every ``SCRUB_INTERVAL`` rotations (reset 1, 0
stops it). It walks (way, set, row) with the row changing fastest, then the
set, then the way, so one pass of a four-way bank has 256 steps. At the reset
interval of 1 a pass takes 256 x 16 = 4,096 cycles (about 3.9 us), and an
interval of 1,000 makes it about 3.9 ms.

A step reads the tag and the data and check words in slot 0 and writes back
in the next slot 0 when something has to change:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - found
     - written back
   * - single-bit tag error
     - the corrected tag
   * - uncorrectable tag
     - an invalid tag
   * - valid line, single-bit data error
     - the corrected row
   * - valid line, uncorrectable data
     - an invalid tag

The data of an invalid line is not checked. A write-back is cancelled if any
write to the same way and set happens between its read and its write, because
it would otherwise restore a stale word.

Error injection
---------------

An injection request names the SRAM kind (tag, data or check), way, set, row,
one bit and optionally a second bit. In the next slot 0 the bank reads the raw
word, flips the bits and writes the word back in the following slot 0. It
goes ahead of the scrubber and is cancelled in the same way. The outcome
(done, cancelled or rejected) is kept in the bank's injection status, which
the TAP can read.

Configuration
-------------

Configuration packets come in over the fill port and set the way masks, the
slot table, the scrub interval and injection requests. A packet goes to one
bank or to all eight at once. The registers and when each takes effect are
given in :doc:`interface`. A configuration packet never touches an MSHR.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - input registers and comparators
     - both copies of every core request, compared every cycle
   * - skid buffers
     - two entries per pair, so that the registered ready still allows one
       request per cycle
   * - credit counters
     - 32, one per (pair, bank), reset to ``LANE_CREDITS``
   * - order FIFOs
     - one per pair, 16 entries of 3 bits
   * - queued counters and take logic
     - one counter per (pair, bank), at most one take per pair per cycle
   * - response chains
     - per pair, an AND-OR over the eight banks into one response register
       that drives both cores
   * - miss arbiter
     - registered copies of the banks' ``miss_valid``, round-robin over them
       into the L2 miss register
   * - fill stage
     - input register and skid, one fill credit per bank, broadcast of
       configuration packets
   * - reset
     - ``rst_n`` synchronizer, a registered reset per bank and four for the
       top units (core ports, response order, L2 ports, BIST control)
   * - safety outputs
     - registered pulses for lockstep and ECC events
   * - TAP and BIST control
     - IEEE 1149.1 TAP, the BIST start and the status snapshot

Memories
========

Each way of a bank uses three kit macros, so a four-way bank has 12 SRAMs and
the cache 96. Each sits behind a wrapper that holds its BIST mux.

.. list-table::
   :header-rows: 1
   :widths: 20 25 20 35

   * - use
     - macro
     - size (um)
     - contents
   * - tag
     - ``fakeram_32x46``
     - 6.08 x 11.2
     - 32 sets of a 34-bit code word
   * - data
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 32 sets x 2 rows of 256 bits
   * - check
     - ``fakeram7_64x21``
     - 5.51 x 11.2
     - two 9-bit checks per data row

The kit ships these macros with a typical-corner Liberty only. We derate it by
10% for SS, which puts the clock-to-output at 240 ps, and every figure that
rests on it is an estimate. The kit's model of ``fakeram7_64x256`` is an empty
black box, so the project has its own simulation models of all three. They
return unknown data after a cycle without a read, so the design must use a
read output only in the cycle after its own read.

BIST
====

Each bank has a March C- engine that runs on all twelve SRAMs in parallel at
``clk``, through the muxes in the SRAM wrappers. March C- takes 10 operations
per word, so a 64-word pass takes 640 cycles. The tag SRAMs have 32 words and
take part in the first 32 addresses only. Two data backgrounds are run, solid
(all zeros and all ones) and checkerboard (``0101`` and ``1010``), and the run ends with a sweep that writes every tag
word invalid with a correct code. The engine records pass or fail and the
first failing SRAM and address. When two SRAMs fail in the same cycle, the
lower SRAM index is kept.

BIST is started over the TAP on all eight banks at once, and a start is a mode
change for the bank:

1. ``lane_req_ready`` falls, so no new request enters the bank.
2. Every request already in the bank is finished, misses included. The miss
   and fill paths stay open, and the top keeps taking responses.
3. The scrubber and any injection are parked.
4. When the lane buffers and output queues are empty, every MSHR is free and
   the fill buffer is free, ECC reports are masked and the SRAM muxes switch
   to the BIST side.
5. March C- runs, then the tag sweep.
6. The muxes switch back and ``lane_req_ready`` rises with every line invalid.

The BIST time is counted from the clk cycle of the synchronized start pulse
to the cycle in which every bank's ``bist_busy`` is low again. In an idle
cache it is the drain (a few cycles), 2 x 640 = 1,280 cycles of March C-, 32
cycles of sweep and a few cycles to switch the muxes, about 1,320 cycles. With
traffic, the drain also waits for the L2 to answer the misses in flight. The
limit of 20,000 cycles therefore leaves about 18,000 cycles for that. Loading
the start instruction takes about 9 tck cycles (about 190 clk cycles), and
reading the status takes about 135 tck cycles (about 2,900 clk cycles), so a
complete TAP-started run with its readback takes about 4,400 clk cycles in an
idle cache. The figures for our netlists are measured by the ``bist`` and
``bist_traffic`` bench runs. The bench and the gate-level BIST simulation
(``make gate-bist``) both measure 1,442 cycles, the latter on the final
netlists of bank run 17 and top run 17 (commit bdd7f4c). They count from
Update-IR of the start instruction to the status read that first shows every
bank done, and they poll the status, so the figure includes the crossing and
the polling interval and is an upper bound on the BIST time.

Resets
======

The cache has two reset domains. Every register of the clk domain has a
synchronous reset (or none, for pure data), because the scan flops have no
asynchronous reset. The TAP registers are the one exception, since IEEE
1149.1 requires their reset to act without ``tck``.

``rst_n`` resets the whole clk domain. It enters through a two-flop
synchronizer and is registered again at the top and in each bank. Requests
in flight are lost and get no response, the MSHRs are cleared, and the BIST
state and results are cleared. After the reset each bank sweeps its tags
invalid (32 cycles) with ``lane_req_ready`` low and the scrubber parked,
because the SRAMs keep their contents through a reset and come up random at
power-up. The TAP is not affected, and a BIST start that it requested while
the clk domain was in reset is dropped (see BIST start crossing below).

``trst_n`` resets the TAP alone, asynchronously. The TAP goes to
Test-Logic-Reset with IDCODE in its instruction register, and its BIST request
is cleared. The clk domain is not affected, and a reset of ``tck`` alone can
neither start nor stop a BIST run.

No port accepts a transfer while the logic behind it is in reset. From the
internal reset of the clk domain until every bank has ended its tag sweep,
``core_req_ready`` and ``l2_fill_ready`` are low and ``l2_miss_valid`` is low.
The clk domain is counted as in reset from the cycle in which the synchronized
reset reaches the port registers, at most four cycles after ``rst_n`` falls.
The JTAG port accepts nothing while ``trst_n`` is low. Because a fill from
before a reset could otherwise be taken for a new miss with the same id, the
L2 must be reset with ``rst_n``.

BIST start crossing
-------------------

The TAP holds a request level, ``bist_request``, which is set at Update-IR of
the start instruction and cleared by ``trst_n``. On the clk side it passes a
two-flop synchronizer and an edge register, and a start pulse is made only
from a rising edge of the synchronized level. The synchronized level goes
back to the TAP as ``bist_ack``, and the TAP clears its request when it sees
the acknowledge. A new start is taken only while the request and the
acknowledge are both low.

The synchronizer and the edge register have no reset and keep sampling while
the clk domain is in reset. A request that rises during a clk-domain reset is
therefore seen as an edge inside the reset, and no edge is left to appear at
its release. A ``trst_n`` that clears the request only lowers the level, and
a falling level starts nothing.

The status goes back to the TAP through a toggle handshake. Loading the
status instruction toggles ``status_request``. The clk side then loads a
115-bit snapshot of the live status and toggles ``status_ack``. Capture-DR of
the status register loads the snapshot only when the two toggles agree.

Protocol models
===============

The miss, fill and configuration messages on the L2 port and the bank
pipeline that reads and writes the MSHRs and tags are modelled in Murphi and
run with ``make model``, at the smallest sizes at which requests collide. The
models are written to check that a line has at most one MSHR and is never in two ways, that
a hit returns the data last written for its tag, that every pair is answered
in request order, and that every accepted request is answered, across a BIST
start as well. What each model leaves out, the rules that writing them
settled and the counterexamples they gave are in :doc:`protocol_model`.

Throughput
==========

The cache must sustain 3.5 fetches per cycle with all domains active. Each
pair can send at most one request per cycle, so the ceiling is 4. Each bank
can start one lookup per cycle, and the slot table gives every slot to a lane
whenever the scrubber and the fill unit have nothing to do. Four sequential
streams load each bank with 4 / 8 = 0.5 lookups per cycle on average. With
masks that are equal or do not overlap, and under which the lines that the
domains of each mask bring into a set fit in that mask's ways, the lines of up
to four streams that share a set take different ways and do not evict each
other, because each allocation takes a way of its mask that has not been
allocated since the mask's ways were last all used.

The credits decide the rest. A credit is spent in cycle 1 and comes back with
the take in cycle 8, so it can be spent again 8 cycles after it was last
spent, plus any wait for a slot or for older responses of the pair. A
sequential stream puts two fetch words into one line, so it sends two
requests to a lane and comes back to that lane 16 cycles later. With
``LANE_CREDITS`` = 2 both requests go out at once, and their credits are back
in time if the round trip stays under 16 cycles, which leaves up to 7 cycles
for slot waits. With one credit per lane, the second word of every line would
wait a full round trip and a pair would run at about 2 fetches in 9 cycles.
The order FIFO has 16 entries, the same as a pair's 8 x 2 credits, so it
never limits first. The margin between 4 and 3.5 covers misses, scrub steps
and slot contention when several pairs arrive at one bank together. The
sustained rate is measured by the ``workload`` bench run, which reads 4.0
fetches per cycle in the sign-off run of top run 17 (commit bdd7f4c). The
same run measures four sequential streams on the reset masks and on masks
that split the ways, from a reset and after other addresses, each against
3.5 fetches per cycle with no miss in its window.

Floorplan
=========

Bank floorplan
--------------

The bank outline has an aspect ratio of 1.5:1 with its long side across the
spine, and cells and macros fill 52% of the core. The core area A and its
sides are::

  A = (cell area + SRAM area) / 0.52
  width = sqrt(1.5 A)
  height = sqrt(A / 1.5)

The twelve SRAMs of a four-way bank cover 4 x (1,556.1 + 68.1 + 61.7) =
6,744 um2. At the estimate of 21,000 cells and an average cell of 0.12 um2
(2,520 um2), A = 17,815 um2 and the core is about 164 x 109 um. A cache bank
has many flops in its queues and registers, and a scan flop (``SDFHx1``,
0.36 um2) is larger than a plain one, so the average may well be nearer
0.15 um2. That gives 19,026 um2 and about 169 x 113 um. Each 0.01 um2 of
average cell area adds about 400 um2 of core. The outline is therefore set
from the cell area of the first scan-inserted synthesis, and the utilization
script (``scripts/check_floorplan.tcl``) holds the placed bank to 52%, within
3%.

For the frozen RTL, the floorplan stage counts 4,654.1 um2 of cells with every
flop at the scan flop's area, so A = (4,654.1 + 6,743.6) / 0.52 = 21,919 um2.
Rounded up to whole row pairs and sites, the core is 181.44 x 120.96 um, and
with a 1.08 um margin the die is 183.60 x 123.12 um (bank run 9, flow of
commit 12e9420). Over the 28,894 cells of that synthesis, the average cell is
0.16 um2, a little above the upper estimate. Placement, repair and the tap
cells raise the cell area to 5,180.7 um2, and sign-off reads 54.7% of the core
filled on the routed bank.

The four data SRAMs stand in two columns of two on the side away from the
spine. All their pins are on one long edge (west in R0), so the outer column
is mirrored (MY for a bank in the left column) and the inner column is not,
and both face a central channel of 25.92 um. The channel holds the way mux,
the BIST input muxes, the BIST compare of the data SRAMs and the hold buffers.
A channel of 15.12 um overflowed in global routing (2,394 after three
iterations in bank run 5, commit 0db4ce7), since the nets of two SRAMs, about
1,060 of them, leave each half of it vertically toward the gap between the
pairs (run record "Bank clock tree and routing"). At 25.92 um global routing
converged with no overflow (bank run 6, same commit). Only the selected word
(256), the write data (256) and about 80 controls and fail bits then cross the
inner column, about 600 nets in all. They cross on M6, which has 1,406 tracks
over the 90 um or so of the column, so they use about 43% of them. With all
four read words crossing, the count would be about 1,060, which is 75% of
those tracks before the power straps.

The tag SRAMs sit just east of the inner column toward the north edge and the
check SRAMs toward the south edge, leaving the middle free for the crossing
nets. The logic and the ports fill the side toward the spine, and every port
is on the spine-facing edge. The bank routes signals on M2 to M6. SRAM power
pins are on M4 and get M5 straps, and the bank grid has M1 and M2 rails, M5
and M6 straps and its supply pins on M6.

Top floorplan
-------------

The banks stand in two columns of four on either side of the spine, R0 in the
left column and MY in the right, so that every bank's ports face the spine.
Channels between banks are at most 10 um wide. At the north end the spine
widens into a head band of about 30 um along the north edge that holds the
core port registers, the comparators and the response registers. The L2 port
registers sit at the south end of the spine, and the TAP and BIST controller
sit in the spine near the JTAG pins, reached through a channel.

The spine width comes from the vertical wires at its busiest cut, which is
between the third and fourth bank rows:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - wires
     - count
   * - response chains, 4 pairs x (256 data + 32 parity + valid + error)
     - 1,160
   * - request lanes, 4 x 34 plus a valid per bank below the cut
     - 144
   * - lane ready, queued and take of the banks below the cut
     - 24
   * - fill broadcast and the fill valid and free of the banks above
     - 304
   * - miss buses of the banks above the cut, 6 x 35
     - 210
   * - ECC, BIST and scan wires
     - about 60
   * - total
     - about 1,900

The spine routes vertically on M3, M5 and M7, whose pitches of 36, 48 and
64 nm give 64 tracks per um together. At half their tracks that is 32 wires
per um, so the wires need about 59 um. We make the spine 80 um wide, which
leaves about a quarter for the M7 power straps and the pin access of the
spine's own cells.

The top outline follows from the bank. Its width is 2 x 164 + 80 plus about
6 um at each side edge, or 420 um. Its height is 4 x 109 for the banks,
3 x 10 for the channels, 30 for the head band and about 14 um at the south
edge, or 510 um. Both grow with the bank outline. Core pins are on the north
edge, L2 pins on the south edge and the JTAG, scan and reset pins on the west
edge. Signals above the banks use M7 only.

With the routed bank of 183.60 x 123.12 um, 8 um channels and the bank origins
on a 0.192 um track grid, the floorplan stage gives an 80.016 um spine,
8.016 um channels and a 30.222 um head band (top run 13, commit cd68ecf). The
banks sit at the die's side edges, and the L2 port registers fit inside the
spine's south end, so neither side nor south margin is left. The die is
2 x 183.60 + 80.016 = 447.216 um wide, rounded up to 447.228 um on the site
grid, and 4 x 123.12 + 3 x 8.016 + 30.222 = 546.750 um high. The
specification's limits have held this outline (244,522 um2) since the RTL
freeze.

Timing budgets
==============

Every budget below is for SS, 0.63 V, 100 C, with 28 ps of setup
uncertainty and 5% OCV. Measured figures name their run as it stands in the run
table of the run records (for example top run 13) and the commit of that run.

Cycle 7 in the bank
-------------------

The data SRAM feeds the syndrome trees and the BIST compare, and the
uncorrectable flag of the hit row has to reach the queued pulse register in
the same cycle, because the top takes the response on that pulse. This path
sets the stage count, so it has to close in one cycle. The correction waits in
the row register and is applied in cycle 8. The uncorrectable flag needs the
overall parity of the received half, which is taken over all 137 bits in a
tree of its own beside the syndrome trees, so the flag is about nine gates
deep. Only the queued pulse registers and the cycle-8 bookkeeping take the
flag, and the write pointer and count of a lane output queue follow the pulse
a cycle later.

The figures below were taken on the placed bank with every bank RTL timing
change in (bank run 4, run record "Bank RTL timing at placement"), at the slow
corner with ideal clocks, LVT and RVT cells and 5% OCV in the delays. They rest
on the kit's typical SRAM model derated by 10%, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - data SRAM clock to output, 218 ps derated 10%
     - 240
   * - way mux and the wire across the channel
     - 151
   * - parity tree of a 137-bit half
     - 294
   * - uncorrectable flag
     - 97
   * - commit gate and its load, into the queued pulse register
     - 105
   * - arrival
     - 887
   * - required, 943 less 28 of setup uncertainty and 28 of flop setup
     - 887

The one-hot way select is registered once for every 32 data bits and once
for the check word, so that it reaches the way mux no later than the SRAM
outputs. In the earlier runs of that record, a single register drove 277 mux
inputs and reached them about 75 ps after the SRAM outputs. The clock tree may
bring the SRAM clock pins up to 40 ps ahead of the flops (see Clocking), which
this path gains.

Port budgets
------------

Every port budget is an external delay against the level's mean clock
arrival over its registers, so the clock insertion does not enter it. Only a
port register's distance from that mean does, and sign-off holds it to 5% of
the period (47.15 ps at 0.943 ns, 500 ps in shift). We aim at 30 ps.

Every bank port is registered just inside the bank, while the spine wires
between the banks and the top's registers run up to 450 um, so most of each
period is given to the top. The shares are set in the bank's port constraints
as fractions of the period, so shift gets the same shares of 10 ns (6, 7, 7.5,
5, 7 and 3 ns). Sign-off checks that the constraints give the top no less than
the 0.943 ns figures, which stand in the bank's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 26

   * - bank ports
     - share outside
     - outside (ps)
     - inside (ps)
     - reason
   * - inputs from the spine: lane requests, takes, ``miss_take``, the fill
       broadcast, ``bist_start``, ``rst_n``
     - 60%
     - 565.8
     - 377.2
     - up to 450 um of spine and its repeaters outside, a short path to the
       first register inside
   * - outputs to the spine: ready, queued, responses, misses, ``fill_free``
     - 70%
     - 660.1
     - 282.9
     - register clock to output and the port buffer inside
   * - BIST, injection and ECC status outputs
     - 75%
     - 707.2
     - 235.8
     - the top's registers for them may sit anywhere in the spine
   * - ``scan_en``, ``test_mode``
     - 50%
     - 471.5
     - 471.5
     - they cross the spine from the west edge, and fan out to every scan
       flop and clock gate inside
   * - ``scan_in``
     - 70%
     - 660.1
     - 282.9
     - the previous chain's lockup latch launches on the falling edge, and
       the join at the bank edge is short
   * - ``scan_out``
     - 30%
     - 282.9
     - 660.1
     - the chain-end lockup latch opens on the falling edge, and the two scan
       budgets add up to one period

The inside figure still has to cover the 28 ps of setup uncertainty and the
register's setup or clock to output. An output path in the bank, for example,
has 943 - 660.1 - 28 = 255 ps for its register and port buffer.

The top's core and L2 budgets are the specification's. The safety outputs
leave registers in the head band beside the core outputs, so they take the
core outputs' budget. The scan ports run at 100 MHz in shift and take 40% of
that period each way, and the asynchronous inputs get a bound instead of a
budget.

.. list-table::
   :header-rows: 1
   :widths: 36 18 14 32

   * - top ports
     - outside (ps)
     - inside (ps)
     - source
   * - ``core_req_*`` inputs
     - 380
     - 563
     - specification
   * - ``core_req_ready``, ``core_rsp_*`` outputs
     - 425
     - 518
     - specification
   * - ``sm_*`` outputs
     - 425
     - 518
     - ours, as the core outputs
   * - ``l2_*`` inputs and outputs
     - 515
     - 428
     - specification
   * - ``tms``, ``tdi`` and ``tdo`` against ``tck`` (20 ns)
     - 8,000
     - 12,000, and 2,000 for ``tdo``, which leaves on the falling edge
     - specification
   * - ``scan_in``, ``scan_en``, ``test_mode`` inputs and ``scan_out``, in
       shift (10 ns)
     - 4,000
     - 6,000
     - ours, 40% of the shift period
   * - ``rst_n``
     - at most 943 from the port, no hold check
     -
     - ours, one period into the synchronizer
   * - ``trst_n``, in jtag mode
     - at most 10,000 from the port, no hold check
     -
     - ours, half a ``tck`` period, so every TAP register leaves reset on the
       same edge

The core inputs thus leave 563 - 28 = 535 ps from the north pins to the input
registers in the head band, which is ample. The L2 ports leave 400 ps at the
spine's south end. The top's most critical path starts at a bank's response
outputs and is taken up below. Outside the shift mode the
scan paths are false and ``scan_en`` and ``test_mode`` are held by case
analysis. The crossings between ``clk`` and ``tck`` are bounded by one ``clk``
period in both directions.

Spine paths
-----------

The longest spine path is the cycle-10 response path, from a bank in the
bottom row through its pair's AND-OR chain to the head band, about 450 um. It
gets the 660.1 ps that the bank's output budget leaves outside, about 580 ps
after uncertainty, setup and OCV. Like the cycle-7 path, it cannot be given a
second cycle. In top run 13 (commit cd68ecf) this path misses by 192.1 ps at
SS, because each row step took 132 to 162 ps once routed against 88 ps
estimated at placement (run record "Top placement against the routed bank").

The chain runs up the spine row by row. Each bank row has a step of its own
(``orris_ic_response_row``, one for each pair), which adds the row's west and
east bank to the word coming from the row below, and synthesis keeps each step
as a module so that its gates can stay at their row. Then one 288-bit word per
pair crosses each row boundary. When synthesis was free to pair any two banks,
the placer put the first merge gates up to 140 um from the banks, the raw words
of all 32 lanes ran along the spine, and global routing overflowed there (top
run 4, commit 0db4ce7, run record "Top clock tree and routing"). The placer
also drifted the lower rows' steps 40 to 130 um upward (top run 5, commit
24879c3), so the scan stage now puts each merge gate level with the bank pins
it takes, in a column set by its bit, and holds the steps there through global
placement.

The response order takes each bank's queued pulse after that same long
wire. Every register that the pulse reaches (credits, queued counts, the order
FIFO's count, room flag, read-ahead pointer and head) takes it through a
two-way select (``orris_ic_late_select``) kept as a module, between values
that depend on registers only. The pulse then passes one AND-OR of the
one-hot head and one select on its way to any register. When synthesis was
free to fold the pulse into the count arithmetic, the room flag sat ten
levels behind it (tree trial on top run 6, commit 29b10d6).

Clocking
========

``clk`` enters at the north edge on the spine's centre line. A trunk of
BUFx24 repeaters runs down the spine's centre line on M6 and M7, with one
repeater level with each bank row's clock pins and a BUFx16f tap beside it that
drives the row's two banks. The bottom tap is about 30 + 3 x 133 + 60 = 490 um
from the port, and the bottom row's bank pins see about 300 ps at SS (301.4 ps
at the tree stage of top run 4, commit 0db4ce7, an estimate). The upper
taps get BUFx4 pad buffers, about 36 ps each at SS, until their banks see the
bottom row's arrival. The script (``flow/orris_ic/cts.tcl``) measures the
arrivals and adds pads in rounds.

The spine registers are split into four bands by height, one for each bank
row, with the head band in the first and the L2 end in the last. The first
band is split again into west, centre and east thirds of the die's width,
since the head band runs the whole width. Each band gets a tree of its own
from the tree builder, hung from the trunk at its row, and pad buffers ahead of
it bring its mean arrival to the bank registers' (bank pin arrival plus the
bank's own insertion). A single tree over the whole spine spread the top
registers over 285 ps (top run 4, commit 0db4ce7), and one tree over the head
band over 137 ps (top run 8, commit e0c1559). The head band registers are next
to the root, so they take the most pads. ``tck`` has a small tree of its own
in the TAP's part of the spine. Clock gates (``orris_ic_clock_gate``) gate the
lane output queues, the fill buffer and the BIST engine.

Inside the bank the tree builder works from a BUFx16f root with clusters of up
to 40 flops within 60 um, and the 16 clock gates are taken up to ICGx4 in LVT
before the tree is built, which made the tree 50 ps faster in the trials on
the placed bank at commit 0db4ce7 (run record "Bank clock tree and routing").
The SRAM clock pins are taken off the tree and
given a branch of their own (a root buffer at their centre, a BUFx4 beside each
pin), fed from the ungated tree at the level where they lead the mean flop by
0 to 40 ps.

Clock budget
------------

The specification's clock limits apply to the flat design: at most 595 ps of
insertion from the ``clk`` port to every flop and SRAM, and at most 100 ps of
skew between any two of them, at SS in every mode. Both are late arrivals with
the 5% OCV derate included, which is how the tree stages and the flat clock
report measure them, so the budget needs no separate allowance for OCV. A bank
register's arrival is the trunk's arrival at its bank's clock pin plus the bank
tree's own insertion, so the limits are shared between the trunk, the bank
tree and the top registers' trees.

The skew is shared first, because it sets the spans that the insertion must
hold:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - share of the skew
     - ps
   * - bank tree, from the bank clock pin to every flop and SRAM of the bank
     - 60
   * - trunk, spread of the arrivals at the eight bank clock pins
     - 20
   * - top registers, outside the span of the bank registers (10 ps at
       either end)
     - 20
   * - limit
     - 100

The bank registers thus span at most 20 + 60 = 80 ps, and the top registers,
which are balanced to the bank registers' mean arrival, may stand out of that
span by 10 ps at either end. Inside the bank's 60 ps, the SRAM clock pins may
run up to 40 ps ahead of the flops, because the SRAMs need 50 ps of hold and
the early clock saves the hold buffers on their inputs.

The insertion is taken at the latest sink. The bank tree is balanced toward
its mean, so we put its latest register half of its skew share above the
mean:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - insertion at the latest sink
     - ps
   * - trunk to the latest bank clock pin (the earliest at 280 ps)
     - 300
   * - bank tree, mean from the clock pin
     - 250
   * - latest bank register above the bank's mean, half of 60 ps
     - 30
   * - top registers after the latest bank register
     - 10
   * - latest sink
     - 590
   * - limit
     - 595

The earliest sink then comes at 280 + 250 - 30 - 10 = 490 ps, 100 ps before
the latest. The bank's share is a mean insertion of 250 ps with at most 60 ps
of skew, and the trunk's is the latest bank clock pin at 300 ps with the eight
pins within 20 ps of each other. The 5 ps left over is all the margin there
is.

The figures as built, at SS:

.. list-table::
   :header-rows: 1
   :widths: 36 16 20 28

   * - item
     - budget (ps)
     - measured (ps)
     - run
   * - bank tree, mean insertion
     - 250
     - 243
     - bank run 17, sign-off ``clocks``
   * - bank tree, skew (late arrivals of the bank's registers)
     - 60
     - 52.2
     - bank run 17, final stage
   * - bank port registers from their mean
     - 47.15
     - 31.0
     - bank run 17, sign-off ``clocks``
   * - bank clock pins at the tree stage, placement parasitics and the
       bank's abstract (estimate)
     - 280 to 300
     - 294.7 to 302.3
     - top run 16
   * - bank clock pins, routed and extracted
     - 280 to 300
     - 296.5 to 305.2
     - top run 17
   * - bank registers, flat
     - 500 to 580
     - 507.4 to 570.1
     - top run 17, ``make clock-report``
   * - top registers, flat
     - 490 to 590
     - 545.1 to 616.7
     - top run 17, ``make clock-report``
   * - top port registers from their mean
     - 47.15
     - 46.6 at SS, 48.8 at TT, 49.2 at FF
     - top run 17, sign-off ``clocks``
   * - flat insertion, latest sink
     - 595
     - 616.7
     - top run 17, ``make clock-report``
   * - flat skew at SS and FF
     - 100
     - 109.4 and 88.3
     - top run 17, ``make clock-report``

Top run 17 is commit bdd7f4c, on the clock tree of top run 16 (commit b8f2342)
and the bank of bank run 17. Sign-off takes each register's arrival midway
between its early and late arrival, so its bank mean sits under the late
figure of the bank's own final report (263.7 ps). The bank meets its share,
and the balanced trunk of top run 16 holds the eight bank pins within 8.7 ps
of each other, 5.2 ps later than its share. The miss is at the top's own
registers: the band trees reach them at 545.1 to 616.7 ps, up to 46.6 ps
after the latest bank register, where the plan allowed 10 ps. With the bank
as built, the top
registers' trees must end within 595 ps, 21.7 ps earlier than now, and the
flat skew then falls to 595 - 507.4 = 87.6 ps.

The insertion and skew over the whole hierarchy are measured in every mode by
the flat insertion and skew script (``scripts/flat_timing.tcl``, ``make
clock-report``).

Test
====

Each bank has 16 scan chains and the top has 8. Top chain k first runs
through the top's own flops, in placement order, and then through the 16
chains of bank k in series. They are joined at the bank's spine edge, where
``scan_out[i]`` is placed next to ``scan_in[i+1]``. Chain lengths are within
1% at each level. Since all banks are the same, the top segments are balanced
so that the whole top chains are within 1%. The scan cells (``SDFHx1``) have
only a QN output, so every cell inverts the shifted data. Scan-only wire is kept under 5% of
the signal wire by ordering the chains by placement.

A lockup latch ends every bank chain and every top segment, and one is placed
wherever a chain passes from one clock branch to another (a clock gate or a
trunk tap). Every crossing between clock branches or levels thus has one,
and at the 100 MHz shift clock the latch's half cycle is far larger than any
skew between branches. The TAP registers are reset asynchronously and are not
in the chains. ``scan_out`` is tied to 0 in the RTL and the chains are
stitched in the flow. The shift simulation (``tests/gate/scan_shift_tb.sv``, ``make gate-shift-bank gate-shift-top``) shifts
through every chain of the final netlists.

The cache has no pads, so its TAP has no boundary-scan register. BIST
(above) tests the SRAMs, and the scan chains test the logic.

Power and IR drop
=================

The IR limit is 3% per rail at 1.25 times the heavier of two loads, BIST on
all SRAMs and the sustained fetch workload. The drops of the top grid and a
bank grid add, so the 3% is shared between the levels. The top gets the larger
share because it carries the current of all eight banks from the bumps, while
a bank grid feeds only its own cells from supply pins spread over its area.

Sign-off checks each level at the workload alone, at 1.0 times, so its limits
are the shares divided by 1.25:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - share at 1.25 x the heavier load
     - at 0.63 V
     - sign-off limit, workload alone
   * - top grid, from the bumps to the bank supply pins and the spine's cells
     - 2.0%
     - 12.6 mV
     - 1.6%
   * - bank grid, from its supply pins to its cells
     - 1.0%
     - 6.3 mV
     - 0.8%
   * - sum
     - 3.0%
     - 18.9 mV
     - 2.4%

The sign-off limits take 2.4% of the 3%. The remaining 0.6% is the 25% load
margin on those shares (2.4 x 0.25), so a level that meets its sign-off limit
on the workload also meets its share at 1.25 times the workload. The margin
does not cover BIST, which draws more than the workload at both levels. Our
own IR check therefore solves the heavier of the two at 1.25 times against the
full shares of 2% and 1%.

At full rate the SRAMs draw 1.5 mW (data), 0.3 mW (tag) and 0.2 mW (check).
In BIST every SRAM runs at full rate, which is 4 x 2.0 = 8 mW per bank and
64 mW in all. In the fetch workload a bank starts at most 4 / 8 = 0.5 lookups
per cycle, and each lookup reads four tags and one data and check row. That is
0.6 + 0.85 = 1.45 mW of SRAM power per bank.

The top grid has M7 straps over the whole die and M8 and M9 straps under a
50 um bump grid that alternates VDD and VSS. The bumps are the sources of the
IR analysis, and their plan is given in :doc:`integration`. At most 35% of the
cells at each level may be SLVT.

IR check
--------

``scripts/ir_drop.tcl`` builds both loads for a final database, takes the
heavier at 1.25 times and solves each rail with PSM at 0.63 V, the nominal
voltage of the SS Liberty (100 C). It prints PASS or FAIL for each rail
against 1% in a bank and 2% at the top, and at the top also for the bank's
and the top's drops added against 3%. It exits with 1 on a failure or on any
input that it cannot read. The bank is run first, because the top takes every
bank's power from the bank's run (``make ir-bank`` and ``make ir-top``)::

    IR_ODB=build/orris_ic_bank/10_final.odb IR_ACTIVITY=build/signoff/orris_ic_bank/activity/activity.tcl \
      openroad -no_init -exit -threads 2 scripts/ir_drop.tcl
    IR_ODB=build/orris_ic/9_final.odb IR_ACTIVITY=build/signoff/orris_ic/activity/activity.tcl \
      openroad -no_init -exit -threads 2 scripts/ir_drop.tcl

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - variable
     - meaning
   * - ``IR_ODB``
     - the database, of ``orris_ic_bank`` or ``orris_ic``
   * - ``IR_ACTIVITY``
     - the activity table that the sign-off command writes from the bench's
       workload run (``activity/activity.tcl``), read as data
   * - ``IR_OUT``
     - the output folder, by default ``build/ir/`` and the design's name
   * - ``IR_BANK_SUMMARY``
     - at the top, the bank run's ``summary.tsv`` (default
       ``build/ir/orris_ic_bank/summary.tsv``)
   * - ``IR_BANK_LIB``
     - at the top, the bank's slow Liberty (default from ``build/orris_ic_bank/views``)

The load is derived as follows:

- The workload power of the cells comes from the timer at SS, with each pin's
  toggle density and duty taken from the workload run's activity table. The
  check fails when the table is missing, when a line cannot be read, when the
  run beside it did not pass, or when a connected cell pin has no activity.
- The SRAMs draw the figures above, at 0.5 lookups per cycle in the workload
  and at full rate in BIST, in place of their Liberty's.
- In BIST the cells are taken to draw their workload power.
- At the top, each bank draws its own run's power in each case.

Each rail is solved in a session that reads no Liberty, so every instance
draws exactly its share of the load. A bank is fed over its M6 supply pins.
The top is fed from 16 um bumps on the 50 um grid, each on the M9 straps of
its net. The grid stage writes the same feed points as ``power.sources`` for
sign-off, and the script writes its own copy
(``build/ir/orris_ic/power_sources.toml``) beside its results.
Resistances are those of the platform's ``setRC.tcl``, with M8 and M9 at the
extraction rules' values (0.34 and 0.36 ohm per square). The worst drop is
taken over the grid nodes and the instance pins. A rail also fails when PSM
solves for less than the whole load, which happens when cells touch no grid.

The first results below were taken with the load estimate of that time (every
net toggling 0.2 times per cycle) at commit 0db4ce7, on the bank after clock tree
synthesis (bank runs 5 to 7 share that stage's flow) and on the placed top
with its first grid, before top run 3 (run record "Top power grid"). In the
top's database the cells added after the grid stage had their supply pins on
no net, which the check refuses, so they were joined to VDD and VSS in a copy
first. The top's figures take each bank as its run's power drawn at its supply
pins, so they rest on that abstract and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level
     - workload
     - BIST
     - load
     - VDD drop
     - VSS drop
     - limit
   * - bank (``7_cts``)
     - 19.9 mW
     - 26.5 mW
     - 33.1 mW
     - 4.26 mV (0.68%)
     - 4.27 mV (0.68%)
     - 1%
   * - top (``5_place``)
     - 190.5 mW
     - 242.9 mW
     - 303.7 mW
     - 131 mV (20.8%)
     - 40.9 mV (6.5%)
     - 2%

BIST is the heavier case at both levels. The first top grid failed in two
places. The bank pins sat 39 to 41 mV from their bumps, mostly in the M8 and
M9 straps, which came as one VDD and VSS pair of 1.6 um per bump row and
column. In the middle of the north edge (x = 167 to 292 um) the M5 straps
stopped below the top row, because pdngen keeps them clear of the M5 pins,
so that row's VDD rail was fed only from the ends of the stretch and dropped
131 mV.

The grid was then rebuilt by pdngen on a copy of the placed top, with the
top row removed and its cells moved two rows down, and solved for the same
load, at the same commit (top run 3 took the chosen grid). The last column counts the 0.544 um M7 straps of both nets across the
80 um spine, where they take signal tracks.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - top grid
     - VDD drop
     - VSS drop
     - M7 straps in the spine
   * - M8 and M9 pairs every 50 um, M7 every 10.8 um
     - 131 mV (20.8%)
     - 40.9 mV (6.5%)
     - 15
   * - M8 and M9 pairs every 5 um, M7 every 10.8 um
     - 11.21 mV (1.78%)
     - 12.66 mV (2.01%)
     - 15
   * - as above, M7 every 5.4 um over the banks
     - 11.27 mV (1.79%)
     - 12.61 mV (2.00%)
     - 15
   * - as above, M7 every 5.4 um over the whole die
     - 10.91 mV (1.73%)
     - 12.50 mV (1.98%)
     - 30

The flow uses the last grid, and the floorplan no longer has a row whose top
rail lies under the north pins. It meets 2% with only 0.1 mV to spare on VSS.
The worst pins are a spine cell beside the west bank column
(``scan_en_input1887``) and the east banks, all within 0.2 mV of each other.
Denser M7 lowers the banks' drop by less than 0.2 mV, so most of what is left
lies in the V6 and V7 cuts (8.2 ohm each), the banks' M6 pins and the M5 to
M2 stack of the spine. The doubled M7 in the spine costs signal tracks there.

On the final databases the levels stand as follows. Power figures rest on the
kit's typical-only SRAM models, and the top's figures of our own check on the
banks' abstract, so all of them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 26 16 16 16

   * - level and check
     - load
     - VDD drop
     - VSS drop
     - limit
   * - bank, own check on bank run 17 (``make ir-bank``)
     - 1.25 x BIST, 18.4 mW
     - 3.89 mV (0.618%)
     - 3.86 mV (0.613%)
     - 1%
   * - bank, sign-off ``ir`` on bank run 17
     - workload, 44.9 mW
     - 4.25 mV (0.61% of 0.7 V)
     - 4.10 mV (0.59% of 0.7 V)
     - 0.8%
   * - top, own check on top run 17 (``make ir-top``)
     - 1.25 x BIST, 173.5 mW
     - 6.25 mV (0.992%)
     - 4.62 mV (0.733%)
     - 2%
   * - top, sign-off ``ir`` on top run 17
     - workload, 386.0 mW
     - 12.3 mV (1.75% of 0.7 V) at ``u_bank3``
     - 10.7 mV (1.52% of 0.7 V) at ``u_bank7``
     - 1.6%

Bank run 17 and top run 17 are commit bdd7f4c. Our own figures add up to
0.618 + 0.992 = 1.610% on VDD and 0.613 + 0.733 = 1.346% on VSS at 1.25 times the heavier load, inside the 3%. Sign-off states its
drop as a share of 0.7 V, while the shares above are of 0.63 V. Its load is
also heavier than ours. It takes the SRAMs' power from the kit's Liberty,
which gives 36.1 mW per bank on the workload against the 1.45 mW that the
SRAM figures above give, so the top carries 386.0 mW in sign-off. That is why
the top misses its sign-off limit on VDD while it meets its share in our own
check. It is the one open IR item (:doc:`integration`, Open items).
