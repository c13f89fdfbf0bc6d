r12: first layout and whole sign-off run of the speed grade
==========================================================

The released RTL, synthesized at 800 ps (r11), went on through the clock tree, routing, the ECO stage
and the GDS with the released flow settings (``make LEVEL=rdi_1250 gds``, commit 58850cb with the
layout settings of r11), and then through a whole sign-off run, ``signoff run signoff/rdi_1250.toml``.
The pins were still placed by the floorplan script itself in this layout.

Sign-off
--------

28 checks passed. The two that failed had nothing to compare yet::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file handoff/rdi_1250/rdi.lef
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rdi_1250: run once with --record, and commit it
   SIGNOFF FAIL rdi_1250 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10)
     - Grade, first layout
   * - Setup slack, func SS
     - +32.5 ps at 888.89 ps
     - +23.9 ps at 800 ps
   * - Hold slack, FF
     - +8.7 ps
     - +9.1 ps
   * - Core clock mean arrival, skew (sign-off figures)
     - 226 ps, 23.7 ps
     - 228 ps, 30.0 ps
   * - Power in the processing window (estimate)
     - 56.7 mW, SRAMs 28.8 mW
     - 63.6 mW, SRAMs 31.9 mW
   * - IR drop, VDD (estimate)
     - 12.7 mV (1.81%)
     - 14.1 mV (2.01%)
   * - IR drop, VSS (estimate)
     - 9.3 mV (1.33%)
     - 12.2 mV (1.74%)
   * - frame_cycles
     - 24,736
     - 24,736
   * - Synthesized cells
     - 34,268
     - 35,293

The cells are the same design as release 1.0, so the bench, coverage, mutants, equivalence and
crossing checks gave release 1.0's results: 29 of 30 and 20 of 20 mutants with the extra bench
(27 of 30 by the design's own bench), and the same survivor, bit 17 of lane 5's per-pass shift
step. Each SRAM draws 3.54 mW in Liberty in this window, above the 3.33 mW that the IR model needs
at 1.25 GHz, so no macro power is added.

What the run showed
-------------------

The grade signs off on its own limits, but three things that release 1.0 promised the SoC did not
hold on this layout:

- Pins. 465 of the 489 pins moved from release 1.0's positions, because the pin placer works from
  the new netlist (r11).
- IR drop. Both rails drop more than release 1.0's, VDD by 11% with the 12% more power, and VSS by
  31%. The worst VDD point is the detection buffer at the east edge (205 um, 55 um), as in release
  1.0. The worst VSS point is a cluster of clock buffers in the bank channel at the south edge
  (54 um, 10 um). The SoC's share of the 3% budget in doc/integration.rst would shrink by those
  amounts.
- Hold between the clocks in shift mode (scripts/shift_crossing_hold.tcl on this layout): core to
  fabric +54.7 ps against release 1.0's 47.1 ps, but fabric to core +30.6 ps against 31.2 ps, on
  ``u_cdc.command_shift_base[9]`` to ``u_frame.shift_base[9]``. The SoC's 31 ps between the clock
  pins would then leave a hold miss.

r13 takes up each of them.
