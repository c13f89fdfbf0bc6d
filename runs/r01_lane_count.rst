r01: lane count from the first synthesis
========================================

We synthesized the whole RTL at SS with each lane count the plan allows and counted cells, to set
the default of ``LANES`` to the count nearest the planned 52,000 cells. Command:
``make synth LANES=n`` (tools/synth.tcl), commit 090a71b.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Cell area (um2)
     - SLVT share
     - Worst slack before repair (ps)
     - Passes for 32 hypotheses
   * - 4
     - 26,146
     - 3,839
     - 12.1 %
     - -70.3
     - 8
   * - 5
     - 30,289
     - 4,422
     - 13.7 %
     - -61.2
     - 7
   * - 6
     - 34,277
     - 4,995
     - 14.4 %
     - -36.4
     - 6

- Each lane costs about 4,000 cells, against the plan's estimate of 5,000 to 6,000. None of the
  allowed counts comes near 52,000: six lanes give 34,277 cells, 34% under the plan. We pad nothing
  and cut nothing, and set the default to six lanes, the nearest.
- The worst paths before repair are the 16 x 10 rotation products in the lanes (S7). All three
  counts meet 888.89 ps after placement repair (r02 for six lanes).
- Six lanes also shorten the frame: 6 passes instead of 7, so ``frame_cycles`` is 24,736 against
  28,831 at five lanes (bench workload run).
- The locked ``cells`` setting is 104,000, twice the planned count, so the sign-off size check would
  accept 156,000 cells. It misstates the requirement, and signoff/pending lists it.
