r15: seeded DRC runs on both grades
===================================

The drc check samples 53 of the die's 264 windows (22 by 12). Each grade's release GDS (r10 and r14)
was checked again with ``make drc-seeds`` (``signoff run ... --only drc --seed N``, each run in its
own folder), and ``make drc-windows`` counted the windows that the whole run and the seeded runs
checked together.

.. list-table::
   :header-rows: 1

   * - Grade
     - Runs
     - Verdicts
     - Windows checked together
   * - Release 1.0, ``rdi``
     - whole run and seeds 1 to 12
     - drc pass in all 13, 0 violations
     - 163 of 264
   * - Speed grade, ``rdi_1250``
     - whole run and seeds 1 to 10
     - drc pass in all 11, 0 violations
     - 163 of 264

The draws favour the windows with cells. The last seeds added 1 to 8 windows each, and the 101
windows left on each grade are mostly over the eight banks, the detection buffer and the empty
corners, which no seed drew. They stay unchecked by the deck.
