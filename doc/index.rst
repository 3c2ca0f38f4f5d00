========
Orris-IC
========

Orris-IC is the shared instruction cache of our automotive safety GPU, built
in ASAP7 as eight bank partitions and a top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   protocol_model
