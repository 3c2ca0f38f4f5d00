# Orris-IC

Orris-IC is the shared instruction cache of our automotive safety GPU. Four
lockstep core pairs fetch 256-bit words from 64 KB held in eight
set-interleaved banks of 8 KB, with SEC-DED on tags and data, a scrubber, a
slot table per bank that bounds each protection domain's wait, and a March C-
BIST engine per bank started over an IEEE 1149.1 TAP. It is built in ASAP7 for
1.06 GHz (`clk` at 0.943 ns) as one bank partition, placed eight times, and a
top level that holds everything else in a vertical spine between two columns of
four banks.

![Placed bank](doc/layout/orris_ic_bank_place.png)

The placed bank (`orris_ic_bank`, 182.8 x 122.6 um die): data SRAMs in two
columns at the west side facing a shared channel, tag and check SRAMs beside
the inner column, the four lane output queues (orange, green, red, purple) by
the 1,697 signal ports on the east edge that faces the spine. Drawn by
`scripts/layout_picture.py` from `build/orris_ic_bank/6_place.odb`; the placed
top is in [doc/layout/orris_ic_place.png](doc/layout/orris_ic_place.png).

The design is not signed off. The specification is in [doc/](doc/index.rst):
the [specification](doc/specification.rst), the [interface](doc/interface.rst),
the [integration notes](doc/integration.rst), the
[review table](doc/design_review.rst) and the
[protocol models](doc/protocol_model.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

Figures come from commit bdb9260, whose bank flow figures were repeated exactly from a clean checkout by `.ci/run`; later commits change only documents and make stamps. The bank and top flows run at 8 and 4 threads. "Bench"
figures come from `signoff run signoff/orris_ic.toml --only lock,design,bench`
on the RTL; "placed" figures from `make bank-place` and `make top-place` at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV, 28 ps setup
uncertainty and 10% on the SRAMs' typical-only arcs, so SRAM paths are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, all four domains active | at least 3.5 fetches per cycle | 4.0 | bench `test=workload` |
| hit latency without contention | at most 12 cycles | 12 (11 when the request misses the scrubber's slot) | bench, worst of all runs |
| hit latency under load | at most 28 cycles | 14 | bench, worst of all runs |
| TAP-started BIST over all 96 SRAMs | under 20,000 cycles | 1,442 (an upper bound, see the bench) | bench `test=bist`, RTL only |
| bench runs | 12 runs, BENCH PASS | 12 of 12 pass at both levels | `make bench` |
| mutants | 85% of 30, 70% of 20 | top 28/30 and 19/20, bank 27/30 and 17/20 | `make bench` |
| bank cells | 21,000 estimated, 12 SRAMs | 30,208 at synthesis (6,013 flops), 12 SRAMs, `WAYS` = 4 | `make bank-synth` |
| top cells | 16,000 estimated | 19,836 at synthesis, plus the 8 banks | `make top-synth` |
| bank outline | 1.5:1 at 52% | 180.63 x 120.42 um core (1.500), 53.2% of the core | `make bank-place` |
| top outline | channels at most 10 um | 8.2 um widest channel, 80 um spine, banks R0 left and MY right | `make top-place` |
| bank setup at SS, placed | 0.943 ns | WNS -5.6 ps, TNS -10.6 ps, 3 endpoints (ideal clocks) | `make bank-place` |
| top setup at SS, placed | 0.943 ns | WNS -23.6 ps, TNS -37.5 ps, 3 endpoints (ideal clocks) | `make top-place` |
| SLVT share | at most 35% per level | 0% (LVT and RVT cells only) | `make bank-place`, `make top-place` |
| scan | 16 chains per bank, 8 at the top, lengths within 1% | bank 16 chains of 375 to 376 flops; top segments 471 to 472 registers, each followed by its bank's 16 chains | `scripts/check_floorplan.tcl`, `scripts/check_floorplan_top.tcl` |
| scan-only wire | under 5% of signal wire | bank 4.0%, estimated from placement | `scripts/check_floorplan.tcl` |
| constraints | every mode, no unconstrained endpoint | `signoff run --early` PARTIAL (lock, placement, exceptions, constrained and sdc pass) at both levels | `make test` |
| clock insertion and skew | at most 595 ps and 100 ps | not measured: no clock tree yet | |
| modes closed | func, shift, capture, bist, jtag | not measured: only func setup at placement | |
| IR drop | 3% per rail at 1.25x load | not measured: no routed grid analysis yet | |
| BIST and shift on final netlists | pass | not run: no final netlist yet | |

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off
command, which judges every level), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, and Python 3. `make model` also needs `rumur` (Debian package).

The test command, which CI runs through `.ci/run`:

    make test

It runs, with the bench and the flow side by side: `signoff run --only
lock,design,bench,mutants` at the bank and the top, the bank flow through
detailed placement with `scripts/check_floorplan.tcl`, `signoff run --early`
on the placed bank, and the top's synthesis, floorplan, grid and scan
stitching with `signoff run --early` on that database. It takes about 30
minutes. Other targets:

| target | what it does |
|---|---|
| `make model` | both Murphi models with rumur, outside CI |
| `make bench` | bench and mutants at both levels |
| `make bank-place`, `make bank-views` | bank flow through placement, and its LEF and slow, typical and fast Liberty |
| `make top-place` | top flow through placement and `scripts/check_floorplan_top.tcl` |
| `make pictures` | the layout pictures in doc/layout/ |

`build/` is a local folder (a link to a cache folder works), and every stage
keeps a hash of its inputs, so a stage is redone when the content of its
inputs changes.

## Open items

- Nothing is routed yet: clock trees, routing, GDS, the hand-off views and a whole `signoff run` are the next work, so sign-off figures such as insertion, skew, hold, IR drop, DRC and LVS do not exist yet.
- Placed timing is with ideal clocks. With the bank's 60 ps skew share added as uncertainty, the bank reads WNS -65.6 ps.
- The top's three failing endpoints are `bist_start` into banks 7 and 3 (-23.6 and -13.6 ps) and one miss-arbiter register (-0.2 ps).
- `make top-place` at commit bdb9260 ends with one FAIL of `scripts/check_floorplan_top.tcl`: the first stage of the `rst_n` synchronizer is placed in a channel by the west-edge pin (keepouts). Every other item of that check passes.
- Timing that runs through the SRAMs rests on the kit's typical-only Liberty with a 10% derate, so it is an estimate.
- The BIST cycle figure is an upper bound: the bench counts from Update-IR of BIST_START to the first status read that shows done.
- A mutant of the scrub-interval restart and one of the pipeline's busy term survive; the second changes no port behaviour (see the bench's notes in runs/).
- The Murphi pipeline model cancels younger lookups at cycle 5, while the RTL registers the outcome and cancels one cycle later; the model has not been rerun with that timing.
