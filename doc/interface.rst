==================
Orris-IC interface
==================

The cache is seen through three groups of ports: the core ports on the north
edge, where four lockstep pairs fetch and get their responses, the L2 ports on
the south edge, which carry misses out and fills and configuration packets in,
and the JTAG and scan ports on the west edge. The design behind them is
described in :doc:`specification`.

Two parameters set the sizes below. ``WAYS`` is the number of ways per bank
(4 to 6, 4 in this design) and ``LANE_CREDITS`` the number of credits per
(pair, bank) lane (2). Neither is overridden at instantiation.

Top-level ports
===============

Per-core buses are indexed ``2*pair + copy``, with copy A = 0. Every output
comes from a register, and ``tdo`` from one clocked on the falling edge of
``tck``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - cache clock, north edge at the spine's centre line
   * - ``rst_n``
     - in
     - 1
     - clk-domain reset, active low, asynchronous at the port
   * - ``core_req_valid``
     - in
     - 8
     - request valid, per core
   * - ``core_req_addr``
     - in
     - 320
     - 40-bit fetch address, per core
   * - ``core_req_domain``
     - in
     - 16
     - 2-bit protection domain, per core
   * - ``core_req_ready``
     - out
     - 4
     - per pair, to both copies
   * - ``core_rsp_valid``
     - out
     - 4
     - per pair
   * - ``core_rsp_data``
     - out
     - 1024
     - 256 bits per pair
   * - ``core_rsp_parity``
     - out
     - 128
     - 32 bits per pair, even parity per byte: ``parity[i] = ^data[8i+7:8i]``
   * - ``core_rsp_error``
     - out
     - 4
     - per pair, the response came from a bad fill
   * - ``sm_lockstep_error``
     - out
     - 4
     - per pair, copy mismatch
   * - ``sm_ecc_corrected``
     - out
     - 8
     - per bank, a corrected ECC error
   * - ``sm_ecc_uncorrected``
     - out
     - 8
     - per bank, an uncorrectable ECC error
   * - ``l2_miss_valid``
     - out
     - 1
     - miss request valid
   * - ``l2_miss_addr``
     - out
     - 34
     - line address ``addr[39:6]``
   * - ``l2_miss_id``
     - out
     - 5
     - ``{bank[2:0], lane[1:0]}``
   * - ``l2_miss_ready``
     - in
     - 1
     - the L2 takes the miss
   * - ``l2_fill_valid``
     - in
     - 1
     - fill beat or configuration packet valid
   * - ``l2_fill_id``
     - in
     - 5
     - ``{bank, lane}`` of the miss being answered
   * - ``l2_fill_beat``
     - in
     - 1
     - 0 for row 0 (line bytes 0 to 31), 1 for row 1
   * - ``l2_fill_data``
     - in
     - 256
     - one row of the line, or a configuration packet
   * - ``l2_fill_parity``
     - in
     - 32
     - even byte parity, as for responses
   * - ``l2_fill_error``
     - in
     - 1
     - the L2 reports the data bad
   * - ``l2_fill_config``
     - in
     - 1
     - 1 for a configuration packet
   * - ``l2_fill_ready``
     - out
     - 1
     - the cache takes a beat
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1 each
     - IEEE 1149.1 test port
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``tdo``
     - out
     - 1
     - test data out
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, meaningful in shift only

Core ports
==========

A pair's request is accepted in a cycle in which ``core_req_valid[2p]`` (copy
A) and ``core_req_ready[p]`` are both high. Copy B's valid plays no part in
acceptance. Once valid is high, the core must hold the request unchanged
until it is accepted. Any pair may use any domain.

``core_req_ready[p]`` is registered. It is high when the pair's two-entry skid
will hold at most one request after the current cycle. It falls when requests
pile up because the pair has no credit for the bank, its order FIFO is full,
or the bank is not taking requests (during a BIST run, for example).

Every cycle the top compares the valid, all 40 address bits and the domain
of the two copies, whether or not either copy is valid. A mismatch in cycle t makes
``sm_lockstep_error[p]`` high for one cycle in cycle t+2, once for every
cycle with a mismatch. Copy A is served all the same.

Every accepted request gets exactly one response, unless a reset intervenes.
Responses to a pair come back in acceptance order, each with
``core_rsp_valid[p]`` high for one cycle. The cores cannot hold a response
back. Data, parity and error are valid in that cycle, and their values in
other cycles are free. The parity always matches the data that is sent.
``core_rsp_error[p]`` is high only for a response answered from a fill that
had ``l2_fill_error`` or a parity error in either beat, and the data is then
the row as it arrived from the L2. A response never carries data with an
uncorrectable ECC error, because such data is fetched again from the L2. Hit
latency and its limits are defined in the specification, under Hit latency.

``sm_ecc_corrected[b]`` and ``sm_ecc_uncorrected[b]`` are one-cycle pulses, at
most one of each per bank per cycle, a few cycles after the event. Several
events in one cycle in one bank give one pulse, so a testbench should count
pulses as a lower bound and not time them. They are masked from the end of a
bank's BIST drain to the end of its run.

L2 ports
========

The miss port and the fill port are ordinary valid/ready handshakes, with a
transfer in every cycle in which both are high. ``l2_miss_valid`` and its
address and id are held until ``l2_miss_ready``. There is at most one
outstanding miss per id, so at most 32 in all. Misses from different banks
are sent in round-robin order over the banks, and a testbench should not
depend on their order.

The L2 answers every miss id with exactly one fill of two beats, beat 0
first, with no other id and no configuration packet between the two beats.
Fills for different ids may come in any order and at any latency.
``l2_fill_ready`` is registered and falls when the fill skid is full, which
happens while a bank's fill buffer is still busy with an earlier fill.

A configuration packet is one beat with ``l2_fill_config`` high, sent between
fills. A packet with ``l2_fill_error`` set or a parity error is discarded
whole and changes no register.

Configuration registers
=======================

Each bank has its own set of registers. A packet's first byte selects the
register and its bank:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - data bits
     - field
   * - [3:0]
     - register code
   * - [4]
     - 1 sends the packet to all eight banks, 0 to the bank in
       ``l2_fill_id[4:2]``
   * - [7:5]
     - ignored
   * - [255:8]
     - value, by register

``l2_fill_id[1:0]`` and ``l2_fill_beat`` are ignored for a packet. Unknown
register codes are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - register
     - code
     - fields
     - reset
   * - ``WAY_MASK``
     - 0
     - [15:8] domain 0, [23:16] domain 1, [31:24] domain 2, [39:32] domain 3,
       one bit per way, bits at and above ``WAYS`` ignored
     - every way for every domain
   * - ``SLOT_TABLE``
     - 1
     - [9+2s:8+2s] domain of slot s for s = 0 to 15, slots 0, 5, 10 and 15
       ignored
     - ``data[39:8] = 0x390e4390`` (slots 1 to 4, 6 to 9 and 11 to 14 give
       domains 0, 1, 2, 3 in turn)
   * - ``SCRUB_INTERVAL``
     - 2
     - [23:8] rotations between scrub steps, 0 stops the scrubber
     - 1
   * - ``INJECT``
     - 3
     - [9:8] kind (0 tag, 1 data, 2 check), [12:10] way, [17:13] set,
       [18] row, [26:19] first bit, [34:27] second bit, [35] flip the second
       bit too
     - no request

The row field of a tag injection is ignored. An injection is rejected when the
kind is 3, the way is ``WAYS`` or more, or a bit index is beyond the code word
of its kind (34 bits for tags, 256 for data, 18 for checks). The second index
is checked only when [35] is set. A second index equal to the first flips that
bit once.

Injection status
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - meaning
   * - 0
     - idle, no injection since reset
   * - 1
     - busy, the read or the write-back is still to come
   * - 2
     - done, the flipped word was written
   * - 3
     - cancelled, another write to the same way and set came between the read
       and the write-back, or a March started before the read
   * - 4
     - rejected, bad target
   * - 5
     - rejected, BIST running

When configuration takes effect
-------------------------------

A packet is applied in each bank that it addresses after every fill ahead of
it on the fill port has been taken by that bank, and before any fill behind
it. It is applied within 100 cycles of its transfer on the fill port. For
requests accepted in the 128 cycles after that transfer, which also covers a
slot table waiting for its slot 0, the old and the new setting are both
correct outcomes. Requests accepted later see the new one.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - register
     - effect
   * - ``WAY_MASK``
     - used by every miss allocated after the packet is applied. A miss
       already allocated keeps its victim way and whether it writes. Lines
       already cached outside the new mask stay valid and keep hitting.
   * - ``SLOT_TABLE``
     - switches at the next slot 0, so every rotation runs on one whole
       table. The loaded latency bound is not promised for a request whose
       wait spans the switch.
   * - ``SCRUB_INTERVAL``
     - a step already read finishes its write-back. Every write restarts
       the count at the first slot 0 after it is applied, and the next step
       comes exactly the new number of rotations after that slot 0. A step
       already due at that slot 0 still runs, and 0 starts no new step.
       Software that writes the register more often than its own interval
       therefore holds the scrubber off.
   * - ``INJECT``
     - the status becomes busy (or a rejection code) when the packet is
       applied, the read happens in the next slot 0 and the write-back in the
       slot 0 after it. A new ``INJECT`` that arrives while one is busy is
       ignored, and the running one goes on.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The cache has
no pads, so there is no boundary-scan register, and every code without an
instruction of its own selects BYPASS, including ``0000``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 50

   * - instruction
     - code
     - data register
     - use
   * - IDCODE
     - ``0001``
     - 32 bits
     - ``0x10000001`` (version 1, part 0, manufacturer 0), selected after reset
   * - BYPASS
     - ``1111``
     - 1 bit
     - also every unused code
   * - BIST_START
     - ``1000``
     - 1 bit (bypass)
     - raises the BIST request at Update-IR
   * - BIST_STATUS
     - ``1001``
     - 115 bits
     - snapshot of the BIST and injection status

The instruction register captures ``0001``. The TAP is reset asynchronously by
``trst_n`` to Test-Logic-Reset with IDCODE selected. ``tdo`` is meaningful only in
Shift-IR and Shift-DR, and its value elsewhere is free.

BIST_START is taken only while the previous request has been acknowledged and
cleared, which happens a few ``tck`` cycles after the load. A start loaded
earlier, or while a run is in progress, starts nothing. A run starts in all
banks in the same clk cycle, a few clk cycles after Update-IR.

Status register
---------------

To read the status, load BIST_STATUS, stay in Run-Test/Idle for at least 4
``tck`` cycles and then shift the data register. Bit 0 is shifted out first.
If bit 0 is 0, the snapshot was not ready and the whole read is repeated.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - [0]
     - snapshot valid
   * - [1]
     - BIST done in every bank
   * - [2]
     - BIST pass: done in every bank and no bank failed
   * - [3 + 14k]
     - bank k failed
   * - [7 + 14k : 4 + 14k]
     - bank k's first failing SRAM, 3 x way + kind (0 tag, 1 data, 2 check)
   * - [13 + 14k : 8 + 14k]
     - bank k's first failing address
   * - [16 + 14k : 14 + 14k]
     - bank k's injection status

The failing-SRAM field has 4 bits, which numbers the SRAMs of up to five ways.
A six-way build would need a wider field and a new layout. The done, fail and
failing-SRAM fields are cleared by ``rst_n`` and by the next start.

Test ports
==========

``scan_en`` and ``test_mode`` must be 0 in functional operation and during
BIST. With ``test_mode`` high every clock gate passes every edge, and the
registers behind the gates (lane output queues, fill buffer, BIST engine)
then load in cycles in which they must hold. In RTL simulation ``scan_out``
carries no chain data, because the chains are stitched in the flow. In the
final netlists each ``scan_out`` follows the last cell of its chain in every
mode, so its value outside shift is free.

Reset at the ports
==================

In the cycles below, edge 1 is the first rising edge of ``clk`` at which
``rst_n`` is sampled at its new level.

After ``rst_n`` rises, ``core_req_ready`` (all four bits) and
``l2_fill_ready`` go high at edge 40, once the reset has passed the
synchronizer and every bank has swept its tags, so a request can first be
accepted at edge 41. A BIST start taken after the release, during the tag
sweep included, runs, and the ports then open when the run ends. Within a few
cycles of the release either outcome can occur. A request presented earlier
simply waits. ``l2_miss_valid`` stays low until a miss is sent. Without a BIST
start the count holds in every reset, since the sweep takes a fixed 32 cycles.

When ``rst_n`` falls, the ports close at edge 4. A testbench must not count on
a transfer at edges 1 to 4, and whatever is accepted there is lost with
everything else in flight. A miss that is being presented is withdrawn
without ``l2_miss_ready``.

While the ``clk`` domain is in reset, the outputs are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - outputs
     - value
   * - ``core_req_ready``, ``core_rsp_valid``, ``core_rsp_error``
     - 0
   * - ``sm_lockstep_error``, ``sm_ecc_corrected``, ``sm_ecc_uncorrected``
     - 0
   * - ``l2_miss_valid``, ``l2_fill_ready``
     - 0
   * - ``core_rsp_data``, ``core_rsp_parity``, ``l2_miss_addr``,
       ``l2_miss_id``
     - not reset, free while their valid is low

The comparator runs from edge 4 after the release, so a mismatch during the
tag sweep is reported.

``tdo`` is 0 while ``trst_n`` is low, and ``trst_n`` has no effect on the
outputs of the ``clk`` domain.

The whole clk domain resets on any low level of ``rst_n`` that the
synchronizer samples at a rising edge of ``clk``, so in simulation a pulse
that spans one rising edge is enough. The integration notes still ask for four
cycles, because a pulse that short can be lost to metastability in silicon.

Bank ports
==========

These ports connect a bank to the top and matter to whoever works on the top
or tests a bank alone. Every bank port is on the edge that faces the spine,
and every bank output is driven straight from a register. Per-lane buses are
indexed by lane, and lane equals pair.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous, already synchronized at the top, registered once inside
   * - ``lane_req_valid``
     - in
     - 4
     - one cycle per request
   * - ``lane_req_addr``
     - in
     - 128
     - lane address ``{tag, set, row}``, 32 bits per lane
   * - ``lane_req_domain``
     - in
     - 8
     - 2 bits per lane
   * - ``lane_req_ready``
     - out
     - 4
     - level, low in reset, during the tag sweep and from a BIST start to the
       end of its sweep
   * - ``lane_rsp_queued``
     - out
     - 4
     - one-cycle pulse per response written into a lane output queue
   * - ``lane_rsp_take``
     - in
     - 4
     - pops one response of the lane into its output register
   * - ``lane_rsp_valid``
     - out
     - 4
     - high exactly in the cycle after a take
   * - ``lane_rsp_data``
     - out
     - 1024
     - 256 bits per lane
   * - ``lane_rsp_parity``
     - out
     - 128
     - 32 bits per lane
   * - ``lane_rsp_error``
     - out
     - 4
     -
   * - ``miss_valid``
     - out
     - 1
     - held until ``miss_take``
   * - ``miss_line``
     - out
     - 31
     - ``{tag, set}``
   * - ``miss_lane``
     - out
     - 2
     -
   * - ``miss_take``
     - in
     - 1
     - one-cycle, the top has captured the presented miss
   * - ``fill_valid``
     - in
     - 1
     - one beat for this bank
   * - ``fill_lane``
     - in
     - 2
     - ``l2_fill_id[1:0]``
   * - ``fill_beat``
     - in
     - 1
     -
   * - ``fill_data``
     - in
     - 256
     - broadcast to every bank
   * - ``fill_parity``
     - in
     - 32
     -
   * - ``fill_error``
     - in
     - 1
     -
   * - ``fill_config``
     - in
     - 1
     -
   * - ``fill_free``
     - out
     - 1
     - one-cycle pulse when the fill buffer is free again
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, same cycle in every bank
   * - ``bist_busy``
     - out
     - 1
     - level, from the start to the end of the final sweep
   * - ``bist_done``
     - out
     - 1
     - a run has completed since reset
   * - ``bist_fail``
     - out
     - 1
     - valid with done
   * - ``bist_fail_sram``
     - out
     - 4
     - first failing SRAM, 3 x way + kind
   * - ``bist_fail_addr``
     - out
     - 6
     - its address
   * - ``inject_status``
     - out
     - 3
     - injection status code
   * - ``ecc_corrected``, ``ecc_uncorrected``
     - out
     - 1 each
     - one-cycle pulses, any source in that cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``test_mode`` enables the clock gates
   * - ``scan_in``
     - in
     - 16
     -
   * - ``scan_out``
     - out
     - 16
     - 0 in the RTL

The top sends a lane request only while it holds a credit and its
registered copy of ``lane_req_ready`` is high. That copy lags by one cycle,
so a bank takes and serves a request that arrives in the cycle after ready
falls. The credits guarantee room for it. In a reset this does not hold.
From the cycle after ``rst_n`` falls until ``lane_req_ready`` rises again, the
top sends the bank no request, take, ``miss_take`` or fill beat, and a bank
tested alone must get none either.

The top takes a response only when its queued counter shows one, so a take
never finds an empty queue. The top masks ``lane_rsp_*`` with
``lane_rsp_valid``, and their values in other cycles are free.

After ``miss_take``, the bank presents its next miss or drops
``miss_valid`` in the following cycle. The top arbitrates on a registered
copy of ``miss_valid``, which shows the new state one cycle later again, so
it leaves that bank out of the pick in the cycle with ``miss_take`` high and
in the cycle after. The bank must keep ``miss_line`` and ``miss_lane``
steady while ``miss_valid`` is high, because the top reads them directly in
the cycle of the grant. Takes for one bank are at least three cycles apart,
and beat 0 of the fill can reach the bank from the second cycle after the
take.

The top holds one fill credit per bank (reset 1). A beat is sent to a bank
only while that bank's credit is available, and the credit is spent with the
last beat of a fill or with a configuration packet. It comes back with
``fill_free``. A broadcast packet needs all eight credits and goes to every
bank in one cycle.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one line, one
SRAM word or one port, or states that their order is free. "Slot order" means
that the user in the earlier slot acts first, and every access sees the whole
effect of every write in an earlier slot and nothing of a later one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two pairs fetch one line in one bank, and it hits
     - each lane is served in its own slot and both get the line's data. The
       order between the lanes is free.
   * - two pairs fetch one line in one bank, and it misses
     - the lookup in the earlier slot allocates the MSHR and sends the only
       miss. The other finds the live MSHR, waits, and replays after the
       line has been written, then hits.
   * - as above, but the fill is bad or the first domain's mask is empty
     - the first pair is answered from the fill buffer and the line is not
       written. The second replays, misses and sends a miss of its own.
   * - two pairs fetch one line, and the first finds uncorrectable data
     - the first turns into a miss. The second is cancelled if it is in
       cycles 3 to 6 of the same set, replays, finds the MSHR and waits, and
       hits after the refetched line is written. There is one refetch.
   * - two misses in one set pick the same victim way
     - the fills write in turn and the later replaces the line that the
       earlier wrote. Both requests are answered from the fill buffer.
   * - a lookup and a fill write on one way and set
     - slot order. A lookup of the new line between the fill's first and
       last write finds the live MSHR and waits. A lookup of the evicted line
       after the first write misses.
   * - a lookup and a scrub or injection on one way and set
     - slot order. After a single-bit injection a lookup hits with corrected
       data and a corrected-error pulse. After a two-bit tag injection the
       line misses, and after a two-bit data injection a lookup of that row
       turns into a miss, so the line is fetched again in both cases.
   * - a scrub or injection write-back and a fill write on one way and set
     - the write-back is cancelled if the fill's write falls between its read
       and its write, and the injection status becomes cancelled.
   * - a scrub step and an injection due together
     - the injection goes first and the scrub step waits. A step already
       read finishes first.
   * - a configuration write under traffic
     - as given under When configuration takes effect, for each register.
   * - BIST start under traffic
     - requests already sent to a bank are answered normally, misses
       included, and no response ever carries a March pattern. Up to two
       requests per pair can still be accepted into the skid. They wait for
       the end of the run and are then answered, as misses since every line
       is invalid. An injection in progress ends as done or cancelled before
       the March starts, and the order is free. ECC pulses are masked from
       the end of a bank's BIST drain to the end of its run.
   * - ``INJECT`` during a BIST run
     - rejected with status 5.
   * - configuration packet during a BIST run
     - applied to the registers as usual.
   * - ``rst_n`` under traffic
     - every request in flight is lost and gets no response, outstanding
       misses are forgotten, and the BIST state, results and injection
       status are cleared. The ports then behave as under Reset at the
       ports.
   * - ``rst_n`` during a BIST run
     - the run stops, its results are cleared and done reads 0. The next
       run needs a new BIST_START.
   * - BIST_START loaded while ``rst_n`` is low
     - no run starts, now or at the release. It must be loaded again after
       the reset.
   * - ``trst_n`` under traffic or during a BIST run
     - the TAP is reset. Fetches, fills and a run in progress go on
       unchanged, and the results can be read after the TAP is back.
   * - BIST_STATUS read while the clk domain is in reset
     - the read may return bit 0 = 0, and is repeated after the reset. A
       read after the reset shows done = 0 until a new run completes.
   * - a new miss of a lane whose MSHR is still writing its last line
     - the lookup waits until the MSHR is free and then sends its miss. The
       L2 therefore never sees an id again before it has sent that id's
       fill.
   * - a fill for an id with no outstanding miss
     - dropped. This happens only when the L2 breaks the reset rule.
   * - fills and configuration packets on the fill port
     - each bank takes them in port order, one at a time. A packet behind a
       fill for its bank is applied after that fill has been taken, and never
       changes a miss already allocated.
   * - misses of several banks in one cycle
     - sent one per transfer in round-robin order. The order is free.
   * - responses to several pairs in one cycle
     - independent, every pair has its own response register.
