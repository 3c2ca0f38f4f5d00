# Gate-level checks

The bank and top netlists are simulated in three ways: a scan shift through
every chain, the bench's TAP-started BIST run over all 96 SRAMs, and a
four-state reset in which no register is initialised. Each check ends with a
PASS or FAIL line and a non-zero exit status on failure, and a crash, a
time-out or a missing line counts as a failure.

| target | simulator | passes when |
|---|---|---|
| `gate-shift-bank` | Verilator | every bank chain traced in the netlist matches `doc/test/orris_ic_bank_scan_*.csv` cell by cell, shifts its pattern out after exactly its described length and inversion, and the lengths are within 1% |
| `gate-shift-top` | Verilator | the same for the eight top chains against `doc/test/orris_ic_scan_*.csv`, each its bank's 16 chains followed by the top segment, and for the bank chains they pass |
| `gate-bist` | Verilator | `tb/orris_ic_tb.sv` with `+test=bist` ends with BENCH PASS and `bist_cycles` is below 20,000 |
| `gate-xcheck-bank`, `gate-xcheck-top` | Icarus | every control output is 0 or 1 in each of the 200 cycles after a four-cycle `rst_n`, and ready rises |

`make gate` runs them all. Outputs go to `build/gatesim/`, one folder per check.

## Netlists

| variable | default |
|---|---|
| `GATE_BANK_NETLIST` | `build/orris_ic_bank/10_final.v` |
| `GATE_TOP_NETLIST` | `build/orris_ic/9_final.v`, which instantiates `orris_ic_bank` eight times |
| `GATE_BANK_ODB`, `GATE_TOP_ODB` | the placed databases, read by `gate-netlists` |
| `GATE_DESCRIPTION` | `doc/test`, the folder of the scan descriptions |
| `GATE_JOBS` | 3, threads for Verilator and the C++ build |

Before the final netlists exist, `make gate-netlists` writes netlists of the
placed databases to `build/gatesim/netlists/`, without tap, filler and decap
cells, and the checks take them through the variables above. It writes the
scan descriptions of those databases to the same folder, which the shift
checks then take as `GATE_DESCRIPTION`, since those in `doc/test/` come from
the final databases.

## Cell models

`cells.py` writes the cell models of each check. The kit's combinational
models are used without their timing blocks, and the sequential cells
(flops, scan flops, latches, clock gates) come from `tests/cases/cells_seq.v`. Every model
is written once for RVT and once for LVT. The build fails if a cell of the
netlists has no model.

The kit's sequential models are built on UDPs, whose outputs change in the
active region. In a zero-delay run a flop whose clock passes more gates (a
clock gate, clock tree buffers) than another's could then sample data launched
on the same edge, so the models in `cells_seq.v` update through nonblocking
assignments instead. In Icarus an unknown clock edge makes a flop unknown
unless its data equals its state, as in the kit.

## Scan shift

`scan_chains.py` follows each chain from `scan_in[k]` through the SI pins,
buffers, inverters and lockup latches to `scan_out[k]`, and into the bank
instances at the top. A fork, a dead end, a loop, a chain that ends at another
port, or a scan flop that is on no chain fails the trace.

The traced chains are then compared with the test-floor description of each
level they pass, `<module>_scan_chains.csv` and `<module>_scan_cells.csv` in
`GATE_DESCRIPTION`: every chain's row, and every cell's name, master, kind,
position, inversion and load and unload polarity, in shift order. The cells
are numbered from the trace as `scripts/test_description.py` numbers them,
and names are compared without backslashes and with `/` read as `.`, since the
netlist escapes names that the database holds as `a\[0\].b`. Each difference
is printed, at most 20 per chain, and fails the check. So does a missing or
unreadable file, a line with the wrong number of fields, or a missing, unknown
or repeated column. The traced chains of the top module are written to
`traced_cells.csv` in the check's folder, in the description's columns.

The descriptions in `doc/test/` are written by `make test-descriptions`, which
`make signoff` runs on the final databases before `make checks`, so a
committed description that does not come from the final netlists fails
`gate-shift-bank` or `gate-shift-top`.

The testbench holds `test_mode` and `scan_en` high, runs `clk` at 10 ns and
shifts a pseudo-random pattern of the longest chain plus 256 bits into every
chain at once. It finds each chain's length as the shortest delay after which
the output repeats the input, straight or inverted, for every remaining bit
(at least 128), and compares it with the description's length and inversion.
These reach the testbench in `chains.txt`, which is written only after the
trace has matched the description. The spread is (longest - shortest) /
shortest.

The comparison was run on the bank's databases of the current flow,
`6_place.odb` and `10_final.odb` (6,070 scan flops, chains of 379 and 380),
each with a description from `test_description.py` in a scratch folder, the
placed one with a netlist from `write_netlist.tcl` and the final one with
`10_final.v`. `gate-shift-bank` passed on each pair, trace and shift. On the
final netlist it failed against a copy of its description with two flops of
chain 9 swapped (two element differences printed), against the placed
database's description (112 differences, all masters of flops and lockup
latches whose threshold flavour the ECO changed, in the same order), and
against the committed `doc/test/` (6,471 differences in all 16 chains, which
describe 375 and 376 flops). On the placed netlist it failed likewise with two
flops swapped and with one unload polarity flipped. A missing cells file, an
added column and a short line each failed `scan_chains.py` with a line naming
the file. No top database existed, so the top's path was run on a synthetic
top: eight instances of the placed bank's abstract, each top chain through its
bank's 16 chains, a lockup latch, an inverter and two flops, one named with a
`/`. `gate-shift-top` passed on it, and failed with two bank chain rows
swapped in the top's cells file and with a bank cells file with two flops
swapped. `make test-descriptions` and `make signoff` were not run.

## Four-state reset

Both resets are low from time zero, `trst_n` for two `clk` cycles and `rst_n`
for four. Every other input is held at 0 (`tms` at 1). The control outputs
are listed in `reset_x_tb.sv`. At the top they are `core_req_ready`,
`core_rsp_valid`, the `sm_*` outputs, `l2_miss_valid` and `l2_fill_ready`, and
at the bank the ready, queued, valid, miss, fill, BIST, injection and ECC
outputs. Data outputs, `tdo` and `scan_out` are reported but not judged,
because the interface leaves them free outside their valid cycles or TAP
states.
