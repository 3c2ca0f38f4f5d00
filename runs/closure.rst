=====================================
Closure of the bank and the top trunk
=====================================

These runs took the misses of the second pass (bank run 13, top run 13) class
by class. Timing is at SS in the flow's own constraints unless a line names the
sign-off command. Bank run 14 is commit 6ffcfb5, bank run 15 commit 4633021,
top run 15 commit 91f9362, bank run 16 commit b16cc8e and top run 16 commit
b8f2342 (b16cc8e with the final stage on the swap ECO's database), all at 8
threads (the top at 4 through placement). Top run 17 is commit bdd7f4c on top
run 16's routed database, whose stages up to detailed routing that commit
leaves as they were; the bank's second ECO and later stages ran again there
with the new ``eco_route.tcl`` and gave the bank's abstract, Liberty files and
clock report byte for byte as in bank run 16.

Bank setup
==========

Sign-off read -32.7 ps on 47 endpoints, every one a lane request path into
the lane queues, and every cell on them LVT:

.. code-block:: text

   Startpoint: u_pipeline.op7[4]$_SDFF_PN0_
   Endpoint: g_lane[0].u_queue.queued$_SDFF_PN0_
     0.0813 1.0612 v _49466_/Y (OR2x6_ASAP7_75t_L)
     0.0829 1.1441 v _49509_/Y (AND3x4_ASAP7_75t_L)
                   -0.0327   slack (VIOLATED)

The placement of the queues by the spine edge and the cells were already the
fastest the flow allowed, so the ECO may now spend SLVT. It moves every cell on
a failing path one flavour faster each round (RVT to LVT to SLVT), which keeps
footprints and wires. Bank run 14's ECO swapped 353 cells and went from -70.2
to +2.1 ps, but sign-off still read -3.6 ps on 6 input paths, 1.5 ps of hold on
one scan path and 5 pins at 342 ps of slew (limit 320 ps). The ECO therefore
aims 10 ps above zero, speeds up the drivers of pins over the slew limit, and
slows a cell on a path that misses hold where setup allows. What swaps cannot
mend goes to a second ECO stage (``flow/common/eco_route.tcl``), which repairs
slew and hold with buffers against the extracted wires, keeps the routed cells
locked and routes only the nets that the buffers cut.

The first second-stage run repaired hold to a 10 ps margin with setup allowed
to fail. It took 97 buffers and left setup at -22.1 ps, from +10.0 ps:

.. code-block:: text

   Startpoint: lane_rsp_take[1] (input port clocked by clk)
   Endpoint: g_lane[1].u_queue.count[1]$_SDFF_PN0_
     33.0  861.8 v hold10608/Y (BUFx2_ASAP7_75t_R)
     34.4  896.2 v hold10260/Y (BUFx2_ASAP7_75t_R)
          -22.1   slack (VIOLATED)

Hold is now repaired to zero only and never at the cost of setup, and the
stage added 1 buffer for the last slew pin.

The bank's scan_out ports
=========================

Six ``scan_out`` ports missed output setup by up to 28.7 ps, because each
chain's last lockup latch sat beside its last flop, on that flop's gated
branch, and drove the wire to the port from the falling edge. The chain's
last latch now stays at its ``scan_out`` pin and takes the ungated tree there,
which reaches it earlier than a gated branch. Its data input is timed from the
flop's rising edge with the whole low phase to arrive. Our layout check
accepts a latch on the ungated tree only where its output reaches the port
alone; moved onto the ungated tree in the middle of a chain, a latch fails the
check (``scan_lockup_10_1 is clocked by root, not by the branch it leaves``).

Scan-only wire in the bank
==========================

The scan-only wire is three parts: the scan enable tree, the routed nets that
only scan uses, and the scan branches of nets that also feed logic. Each chain
starts and ends at the middle of the spine edge, where all 32 scan pins are,
while its stretch of the scan walk may lie anywhere. Each stretch is now
entered where it passes nearest the pins and run round, when that is shorter,
and an Or-opt pass moves runs of one to three flops to the nearby gap where
they add least.

.. list-table::
   :header-rows: 1

   * - run
     - scan-only nets (um)
     - scan enable tree (um)
     - shared-net branches (um)
     - share of signal wire
   * - bank 13
     - 3,508
     - 7,999
     - 10,275
     - 5.50%
   * - bank 14 (stretches entered near the pins)
     - 2,815
     - 7,985
     - 10,691
     - 5.47%
   * - bank 15 (and Or-opt)
     - 2,751
     - 7,976
     - 10,355
     - 5.40%

The limit is 5%. The scan enable tree alone is 2.04% of the signal wire. For
6,013 enable pins spread over the 21,950 um2 core, a Steiner tree takes about
0.7 sqrt(n A), or 8,000 um, so the tree is at that bound and cannot shrink
without moving the flops. The chains would have to come down by a fifth. The
walk keeps each clock branch's flops together, so that a chain needs a lockup
latch only where a branch's walk ends (42 latches). A trial walk over the
final placement that ignored the branches was 35% shorter but changed branch
3,350 times; with a cost of 3 um for each change it changed 837 times.

Walk across clock branches
--------------------------

The third attempt lets a chain cross between clock branches wherever that
shortens it, with a lockup latch at each crossing, clocked by the branch it
leaves (commit 9e6e37d, ``flow/common/scan_stitch.tcl``). Each chain takes the
flops of one wedge around the scan pins, 375 or 376 of them, so that it walks
out from its ``scan_in`` pin and back to its ``scan_out`` pin; cutting one walk
over the whole bank into 16 stretches had left each chain up to 60 um from its
pins. Within a wedge the walk starts from the nearest neighbour and is then
shortened by two-opt and Or-opt over each flop's ten nearest neighbours, the
two pins fixed.

The walk charges each crossing 2.5 um. On the placed bank of the unchanged
flow, the 26 latches at branch changes added 1.7 um of scan wire each over a
direct join of their two flops (1.1 um on the data input's branch, the rest on
the output net), and their clock pins sat 0.7 um from the nearest sink of
their branch. On the placed trial bank the 363 crossing latches added 0.8 um
each, and 0.7 um again on the clock. Over the same global placement, the
walk's estimate (flop steps, pin joins, and 1.7 um a crossing) was flat
between 1.5 and 3 um a crossing: 9,421 um at 1.5 um (854 crossings), 9,380 um
at 2 um (491), 9,350 um at 2.5 um (364), 9,560 um at 3 um (305) and 9,632 um
at 4 um (218), against 11,578 um for the branch-keeping walk. The charge sits
at the upper end of that range, since each latch is also a cell and a clock
sink.

Both placements came from the same flow at 4 threads in one build folder, and
global placement gave the same flop positions in both (the chains are
stitched after it). The layout check on the placed databases
(``CHECK_STAGE=place``, half-perimeter wire):

.. list-table::
   :header-rows: 1

   * - placed bank
     - scan-only nets (um)
     - scan enable tree (um)
     - shared-net branches (um)
     - share of signal wire
     - lockup latches
     - mean step
     - utilization
   * - branches kept together
     - 1,472 (94 nets)
     - 4,655
     - 10,411
     - 5.18%
     - 42
     - 1.78 um
     - 53.6%
   * - walk across branches
     - 957 (429 nets)
     - 4,653
     - 8,930
     - 4.58%
     - 380
     - 1.45 um
     - 53.9%

The routed trial bank (``make bank-final`` and ``make layout-bank`` at 4
threads) passes every item of the layout check, scan wire at 4.94%:

.. code-block:: text

   PASS utilization: 55.0% of the core, fillers left out (52% +- 3)
   PASS slvt_share: 0.9% SLVT of 35652 cells (at most 35%), 9996 LVT, 25326 RVT
   PASS scan_lengths: chains of 375 to 376 flops, 0.27% apart (at most 1%)
   PASS lockup_latches: 380 latches, one at the end of every chain and at every change of clock branch (17 branches)
   PASS scan_order: mean step 1.45 um over 5997 steps (at most 5), 0.03% over 40 um (at most 1%), longest 114.48 um
   PASS scan_wire: 4.94% of 399869.27 um of signal wire (under 5%): 2658.60 um on 723 scan-only nets (routed), 8060.60 um on the 259 nets of scan_en and its buffers, and 9050.74 um estimated on 5786 branches of shared nets

The margin is thin on two counts. The scan wire came down by 1,312 um to
19,770 um, but the signal wire also rose, from about 390,400 um in bank runs
15 to 17 (8 threads) to 399,869 um; over the old total the same scan wire
would read 5.06%. No routed bank of the unchanged flow at 4 threads was made
to tell how much of that rise is the thread count. And the utilization reads
55.0% against a limit of 55%, from 54.5% in bank run 17: the 338 extra
latches are 74 um2 of cells.

The final database has 294 more scan-only nets than the placed one (723
against 429) and 226 fewer shared-net branches (5,786 against 6,012), and its
scan-only nets take 2,659 um routed where placement estimated 957 um. Which
cells the later stages put on those scan connections has not been traced.

The swap ECO started from -104.8 ps (bank run 16: -76.5 ps) and swapped 798
cells (335) to reach +1.0 ps, short of its 10 ps aim; the second ECO read +5.6
ps and added nothing. The final stage reads setup +5.6 ps, the worst path from
``scan_lockup_2_end`` to ``scan_out[2]``, and hold +1.4 ps on a shift path
between two flops of one lane queue entry.

The sign-off command on the trial bank (its own output folder) passes slack
in every mode: setup +0.3 ps at SS in func and bist and +0.4 ps in capture
(``miss_take`` into ``u_mshr.state[3][0]``), +1,822 ps in shift; hold +1.4 ps
at FF in every mode, shift included (the same lane queue path), +11.3 ps at
TT and +20.8 ps at SS. It fails ``clocks`` on clock slew at TT: 61.4 ps
against 60 ps at ``scan_lockup_15_5/CLK``, 3 of 6,393 clock pins over, in
every mode (bank run 16: 58.3 ps). That latch is on the ungated tree and
shares its leaf with the 16 latches that end chains at the ``scan_out``
pins. The clock tree takes the crossing latches as sinks like the flops, and
no leaf was split or sized for them.

The run ends ``SIGNOFF FAIL``: 27 checks pass, and ``clocks`` and ``record``
fail. The record check compares with the recorded bank run, and three figures
moved past their tolerance: cell area 5,248.5 um2 against 5,138.5 (within
103), timed endpoints 66,178 against 64,826 (within 1,300) and wire length
410,190 um against 400,640 (within 8,010). The run was not recorded.

Split of the slow clock leaf
----------------------------

The three pins over the slew limit (``scan_lockup_15_5``, and
``rsp_valid`` and ``rsp_error`` of ``g_lane[3].u_queue``, 61.3 to 61.4 ps at
TT) hang on ``clknet_leaf_38_clk_regs``, a ``BUFx16f`` leaf of the ungated
tree at (175.2, 39.8) um. Its 31 sinks and one dummy load of the tree builder
span 51 um, within the builder's 60 um cluster limit: the 16 chain-end
latches and two lane 2 queue flops by the scan pins, then 18 um south to the
three failing sinks at y = 21.5 um and 18 um west to six ``answer_parity``
flops of the fill unit, two crossing latches and two queue read pointers. On
placement estimates, in a session that read the tree's database, the leaf's
worst sink read 49.9 ps at SS, the worst leaf of the bank, but the failing
pins only 39.4 ps; global route read them at 58.4 ps at TT, and the routed,
extracted database at 61.4 ps.

We moved the top's leaf split procedure to ``flow/common/eco_clock_split.tcl``
and gave the bank's tree stage a second session for it. ``cts.tcl`` now ends
with the tree and the SRAM branch (``7_cts_tree.odb``); ``cts_split.tcl``
reads that, gives each register leaf whose worst sink reads over
``clock_leaf_slew`` at SS a second driver at the centre of its farther half,
then reads the constraints again and repairs timing as the stage did before.
The failing leaf read 49.9 ps at SS estimated and 61.4 ps at TT routed, so
60 ps routed comes to about 48.8 ps estimated; we set 45 ps for margin. The
next leaf read 44.9 ps estimated and 40.4 ps routed, and stays whole.

The procedure as the top uses it passes over any leaf that also drives a
dummy load, because the load's input is not a clock pin, and leaf 38 drives
``clkload31``. The bank calls it with ``keep``, which leaves dummy loads on the
first driver and judges the leaf by its register and latch sinks. The top's
calls are unchanged, so a top leaf with a dummy load is still not judged.

The tree stage split that one leaf, and the second round found none:

.. code-block:: text

   clock split: clknet_leaf_38_clk_regs, worst sink slew 49.9 ps, 16 of 31 sinks to clkbuf_leaf_38_clk_regs_far at (167.0, 37.4)
   clock split: 1 leaves split
   clock split: 0 leaves split

The rebuilt bank was first judged at global route. Figures below
come from sessions that read each stage's database with the flow's
constraints, placement estimates at the tree stage and global-route
estimates after it; on the trial bank, global route read the failing pins
3 ps under the routed figure and leaf 42 5 ps over it (51.7 ps against 46.6
ps routed).

.. list-table::
   :header-rows: 1

   * - figure
     - trial bank
     - leaf split
   * - leaves over 45 ps at SS, placement estimates
     - 1 (49.9 ps)
     - 0 (worst 44.9 ps)
   * - leaf 38 at SS, placement estimates
     - 49.9 ps
     - 21.7 ps and 31.1 ps (twin)
   * - ``scan_lockup_15_5/CLK`` at TT, global route
     - 58.4 ps
     - 26.4 ps
   * - worst leaf at TT, global route
     - 58.4 ps (leaf 38)
     - 53.2 ps (leaf 42)
   * - setup at SS, hold at FF, global route
     - -79.5 ps, +7.0 ps
     - -74.6 ps, +7.4 ps
   * - setup TNS at SS, global route
     - -1,020 ps
     - -2,459 ps
   * - clock slew at TT, sign-off
     - 61.4 ps
     - not run
   * - setup at SS, hold at FF, sign-off
     - +0.3 ps, +1.4 ps
     - not run
   * - scan wire, ``make layout-bank``
     - 4.94%
     - not run

The split bank's detailed route was first run by hand from its global route
database at 10 threads (``detail_route.tcl``, 2,331 s): 0 violations and
413,183 um of wire. Both ECOs, the final stage and the views then ran on it
by ``make bank-final`` at 6 threads with that database taken as made
(``make -o build/orris_ic_bank/9_route.odb``), and ``make bank-final`` from
the walk's global placement on, at the flow's 8 threads in the main build
folder (commit 3139933, bank run 19), gave the same figures at every stage
that both logged:

.. code-block:: text

   eco: before, setup -97.3 ps, tns -4728.8 ps, hold 1.7 ps
   eco: round 5, 9 cells swapped, setup 2.6 ps, tns 0.0 ps, hold -0.3 ps
   eco: 1131 cells swapped in all
   eco: 1 cells swapped for hold, setup 2.6 ps, hold 1.8 ps
   eco route: no access point on g_lane\[2\].u_queue.rsp_parity\[24\]$_DFF_P_/SE, 125 nets of the cells within 1 um routed again
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 2.3
   worst slack min 1.8

``make layout-bank`` on the trial's final database:

.. code-block:: text

   FAIL utilization: 55.0% of the core, fillers left out (52% +- 3)
   PASS lockup_latches: 380 latches, one at the end of every chain and at every change of clock branch (17 branches)
   PASS scan_wire: 4.89% of 402855.42 um of signal wire (under 5%): 2632.32 um on 738 scan-only nets (routed), 8020.50 um on the 259 nets of scan_en and its buffers, and 9046.51 um estimated on 5783 branches of shared nets

Every other item of the check passed (routing, aspect, SLVT share 1.4%,
layers, chains, lengths, order). Utilization reads 55.0% against 52% +- 3:
the 380 latches and the second leaf driver take the bank to the edge of the
band, and the check's own rounding puts it over; the walk trial without the
split read 55.0% and passed.

The sign-off run on the trial's final database (``signoff run
signoff/orris_ic_bank.toml``, without ``--record``, 1,351 s) passed clocks
(the split leaf's latch is under the 60 ps limit), drc, lvs, ir, gatesim and
every other class but two:

.. code-block:: text

   FAIL  slack        70 of 72 items passed, 279 s
           fail setup/func/SS: -0.001632 ns (at least 0), fill_parity[29] to u_fill.g_row[0].stored_parity[29]$_DFF_P_/D; 2 of 13806 endpoints miss, by 0.002695 ns in all
           fail setup/bist/SS: -0.001632 ns (at least 0), fill_parity[29] to u_fill.g_row[0].stored_parity[29]$_DFF_P_/D; 2 of 13799 endpoints miss, by 0.002695 ns in all
   FAIL  record       18 of 21 items passed, 0 s
           fail cell_area_um2: 5259.8, recorded as 5138.5 (within 103)
           fail timed_endpoints: 66178, recorded as 64826 (within 1.3e+03)
           fail wire_length_um: 4.1317e+05, recorded as 4.0064e+05 (within 8.01e+03)
   SIGNOFF FAIL orris_ic_bank (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record class compares with bank run 16's recorded figures: the latches
add endpoints and area, and the walk's crossings add wire, so a run of the
new flow is to be recorded with ``--record`` once it passes the rest. The
setup miss is one input, ``fill_parity[29]``, 1.6 ps short at SS, where the
ECO's own timing read +2.3 ps: the ECO stops at zero slack on its own
estimate, and sign-off reads this input 4 ps worse. The ECO's setup target
has no margin for that difference; giving it one (a few ps) is the next
change, and has not been tried. The pending row on bank scan wire stays until
a bank of the flow passes the layout check and sign-off together.

Bank run 16
===========

Bank run 16 rebuilt the bank from an empty build folder on a new machine
(``make bank-final``, then ``signoff run signoff/orris_ic_bank.toml
--record``). The only flow change since bank run 15 is the second ECO's
retry on a pin without access, which the bank never takes. Every figure came
out as in bank run 15: 335 swaps from -76.5 to +10.0 ps in the ECO, one
buffer in the second ECO, and at sign-off SIGNOFF PASS with setup +5.0 ps
(capture, SS), hold +3.4 ps (FF), port skew 31.0 ps, clock slew 58.3 ps,
IR drop 0.61% and 44.9 mW on the workload. Our own checks on it: ``make
layout-bank`` fails only on scan-only wire (5.40%), and ``make ir-bank``
(0.618% VDD, 0.613% VSS at 1.25 times the BIST load of 18.4 mW),
``make gate-shift-bank`` and ``make gate-xcheck-bank`` pass.

Top: the routed bank's abstract
===============================

The top's floorplan, grid and scan stages read the placed bank's abstract, so
that CI can run them early, and the later stages kept it (sign-off
``macros:lef``). Placement and every later stage now start from a database
read anew from DEF with the routed bank's LEF (``flow/orris_ic/bind.tcl``).

With the routed abstract, global route of top run 14 ran 49 congestion
iterations in an hour without an end. A global route stopped after three
iterations showed where:

.. code-block:: text

   M3   2304898   929466   40.33%   0 / 3 / 857
   Total                            7 / 9 / 983
   violation type: Vertical congestion
     srcs: net:scan_in[1]
     comment: capacity:0 usage:1 overflow:1
     bbox = (5.7000, 394.4400) - (6.2700, 395.0100)

The west-edge scan and JTAG pins sit in the channels between bank rows, where
there are no rows. The legalizer had taken their port buffers to the nearest
rows, in the head band above bank 0, and their wires ran down through the
bank. The placed abstract's obstruction started 1.08 um inside the bank's west
edge and the router had used that strip; the routed abstract's starts at
0.133 um. Cells beside the banks now go to the spine's edge at their own
height before each legalization (``flow/orris_ic/spine_cells.tcl``, 616 cells
at placement), so their wires run along their channel. The same three-iteration
global route then read 110 overflow, all at the bank pins of ``u_bank2`` and
``u_bank3``.

Two other trials were dropped at global route. A region adjustment over the
spine's M2 and M3, to push the long chain nets up, made the router count 20
times the real capacity on those layers (-2,067% reduction) and loop on
overflow. Counting 15% of the nets as critical kept it in congestion
iterations for 27 minutes.

Top: the clock trunk
====================

The trunk was a serial chain of buffers down the spine with pad buffers on the
upper rows, and once routed it put the bank clock pins at 302 to 369 ps. It is
now an H down the spine's centre line: the root under the clk pin, a repeated
feed to the middle of the four rows, equal branches to the middles of the row
pairs and on to the four row taps, each tap driving its row's two banks. The
trunk nets run on M6 and M7 at twice the width and spacing. Each register band
hangs from a feed beside its row's tap, so that its wire stays off the trunk;
hung from the trunk directly, the head band's far feeds slowed the row 0 tap
by 51 ps. At the tree stage of top run 14:

.. code-block:: text

   sinks       count  late_min late_mean  late_max
   register     3775     533.7     557.8     585.8
   bank            8     294.1     297.1     301.6

The serial trunk of top run 13 had its bank pins at 308 to 323 ps at the same
stage, with 12 pad buffers in front of the head band.

Top run 15
==========

The first global route of top run 15 again stayed in congestion iterations
(34 rounds in an hour), with its overflow at the pins of ``u_bank2`` and
``u_bank3`` level with their row taps: the tap nets carried the trunk's double
width and spacing among the banks' signal pins. The taps now keep the default
rule, and global route then ended after 5 iterations with no overflow, as in
top run 13.

.. list-table::
   :header-rows: 1

   * - stage
     - top run 13
     - top run 15
   * - placement, ideal clocks
     - +20.9 ps
     - -17.4 ps
   * - tree stage, bank clock pins
     - 308 to 323 ps
     - 294.7 to 302.3 ps
   * - global route, after repair
     - -51.8 ps, 10 hold buffers
     - -50.5 ps, 994 hold buffers, hold +6.2 ps
   * - detailed route
     - 27,344 to 2 violations, 4,037 s
     - 28,947 to 103 violations, 2,690 s
   * - extracted, before the ECO
     - -200.5 ps
     - -137.4 ps, hold -12.6 ps
   * - after the swap ECO
     - -192.1 ps (1,730 swaps)
     - -8.1 ps (1,275 swaps), hold -12.5 ps
   * - routed clock, bank clock pins
     - 302 to 369 ps
     - 302.6 to 309.7 ps
   * - routed clock, top registers
     - 559 to 667 ps
     - 545.9 to 599.4 ps (mean 575.8)

The routed response path gained from both the trunk and the ECO. The bottom
row's bank pins now see the same arrival as the top row's, and the head band's
capture registers sit a bank tree's insertion later than the bank pins, so the
worst row step still runs mostly on M3 but has 100 ps more of the cycle. The
ECO's last round found no slower cell left on the failing paths at -8.1 ps.

Of the 103 router violations left after 12 iterations, 80 lie at the south
edge (M5 and M7 between the L2 port wires and the VSS straps that end beside
them, 11 of them shorts) and the rest at the banks' spine edges. Top run 13's
router cleared the same south edge by its twelfth iteration.

The second ECO stage (slew and hold buffers, ``eco_route.tcl``) added 71
buffers on the top, and its detailed route stopped ten minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin g_pair\[0\].u_response_merge.rsp_data\[183\]$_DFF_P_/SE does not have access point

Top run 15's final stage therefore took the swap ECO's database, and 52 slew
pins and -12.5 ps of hold at FF remained in the flow's own report. Its whole
sign-off run was cut off with the machine and was not recorded.

Top run 16
==========

Top run 16 rebuilt the top from an empty build folder on bank run 16. Its one
design change is at the south edge: the L2 pins now spread over the tracks
that clear the M5 straps and both M7 strap patterns by 0.15 um, and the grid
stage stops if a south pin lies within 0.075 um of a strap of its layer. The
pattern taken from the core grid's settings alone left 14 M7 pins beside the
bank grid's M7 straps, which also reach the spine's south end; with both, none.

.. list-table::
   :header-rows: 1

   * - stage
     - top run 15
     - top run 16
   * - placement, ideal clocks
     - -17.4 ps
     - -30.9 ps
   * - tree stage, bank clock pins
     - 294.7 to 302.3 ps
     - 294.7 to 302.3 ps (registers 539.4 to 571.9 ps)
   * - global route, after repair
     - -50.5 ps, 994 hold buffers, hold +6.2 ps
     - -48.7 ps, 957 hold buffers, hold +2.5 ps
   * - detailed route
     - 28,947 to 103 violations, 2,690 s
     - 25,413 to 7 violations, 6,948 s
   * - extracted, before the ECO
     - -137.4 ps, hold -12.6 ps
     - -133.9 ps, hold -43.7 ps
   * - after the swap ECO
     - -8.1 ps (1,275 swaps), hold -12.5 ps
     - -51.1 ps (1,099 swaps), hold -43.7 ps, 117 slew pins

The south edge routed clean. Of the 7 violations left, 6 are "Rect Only" on
M6 of the trunk net ``clk_trunk_middle_out`` at (221.5, 128.2) and (221.5,
386.6 um), where the wide trunk wire meets its row-pair branches, and one is M7
spacing between the north pin ``core_req_addr[306]`` and a VDD strap at
(420.3, 546.3 um), the north edge's form of the fault that the south edge no
longer has.

After the swap ECO only two endpoints miss setup, ``u_bank7/lane_req_addr[41]``
(-51.1 ps) and ``u_bank3/lane_req_addr[41]`` (-37.1 ps), both into the bottom
row's banks; the next is +10.0 ps. The ECO found no slower cell left on them.
Hold at FF is led by the request copies and the L2 fill inputs
(``g_pair[1].u_request_port.copy_a_addr[7]``, ``u_fill_stage.spare[285]``).
Placement read 13.5 ps worse than in top run 15, and the L2 end's registers
now take their pins from positions set by the strap columns rather than by
their order; which of the two moves made hold at the fill inputs worse has not
been traced.

The second ECO stage added 245 buffers (71 for slew, 174 for hold, which left
-35.4 ps at ``u_fill_stage.spare[285]`` since more would cost setup) and cut
489 nets. No pin lost its access this time, but the router's first pass went
over the whole die and stood at 1,504 violations at 80% after 13 minutes. It
was stopped for time, and the final stage takes the swap ECO's database
(``make top-fix`` runs the second stage alone).

Top run 16 at sign-off
======================

The whole sign-off run of top run 16 read setup -150.7 ps at SS on 781
endpoints, where the flow's final report read -51.1 ps on 2. The worst paths
are the response words from the bottom row, and each row step takes 120 to
165 ps:

.. code-block:: text

   Startpoint: u_bank7 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_pair[2].u_response_merge.rsp_data[113]$_DFF_P_
     0.0518  0.9541 v g_pair[2].u_response_merge.g_row[3].u_row/_280_/Y (AO221x2_ASAP7_75t_L)
     0.1210  1.1024 v g_pair[2].u_response_merge.g_row[2].u_row/_280_/Y (AO221x2_ASAP7_75t_L)
     0.1652  1.2931 v g_pair[2].u_response_merge.g_row[1].u_row/_280_/Y (AO221x2_ASAP7_75t_L)
     0.1460  1.4658 v g_pair[2].u_response_merge.g_row[0].u_row/_280_/Y (AO221x2_ASAP7_75t_L)
            -0.1507   slack (VIOLATED)

The flow's ECO, second ECO and final stages read the extracted SPEF with
warnings that the flow had not checked:

.. code-block:: text

   [WARNING STA-1648] build/orris_ic/8_eco_before.spef line 882855, instance g_pair\[0\].u_response_merge.g_row\[0\].u_row/_413_:B1 not found.
   [WARNING STA-1648] message limit (1000) reached. This message will no longer print.

Synthesis keeps the response-row modules (``orris_ic_response_row``) as
hierarchy, so the cells inside them carry a ``/`` in their flat names, and the
SPEF that the extraction writes names them so that the timer reading it does
not find them. Every net that touches a pin inside a row module is timed
without its wire there, which is every row step. The ECO therefore saw two
failing endpoints and swapped nothing on the response words, and its -51.1 ps
stands for -150.7 ps. This is the cause to mend first: the extraction must
name those pins so that the reading session finds them, and the flow must stop
on STA-1648. The response words' routed row steps then come back to the ECO
(and to repair on global-route parasitics, which does not read a SPEF).

The rest of that run, class by class:

.. list-table::
   :header-rows: 1

   * - class
     - before (top run 13, whole sign-off run)
     - top run 16, whole sign-off run
   * - ``equiv``, ``rtl``
     - open on ``tool:`` rows (128 rewired bank inputs)
     - pass, with the chain joins in the top RTL
   * - ``macros``
     - placed bank's abstract in the top database
     - passes; its pending row was stale and made the check fail
   * - ``lvs``
     - 5 shorts at the banks' spine edges
     - passes; its pending row was stale and made the check fail
   * - ``routing``
     - 2 M6 shorts at ``u_bank3``
     - 7 violations (6 Rect Only on the trunk's M6, 1 M7 spacing at a north pin)
   * - ``clocks``
     - port skew 55.9 ps at SS, clock slew 66.6 ps
     - port skew passes at SS, 48.9 ps at TT and 49.2 ps at FF (limit 47.15 ps); clock slew 99.5 ps at TT on 19 pins, led by ``scan_lockup_2_1``
   * - ``electrical``
     - 173 slew pins at SS, worst 594 ps
     - 127 slew pins at SS, worst 485 ps
   * - ``ir``
     - 1.76% on VDD
     - 1.75% on VDD, same grid
   * - ``crossings``
     - pass
     - 8 unlisted crossings a mode, ``scan_in[k]`` into bank k's ``scan_in[0]``
   * - ``drc`` (495 of 2,475 windows)
     - no marker
     - 24 markers on the trunk's double-width M6 wire: 4 of M6.AUX.3 (M6 may
       not bend) at the row-pair branch points and 20 of M6.W.3 (M6 vertical
       width an even multiple of the minimum) at its buffers, x 221.5 to
       224.1 um
   * - ``levels``
     - open while the bank's run was open
     - passes; its pending row was stale and made the check fail

The verdict was SIGNOFF FAIL: 20 checks pass, crossings, macros, drc, lvs and
levels fail (macros, lvs and levels only on pending rows that no longer had a
miss, which are now removed), and routing, ir, slack, clocks and electrical
are open. The trunk's non-default rule doubles the wire width on M6 too, which
the kit forbids for vertical M6; the trunk should keep the doubled width only
on M7 or turn on a via rather than in M6.

The crossings are the other side of the chain joins in the RTL: each top
``scan_in[k]`` now drives bank k's ``scan_in[0]`` directly, and the search
takes that input, which has a false path outside shift mode, as asynchronous.
Inside the bank the pin reaches only the scan input of the first flop of chain
0, selected only while ``scan_en`` is high. ``signoff/orris_ic.toml`` lists the
crossing with that reason (scheme ``other``) after the recorded run, and
``signoff run --only crossings`` on the same database then passed all 15
items. Our flat checks on top run 16 and bank run 16: ``make flat-timing``
reads setup -298.6 ps at SS and hold -42.6 ps at FF (42 items pass, 18 fail),
and ``make clock-report`` reads 616.7 ps of insertion at the top registers and
109.4 ps of skew at SS against 595 ps and 100 ps, with FF passing (85 pass, 15
fail). ``make layout-top``, ``make gate-shift-top``, ``make gate-bist`` and
``make gate-xcheck-top`` pass.

Top run 17
==========

Top run 17 starts from top run 16's routed database (``8_route.odb``) and
mends the flow's reading of the extracted wires first. The cells and nets
inside the kept row and bank-select modules were named
``<module instance>/<cell>``, and OpenROAD writes that ``/`` into the SPEF as
the hierarchy divider, so the reading session looked for a module instance
that the flat database does not have. A new stage (``8_names``,
``flow/common/flat_names.tcl``) renames the 7,380 cells and 1,336 nets to
``<module instance>.<cell>`` before the extraction, and every stage of both
levels now fails when its log holds STA-1647, STA-1648 or STA-1650. On top run
16's ``8_eco.log`` that test fires (2,002 lines); on top run 17's it passes.

.. list-table::
   :header-rows: 1

   * - swap ECO (``8_eco``)
     - top run 16
     - top run 17
   * - before, extracted
     - -133.9 ps, 2 endpoints seen
     - -150.7 ps, TNS -43.4 ns (sign-off of top run 16: -150.7 ps)
   * - cells swapped
     - 1,099
     - 9,220 (9,066 in the first round)
   * - after
     - -51.1 ps (sign-off: -150.7 ps)
     - -60.8 ps, TNS -1.56 ns; hold -38.5 ps at FF; 127 slew pins
   * - SLVT share
     - 1.3%
     - 24.2% of the top's cells (``make layout-top``)

Every cell on the response words is now SLVT, and each row step still takes
111 to 157 ps at SS, most of it in the 130 um of wire from a repeater beside
the driving row's gate to the next row's gate:

.. code-block:: text

   Startpoint: u_bank7 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_pair[2].u_response_merge.rsp_data[113]$_DFF_P_
    111.4 1056.9 v g_pair[2].u_response_merge.g_row[2].u_row._280_/Y (AO221x2_ASAP7_75t_SL)
    156.6 1235.0 v g_pair[2].u_response_merge.g_row[1].u_row._280_/Y (AO221x2_ASAP7_75t_SL)
    137.2 1395.2 v g_pair[2].u_response_merge.g_row[0].u_row._280_/Y (AO221x2_ASAP7_75t_SL)
          -60.8   slack (VIOLATED)

The second ECO (``8_fix``) then took design edits of its own
(``flow/orris_ic/eco_edits.tcl``): 369 repeaters halfway along every wire of
over 60 um on a path under +10 ps, a second driver for the one register leaf
whose sinks saw over 75 ps of slew at SS (``clknet_leaf_6_clk_core_2_out``,
106.3 ps, the leaf behind sign-off's clock slew miss), the trunk rule's M6 back
to the minimum width, and ``core_req_addr[306]``, which the router had reported
against a VDD strap's end, moved 0.256 um to a clear track. Slew and hold
repair added 74 and 175 buffers (hold stopped at -34.0 ps at
``u_fill_stage.spare[287]``). The resizer's own setup repair was tried first
and dropped: it times the nets that it cuts without parasitics, took setup
from -60.8 to -54.5 ps with endpoint TNS worse, and the slew repair after it
stopped with RSZ-0074 on a net whose global route no longer reached its pins.

1,242 nets were routed again. The router's first pass had 12,093 violations,
the third stopped on DRT-1231 (no access point on the SE pin of
``g_pair[1].u_response_merge.rsp_data[107]``), and after the stage took up the
50 nets around it the route began again and ended at 229 violations after 12
iterations (92 shorts, 52 end-of-line keep-out, 40 cut spacing, 35 spacing,
10 end-of-line spacing), scattered over the spine and along the top row at
the north edge. Its final report read setup -65.8 ps on a BIST status path
that had passed, where the slew repair had strung 71 ``HB1xp67`` cells on the
``status_toggle`` fanout, hold -32.6 ps and 148 slew pins. The response words'
own slack after the repeaters was not reported. The final stage therefore
takes the swap ECO's database again, and the trunk's M6 rule, the pin beside
the strap and the slow clock leaf stay as in top run 16.

Release 1.0 run
===============

Release 1.0's ``make signoff`` ran in a fresh clone of bdd7f4c whose
``build/`` was linked to the build folder that holds bank run 17 and top run
17, so no stage ran again and the target went straight to the sign-off
command at both levels, our own checks and the views. It took 8,793 s (2 h 27 min)
and ended with exit status 2, since the top is not signed off and three of our
own checks fail.

.. list-table::
   :header-rows: 1

   * - class
     - top run 16, whole sign-off run
     - top run 17, whole sign-off run
   * - ``slack``
     - setup -150.7 ps (781 endpoints), hold -33.3 ps at FF
     - setup -60.8 ps at SS (71 endpoints, TNS -1.59 ns), hold -33.2 ps at
       FF (182), -17.1 ps at TT, -4.1 ps at SS
   * - ``electrical``
     - 127 slew pins at SS, worst 485 ps
     - 127 slew pins at SS (38 at TT, 25 at FF), worst 485 ps
   * - ``clocks``
     - port skew 48.9 ps at TT, 49.2 ps at FF; clock slew 99.5 ps at TT
     - port skew 48.8 ps at TT, 49.2 ps at FF; clock slew 99.5 ps at TT
   * - ``ir``
     - 1.75% on VDD
     - 1.75% on VDD
   * - ``routing``
     - 7 violations
     - 7 violations (the same)
   * - ``crossings``
     - 8 unlisted crossings a mode
     - pass (15 items)
   * - ``drc``
     - 24 markers on the trunk's M6
     - the same 24 markers (4 of M6.AUX.3, 20 of M6.W.3) in the same 495
       windows

The verdicts were SIGNOFF PASS at the bank (28 checks pass) and SIGNOFF OPEN at
the top (24 checks pass, and routing, ir, drc, slack, clocks and electrical
are open on their pending rows). Our own checks: ``layout-top``, ``ir-bank``
(0.618% VDD, 0.613% VSS), ``ir-top`` (0.992% and 0.733%, 1.610% and 1.346%
with the bank's), ``gate-shift-bank``, ``gate-shift-top`` (8 chains of 6,484
to 6,485 flops), ``gate-bist`` (1,442 cycles), ``gate-xcheck-bank`` and
``gate-xcheck-top`` pass; ``layout-bank`` fails on its scan-only wire (5.40%),
``flat-timing`` on setup -298.6 ps at SS and hold -43.8 ps at FF (42 items
pass, 18 fail), and ``clock-report`` on 616.7 ps of insertion and 109.4 ps of
skew at SS (85 pass, 15 fail). ``make views`` had already run
on the same databases in the main checkout (17 read-backs passed), so the
target found them current.

Top run 18
==========

Top run 18 rebuilt both levels from an empty build folder on a new machine, at
commit c953d80 (``make -j2 top-final``, the bank at 8 threads, the top at 4
through placement and 8 after it). Bank run 18 gave bank run 17's figures
stage by stage: the ECO swapped 335 cells and read setup +10.0 ps and hold
+3.4 ps, as before. The top took one change for each class of top run 17's
misses, at the stage where the class starts:

.. list-table::
   :header-rows: 1

   * - miss in top run 17
     - cause
     - change in top run 18
   * - ``drc`` (24 markers) and ``routing`` (6 Rect Only) on the trunk's M6
     - the trunk rule doubled the wire width on M6 too, which M6.W.3 and
       M6.AUX.3 forbid on short and bent M6 pieces
     - the trunk rule keeps M6 at its minimum width with double spacing, and
       M7 at double width and spacing (``cts.tcl``)
   * - ``routing``: M7 spacing at ``core_req_addr[306]``
     - the north request pins were spread in their order with no regard to
       the strap columns
     - both north request rows take the tracks that clear the straps, as the
       south pins do, and the grid stage's check covers them; on top run 17's
       floorplan the check fails (``core_req_addr[112]`` first) (taken back,
       see below)
   * - ``ir``: 1.75% on VDD at ``u_bank3``
     - the banks' own current, which the bank grid's M7 pairs every 5.4 um
       carry to M8
     - bank grid M7 pairs every 2.7 um; sign-off's IR script for top run 17,
       solved again with only the banks' load, read 1.75% at 5.4 um and 1.27%
       (8.92 mV) at 2.7 um
   * - ``clocks``: 99.5 ps of clock slew on the 19 sinks of one register leaf
     - a leaf of 40 sinks whose slew reads low before routing
     - a stage after the tree (``cts_split.tcl``) gives every register leaf
       whose worst sink reads over 45 ps at SS a second driver; in top run 18
       one leaf read 52.0 ps and was split
   * - ``clock-report``: insertion and skew at the top registers
     - band 0's east and west parts hang on 228 and 239 um of wire from
       their spine tap, which top run 17 left unbuffered
     - repeaters (BUFx12) every 50 um along those feeds, four on each
   * - ``slack``: each response row step took 111 to 157 ps, mostly on M3
     - the router has no layer range of a net's own
     - the long row-step nets (``response_repeater_*_out``) take the clock
       type during global route, which gives them the clock layers (M5 to
       M7), and their own type again before the database is written (taken
       back, see below)
   * - ``electrical``: 127 slew pins on spine nets
     - placement estimates read 1.45 to 1.75 times low on these nets against
       sign-off
     - ``repair_design`` at global route aims 40% under the limit
   * - ``flat-timing``: 783 ps in one stage into bank 7
     - the bank's views carry no slew limit, so the top drove 1,949 bank pins
       over 320 ps (worst 1,578 ps at ``u_bank7/lane_req_addr[41]``, six banks
       on one BUFx8)
     - ``set_max_transition 320`` on the whole top in the SDC

Placement then read WNS -18.3 ps and TNS -133 ps at SS after repair, where
``repair_design`` had met 835 slew violations with 3,290 buffers, most of them
on nets into the banks. The tree put the bank clock pins at 294.7 to 302.3 ps
and the top registers at 529.1 to 579.2 ps (mean 562.0 ps) at SS, against
565.9 ps at the bank registers.

Both forms of global route failed:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

.. list-table::
   :header-rows: 1

   * - global route on top run 18's tree (commit c953d80)
     - overflow after the extra iterations
     - wirelength (um)
   * - every chain net on M5 to M7 (9,248 nets)
     - 6,426 (M5 5,051, M6 881, M7 485)
     - 1.94 million
   * - the long row-step nets on M5 to M7 (4,624 nets)
     - 6,590 (M5 5,110, M6 940, M7 518)
     - 1,944,993
   * - no net marked
     - 276 (M7 238, M6 14, M2 10), after 20 iterations, the trunk rule
       dropped from ``clk_root_out`` and 20 more
     - 1,943,196

Marking the row-step nets costs M5 far more than the spine holds, so that
change does not serve in this form and was taken out (commit 06b62a2). Without
it, the 2D overflow is 38 in 31 gcells, all in the spine beside band 0 at x
183 to 218 um and y 399 to 420 um, west of the trunk, where the response order
and merge logic of the four pairs stands at 39% cell area against 32% to the
east.

To find which change crowds that spot, the top was rebuilt from the floorplan
three times, each with one of the changes before placement taken back and no
net marked, in build folders of their own at 3 or 4 threads:

.. list-table::
   :header-rows: 1

   * - taken back
     - placement (WNS, TNS)
     - first global route
     - wirelength (um)
   * - none (top run 18)
     - -18.3 ps, -133 ps
     - 276 overflow after 40 extra iterations
     - 1,943,196
   * - the slew limit at the bank pins (1,941 buffers at placement against 3,290)
     - -17.9 ps, -135 ps
     - still in its extra iterations after 14 of them, stopped
     - not reached
   * - the bank grid's M7 pitch, 5.4 um again
     - -30.6 ps, -604 ps
     - no overflow
     - 1,753,777
   * - the north request pins in their order along the edge
     - -23.4 ps, -279 ps
     - no overflow
     - 1,785,789

The denser bank grid and the new north pin rows each pass alone and fail
together. The bank grid closes a sign-off class (``ir``), while the pin rows
mend one router violation, so the north pins go back to their order and the
grid stage checks the south pins only, as in top run 17 (commit 6c73e91). The
flow of that commit is the third trial's, which ran at 3 threads where the
flow runs at 4 and 8. Both passing trials ran through the whole global-route
stage with no overflow left:

.. list-table::
   :header-rows: 1

   * - after the repairs at global route
     - bank grid at 5.4 um
     - north pins in order (flow of 6c73e91)
   * - setup at SS
     - -60.4 ps (TNS -3.27 ns)
     - -50.3 ps (TNS -3.39 ns)
   * - hold
     - +6.4 ps
     - +9.1 ps
   * - slew buffers at the 40% margin
     - 539
     - 587
   * - hold buffers
     - 967
     - 976

Top run 16 read -48.7 ps there, with 957 hold buffers.

Top run 18 was not taken further. Detailed routing, the ECO, the final stage
and sign-off have not been run on any of its forms, so none of its changes has
a routed or signed-off figure yet, and the release figures stay those of top
run 17.

What was not run
================

- The response chain nets still run mostly on M3 (54% of their routed wire in
  top run 13, 36 ohm/um), where each row step took 132 to 162 ps, and 111 to
  157 ps in top run 17 with every cell SLVT. No per-net layer range exists in
  this OpenROAD; the two global-route trials above and the clock-type marking
  of top run 18 did not serve. Repeaters placed before routing, along the
  span, have not been tried; those that the second ECO put in top run 17 went
  with a database that did not route clean.
- Sign-off's DRC at the top checks a fifth of the die's windows (495 of
  2,475), as the command does for every large die; no setting runs them all.
- The trunk rule's M6 at the minimum width, the leaf split, the band feed
  repeaters, the bank grid's M7 at 2.7 um, the repair at global route with a
  slew margin and the slew limit at the bank pins are in the flow since top
  run 18 and have no routed figure yet. The north pin beside the strap's end
  is mended only in the second ECO's database of top run 17.
- The bank's walk across clock branches and its leaf split are in the flow,
  and the bank with both has been taken through global route only; no top has
  been built on it.
- Hold at the L2 fill inputs: the bottom band's registers are clocked about
  75 ps after the head band's reference register at FF, and hold repair
  stops there since more delay would cost setup. The band balance at FF has
  not been changed.
