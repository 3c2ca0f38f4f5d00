===========================================
Top RTL timing at placement, slow corner
===========================================

The first placement of the top with its real RTL read WNS -525 ps after
``repair_design`` and about -105 ps after ``repair_timing``, with 1,336
failing endpoints. The top's paths cross the spine: a bank in row 4 is about
450 um from the head band, and row 1 about 420 um from the L2 end, and such a
wire costs 100 to 200 ps at SS even when buffered. Any logic on a path that
crosses the spine was therefore too much.

Runs were made with the top flow's own floorplan, grid and scan stages
(``flow/orris_ic/``) and a cut-down placement (port buffers, repair, detailed
placement) in a private folder, timed in func mode at SS with ideal clocks,
5% OCV and 28 ps of setup uncertainty, and the banks timed from the placed
bank's slow Liberty view.

Cause
=====

Worst groups before repair, first run::

  g_pair[0].u_response_order.order_count[4]/D     -525 ps
  u_miss_arbiter.l2_miss_id / l2_miss_addr         -416 / -413 ps
  g_pair[*].u_request_port core_ready              -359 ps
  u_fill_stage.head / spare                        -347 / -287 ps

The order FIFO's push, pop, count and credit logic sat behind the bank's
queued pulse and the pair's issue; the miss arbiter picked among eight banks'
``miss_valid`` and ``miss_line`` straight off the spine wires; the request
port decoded the bank and checked credit and bank readiness in one cycle;
and the fill stage's registers loaded under ``l2_fill_valid``.

Fix
===

* Order FIFO push one cycle later behind a pending register, credit and room
  flags registered, the take select choosing among precomputed values.
* Bank decoded one-hot in the input register and each bank's ready registered
  at the top.
* ``miss_valid`` registered at the top, with the bank skipped for two cycles
  after its take, so a miss reaches the L2 one cycle later.
* Fill stage data registers loading whenever allowed, target banks decoded on
  the way in.
* The top reset as one register per bank and per unit, kept apart.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS after repair (ps)
     - cells (synthesis)
   * - first RTL
     - -525
     - about -105
     - -23,089
     - 20,072
   * - all changes
     - see the flow run
     - -10.2
     - -12.2
     - 19,844

The bench passes at both levels after every change, with the 11-cycle hit
unchanged. The one failing endpoint left was ``u_miss_arbiter.priority_mask``
from the ``l2_miss_ready`` port.

Not checked
===========

Hold, the other modes, and anything after placement. The private loop's
legality check found ten cells outside their region (mostly repair buffers),
so the flow's own placement run of the same RTL is the figure of record.
