====
Runs
====

Every flow run that decided something, in order, with a record where one was
written. Timing is setup at the slow corner (SS, 0.63 V, 100 C) in func mode,
with ideal clocks, 5% OCV, 28 ps of setup uncertainty and 10% on the SRAM
arcs. Hold, global-route overflow and DRC are not measured before the clock
tree and routing, so those columns say "not run".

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

Bank runs 1 to 3 were made on the bank flow while its RTL changed; run 4 is
``make bank-place`` and was repeated with the same figures from a clean
checkout by ``.ci/run``. Top run 2 is ``make top-place`` on the final top RTL.
The private timing loops of :doc:`bank_rtl_timing` and :doc:`top_rtl_timing`
are described there and not listed here.
