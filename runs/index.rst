====
Runs
====

Every flow run that decided something, in order, with a record where one was
written. Timing is setup at the slow corner (SS, 0.63 V, 100 C) in func mode,
with ideal clocks before the clock tree and propagated clocks after it, 5% OCV,
28 ps of setup uncertainty and 10% on the SRAM arcs. Hold, global-route overflow
and DRC are not measured before the clock tree and routing, so those columns
say "not run". Bank 6 is the database of the whole sign-off run of the bank
(``runs/signoff.csv``). Its figures are the final stage's own report; the
sign-off command read -72.6 ps and +2.1 ps there.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - bank 1: first synthesis of the full RTL, RVT cells
     - detailed placement
     - -708
     - -2,940
     - 8,074
     - not run
     - not run
     - not run
     - 5,013
     - :doc:`bank_rtl_timing`
   * - bank 2: LVT and RVT cells
     - detailed placement
     - -248
     - -49.3
     - 539
     - not run
     - not run
     - not run
     - 4,969
     - :doc:`bank_rtl_timing`
   * - bank 3: uncorrectable flag and cycle-6 cancel
     - detailed placement
     - -57.5
     - -0.61
     - 39
     - not run
     - not run
     - not run
     - 4,802
     - :doc:`bank_rtl_timing`
   * - bank 4: all bank RTL timing changes
     - detailed placement
     - -5.6
     - -0.011
     - 3
     - not run
     - not run
     - not run
     - 4,824
     - :doc:`bank_rtl_timing`
   * - top 1: first full top RTL
     - detailed placement
     - about -105
     - -23.1
     - 1,336 before repair
     - not run
     - not run
     - not run
     - 184,330 with the banks
     - :doc:`top_rtl_timing`
   * - top 2: all top RTL timing changes
     - detailed placement
     - -23.6
     - -0.037
     - 3
     - +18 ps at FF, ideal clocks
     - not run
     - not run
     - 184,243 with the banks
     - :doc:`top_rtl_timing`
   * - bank 5: clock tree and global route, data channel 15.12 um
     - global route, not converged
     - not run
     - not run
     - not run
     - not run
     - 2,394 after 3 iterations (M5 1,752, M3 626)
     - not run
     - not run
     - :doc:`bank_route`
   * - bank 6: data channel 25.92 um, routed and extracted
     - final (GDS, views)
     - -72.9
     - -3.24
     - 200 (56 outputs, 144 inside)
     - +2.1 ps at FF
     - 0
     - 0 (router and deck)
     - 5,147
     - :doc:`bank_route`
   * - bank 7: ECO on bank 6, routed again
     - ECO (not taken by the final stage)
     - -111.8
     - -2.05
     - not counted
     - +0.2 ps
     - 0
     - 0 (router)
     - not measured
     - :doc:`bank_route`
   * - top 3: new grid, rows and scan fixes, placed against the placed bank
     - detailed placement
     - -0.09
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not measured
     - :doc:`top_power_grid`
   * - top 4: trunk, banded register trees, repair
     - clock tree; global route not converged
     - -162.7
     - -17.2
     - 1,271
     - +6.6 ps after repair
     - 507,010 after 2 iterations (M3 326,180)
     - not run
     - not measured
     - :doc:`top_route`
   * - top 5: response merge as a row chain
     - detailed placement; global route trial
     - -149.6
     - not recorded
     - not recorded
     - not run
     - 152,339 after 2 iterations, no clock tree (M3 92,438)
     - not run
     - not measured
     - :doc:`top_route`

   * - bank 8: lockups moved, repair margins, second route
     - final (GDS, views)
     - -70.2
     - -2.26
     - not counted
     - +3.9 ps at FF
     - 0
     - 0 (router)
     - not measured
     - :doc:`bank_route`
   * - bank 9: threshold-swap ECO on bank 8 (249 cells)
     - final (GDS, views); whole sign-off run
     - -40.2 (sign-off -32.7)
     - -0.39
     - 47 inside, 6 outputs (sign-off)
     - +3.9 ps at FF
     - 0
     - 0 (router and deck)
     - 5,181
     - :doc:`bank_route`
   * - top 6: row steps held at their rows
     - detailed placement; global route trial
     - -22.4
     - -0.13
     - not recorded
     - not run
     - 36 after 2 iterations, no clock tree
     - not run
     - not measured
     - :doc:`top_route`
   * - top 7: response order through late selects
     - detailed placement; global route trial
     - -0.46
     - -0.0005
     - 1
     - not run
     - 22 after 2 iterations, no clock tree
     - not run
     - 184,651 with the banks
     - :doc:`top_route`
   * - top 8: trunk, six register trees, global route, no setup repair
     - global route
     - -366.9
     - -231
     - not counted
     - -107.6 ps, +6.2 ps after 1,042 hold buffers (estimate)
     - 0
     - not run
     - not measured
     - :doc:`top_route`
   * - top 9: detailed route (12 iterations), threshold-swap ECO, final
     - final (GDS, SDC per mode); whole sign-off run
     - -515.5
     - -196
     - 1,714 (sign-off, func SS)
     - -15.2 ps at FF
     - 0
     - 222 (router)
     - not measured
     - :doc:`top_route`
   * - top 10: placement against the routed bank views, 24 ohm/um, 50 ps margin
     - placement
     - -79.0 (before legalization)
     - not recorded
     - 1,376 under the margin
     - not run
     - not run
     - not run
     - not measured
     - :doc:`top_placement`
   * - top 11: and response chain repeaters; tree, global route
     - global route
     - -110.0
     - -12.0
     - not counted
     - -106.1 ps, hold repair 1,011 buffers
     - 0
     - not run
     - not measured
     - :doc:`top_placement`
   * - top 12: and tie cells, DLLx3 lockups, second repair_design
     - global route
     - -52.8
     - -2.9
     - 237
     - -105.2 ps, -0.53 ps after 1,011 hold buffers (estimate)
     - 0
     - not run
     - not measured
     - :doc:`top_placement`
   * - top 13: commit cd68ecf, tree, global route with setup repair, detailed route, ECO, final
     - final (GDS, SDC per mode); whole sign-off run
     - -192.1
     - -54.8
     - 1,079 (sign-off, func SS)
     - -52.4 ps at FF
     - 0
     - 2 (router)
     - not measured
     - :doc:`top_placement`

   * - bank 14: SLVT in the ECO, chain ends at the pins
     - final; whole sign-off run
     - -3.6 (sign-off)
     - -0.01
     - 6 (sign-off, func SS)
     - -1.5 ps at FF (1 endpoint)
     - 0
     - 0
     - 5,151 (sign-off)
     - :doc:`closure`
   * - bank 15: Or-opt on the scan walk, swaps for slew and hold, second ECO
     - final; whole sign-off run, SIGNOFF PASS
     - +5.0 (sign-off, capture SS)
     - 0
     - 0
     - +3.4 ps at FF
     - 0
     - 0
     - 5,139 (sign-off)
     - :doc:`closure`
   * - bank 16: bank 15's flow from an empty build folder on a new machine
     - final; whole sign-off run, SIGNOFF PASS
     - +5.0 (sign-off, capture SS)
     - 0
     - 0
     - +3.4 ps at FF
     - 0
     - 0
     - 5,139 (sign-off)
     - :doc:`closure`
   * - top 14: routed bank abstract, H trunk (trial)
     - global route, stopped
     - -17.4 (placed)
     - not measured
     - not counted
     - not run
     - 983 after 3 iterations; no end after 49
     - not run
     - not measured
     - :doc:`closure`
   * - top 15: cells beside the banks to the spine, taps without the wide rule
     - swap ECO on the routed database; the second ECO stopped with DRT-1231
     - -8.1 (flow, extracted)
     - not recorded
     - not recorded
     - -12.5 ps at FF (flow)
     - 0
     - 103 router violations (80 at the south edge)
     - not measured
     - :doc:`closure`
   * - top 16: south pins off the strap columns, from an empty build folder
     - final on the swap ECO; whole sign-off run
     - -150.7 (sign-off; the flow read -51.1)
     - -34.5 (sign-off)
     - 781 (sign-off, func SS)
     - -33.3 ps at FF (sign-off, 180 endpoints)
     - 0
     - 7 router violations
     - 4,568 without the banks (sign-off)
     - :doc:`closure`
   * - bank 17: bank 16 with the second ECO and later stages run again
     - final; whole sign-off run, SIGNOFF PASS (release 1.0)
     - +5.0 (sign-off, capture SS)
     - 0
     - 0
     - +3.4 ps at FF
     - 0
     - 0
     - 5,139 (sign-off)
     - :doc:`closure`
   * - top 17: SPEF names mended, swap ECO on top 16's routed database
     - final on the swap ECO; whole sign-off run (release 1.0)
     - -60.8 (sign-off; the flow reads the same)
     - -1.59 (sign-off)
     - 71 (sign-off, func SS)
     - -33.2 ps at FF (sign-off, 182 endpoints)
     - 0
     - 7 router violations; 24 DRC markers on the trunk's M6 (sign-off)
     - 4,568 without the banks (sign-off)
     - :doc:`closure`
   * - top 17, second ECO (trial): repeaters, clock leaf, trunk rule, pin
     - second ECO routed; not taken by the final stage
     - -65.8 (flow, extracted)
     - -2.29
     - not counted
     - -32.6 ps at FF (flow)
     - 0
     - 229 router violations (92 shorts)
     - not measured
     - :doc:`closure`
   * - bank 18: bank 17's flow from an empty build folder
     - final (views for top run 18)
     - +10.0 (flow, swap ECO)
     - 0
     - 0
     - +3.4 ps (flow, swap ECO)
     - 0
     - not run
     - not measured
     - :doc:`closure`
   * - bank walk trial: chains cross clock branches with a lockup latch at each crossing
     - final; sign-off run (not recorded), SIGNOFF FAIL on clocks and record
     - +0.3 (sign-off, func SS)
     - 0
     - 0
     - +1.4 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 5,249 (sign-off)
     - :doc:`closure`
   * - bank walk trial with the leaf split
     - final; sign-off run (not recorded), SIGNOFF FAIL on slack and record
     - -1.6 (sign-off, func SS)
     - -0.003
     - 2
     - +1.8 ps at FF (flow)
     - 0
     - 0 (sign-off)
     - 5,260 (sign-off)
     - :doc:`closure`
   * - bank 19: walk and leaf split, ``make bank-final`` at 8 threads
     - final
     - +2.3 (flow, final)
     - 0
     - 0
     - +1.8 ps at FF (flow)
     - 0
     - 0 (router)
     - not measured
     - :doc:`closure`
   * - bank 20: bank 19's flow with sizing edits in the second ECO (commit d88fedc), ``make bank-final`` at 8 threads
     - final; sign-off run recorded, SIGNOFF PASS
     - +4.7 (sign-off, func SS)
     - 0
     - 0
     - +1.8 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 5,198 (sign-off)
     - :doc:`closure`
   * - top 18: every change of c953d80 from an empty build folder
     - global route, failed (GRT-0116)
     - -18.3 at placement
     - -0.133 at placement
     - not counted
     - not run
     - 6,590 with the chain nets marked; 276 without
     - not run
     - not measured
     - :doc:`closure`
   * - top 18, bank grid M7 at 5.4 um again (trial)
     - global route
     - -60.4 (flow, global route)
     - -3.27
     - not counted
     - +6.4 ps (flow, global route)
     - 0
     - not run
     - not measured
     - :doc:`closure`
   * - top 18, north request pins in their order again (trial, the flow of 6c73e91)
     - global route
     - -50.3 (flow, global route)
     - -3.39
     - not counted
     - +9.1 ps (flow, global route)
     - 0
     - not run
     - not measured
     - :doc:`closure`
   * - top 20: flow of b186858 on bank run 20's views
     - global route
     - -58.8 (flow, global route)
     - -4.20
     - not counted
     - +8.6 ps (flow, global route)
     - 0
     - not run
     - not measured
     - :doc:`closure`
   * - top 21: top run 20 routed, swap ECO and final stage of 9a18836
     - GDS, whole sign-off run
     - -5.0 (sign-off)
     - -0.007
     - 2
     - -13.6 ps at FF (sign-off)
     - 0
     - 0 (495 windows)
     - 4,830.7
     - :doc:`closure`
   * - top 22: top run 21's swap ECO, second ECO routed whole, third ECO of swaps, final stage of 887e0d1
     - GDS, whole sign-off run
     - +2.0 (sign-off)
     - 0
     - 0
     - -4.6 ps at FF (sign-off)
     - 0
     - 0 (495 windows)
     - 4,833.6
     - :doc:`closure`
   * - top 23 (trial): top run 21's swap ECO, second ECO with the hold and skew-buffer edits routed whole, third ECO, final stage of e3a4d55
     - GDS, no sign-off run
     - +5.8 (third ECO, own timing)
     - 0
     - 0
     - -5.5 ps (third ECO, own timing)
     - 0
     - 0 (router)
     - not read
     - :doc:`closure`
   * - top 24: top run 21's swap ECO, second ECO without the useful skew (repeaters under +5 ps, hold buffers under 8 ps) routed whole, third ECO with clock flavour swaps, final stage of 69982e5
     - GDS, whole sign-off run
     - -14.0 (sign-off)
     - -0.099
     - 18
     - passes (sign-off)
     - 0
     - 0 (495 windows)
     - 4,838.5
     - :doc:`closure`
   * - top 25: top run 21's swap ECO, second ECO with buffers beside the logic gates that drive long wires on paths under 20 ps, routed whole, third ECO with a slew step, final stage of e58e046
     - GDS, whole sign-off run
     - -11.0 (sign-off)
     - -0.061
     - 13
     - passes (sign-off)
     - 0
     - 0 (495 windows)
     - 4,842.8
     - :doc:`closure`
   * - top 25 placement trial: top run 20's grid database, timing-driven global placement with virtual repairs, 3 threads
     - detailed placement
     - -4.0 (``u_bank7/scan_en``, shift budget); clk +36.7
     - -0.004
     - 1
     - not read
     - not read
     - not read
     - not read
     - :doc:`closure`
   * - top 26: ``make top-final`` of 05a07d5 from the scan stage, timing-driven global placement, on bank run 20's views
     - GDS; sign-off of slack, electrical and clocks only
     - -6.2 (sign-off)
     - -0.006
     - 1
     - +4.7 ps at FF (sign-off)
     - 0
     - not run
     - not read
     - :doc:`closure`
   * - bank 21: RTL of 581ac4c (configuration packet check, per-set victim pointer), ``make bank-final`` of 3731be9 at 8 threads from an empty build folder
     - final; sign-off run recorded, SIGNOFF FAIL on the die area goal only
     - +7.0 (sign-off, capture SS)
     - 0
     - 0
     - +2.2 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 5,203.8 (sign-off)
     - :doc:`closure`
   * - top 27: ``make top-final`` of dd78ae2 from the scan stage, on bank run 21's views
     - GDS; not signed off
     - -78.1 (final stage's report)
     - not read
     - not read
     - +1.0 ps (final stage's report)
     - 0
     - 0 (detailed route)
     - not read
     - :doc:`closure`
   * - bank 22: ``make bank-final`` of 6555715 on the fixed outline of 75cb37f, 8 threads, route clean-up at 14
     - final; sign-off run recorded, SIGNOFF FAIL on shift setup
     - -178.7 (sign-off, shift SS); +5.2 at speed
     - -5.077 (shift)
     - 29 (shift)
     - +4.1 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 5,168.8 (sign-off)
     - :doc:`closure`
   * - top 28: ``make top-final`` of 6555715 on bank run 22's views
     - stopped in global route
     - not read
     - not read
     - 443 before placement repair
     - not read
     - not read
     - not run
     - not read
     - :doc:`closure`
   * - bank 23: ``make bank-final`` of ce2cc9d (flow of f46f52d) from bank run 22's swap-ECO database, route clean-up at 14
     - final; sign-off run recorded, SIGNOFF PASS
     - +5.3 (sign-off, capture SS); shift +222.1
     - 0
     - 0
     - +3.8 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 5,169.4 (sign-off)
     - :doc:`closure`
   * - top 29: ``make top-final`` of ce2cc9d on bank run 23's views, from top run 28's scan stage
     - GDS; sign-off run recorded, SIGNOFF FAIL on slew, setup open
     - -19.7 (sign-off, func SS)
     - -0.026
     - 3
     - +5.0 ps at FF (sign-off)
     - 0
     - 0 (sign-off, 495 of 2,475 windows)
     - 4,844.4 (sign-off)
     - :doc:`closure`
   * - bank 24: RTL of 4927ae0 (allocated bit per way), ``make bank-final`` from an empty build folder, flow of ce2cc9d and third ECO of 7712f5b, 8 threads
     - final; sign-off run recorded, SIGNOFF FAIL on rtl and clock slew
     - +10.1 (sign-off, func SS); shift +210.1
     - 0
     - 0
     - +0.3 ps at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 5,360.9 (sign-off)
     - :doc:`closure`
   * - top 30: ``make top-final`` of 4927ae0's tree on bank run 24's views before its third ECO
     - GDS; sign-off run stopped before its end, not recorded
     - -4.6 (sign-off, func SS)
     - -0.005
     - 2
     - -1.3 ps at FF (sign-off, 1 endpoint)
     - 0
     - not run (sign-off's DRC did not finish)
     - not recorded
     - :doc:`closure`

Bank runs 1 to 3 were made on the bank flow while its RTL changed; run 4 is
``make bank-place`` and was repeated with the same figures from a clean
checkout by ``.ci/run``. Top run 2 is ``make top-place`` on the final top RTL.
The private timing loops of :doc:`bank_rtl_timing` and :doc:`top_rtl_timing`
are described there and not listed here.

Bank runs 5 to 7 and top runs 3 and 4 were made at commit 0db4ce7 with the flow
of the following commit, the bank at 8 threads and the top at 4. Top run 5 is
the RTL and flow of the commit that adds ``orris_ic_response_row``, at 8 threads.
Bank runs 8 and 9 are the flow of commit 12e9420 (bank 9's sign-off figures are
from ``runs/signoff.csv``). Top run 6 is commit 29b10d6, top run 7 commit
a8821b4, both at 4 threads, and top runs 8 and 9 are commit e0c1559, at 4
threads through placement and 8 after it. Top runs 10 to 12 were trials in a
build folder of their own, on the flow as it was being written before commit
cd68ecf; run 12 differs from cd68ecf only in the grid stage, the row under the
south pins and the setup repair at global route. Top run 13 is commit
cd68ecf, at 4 threads through placement and 8 after it. Every stage of both
levels was also rebuilt from a clean checkout of 13cd8ec with the same figures
(:doc:`clean_build`).

Bank run 14 is commit 6ffcfb5, bank run 15 commit 4633021 and bank run 16
commit b16cc8e, all at 8 threads; bank run 16 gave every figure of bank run
15. Top run 14 is commit 754a5e0 without the move of cells beside the
banks, at 4 threads through placement and 8 after it; it was stopped in global
route. Top run 15 is commit 91f9362 and top run 16 commit b8f2342, at the same
thread counts. Bank run 17 and top run 17 are commit bdd7f4c: the bank's
second ECO and later stages ran again there with the same abstract, Liberty
files and clock report as bank run 16, and top run 17 took top run 16's
routed database through the new name stage, the swap ECO and the final stage.

Bank run 18 and top run 18 are commit c953d80, the bank at 8 threads and the
top at 4 through placement and 8 after it. The bank walk trials are commits
9e6e37d and c9803fb at 4 threads, each built in a build folder of its own;
the second trial's detailed route ran at 10 threads by hand and its ECOs and
later stages at 6 threads. Bank run 19 is commit 3139933 at 8 threads,
rebuilt from global placement on in the main build folder. Bank run 20 is
``make bank-route`` of commit 1793f7e from an empty build folder on a new
machine (stages to detailed routing as in commit 3139933), then ``make
bank-final`` of commits 1793f7e and d88fedc, all at 8 threads; its first
second-ECO pass (commit 1793f7e) missed sign-off setup by 0.9 ps, and the
row gives the second.
Top run 21 is top run 20's global-route database taken through ``make
top-final`` of commit 9a18836 (detailed routing at 14 threads, later stages at
8); its second ECO ran at 8 threads with the edits of the following commit.
Top run 22 is top run 21's swap-ECO database taken through ``make top-final``
of commit 887e0d1: the second ECO, now routing the whole top, at 14 threads,
the third ECO and later stages at 8.
Top run 23 is the same database through ``make top-final`` of commit
e3a4d55 at the same thread counts; it was not signed off.
Top run 24 is the same database through ``make top-final`` of commit
69982e5 at the same thread counts; its first third ECO (commit 27dd36f) had
a sign-off run of ``slack`` and ``clocks`` only.
Top run 25 is the same database through ``make top-fix`` and ``make
top-final`` of commit e58e046 at the same thread counts. Its placement trial
ran the scan, bind and placement stages in a scratch build folder from top
run 20's grid database; commit 05a07d5 takes its setting into the flow.
The three top run 18 trials rebuilt the top from the floorplan with one
change of c953d80 taken back, at 4 threads (the grid pitch) and 3 threads (the
north pins).
