===========================
Orris-IC integration notes
===========================

Orris-IC is delivered as one hard block of 447.228 x 546.750 um (release
1.0, top run 17, commit bdd7f4c) that contains eight bank partitions and the spine between
them. Signals use M2 to M7, and the power grid reaches M9, with M8 and M9
straps under a 50 um bump grid that alternates VDD and VSS. The ports and
their rules are in :doc:`interface`, and the budgets below are derived in
:doc:`specification`. Runs are named as in the run table of the run records,
and top run 17 is built on the bank of bank run 17. The block is not signed
off, and its open items are listed at the end.

Pin map
=======

Every signal pin is 0.4 um long and sits at the die edge. The positions are
the pin centres in the final database of top run 17, with the die's
south-west corner at the origin. The banks stand in rows 1 to 4 from the north, and the
spine runs from x = 183.6 to 263.6 um.

.. list-table::
   :header-rows: 1
   :widths: 12 48 24 16

   * - edge
     - ports
     - position (um)
     - layers
   * - north
     - core requests of pairs 0 and 1, the two copies of every bit side by
       side
     - x 2.0 to 165.8
     - M5, M7
   * - north
     - responses of pairs 0 and 1 (ready, valid, error and lockstep error,
       then data and parity byte by byte), then ``sm_ecc_corrected``
     - x 166.8 to 223.5
     - M5, M7
   * - north
     - ``clk``, on the spine's centre line
     - x 223.596
     - M5
   * - north
     - ``sm_ecc_uncorrected``, then the responses of pairs 2 and 3
     - x 223.7 to 280.5
     - M5, M7
   * - north
     - core requests of pairs 2 and 3
     - x 281.4 to 445.2
     - M5, M7
   * - south
     - ``l2_miss_valid``, ``l2_miss_ready``, ``l2_miss_id``,
       ``l2_miss_addr``
     - x 185.7 to 194.3
     - M5, M7
   * - south
     - ``l2_fill_valid``, ``l2_fill_ready``, ``l2_fill_id``, beat, error and
       config, then data and parity byte by byte
     - x 194.4 to 261.5
     - M5, M7
   * - west
     - ``scan_in`` and ``scan_out`` of chains 0 and 4, beside the head band
     - y 531.2 to 532.1
     - M4, M6
   * - west
     - chains 1 and 5, in the channel between rows 1 and 2
     - y 388.9 to 389.9
     - M4, M6
   * - west
     - ``rst_n``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``,
       ``scan_en``, ``test_mode`` and chains 2 and 6, in the channel between
       rows 2 and 3
     - y 256.6 to 259.9
     - M4, M6
   * - west
     - chains 3 and 7, in the channel between rows 3 and 4
     - y 126.7 to 127.6
     - M4, M6

The core pairs should therefore be placed north of the block, pairs 0 and 1
toward its west half and pairs 2 and 3 toward its east half, and the L2 south
of it, facing the spine. The east edge carries no signal pin.

Clocks
======

``clk`` runs at 1.06 GHz (0.943 ns) in every mode except scan shift, where
the tester drives it at 100 MHz on the same port. No clock is divided inside
the block. ``tck`` runs at up to 50 MHz and is asynchronous to ``clk``.

The specification limits the insertion from the ``clk`` port to every flop
and SRAM to 595 ps and the skew to 100 ps, at SS in every mode, to match the
trees of the shader clusters and the L2. Inside the block the budget is
shared as follows: the trunk brings the eight bank clock pins to 280 to
300 ps, each bank tree adds a mean of 250 ps with at most 60 ps of skew, and
the top registers stay within 10 ps of the bank registers' span. The block
does not meet these limits yet. The routed trunk reaches the bank clock pins
at 296.5 to 305.2 ps at SS (top run 17, final stage), and the flat figures
are:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ``clk`` at the block (top run 17, bank run 17)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - mean arrival over the top's 2,222 port registers (sign-off
       ``clocks``)
     - 531.0
     - 417.2
     - 351.5
   * - earliest and latest of all 51,975 sinks (``make clock-report``)
     - 507.4 to 616.7
     - not run
     - 339.0 to 427.3
   * - flat skew (``make clock-report``)
     - 109.4
     - not run
     - 88.3
   * - ``tck``, mean arrival over the TAP's registers (sign-off ``clocks``)
     - 220.2
     - 172.6
     - 148.6

The port budgets are external delays against the mean arrival over the port
registers. A chip tree that counts the block's ``clk`` pin as a sink with
531 ps of insertion at SS (352 ps at FF) therefore sees the budgets below as
they are given.

Port budgets
============

Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 5 fF. Every output is driven from a register, and ``tdo`` from
one clocked on the falling edge of ``tck``. The budgets are external delays
in ps at SS. The block is closed in five modes, each with its own SDC, and the
bank has the first four.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 14 44

   * - mode
     - ``clk`` period
     - ``scan_en``
     - ``test_mode``
     - other
   * - func
     - 0.943 ns
     - 0 by case analysis
     - 0
     - ``trst_n`` held at 0
   * - shift
     - 10 ns
     - free, timed
     - 1
     - ``trst_n`` held at 0
   * - capture
     - 0.943 ns
     - 0 by case analysis
     - 1
     - ``trst_n`` held at 0
   * - bist
     - 0.943 ns
     - 0 by case analysis
     - 0
     - ``trst_n`` held at 0, BIST side of the SRAM muxes selected inside the
       banks
   * - jtag
     - 0.943 ns
     - 0 by case analysis
     - 0
     - the TAP runs beside functional traffic, and the ``tck`` paths and the
       ``tck`` and ``clk`` crossings are timed

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - input
     - output
     - modes
   * - ``core_req_*``, ``core_req_ready``, ``core_rsp_*``
     - 380
     - 425
     - every mode
   * - ``sm_*``
     -
     - 425
     - every mode
   * - ``l2_*``
     - 515
     - 515
     - every mode
   * - ``tms``, ``tdi``, ``tdo`` (against ``tck``)
     - 8,000
     - 8,000
     - every mode
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - 4,000
     - 4,000
     - shift only, the scan paths are false in the other modes
   * - ``rst_n``
     - at most 943 to the synchronizer, no hold check
     -
     - every mode
   * - ``trst_n``
     - at most 10,000, no hold check
     -
     - jtag only

The L2 ports get the larger budget because the L2 is across the die.
Crossings between ``clk`` and ``tck`` are bounded by one ``clk`` period both
ways inside the block. Outside the jtag mode the constraints assume that the
board holds the TAP in reset, so ``trst_n`` should be low whenever the TAP is
not in use.

Resets
======

The block has two reset domains, and a reset of either one leaves the other
running. Neither can start a BIST run on its own.

``clk`` with ``rst_n``
----------------------

``rst_n`` is asynchronous at the port and can come from any domain. It meets
only the two-flop reset synchronizer (``orris_ic_reset``), whose flops have no
reset. Every register behind it has a synchronous reset, so ``clk`` must run
while ``rst_n`` is low, and ``rst_n`` must be held low for at least four
``clk`` cycles. Counting as edge 1 the first rising edge of ``clk`` that
samples ``rst_n`` low, the sequence is:

1. Edges 1 and 2: the synchronizer takes the low level.
2. Edge 3: the registered resets go low, one per bank and four for the top's
   units (core ports and responses, response order, L2 ports, BIST control).
3. Edge 4: the port registers take their reset values, so ``core_req_ready``,
   ``l2_fill_ready`` and ``l2_miss_valid`` are low from here.
4. Edge 5: the banks' registers take their reset values, one edge later,
   since each bank registers its reset once more at its edge.

Requests accepted up to edge 4 are lost with everything else in flight.
Counting as edge 1 the first rising edge that samples ``rst_n`` high:

1. Edges 1 and 2: the synchronizer takes the high level.
2. Edge 4: the banks and the top's units leave reset together. The top's
   resets are held one cycle longer than the banks' registered resets, so
   that the top leaves reset with the banks' own re-registered reset and
   never takes a bank output launched before the bank was reset.
3. Each bank writes every tag of its four ways invalid in 32 cycles, with
   ``lane_req_ready`` low and the scrubber parked, because the SRAMs keep
   their contents through a reset and come up random at power-up.
4. Edge 40: once every bank has raised ``lane_req_ready``, ``core_req_ready``
   and ``l2_fill_ready`` go high, so a request can first be accepted at
   edge 41.

The L2 must be reset with ``rst_n`` (see The L2 below). A BIST start requested
over the TAP while the ``clk`` domain is in reset is dropped.

``tck`` with ``trst_n``
-----------------------

``trst_n`` resets every TAP register asynchronously and needs no ``tck``. It
should be low at power-up, from the chip's power-on reset or its own test
reset. While it is low:

* the TAP is in Test-Logic-Reset with IDCODE in its instruction register and
  ``tdo`` low,
* the BIST request level and the status request toggle are cleared.

The ``clk`` domain goes on unchanged, and a BIST run in progress completes.
After ``trst_n`` rises, the TAP leaves Test-Logic-Reset on the first rising
edge of ``tck`` with ``tms`` low. The acknowledge synchronizers on the
``tck`` side have no reset and follow the ``clk`` side within two ``tck``
cycles, and a status request toggle that the reset cleared is answered with a
new snapshot. The first BIST_STATUS read after a TAP reset should therefore
wait the usual 4 ``tck`` cycles in Run-Test/Idle. Five ``tck`` cycles with
``tms`` high also reach Test-Logic-Reset, as the standard defines. That
selects IDCODE and clears the BIST request, but leaves the shift registers and
the status request toggle as they are.

The L2
======

The L2 must be reset with ``rst_n``, that is, it must drop every miss that it
has taken when the cache is reset and never send a fill for one of them
afterwards. A reset clears the cache's MSHRs, and a new miss after the reset
can reuse the id of one from before. A late fill for the old miss would then
be taken for the new one and written under the wrong tag. The cache drops a
fill whose id has no outstanding miss, but it cannot tell an old fill from a
new one with the same id.

The L2 answers every miss id with exactly one fill of two beats, beat 0 (line
bytes 0 to 31) first. Fills never interleave between ids, so no other id and
no configuration packet may come between the two beats of a fill. Between
ids, any order and any latency are allowed. There are at most 32 outstanding
misses, one per (bank, lane). Fills carry even byte parity, and the L2 sets
``l2_fill_error`` for data that it knows to be bad. The requesting pair then
gets the data with ``core_rsp_error`` set, and the line is not kept.

Configuration packets (way masks, slot tables, the scrub interval and error
injection) are single beats on the fill port with ``l2_fill_config`` high.
Whatever drives them must send them between fills.

JTAG
====

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register and
the IDCODE ``0x10000001``. It has no boundary-scan register, since the cache
has no pads, so in the chip's BSDL it is a device with a 4-bit instruction
register and BYPASS, IDCODE and two private instructions. It can be placed
in the chip's JTAG chain (``tdi`` to ``tdo``) or behind a chip-level TAP
selector. ``tdo`` changes on the falling edge of ``tck`` and is never
high-impedance, so the chip must multiplex it if it shares a pin.

A BIST run on all 96 SRAMs is started by loading BIST_START, and the result
is read with BIST_STATUS. The gate-level BIST simulation on the final
netlists of top run 17 and bank run 17 (``make gate-bist``) measures 1,442
``clk`` cycles, about 1.36 us, from Update-IR of the start to the first status
read that shows every bank done. A test program can therefore wait 75 ``tck``
cycles at 50 MHz (1.5 us) before it reads the status, or poll the done bit.
The status register and the read sequence are given in :doc:`interface`.

Scan
====

The top has eight scan chains, on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Each chain runs through a segment of the top's own flops and the 16 chains
of one bank in series. Every scan cell inverts, because the scan cells have
only a QN output, so the polarity of a chain depends on its length and is
given in the scan description. The TAP registers are not in any chain.
``scan_en`` selects shift, and ``test_mode`` holds the clock gates open and is
1 whenever the chains are used. Both must be 0 in functional operation and
during BIST.

Power
=====

The block has one supply, VDD and VSS, at 0.63 V at SS. Power enters from
bumps over the whole block, which the top grid assumes as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - plan
   * - bumps
     - 9 columns by 11 rows at a 50 um pitch, centred on the die, the first
       (south-west) at x = 23.614, y = 23.375 um
   * - nets
     - VDD and VSS alternate in both directions, VDD at the south-west
       corner, so there are 50 VDD and 49 VSS bumps
   * - pads
     - 16 um, each landing on the three M9 straps of its net under it
   * - M8 and M9
     - VDD and VSS pairs of 1.6 um straps every 5 um, with a pair centred
       under every bump row (M8) and column (M9)
   * - M7
     - straps every 5.4 um over the whole die, and over each bank a second set
       every 5.4 um that meets the bank's M6 supply pins
   * - spine
     - M1 and M2 rails in every row of the spine and the head band, and M5
       and M6 straps every 5.4 um

The grid stage writes the bump feed points (the three M9 straps under each
pad, every 2 um) for sign-off's IR analysis. The supply pins in the DEF are
the ends of the straps at the die edges (M1, M2, M6 and M8 at the east and
west edges, M7 and M9 at the south edge). They name the nets, but
the grid is sized for the bumps and must be fed from them.

The IR-drop limit is 3% per rail from the bumps to any cell, at 1.25 times
the heavier of BIST on all SRAMs and the sustained fetch workload. The drops
of the two levels add, so it is shared:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - share at 1.25 x load
     - at the workload alone (sign-off)
     - measured at 1.25 x BIST
   * - top grid, bumps to the bank pins
     - 2.0% (12.6 mV)
     - 1.6%
     - 0.992% VDD, 0.733% VSS (top run 17, estimate)
   * - bank grid, supply pins to the cells
     - 1.0% (6.3 mV)
     - 0.8%
     - 0.618% VDD, 0.613% VSS (bank run 17, estimate)

The drop in the package and the bumps is the chip's. Timing and power figures
of the block rest on the kit's SRAM Liberty, which is given at the typical
corner only and is derated by 10% for SS, so they are estimates, and the SRAM
arcs of the bank's Liberty carry the same caveat.

Hand-off views
==============

``make bank-final`` writes the bank's views under ``build/orris_ic_bank/``:
``10_final.gds``, ``10_final.v``, ``10_final.spef`` and ``10_final.def``, and in
``views/`` the LEF, the Liberty files ``orris_ic_bank_slow.lib``,
``orris_ic_bank_typical.lib`` and ``orris_ic_bank_fast.lib``, and one SDC per
mode. ``make top-final`` writes the top's under ``build/orris_ic/``:
``9_final.gds`` with the eight banks merged, ``9_final.v``, ``9_final.spef``
and ``9_final.def``, and one SDC per mode in ``views/``. ``make views`` writes
the top's LEF and its Liberty files ``orris_ic_slow.lib``,
``orris_ic_typical.lib`` and ``orris_ic_fast.lib`` under
``build/handoff/orris_ic/``. The scan and BIST descriptions are generated by
``make test-descriptions`` and kept in ``doc/test/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the layout, the top with its eight banks merged. The SRAMs are empty
       cells, since the kit has no layout for them
   * - LEF
     - the abstract of the bank and of the top, with pins, blockages and
       supply pins
   * - Liberty
     - the timing model of the bank and of the top, one file per corner
   * - netlist
     - the final Verilog, with scan and lockup latches
   * - SPEF
     - the parasitics of the final route
   * - SDC
     - one file per mode
   * - scan description
     - the chains, their order, lengths and inversion, for the test floor
   * - BIST description
     - the TAP sequence that starts a run and reads the status

The bank Liberty is written one corner per tool session, because the model
writer characterizes only the corner that the session has loaded. It is
written from an SDC that sets no driving cell on the inputs. A driving cell
in that SDC, the one on the clock port included, would be built into every
arc of the model, and the top, which drives the bank's pins with its own
cells, would count it again.

Open items
==========

These misses of sign-off and of our own checks stand against release 1.0,
the final databases of top run 17 and bank run 17 (commit bdd7f4c), whose
whole sign-off runs end SIGNOFF OPEN (not signed off) at the top and SIGNOFF PASS at the bank.
Timing through the SRAMs is an estimate throughout.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - item
     - figure
     - check
   * - top setup
     - -60.8 ps at SS in func, capture, bist and jtag (71 of 11,382
       endpoints), every one a response word from the bottom banks. Setup
       passes in shift.
     - sign-off ``slack``
   * - top hold
     - -33.2 ps at FF in every mode (182 endpoints, core requests into the
       request port copies), -17.1 ps at TT and -4.1 ps at SS (L2 fill
       parity inputs)
     - sign-off ``slack``
   * - flat timing over both levels
     - setup -298.6 ps at SS in func, capture, bist and jtag, on a path whose
       stage into bank 7 is not yet understood; hold -43.8 ps at FF in func
       and -38.2 ps in shift
     - ``make flat-timing``
   * - clock insertion and skew
     - 616.7 ps at the top registers (570.1 ps at the bank registers) against
       595 ps, and skew of 109.4 ps at SS against 100 ps; FF passes
     - ``make clock-report``
   * - top clocks
     - port skew 48.8 ps at TT and 49.2 ps at FF against 47.15 ps (SS
       passes), and clock slew of 99.5 ps at TT on 19 pins against 60 ps
     - sign-off ``clocks``
   * - top slew
     - 127 pins over 320 ps at SS, worst 485 ps on a spine net
     - sign-off ``electrical``
   * - top IR drop
     - VDD 1.75% against 1.6% at the workload, worst at ``u_bank3``, with the
       SRAMs' power taken from the kit's typical Liberty (estimate)
     - sign-off ``ir``
   * - top routing and DRC
     - 7 router violations (6 on the clock trunk's wide M6 wire at two
       branch points, 1 M7 spacing at a north pin) and 24 DRC markers on the
       trunk's M6 in the 495 windows of 2,475 that the deck ran on
     - sign-off ``routing``, ``drc``
   * - bank scan-only wire
     - 5.40% of the signal wire with the ``scan_en`` tree, against 5%
     - ``make layout-bank``

The bench's own open items (the BIST engine's mismatch arms, which the SRAM
models cannot reach, the surviving mutants and the pipeline model's cancel
cycle) do not concern integration and are listed with the open items of the
project's README.
