=========================================
Top placement against the routed bank
=========================================

The routed top of the first pass missed setup by 515 ps although its placement
had met with 0.46 ps to spare. These runs found why, and took the fixes into
placement, the tree and global routing. Timing is at SS in the flow's own
constraints (``constraints/orris_ic/flow.sdc``), with wires estimated from
placement unless a line says global route.

The placed bank's views
=======================

Placement read the placed bank's views, written with ideal clocks. Their clock
pin carries the unbuffered clock net (1,097 fF) and a clock tree path of
870 ps, and against the top's ideal clock OpenSTA turned the bank outputs'
clock-to-output into a negative delay. The worst response path of the first
pass, timed again on its placed database:

.. code-block:: text

   placed bank's views (views_place), ideal clocks
     0.0    0.0 ^ u_bank3/clk (orris_ic_bank)
   -620.5 -620.5 ^ u_bank3/lane_rsp_valid[2] (orris_ic_bank)
   ...
   550.7   slack (MET)

   routed bank's views (views), ideal clocks
   200.6  200.6 ^ u_bank3/lane_rsp_valid[2] (orris_ic_bank)
   -272.0   slack (VIOLATED)

   routed top, extracted, propagated clocks
   332.2  332.2 ^ u_bank3/clk (orris_ic_bank)
   440.1  772.3 ^ u_bank3/lane_rsp_valid[2] (orris_ic_bank)
   -503.6   slack (VIOLATED)

With ideal clocks the routed views leave the bank's insertion out at launch
and take it off at capture. Against the tree that the top builds, where its
registers meet the bank registers, that reads the bank outputs 25 ps late and
the bank inputs 11 ps early, so placement now reads the routed views with no
latency of its own. The top's synthesis, floorplan and scan stages keep the
placed views, so that CI can run them before the bank is routed.

The extracted response chain nets (4,096 nets of about 131 um) had 3.2 kohm
on average, 24 ohm/um, against the 19.3 ohm/um of the M5 estimate, because
the router had put much of them on M2 to M4. Signal wires are now estimated
at 24 ohm/um with M5's capacitance, placement repair aims 50 ps above zero, and
global routing assigns layers by resistance (``-resistance_aware``).

Placement runs
==============

.. list-table::
   :header-rows: 1

   * - run
     - after repair_design (ps)
     - after repair_timing (ps)
     - endpoints under the margin
     - repair_timing
   * - top 10: routed views, 24 ohm/um, 50 ps margin
     - -320.8
     - -79.0
     - 1,376
     - 1,238 s
   * - top 11: and a repeater on every response chain net
     - -232.5
     - +8.8
     - 571
     - 267 s
   * - top 12: and one tie cell per load, a second repair_design
     - -232.5
     - +33.8
     - 19
     - 207 s

In run 10, 381 of the worst 400 endpoints were response words. Repair had
sized the row steps up to AO221x2, the largest AO221, which still took 90 to
120 ps to drive the 131 um to the next row:

.. code-block:: text

   413.1 ^ g_pair[2].u_response_merge.g_row[3].u_row/_078_/Y (AO221x2_ASAP7_75t_L)
   571.6 ^ g_pair[2].u_response_merge.g_row[2].u_row/_078_/Y (AO221x2_ASAP7_75t_L)
   711.3 ^ g_pair[2].u_response_merge.g_row[1].u_row/_078_/Y (AO221x2_ASAP7_75t_L)
   860.8 ^ g_pair[2].u_response_merge.g_row[0].u_row/_078_/Y (AO221x2_ASAP7_75t_L)
   -79.7   slack (VIOLATED)

The placement stage now puts a BUFx6f beside the driver of every chain net
(4,624 repeaters), which leaves each step at 33 ps for the repeater and 88 ps
for the next AO221.

Run 11 still had 2,128 slew misses after legalization. Synthesis had left one
TIELO for the unused chain input of every row-3 step, so one tie cell drove
1,157 pins across the spine at 10.7 ns of slew, and one TIEHI drove the TAP's
unused set pins. ``repair_tie_fanout`` now gives every load a tie cell, and a
second ``repair_design`` on the legal placement found 5 slew misses left.

Clock tree and global route
===========================

The tree stage adds a lockup latch wherever a top scan segment passes from one
register band to another (``flow/orris_ic/lockups.tcl``), 21 on this
placement, each clocked by the band it leaves and placed beside its launching
flop. Global routing of run 11 converged to 0 overflow, and its worst path
was a segment-end lockup latch, a DLLx1, driving 21.5 fF to its bank's
``scan_in[0]`` in half a cycle:

.. code-block:: text

   1147.2 v scan_lockup_0_0/CLK (DLLx1_ASAP7_75t_R)
   1333.8 ^ scan_lockup_0_0/Q (DLLx1_ASAP7_75t_R)
   1366.6 ^ u_bank0/scan_in[0] (orris_ic_bank)
   -123.5   slack (VIOLATED)

The lockup latches are now DLLx3 LVT. With that and the tie cells, run 12
read at global route:

.. list-table::
   :header-rows: 1

   * - global route estimate
     - setup WNS (ps)
     - TNS (ns)
     - hold before repair (ps)
   * - top 8, first pass
     - -366.9
     - -231
     - -107.6
   * - top 11
     - -110.0
     - -12.0
     - -106.1
   * - top 12
     - -52.8
     - -2.9
     - -105.2

Of the 237 endpoints that still missed in run 12, 76 were response words, 62
fill words into the top row's banks, 32 lane requests into the bottom row's
banks and 45 in the miss arbiter. The global route stage therefore repairs
setup too, with a 20 ps margin, on placement estimates inside the incremental
route that already held the hold repair.

Edge pins and the supply grid
=============================

pdngen keeps its spacing from a pin's shape only, so straps ended flush beside
the tracks of the north and south pins, and an M6 strap ran over the pins at
each edge. Before ``pdngen`` the grid stage now puts obstructions over each
edge pin's track, 0.027 um past its end (half the longest via pad that lands
on it), and on the layers above and below it, and removes them after. A
reduced route of only the 1,868 edge pin nets, on the first pass's global-routed database,
ended with 226 violations on the old grid, all between a supply strap and a
pin net, and with 0 on the new one. Where an M7 strap of the core grid starts
25 nm inside an M8 strap, pdngen still placed V7 arrays whose cuts stood out
of the metal (the deck's 61 markers near y 255.4 um). Such vias are removed
after pdngen.

The row under the south pins went too, since its VDD rail at y 0.27 um could
reach the M5 straps through only 4 stacks in 78 um. The top's worst IR drop
had been at a port buffer in that row.

Taps
====

Sign-off's well check knows taps by the masters that the top database places.
The bank's taps are TAPCELL_ASAP7_75t_L and the top's were the RVT twin, so
every n-well inside the eight banks (329 each, 2,632 in all) was read as
untapped at the top, while the bank's own run passes. Rebuilt on the final GDS
with both masters counted as taps, the check found 0. The top now places the
LVT tap cell as well.

Final run of the second pass
============================

Top run 13 is ``make top-final`` at commit cd68ecf, which holds every change
above, at 4 threads through placement and 8 after it. Placement met with
20.9 ps to spare (repair_timing 108 s). The tree stage added 39 lockup
latches at band changes and put the top registers at 569 to 607 ps (mean
591 ps) and the bank pins at 308 to 323 ps. Global routing converged to
0 overflow with setup at -68.8 ps before repair and -51.8 ps (TNS -0.97 ns)
after it, which took 84 buffers, 1,483 resized cells and 10 hold buffers.
Detailed routing ran its 12 iterations in 4,037 s and left 2 shorts on M6 at
the east edge of ``u_bank3``:

.. code-block:: text

   27344. 5831. 4280. 216. 124. 118. 105. 105. 101. 97. 89. 89. 2.

Extraction then read what the estimates had not seen:

.. list-table::
   :header-rows: 1

   * - database (flow's own report, SS)
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - global route estimate, after repair
     - -51.8
     - -0.97
     - -6.2
   * - routed and extracted
     - -200.5
     - -81.8
     - -52.1
   * - after 1,730 threshold swaps
     - -192.1
     - -54.8
     - -52.4

The response words lead again. Each row step now has its repeater, but once
routed the step after it took 132 to 162 ps instead of the 88 ps estimated,
and the trunk reached ``u_bank3``'s clock pin at 369 ps instead of 323:

.. code-block:: text

    369.4 ^ u_bank3/clk (orris_ic_bank)
    792.1 v u_bank3/lane_rsp_valid[0] (orris_ic_bank)
   1034.2 v g_pair[0].u_response_merge.g_row[3].u_row/_249_/Y (AO221x2_ASAP7_75t_L)
   1191.8 v g_pair[0].u_response_merge.g_row[2].u_row/_108_/Y (AO221x2_ASAP7_75t_L)
   1380.5 v g_pair[0].u_response_merge.g_row[1].u_row/_108_/Y (AO221x2_ASAP7_75t_L)
   1561.2 v g_pair[0].u_response_merge.g_row[0].u_row/_108_/Y (AO221x2_ASAP7_75t_L)
   1616.9 v g_pair[0].u_response_merge.rsp_data[254]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -192.1   slack (VIOLATED)

The hold misses are input ports into the L2 fill head and scan inputs at FF
(-52.4 ps at ``scan_in[3]``), where the routed tree came out later than at
the tree stage (registers 559 to 667 ps, mean 607 ps). Repair on global-route
parasitics, or the chain nets routed on M5 and above, are the next steps; the
gap between estimate and extraction on the chain nets (about 60 ps a step) is
still to be explained.

Whole sign-off run
==================

``signoff run signoff/orris_ic.toml --record`` on top run 13 passed 19
checks, among them crossings, gatesim, power (385.7 mW on the workload),
placement, grid and sdc. The DRC deck ran on 495 of the die's 2,475 windows in
3,505 s and failed no rule that it judges, and the LVS wells now pass. The run
ended ``SIGNOFF FAIL`` only because the pending list still held a ``drc`` row,
which is now removed. The other open checks, each on its pending row:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -192.1 ps at SS in func, capture, bist and jtag (1,079 of 11,388
       endpoints), passing at TT and FF and in shift; hold -28.8 ps at FF in
       func and -36.1 ps in shift
   * - electrical
     - 173 pins over the slew limit at SS (was 8,718), worst 594 ps
   * - clocks
     - port skew 55.9 ps at SS against 47.15 ps; clock slew 66.6 ps at TT on
       10 pins
   * - routing, lvs
     - the router's 2 M6 shorts at ``u_bank3``, and 5 signal shorts at the
       banks' spine edges
   * - ir
     - VDD 1.76% against 1.6% at workload, worst inside ``u_bank3`` (was
       5.17% at the south edge)
   * - macros, equiv, rtl, levels
     - as before: the placed bank's abstract, the 128 rewired bank
       ``scan_in`` pins, and the bank's open run

Our own checks on the same databases: ``make layout-top`` passes every item
now, with 47 lockup latches over 4 branches and 1.27% scan-only wire, and
``make ir-top`` reads 1.46% (VDD) and 1.30% (VSS) at 1.25 times the BIST load
(was 19.4% and 8.7%). Gate-level BIST (1,442 cycles), shift through all 8
chains and the four-state reset check pass on the final netlists. Flat timing
over both final netlists and SPEFs reads setup -237.0 ps at SS in func and
hold -40.4 ps at FF, and the flat clock report 667.4 ps of insertion and
145.8 ps of skew at SS, worse than the first pass's 617.3 ps and 86.6 ps,
because the routed trunk spread the bank clock pins over 302 to 369 ps.
