r24: release 1.4's power in the processing window, by unit, class and threshold voltage
=========================================================================================

Before any change for the low-power derivative, release 1.4 was rebuilt in this checkout from the
head of main (a061bc5) with an empty build folder: ``make eco-sources eco2-sources`` and ``make
LEVEL=rdi_compact_eco2 gds``, eight layout threads. Both final DEFs came out equal to their
releases, ``rdi_compact`` with sha256 2c9dbd4b... and ``rdi_compact_eco2`` with de3494a6....
The sign-off command's power check then ran alone on that layout:
``signoff run signoff/rdi_compact_eco2.toml --only power -j 8`` (6 minutes), and
``make LEVEL=rdi_compact_eco2 power-breakdown POWER_RUN=...`` broke its per-instance report down
(runs/r24_power_breakdown.txt, written by scripts/power_breakdown.py).

.. code-block:: text

   power_mw 57.477  internal 44.443  switching 11.773  leakage 1.261
   clock 5.028  sequential 12.754  combinational 10.924  macro 28.771
   workload_ns 21965.6

The logic, ``power_mw`` less ``macro_power_mw``, is 28.706 mW, so the target of 90% is 25.835 mW.
Every class and figure of the breakdown adds up to the report's within 0.0001 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - SRAM macros
     - 9
     - 28.771
   * - Flip-flops (internal 10.660, switching 2.059)
     - 6,506
     - 12.754
   * - Enable multiplexers
     - 1,835
     - 0.012
   * - Clock tree, core levels 1 to 5 and fabric levels 1 to 3
     - 47
     - 0.635
   * - Clock tree leaves, core levels 6 to 8 and fabric level 4
     - 402
     - 4.369
   * - Clock gates
     - 9
     - 0.022
   * - Other combinational
     - 31,664
     - 10.912

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - mW
   * - Six lanes, 2.95 to 3.22 each
     - 3,139
     - 18.454
   * - Window crossbar
     - 596
     - 3.834
   * - Chirp store
     - 1,120
     - 3.242
   * - Detection
     - 589
     - 0.873
   * - Clock tree shared between units
     - 
     - 0.832
   * - Sequencer
     - 323
     - 0.527
   * - All others (capture, frame control, register port, crossings, bus stages, scan port
       buffers)
     - 739
     - 0.944

By threshold voltage, the 588 SLVT flip-flops draw 1.913 mW and the 4,663 SLVT combinational
cells 2.674 mW. Every clock cell is LVT, and there is no RVT cell.

What we read from it:

- The enable multiplexers draw almost nothing, because their inputs hold when their registers
  hold. A register that holds still draws its clock pin's energy, so a gate saves the flip-flops'
  internal power and the leaf buffers behind them.
- The lanes take 64% of the logic. In the workload's 32 hypotheses the sixth pass uses lanes 0
  and 1 only, and lanes 2 to 5 still compute for 4,096 cycles.
- 87% of the tree's power is in its leaves.
- 93% of the combinational switching power is in cells of 0.1 to 10 uW each. The 20 busiest
  cells draw 3 to 5.4 uW each, inverters and repair buffers in the lanes and the window, so no
  single net is worth a placement measure.

Unchecked: the activity is that of the sign-off command's gate-level run of the workload, without
glitches, and the SRAM figures are clock-pin energy of typical views that ignore the chip enable
(estimates).
