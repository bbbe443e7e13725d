Bisbeeite-LRX
=============

Bisbeeite-LRX is the four-link SerDes receive block of a memory cube's logic
die, built in ASAP7 at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   clock_phase
