r28: the low-power derivative to SIGNOFF PASS
==============================================

Level ``rdi_compact_lp`` was built with B3's clock tree (r27) at commit 62eb71f and signed off in
the working build, eight layout threads: ``make LEVEL=rdi_compact_lp gds`` (2 min 41 s), ``make
LEVEL=rdi_compact_lp handoff-views spare-list-committed``, the own checks with the spread, logic
power and idle-bench bad cases, then ``signoff run signoff/rdi_compact_lp.toml --record`` (15 min),
``ir-against-release`` and ``logic-power``. The first whole run passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 290 s
   PASS  clocks       16 of 16 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 691 s
           note: survivor 21 (all): ...rdi_sequencer.sv:167: u_engine.u_sequencer.shift_pass_step[17] stuck at 1
   PASS  power        4 of 4 items passed, 788 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rdi_compact_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS logic: 24.27 mW (53.06 mW less 28.79 mW in the macros), 84.6 % of the released 28.706 mW, at most 25.835 mW (90 %)
   PASS VDD: 7.196 mV (1.0280 % at u_detect.u_buffer.u_ram (170.92, 51.84)), released 12.700 mV, -5.504 mV
   PASS VSS: 5.814 mV (0.8306 % at u_detect.u_buffer.u_ram (170.92, 51.456)), released 9.300 mV, -3.486 mV

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``rdi_compact_lp``
     - Release 1.4 (r22, r24)
   * - Logic power in the window (estimate)
     - at most 25.835 mW
     - 24.27 mW, 84.6%
     - 28.71 mW
   * - Total power in the window (estimate)
     - at most 54.6 mW
     - 53.06 mW
     - 57.48 mW
   * - Setup at SS, hold at FF
     - not negative
     - +36.7 ps, +7.6 ps
     - +34.3 ps, +8.8 ps
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - at least 31 ps
     - +59.9 ps, +62.5 ps
     - +54.1 ps, +63.6 ps
   * - Clock tree of ``core_clk`` at SS, port registers in func and shift
     - under 300 ps, within 30 ps
     - 227.5 to 259.2 ps, +15.1 ps and +22.7 ps
     - 228.0 to 250.6 ps, +9.1 ps and +14.7 ps
   * - Static IR drop, VDD and VSS (estimate)
     - at most 12.7 and 9.3 mV
     - 7.20 and 5.81 mV
     - 7.54 and 6.04 mV
   * - Frame cycles
     - at most 33,750
     - 24,736
     - 24,736
   * - Cells at synthesis, SLVT share
     - 36,000 planned, at most 35%
     - 33,428, 14.5%
     - 34,308, 12.8%
   * - Spare cells
     - about 1%, every logic cell within 20 um
     - 442 in 34 clusters, 1.09%, within 15.3 um
     - 432 in 36 clusters (release 1.3)
   * - Mutants at the release bars, coverage
     - the command's bars
     - 28 of 30 by the design's bench (29 of 30 with the idle bench), 20 of 20 control; 99.56% lines,
       99.28% branches
     - 27 of 30, 20 of 20; 99.56%, 99.30%

Power before and after
----------------------

``make LEVEL=rdi_compact_lp power-breakdown POWER_COMPARE=...`` against r24's run
(runs/r28_power_breakdown.txt, written by scripts/power_breakdown.py), in mW:

.. list-table::
   :header-rows: 1

   * - Class or flavour
     - Release 1.4
     - ``rdi_compact_lp``
     - Saved
   * - Flip-flops
     - 12.754
     - 10.423
     - 2.331
   * - Clock tree and gates
     - 5.028
     - 3.581
     - 1.447
   * - Other combinational and multiplexers
     - 10.924
     - 10.269
     - 0.655
   * - Combinational SLVT (cells)
     - 2.674 (4,663)
     - 2.858 (5,302)
     - -0.184
   * - Combinational LVT (cells)
     - 8.250 (29,237)
     - 7.411 (28,104)
     - 0.840
   * - Flip-flops SLVT (cells)
     - 1.913 (588)
     - 1.626 (582)
     - 0.287
   * - Flip-flops LVT (cells)
     - 10.841 (5,953)
     - 8.797 (6,012)
     - 2.044

By unit, the chirp store saved 1.011 mW, the sequencer 0.405, lanes 2 to 5 0.500 to 0.564 each,
lanes 0 and 1 0.165 and 0.191, the detection unit 0.202 and the shared upper tree 0.226. The new
layout has more SLVT combinational cells (5,302 against 4,663), which the repairs chose for the
lanes' paths, and they draw 0.18 mW more. Vt is thus not a gain of this release.

What was not checked here
-------------------------

- The deck checked 42 of the die's 209 windows in this run; seeded runs are in the release record.
- The survivor, bit 17 of the sequencer's pass step stuck at 1, is release 1.4's survivor under a
  new name: it matters only for a shift step that the window rule forbids (review row F6).
- Power and IR drop rest on the SRAMs' typical views and leave out glitches (estimates).
