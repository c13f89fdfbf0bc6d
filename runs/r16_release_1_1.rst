r16: release 1.1 from a clean checkout
=======================================

Commit addb622 was cloned into an empty folder, with an empty build/ and an empty HOME, and built
there in this order:

1. ``make LEVEL=rdi_1250 handoff`` beside ``make signoff``, which built level ``rdi`` from the RTL to
   GDS and its views, ran its own checks and then the sign-off command;
2. ``make grade-signoff``, the same for the speed grade, whose own checks reuse the grade's build;
3. ``signoff run signoff/rdi.toml --release`` and ``signoff run signoff/rdi_1250.toml --release``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0, ``rdi``
     - Speed grade, ``rdi_1250``
   * - Sign-off command
     - SIGNOFF PASS, 30 checks, record within 2% of runs/signoff.csv
     - SIGNOFF PASS, 30 checks, record within 2% of runs/signoff.csv
   * - Rebuilt views against the committed ones
     - 5 of 5
     - 5 of 5
   * - Final DEF
     - equal to release 1.0's (RELEASED DEF PASS)
     - equal to the layout of r14, byte for byte
   * - Own checks
     - floorplan 28 of 28, SLVT 11.8%, scan shift, scan enable, SRAM paths, clock report, read-back
     - the same (SLVT 14.5%), with SAME PINS PASS and SHIFT CROSSING HOLD PASS (+65.1, +62.0 ps)
   * - Release bars (``--release``)
     - SIGNOFF PASS, 30 checks, nothing open
     - SIGNOFF PASS, 30 checks, nothing open

The figures equal those of r10 for release 1.0 and of r14 for the speed grade: setup +32.5 and
+27.6 ps at SS, hold +8.7 and +8.5 ps at FF, IR drop 12.7 and 7.4 mV on VDD and 9.3 and 5.9 mV on
VSS, 56.7 and 64.4 mW (estimates), frame_cycles 24,736 for both. The release excerpts are in
r16_signoff_report.txt.

At a release only the design's own bench counts for the mutants: 27 of 30 for both grades, above
the bar of 26, with the survivor of bit 17 of lane 5's shift step listed in the README.

Not rerun here: the seeded DRC runs of r15, which ran on the same GDS files in the working build.
