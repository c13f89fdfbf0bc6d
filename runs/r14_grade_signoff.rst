r14: whole sign-off of the speed grade
======================================

The grade's final layout has every fix of r13: pins from the released abstract, port buffers at
their pins, M5 straps every 2.7 um, M7 and M8 straps every 5.4 um, and the shift-mode hold repair
between the clocks. It was built with ``make LEVEL=rdi_1250 gds``, its views were written with
``make grade-handoff-views`` and committed (commit 2e39516), the own checks ran with
``make grade-own-checks``, and the sign-off command ran whole with ``--record``, which wrote the
grade's rows of runs/signoff.csv. The report's lines are in r14_signoff_report.txt.

Verdict: ``SIGNOFF PASS rdi_1250: 29 passed; not applicable: frozen, antenna, levels, faults,
record``. The own checks all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10)
     - Grade, first layout (r12)
     - Grade, final (r14)
   * - Setup slack, func SS
     - +32.5 ps
     - +23.9 ps
     - +27.6 ps
   * - Setup slack, shift SS
     - +4,871.5 ps
     - not read
     - +4,699.9 ps
   * - Hold slack, FF and SS
     - +8.7 ps, +26.3 ps
     - +9.1 ps, +26.2 ps
     - +8.5 ps, +25.9 ps
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - +47.1 ps, +31.2 ps
     - +54.7 ps, +30.6 ps
     - +65.1 ps, +62.0 ps
   * - IR drop, VDD (estimate)
     - 12.7 mV (1.81%)
     - 14.1 mV (2.01%)
     - 7.4 mV (1.06%)
   * - IR drop, VSS (estimate)
     - 9.3 mV (1.33%)
     - 12.2 mV (1.74%)
     - 5.9 mV (0.85%)
   * - Power in the processing window (estimate)
     - 56.7 mW
     - 63.6 mW
     - 64.4 mW, SRAMs 31.9 mW
   * - Current per rail (power over 0.7 V)
     - 81 mA
     - 91 mA
     - 92 mA
   * - Core clock insertion at SS, own check
     - 217.5 to 243.3 ps
     - not read
     - 226.9 to 263.0 ps
   * - Port registers from the mean, func and shift, own check
     - 6.4 ps, 19.9 ps
     - not read
     - 24.2 ps, 27.4 ps
   * - SLVT share of cells
     - 11.8%
     - not read
     - 14.5%
   * - Cell area (sign-off)
     - 5,959.9 um2
     - 6,054.1 um2
     - 6,128.2 um2
   * - Pins away from handoff/rdi.lef
     - 0
     - 465 of 487
     - 0 (SAME PINS PASS)
   * - frame_cycles
     - 24,736
     - 24,736
     - 24,736

Other own checks on this layout: scan shift of the 8 chains (857 to 858 flops and 493) passed; the
scan enable reaches all 6,506 SE and clock-gate pins with timed paths, setup +4,698.4 ps at SS and
hold +21.7 ps at FF; the worst SRAM paths have setup +300.7 ps at SS and hold +16.5 ps at FF
(estimate); the floorplan check passed 28 of 28 items. The read-back of the committed views passed,
with outputs up to 25.7 ps worse at setup and 14.0 ps worse at hold than the block, within the
derived 28.3 ps and 17.5 ps, and no input more than 0.14 ps better.

The SRAM clock pins are clocked 12.6 to 33.1 ps ahead of the mean register arrival at SS. That skew
is on purpose, as in release 1.0: the SRAM inputs need 50 ps of hold, and their outputs have over
300 ps of setup to spare.

The denser grid left the deck's stock classes with more markers: 88,398 against release 1.0's
36,002, most of them ``V7.M8.AUX.2`` (49,250) and ``V4.M5.AUX.2`` (12,611) at the added grid vias.
These classes are broken by stock blocks too and are not judged, and no new class appeared. The
deck ran on 53 of the 264 windows (r15 adds seeded runs).

Not run: the grade's RTL proof against the final netlist left 722 of 20,410 compare points to
20,000 random cycles, as in release 1.0.
