Runs
====

Each row is one run that decided something. Timing is at SS (0.63 V, 100 C) with the func
constraints, 5% derates and the specification's uncertainty, from the router's own estimate at the
stage reached. Hold at placement is with ideal clocks. Area is standard cells without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 090a71b
     - synthesis, LANES 4, 5, 6
     - -70.3, -61.2, -36.4 (ideal, before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,839, 4,422, 4,995
     - r01_lane_count.rst
   * - r02
     - 090a71b
     - detailed placement, LANES 6
     - +26.4
     - 0
     - -9.4 (ideal clocks)
     - not run
     - not run
     - 5,848 placed (52.2% with macros)
     - r02_trial_placement.rst
