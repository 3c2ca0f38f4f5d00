====================================================
Bank RTL timing at placement, slow corner
====================================================

The placed bank read WNS -248 ps with 525 to 539 failing endpoints, far outside
the 5% of the period that the RTL should leave to the flow. We ran the bank flow's
own stages (``flow/common``, ``constraints/orris_ic_bank/flow.sdc``) on private
copies of the RTL through detailed placement, with LVT and RVT cells as in
``flow/orris_ic_bank.mk``, ideal clocks, and reported in func mode at SS with 5%
OCV, 28 ps of setup uncertainty and 10% on the SRAM arcs.

Cause
=====

Three paths ran far past the period. The uncorrectable flag of the data row came
out of the syndrome parity and then went through the lane queue's commit, pointer
and count logic::

  g_way[2].u_data.u_ram/rd_out[151] (fakeram7_64x256)   239.8
  ... syndrome, flag, commit, half adder ...
  g_lane[3].u_queue.count[0]/D                         1134.9   slack -248.2

The cycle-5 miss or wait of a lookup went straight into the lane buffers'
rewind, so the tag decode and compare fed the buffers' next-state logic
(``raw5[39]`` to ``g_lane[0].u_buffer.owner_match``, -241 ps). Behind these
stood the corrected data word (-128 ps on 256 endpoints), the check SRAM write
data encoded in cycle 6 (-168 ps), the scrubber's interval compare (-154 ps),
the scrubber's tag re-encode (-117 ps) and the BIST fail capture (-67 ps).

Fix
===

* The uncorrectable flag uses the parity of the whole received half, a tree
  beside the syndrome trees. Only the queued pulse registers take it, and the
  queue's pointer and count follow the pulse a cycle later.
* The data row is registered raw with its syndromes in cycle 7 and corrected
  in cycle 8 on its way into the queue entry. The way select is registered
  once per 32 data bits.
* The cycle-5 miss or wait is registered and cancels in cycle 6. The lane
  buffers form their next state with and without the grant and the arriving
  request, and the arbiter keeps its round-robin pointers as masks.
* Check bits of a written row are encoded in cycle 5, the scrubber counts to
  its interval by equality, the scrubbed tag is re-encoded at the decision,
  the BIST mismatches are registered before the first is picked, and the
  configuration registers load every cycle.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells
     - cell area (um2)
   * - before
     - -248.2
     - -48.6
     - 525
     - 32,942
     - 4,969
   * - flag and cycle-6 cancel only
     - -98.7
     - -19.8
     - 595
     - 32,933
     - 5,014
   * - all changes
     - -3.1
     - -0.006
     - 4
     - 32,245
     - 4,818
   * - all changes, RVT only
     - -218.7
     - -4.3
     - 60
     - 35,087
     - 5,121

The last failing endpoints are the ports ``bist_busy`` (-3.1 ps) and
``lane_rsp_queued[2]`` (-1.9 ps), which leave their registers with the 75% and
70% output budgets, and the queued pulse registers of lanes 0 and 1 (-0.9 and
-0.5 ps). With the bank's 60 ps skew share added the run reads
WNS -63 ps and TNS -11 ns. With RVT cells alone the cycle-7 flag path is still
219 ps short, so that path needs LVT cells.

Not checked
===========

Clock tree, routing and the other corners and modes were not run. The SRAM
figures rest on the kit's typical model. The protocol model of the pipeline
still cancels at cycle 5.
