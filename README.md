# Orris-IC

Orris-IC is the shared instruction cache of our automotive safety GPU. Four
lockstep core pairs fetch 256-bit words from 64 KB held in eight
set-interleaved banks of 8 KB, with SEC-DED on tags and data, a scrubber, a
slot table per bank that bounds each protection domain's wait, and a March C-
BIST engine per bank started over an IEEE 1149.1 TAP. It is built in ASAP7 for
1.06 GHz (`clk` at 0.943 ns) as one bank partition, placed eight times, and a
top level that holds everything else in a vertical spine between two columns of
four banks.

![Routed bank](doc/layout/orris_ic_bank.png)

The routed bank (`orris_ic_bank`, 183.6 x 123.1 um die in bank run 24): data
SRAMs in two columns at the west side facing a 25.92 um channel, tag and check
SRAMs beside the inner column, the four lane output queues (orange, green,
red, purple) by the signal ports on the east edge that faces the spine;
fillers and decaps are drawn grey. The routed top (`orris_ic`, 447.2 x 546.8
um die in top run 30) is in [doc/layout/orris_ic.png](doc/layout/orris_ic.png).
Both are drawn by `scripts/layout_picture.py` from the final databases (bank
run 24, top run 30).

Release 1.0 is tag v1.0 (commit 330865d), whose flow and databases are those
of commit bdd7f4c (bank run 17 and top run 17). The RTL and flow have moved on
since (see Documents and RTL, and [runs/closure.rst](runs/closure.rst)).

Status at this commit. The design is not signed off. The bank RTL of commit
4927ae0 (one allocated bit per way in each set for the victim choice) is laid
out at the bank in bank run 24 (`make bank-final` from an empty build folder
with the flow of 7712f5b, which this commit does not change), its die at the
goal. Its whole sign-off run ends SIGNOFF FAIL on two checks, both open in
`signoff/pending`: `rtl` leaves 267 RTL registers without a partner in the
netlist and reports 2,748 register next states as differing, 2 of them
marked as proved different (equiv and gatesim pass), and one clock leaf reaches 71.8 ps of slew at TT against 60 ps. Our
own `make layout-bank` fails on utilization (55.5% against 52% +- 3); the
bank's other own checks pass. Top run 30 (`make top-final` on bank run 24's
views, made before the bank's third ECO, which changed only the bank cell's
area attribute in them) has its die at the goal; its sign-off run was
stopped before its end, after it had read setup -4.6 ps at SS on 2
endpoints (open in `signoff/pending`), hold -1.3 ps at FF on 1 endpoint (a
pending row too) and slew passing, with every other check that finished
passing (clocks, LVS, IR and routing among them); its DRC and exceptions
checks did not finish. Rows
that name top run 29 (on bank run 23's views of the RTL of 581ac4c) were
not measured again.
Records are in [runs/closure.rst](runs/closure.rst), and the figures below
name their runs.

## Targets and results

The figures come from bank run 24 and top run 30 unless a row names another
run. Bank run 24 is `make bank-final` of the RTL of 4927ae0 from an empty
build folder (flow of ce2cc9d, then of 7712f5b for its third ECO and the
stages after it), its whole sign-off run (`signoff run
signoff/orris_ic_bank.toml -j 4 --record`) and the bank's own check targets
on its final database. Top run 30 is `make top-final` of 4927ae0's tree on
bank run 24's views, `signoff run signoff/orris_ic.toml -j 10 --record` on
its final database as far as it ran, and the top's own checks run directly.
Top run 29 is `make top-final` at ce2cc9d on bank run
23's views (the bank RTL of 581ac4c), from the scan stage of commit 6555715,
`signoff run signoff/orris_ic.toml -j 10 --record` on its final database and
the top's own check targets on it (the test-floor descriptions by
`scripts/test_description.py` run directly, as `make test-descriptions` runs
it). The bank flow ran at 8 threads, the top at
4 through placement, 14 for detailed routing and the second ECO, and 8 for
the rest. The bank cells row comes from release 1.0's run (bank run 17,
commit bdd7f4c) and the placed top row from top run 16 (commit b8f2342).
The flow places the top timing-driven since commit 05a07d5 (top runs 26 to
29).
"Sign-off" figures come from `signoff run --record` at each level
(`runs/signoff.csv`), "own check" figures from the `make checks` targets on the
final databases, and "placed" figures from `make top-place`. Timing is at SS
(0.63 V, 100 C) with 5% OCV, 28 ps setup uncertainty and 10% on the SRAMs'
typical-only arcs, so SRAM paths are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, all four domains active | at least 3.5 fetches per cycle | 4.0 on each pair's own sets; 4.0 with 0 misses in 20,000 cycles on four sequential 4 KB streams that share sets, on the reset masks, on masks that split the ways from a reset, and on those masks after 16 KB of other addresses | bench `test=workload` (sign-off `bench` at each level, at the commit that changed the victim choice) |
| hit latency without contention | at most 12 cycles | 12 | bench, worst of all runs |
| hit latency under load | at most 28 cycles | 14 | bench, worst of all runs |
| TAP-started BIST over all 96 SRAMs | under 20,000 cycles | 1,442 cycles on the final netlists of both levels | own check `make gate-bist` (top run 29, bank run 23) |
| bench, coverage, mutants | every run passes, 90% of lines and branches, 85% and 70% of mutants | bench items 15 of 15 (bank) and 16 of 16 (top), 100% of lines and branches at both levels (892 and 353 at the bank, 1,196 and 519 at the top); mutants 30 of 30 and control 18 of 20 at the bank, 30 of 30 and control 19 of 20 at the top (survivors under Open items) | sign-off `bench`, `coverage`, `mutants` (`signoff run --only lock,design,bench,coverage,mutants -j 4` at each level, at the commit that changed the victim choice) |
| bank cells | 21,000 estimated, 12 SRAMs | 28,894 logic cells at synthesis, 34,825 placed with taps, 12 SRAMs | sign-off `size`, `placement` (bank run 17) |
| bank outline | 1.5:1 at 52% | 181.44 x 120.96 um core (1.500), die 22,604.8 um2 (the goal); cells and SRAMs fill 55.5% of the core, over our own check's 52% +- 3 (Open items) | sign-off `size`, `goals`, own check `make layout-bank` (bank run 24) |
| top outline | channels at most 10 um | 8.02 um widest channel, 80 um spine, 447.228 x 546.750 um die (244,522 um2, the goal) | own check `make layout-top`, sign-off `goals` (top run 29) |
| top setup at SS, placed | 0.943 ns | WNS -30.9 ps, ideal clocks against the routed bank's views | `make top-place` (top run 16) |
| bank setup at SS, routed | 0.943 ns in every mode | +10.1 ps in func and bist, +10.2 ps in capture, +210.1 ps in shift | sign-off `slack` (bank run 24) |
| bank hold | every mode at FF and SS | +0.3 ps worst (FF, shift and capture) | sign-off `slack` (bank run 24) |
| bank slew and clock slew | Liberty and SDC limits | slew passes (worst 316.6 ps against 320 ps); clock slew fails, 71.8 ps at TT against 60 ps on 10 of 6,521 clock pins of one leaf | sign-off `electrical`, `clocks` (bank run 24) |
| bank DRC, LVS, routing | clean | DRC passes (0 violations), LVS passes (metal traced to pins), 0 router violations | sign-off `drc`, `lvs`, `routing` (bank run 24) |
| bank clock | inside the top's 595 ps and 100 ps | 245.9 ps mean arrival at the port registers at SS, 38.2 ps port skew (limit 47.15 ps) | sign-off `clocks` (bank run 24) |
| top setup and hold, routed | 0.943 ns in every mode | setup -4.6 ps at SS in func, capture, bist and jtag (2 of 11,367 endpoints, 4.9 ps in all, bank 3's `lane_rsp_valid[3]` into `g_pair[3].u_response_merge.rsp_data[239]`), passing in shift; hold -1.3 ps at FF in every mode on 1 endpoint (`l2_fill_data[94]` into `u_fill_stage.spare[94]`) | sign-off `slack` (top run 30, a sign-off run stopped before its end) |
| top slew and clocks | Liberty and SDC limits, 60 ps clock slew | top run 30: slew and capacitance pass in every mode at every corner; its `clocks` check did not finish. Top run 29: clock slew 48.5 ps at TT and port skew 15.5 ps at SS (limit 47.15 ps) pass | sign-off `electrical` (top run 30), `clocks` (top run 29) |
| top DRC, LVS, routing | clean | top run 30: LVS passes, routing passes (0 violations, 0 opens), DRC did not finish before the run was stopped. Top run 29: DRC showed no marker outside the rules that stock blocks break, in the 495 of 2,475 windows that the deck ran on | sign-off `lvs`, `routing` (top run 30), `drc` (top run 29) |
| clock insertion and skew, flat | at most 595 ps and 100 ps | 594.9 ps insertion (top registers) and 66.5 ps skew at SS in every mode; 571.1 ps at the bank registers, 554.0 ps at the SRAMs; FF 397.7 ps and 47.5 ps | own check `make clock-report` (top run 29, bank run 23) |
| setup and hold, flat across both levels | 0.943 ns in every mode | setup -35.5 ps at SS in func, capture, bist and jtag (177 endpoints, worst from the top's fill stage into bank 4's `u_config.code[3]`), passing in shift; hold -5.6 ps at FF in func, bist and jtag (32 endpoints, worst `core_req_addr[8]` into `g_pair[0].u_request_port.copy_a_addr[8]`) and -0.4 ps in shift and capture (1 endpoint), passing at SS | own check `make flat-timing` (top run 29, bank run 23) |
| SLVT share | at most 35% per level | bank 0.8% of 36,653 cells, top 16.0% of 32,926 cells | own checks `make layout-bank` (bank run 24), `scripts/check_layout.tcl` on the top (top run 30) |
| bank IR drop | 1% at 1.25x the heavier load | 0.594% (VDD) and 0.597% (VSS), BIST case 20.2 mW at 1.25x (measured workload activity, SRAMs at the specification's figures) | own check `make ir-bank` (bank run 24) |
| bank IR drop at workload | 0.8% | 0.608% on VDD (4.25 mV), 0.586% on VSS (4.10 mV) | sign-off `ir` (bank run 24) |
| bank power on the workload | recorded | 46.84 mW at TT, SRAMs at their Liberty power | sign-off `power` (bank run 24) |
| top IR drop | 2% at 1.25x the heavier load, bank and top together at most 3% | 1.202% (VDD) and 0.829% (VSS) at 1.25x the BIST load (150.8 mW, measured workload activity, SRAMs at the specification's figures); with the bank's drop 1.795% and 1.426%; sign-off `ir` passes (top run 30); top run 29's sign-off read 1.313% on VDD and 1.395% on VSS at workload (398.0 mW) against 1.6% | `scripts/ir_drop.tcl` on the top (top run 30, bank run 24), sign-off `ir` (top runs 30 and 29) |
| scan | 16 chains per bank, 8 at the top, within 1% | bank (run 24): 16 chains of 383 to 384 flops, 387 lockup latches, one at each chain end and each change of clock branch; top (run 30): 8 chains, each from `scan_in[k]` through bank k's 16 chains, a lockup latch and a top segment of 471 to 472 flops to `scan_out[k]`, 26 top latches | own checks `make layout-bank` (bank run 24), `scripts/check_layout.tcl` on the top (top run 30) |
| scan-only wire | under 5% of signal wire | bank 4.81% with the scan enable tree counted; top 1.20% with its scan enable tree | own checks `make layout-bank` (bank run 24), `scripts/check_layout.tcl` on the top (top run 30) |
| shift simulation, final netlists | every chain | bank: 16 chains of 383 to 384 flops pass (640 shift cycles), the traced chains matching doc/test/ as written from bank run 24; top: 8 chains of 6,605 to 6,606 flops pass (6,862 shift cycles), each through its bank's 16 chains, matching the top's descriptions as written from top run 30 | own checks `make gate-shift-bank` (bank run 24), `make gate-shift-top` (top run 30) |
| control outputs after reset, four-state | none unknown | bank (run 24): 12 outputs known for 200 cycles after a 4-cycle reset; top: 7 outputs known for 200 cycles after a 4-cycle reset, final netlists | own checks `make gate-xcheck-bank` (bank run 24), `make gate-xcheck-top` (top run 30) |
| modes closed | func, shift, capture, bist, jtag | bank (run 24): setup, hold and slew pass in every mode at SS, TT and FF, clock slew fails at TT in every mode; top (run 30, a sign-off run stopped before its end): setup fails at SS in func, capture, bist and jtag and passes in shift, hold fails at FF in every mode on 1 endpoint, slew passes | sign-off (bank run 24, top run 30) |

## Documents and RTL

RTL freeze is declared at commit a8821b4. Two later commits changed `rtl/`:
e48fc8a writes each bank's chain joins into the top RTL, since sign-off's
`equiv` and `rtl` checks could not be told of joins that the scan stage made
on the banks' pins; both checks pass with it (top run 16). 581ac4c mends two
faults that bench cases found, each case failing before the change: a
configuration packet with `l2_fill_error` set or a parity error was applied,
and the victim pointer, one per domain for the whole bank, made lines that fit
in their set evict each other (four sequential streams reached 1.3 fetches
per cycle). The bank checks the packet in its fill buffer's row 0. The
per-set pointer of 581ac4c still let lines that fit in their domain's ways
evict each other when the masks split the ways, since another domain's
allocation moved the pointer into ways the requester could not use (on its
RTL the bench's split-mask case misses all 16 lines in every round, and the
split-mask streams miss 163 times in their window). Each set now keeps one
allocated bit per way, and a miss takes the lowest way of its mask whose bit
is clear, clearing its mask's bits when all are set, so the allocations of
one mask go round its ways in order (specification, Replacement and the slot
table). The top's response misses, which had pointed at the RTL, came from its
placement reading the placed bank's views and from the drive of the row steps,
and both are the flow's to fix ([runs/top_placement.rst](runs/top_placement.rst)). Later RTL changes need
a reason from a report, a review finding or a failing test.

The specification is in [doc/](doc/index.rst): the
[specification](doc/specification.rst), the [interface](doc/interface.rst), the
[integration notes](doc/integration.rst), the [review table](doc/design_review.rst)
and the [protocol models](doc/protocol_model.rst). Runs are recorded in
[runs/](runs/index.rst), and the test-floor descriptions are in
[doc/test/](doc/test). The descriptions there are written from bank run 24
and top run 30, and both shift checks pass against them.

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command,
which judges every level), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, KLayout, Yosys with `read_slang`, Verilator, Icarus
Verilog, OpenSTA (`sta`), and Python 3. `make model` also needs `rumur` (Debian
package).

The test command, which CI runs through `.ci/run`:

    make test

It runs, with the bench and the flow side by side: `signoff run --only
lock,design,bench,coverage,mutants` at the bank and the top, the bank flow
through detailed placement with `scripts/check_floorplan.tcl`, `signoff run
--early` on the placed bank, and the top's synthesis, floorplan, grid and scan
stitching against the placed bank's views with `signoff run --early` on that
database. Other targets:

| target | what it does |
|---|---|
| `make model` | both Murphi models with rumur, outside CI |
| `make bench` | bench, coverage and mutants at both levels |
| `make bank-place` | bank flow through placement and its floorplan check |
| `make bank-eco` | the bank's two ECO stages on the routed database: threshold swaps for setup, slew and hold, then slew and hold buffers with every net whose pins changed routed again; where that route leaves violations, the clean-up stage routes the whole bank again (`make bank-final` then runs the third ECO, which takes the drivers of pins still over their slew limit one size up and routes their nets again) |
| `make bank-final` | bank clock tree, routing, ECOs, final database, GDS, LEF, Liberty per corner and SDC per mode |
| `make top-place`, `make top-final` | top flow through placement, and through the clock tree, routing, the name stage, the swap ECO, GDS and SDC per mode |
| `make top-fix` | the top's second ECO stage on the first ECO's database (pin moves, sizing, repeaters, a leaf split, slew and hold buffers, the whole top routed again), which the third ECO (threshold swaps) and the final stage then take |
| `make checks` | our own checks: layout, IR drop, scan shift, BIST and four-state reset on the netlists, flat timing and the flat clock report |
| `make views` | the hand-off views of both levels, each read back (below) |
| `make test-descriptions` | the chain and BIST descriptions in doc/test/ |
| `make signoff` | both levels to GDS, the sign-off command at each level, bank first, then `make checks` and `make views` |
| `make pictures` | the layout pictures in doc/layout/ |

`build/` is a local folder (a link to a cache folder works), and every stage
keeps a hash of its inputs, so a stage is redone when the content of its
inputs changes. `make signoff` was run once from a clean checkout of 13cd8ec
and rebuilt both levels with the figures recorded then
([runs/clean_build.rst](runs/clean_build.rst)). Both levels of commit b8f2342
were built stage by stage from an empty build folder on a new machine (bank
run 16 and top run 16). Release 1.0's `make signoff` ran in a fresh clone of
bdd7f4c whose `build/` was linked to the build folder of those runs, so it
redid no stage whose inputs were unchanged and ran the sign-off command at
both levels, our own checks and the views. It took 8,793 s and failed, as
it must while the top is not signed off ([runs/closure.rst](runs/closure.rst), Release 1.0 run).

## Hand-off views

`make views` writes the views that another level or the chip takes from each
level, made from the final databases, into `build/handoff/orris_ic_bank/` and
`build/handoff/orris_ic/`. Each view is read back once by the tool that uses
it, and a view that fails to read fails the target. The views are never
committed.

| view | bank | top | read back by |
|---|---|---|---|
| layout | `orris_ic_bank.gds` | `orris_ic.gds` | KLayout |
| abstract | `orris_ic_bank.lef` | `orris_ic.lef` | OpenROAD |
| timing models | `orris_ic_bank_{slow,typical,fast}.lib` | `orris_ic_{slow,typical,fast}.lib` | OpenROAD, OpenSTA |
| netlist for timing | `orris_ic_bank.v` | `orris_ic.v` | OpenSTA |
| netlist with taps, fillers, decaps and supplies | `orris_ic_bank_physical.v` | `orris_ic_physical.v` | OpenROAD |
| parasitics | `orris_ic_bank_{slow,typical,fast}.spef` | `orris_ic_{slow,typical,fast}.spef` | OpenSTA |
| constraints | `orris_ic_bank_{func,shift,capture,bist}.sdc` | `orris_ic_{func,shift,capture,bist,jtag}.sdc` | OpenSTA |

The timing models are written by `write_timing_model`, one corner per session
and without input drivers, and the top's model reads the bank's model of the
same corner. ASAP7 has one set of extraction rules, so the three parasitics
files are the final stage's extraction under each corner's name. OpenSTA does
not time through a clock gate held open by case analysis, so the read-back
counts the registers behind the bank's gates in shift, capture and bist and
leaves them to sign-off. The read-back results are in `build/handoff/checks/`.

On the release databases (bank run 17 and top run 17, commit bdd7f4c),
`make views` ran to its end in this checkout, and release 1.0's `make signoff`
in a fresh clone then found the views current. All 17 read-backs passed: both GDS files have
one top cell that covers the die, the abstracts have 1,699 (bank) and 1,894
(top) pins, each timing model has those ports in OpenROAD and every signal
port with arcs in OpenSTA (1,697 and 1,892), the physical netlists carry every
layout instance, and each netlist with its three SPEF files and each mode's
SDC reads back in every mode. The read-back also times each level through its
views. At the top it reads setup -60.8 ps at SS in func, capture, bist and
jtag and hold -38.5 ps at FF, the flow's own constraints' view of the misses
under Open items. At the bank it reads capture setup -3.3 ps at SS, where
sign-off reads +5.0 ps; the difference, in capture mode only, has not been
traced.

On bank run 23 and top run 29, `make views` passes all 17 read-backs (the
bank's eight first, then the whole target in 995 s): the abstracts have 1,699
and 1,894 pins, each timing model has them in OpenROAD and every signal port
with arcs in OpenSTA. The read-back's timing reads the bank at func setup
-0.5 ps at SS and hold +0.1 ps at FF on the flow's constraints, where
sign-off reads +6.0 ps and +3.8 ps, and the top at setup -19.7 ps at SS in
func, capture, bist and jtag and hold +5.0 ps at FF, as sign-off does, with
the same two slew misses. Bank run 24's views were not read back.

## Open items

Every miss of the sign-off command and of our own checks is listed with its
figure in `signoff/pending`. Figures are from bank run 24 and top run 30
unless a line names another run. Top run 29's whole sign-off run passes hold,
clock slew, port skew, IR (1.313% on VDD, 1.395% on VSS against 1.6%, 398.0
mW), DRC, LVS, routing, levels and the die goal.
The main ones:

- Bank `rtl` (bank run 24's whole sign-off run): the check pairs the RTL's registers with the final netlist and leaves 267 RTL registers and 600 netlist registers without a partner (224 flops of the synthesised netlist have no name, 220 of them from `orris_ic_maintenance.sv` line 155, against 169 in bank run 23, which passed), and reports 2 outputs (`lane_rsp_queued[1]` and `[2]`), 2,748 register next states and 892 SRAM inputs as differing; its point list marks 2 registers as differing (`lane_rsp_queued`, `g_lane[2].u_buffer.pop`), 2,746 as unmatched and 56 as undecided. Whether the 2 differ in a reachable state has not been traced. `equiv` (final netlist against synthesis) and `gatesim` (every bench run on both netlists) pass. The cause has not been traced; the command's help says that proofs are clearer when flip-flops keep their names through synthesis, which the flow does not do.
- Bank clock slew (bank run 24): 71.8 ps at TT against 60 ps on 10 of 6,521 clock pins, the sinks of `clkbuf_leaf_45_clk_regs` (`BUFx16f`, 40 sinks). The flow's leaf split judges each leaf at SS on placement estimates against 45 ps, and no stage after the tree judges the 60 ps limit at TT.
- Bank utilization (bank run 24, `make layout-bank`): 55.5% of the core against our own check's 52% +- 3, with the die at the goal. Synthesis of the RTL of 4927ae0 is 162 um2 larger than bank run 23's (the replacement alone grows from 49.1 to 85.7 um2 when synthesised on its own), and the placed design has 25 more lockup latches. A probe of the resizer's power recovery after the second ECO's edits reached 55.32% with 2,886 slew misses and was not taken. Bank margins are thin too: hold +0.3 ps at FF and scan-only wire 4.81% against 5%.
- Top run 30's sign-off run (on bank run 24's views) was stopped before its end: its clocks (40 of 40 items), constrained, sdc, LVS, IR and routing checks had passed, but DRC, exceptions, levels and goals had not finished, and nothing was recorded in `runs/signoff.csv`. Our own IR check on it passes (1.202% on VDD and 0.829% on VSS at 1.25 times the BIST load, 1.795% and 1.426% with the bank's). Its `make flat-timing`, `make clock-report` and `make gate-bist` results are given in `runs/closure.rst` where they finished, and its hand-off views were not read back.
- Top setup (top run 30): -4.6 ps at SS in func, capture, bist and jtag on 2 of 11,367 endpoints, bank 3's `lane_rsp_valid[3]` into `g_pair[3].u_response_merge.rsp_data[239]` through pair 3's response rows. The second ECO judged its edits at +6.2 ps on the detailed route's wires; after its whole route the third ECO read -28.0 ps and took it to -4.6 ps by flavour swaps alone. No stage sizes cells up or adds repeaters after that whole route.
- Top hold (top run 30): -1.3 ps at FF in every mode on 1 endpoint, `l2_fill_data[94]` into `u_fill_stage.spare[94]`; the second ECO buffered hold to an 8 ps margin before its whole route, and the third ECO's hold step made no cell slower.
- The bank's second ECO routes net by net, and in bank runs 22 and 23 that route stopped at 254 and 260 violations; the clean-up stage (`flow/common/route_clean.tcl`) then routed the whole bank again to 0 violations (1,696 s and 1,406 s at 14 threads). In bank run 24 the second ECO's route ended with 0 violations and the clean-up had nothing to do. The flow's multicycle on scan_en still gives it about 9 ns where sign-off's shift mode gives 5 ns; only the second ECO's sizing of the scan enable tree judges shift mode itself (+222.1 ps at sign-off in bank run 23).

- The flow's own final report still reads the ports against a reference register chosen before the SPEF is read (top run 21: 21 ps late at SS), since every common stage reads its SDC first; the top's second and third ECOs read the SDC again after the SPEF. Moving the common stages reruns both levels from the bank's ECO on and has not been done.
- The second ECO now routes the whole top again (0 violations in top runs 22, 24, 25 and 29, 3,096 s, 3,839 s, 3,049 s and 2,616 s for the stage at 14 threads); net by net its route had ended with 436 violations in top run 21.
- Flat timing across both levels (top run 29, bank run 23): setup -35.5 ps at SS on 177 endpoints, worst from the top's fill stage (`u_fill_stage.fill_data[3]`) into bank 4's `u_config.code[3]`, then bank 3's response into pair 2's response merge and the fill stage into bank 4's fill rows, where the top's own sign-off, which meets the bank at its Liberty view, reads -19.7 ps on 3 endpoints; the gap has not been traced (`make flat-timing`). Read from the reports of top run 25 only: inside the bank the fill input runs through three hold buffers and an input buffer in series, which the bank's input budget of 0 ps at the minimum asks for at its gated fill rows, the view's setup arcs are scalars written without an input slew, and flat timing derates the bank's own cells and clock tree by 5%, which the view's arc does not carry. Hold -5.6 ps at FF on 32 endpoints in func, bist and jtag (worst `core_req_addr[8]` into `g_pair[0].u_request_port.copy_a_addr[8]`, then the L2 fill inputs into `u_fill_stage.spare`) and -0.4 ps on 1 endpoint in shift and capture, which the top's sign-off passes. The flat clock limits pass (`make clock-report`: 594.9 ps and 66.5 ps at SS), with 0.1 ps left to the insertion limit.
- Top run 16's placement read 13.5 ps worse than top run 15's, and hold at the L2 fill inputs got worse; whether the south pins' new places caused it has not been traced.
- CI (`.ci/run` on a clean clone with an empty home) passed on c8a7086 in about 1,910 s beside `make views`, on ae0050a in about 2,520 s and on b1106d9 in about 2,170 s, each beside a bank detailed route and second ECO, on f9991fb in about 1,750 s with no other run on the machine, on e506614 in about 1,970 s beside the top's scan-to-route stages, on 1ec66b5 in about 1,400 s (23 minutes) with no other run on the machine, on 02f0e21 in about 1,430 s, on d85629c in about 1,520 s and on 0976ef8 in about 1,150 s; on 0d5a462 it took 1,738 s beside a bank detailed route and a top global route.
- Sign-off's IR and power checks take each SRAM's power from the kit's Liberty (36.1 mW of the bank's 44.9 mW on the workload), far above the specification's SRAM figures, which our own IR check uses instead.
- Sign-off's DRC at the top judges a fifth of the die's windows, as the command does for every die of over 36 windows; no setting runs them all.
- Timing that runs through the SRAMs rests on the kit's typical-only Liberty with a 10% derate, so it is an estimate. The kit has no layout for its SRAM models, so they are empty cells in the GDS.
- Surviving control mutants. At the bank, 94 (`!fail` inverted in `u_bist.fail`) sits in the BIST engine's mismatch arms, which the bench cannot reach since the SRAM models never fail (those arms are excluded from coverage with that reason), and 98 (`|live` stuck at 0 in the MSHR's `all_free`) drops a term of the bank's drained flag that a checker bound into every bank for one pass over all bench runs (not kept in the repository) never saw change the flag; no proof was run. At the top, 104 (`valid8` stuck at 0 in `u_bank5.u_pipeline.busy`) changes no port: `busy` reaches only the bank's drained flag, and in every cycle with a lookup at cycle 8 that lookup's entry is still counted in its lane buffer, so the lane buffers already hold the flag low. The entry leaves the buffer only by its own pop at the end of cycle 8 or by a fill answer, which needs the lane's MSHR waiting for a fill, and the cycle-8 allocation that starts that wait cancels and blocks every younger lookup of the lane until the answer. A scratch copy with the mutation in all eight banks passed all twelve bench runs, and a checker in a scratch copy of the bank saw the drained flag the same with and without the term in every cycle of those runs (neither kept in the repository). Sign-off's own proof of it ends with no answer, and a bank-level PDR run of the lane-buffer property, with the top's lane and fill credits as assumptions, reached frame 15 without a counterexample and was stopped, so it is not proved.
