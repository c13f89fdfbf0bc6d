r23: release 1.4 from a clean checkout, and the DRC windows of the metal-only ECO
==================================================================================

Commit 944cb62 was cloned into an empty folder, with an empty build/ and an empty HOME, and built
there in this order:

1. ``make eco-sources eco2-sources``, the patched copies of the RTL, model and benches;
2. ``make signoff``, which takes the six levels in turn, one sign-off run at a time, each with its
   layout, its own checks, its bad cases on the final layout and, at the ECO levels and the compact
   level, the IR drop against the release;
3. ``signoff run signoff/rdi_compact_eco2.toml --release``.

Step 2 passed the first five levels and stopped at ``rdi_compact_eco2`` (below). The fix, commit
7a13c19, adds one prerequisite that only the metal-only ECO level reads. It was pulled into the same
clone, and ``make LEVEL=rdi_compact_eco2 level-signoff`` and step 3 ran from it. The five other
levels were not signed off again at 7a13c19: nothing that their rules read changed.

What the clean checkout found
-----------------------------

At ``rdi_compact_eco2`` the own checks stopped on the floorplan check, which reads the synthesised
netlist of the patched RTL (``build/rdi_compact_eco2/synth/rdi.v``); the sign-off command's
equivalence reads the same file. At the metal-only ECO no layout stage makes that netlist, and
neither level-signoff nor own-checks asked for it. The working build of r22 had it from an earlier
step, so r22 did not show the gap. Commit 7a13c19 makes level-signoff, own-checks and ``make`` at
that level build it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off command
     - Final DEF
     - Own checks
   * - ``rdi``
     - SIGNOFF PASS, 30 checks passed, with its record, at 13:07
     - equal to release 1.0's (RELEASED DEF PASS, sha256 255b377d...)
     - pass, with the bad cases on the final layout
   * - ``rdi_1250``
     - SIGNOFF PASS, 30 checks passed, at 13:31
     - equal to release 1.1's (RELEASED DEF PASS, sha256 091328fc...)
     - pass (same pins, shift-mode hold between the clocks)
   * - ``rdi_eco1``
     - SIGNOFF PASS, 31 checks passed, at 13:52
     - equal to r17's (sha256 147f594d...)
     - pass; IR against release 1.0 open (tb/pending)
   * - ``rdi_1250_eco1``
     - SIGNOFF PASS, 31 checks passed, at 14:15
     - equal to r17's (sha256 9e29873d...)
     - pass; IR against release 1.1 open (tb/pending)
   * - ``rdi_compact``
     - SIGNOFF PASS, 30 checks passed, at 14:37
     - equal to release 1.3's (RELEASED DEF PASS, sha256 2c9dbd4b...)
     - pass; IR 7.54 and 6.04 mV against 12.7 and 9.3 mV
   * - ``rdi_compact_eco2``
     - at 944cb62 stopped in the own checks; at 7a13c19 SIGNOFF PASS, 31 checks passed, record 18 of
       18 within 2%, at 15:26
     - equal to r22's (sha256 de3494a6...)
     - pass: same pins (489), shift-mode hold, four-state reset, spares, read-back; the metal ECO's
       four bad cases, the used-spare case and the DRC window case fail as they must; IR against
       release 1.3 pass

The figures of ``rdi_compact_eco2`` are r22's: setup +34.3 ps at SS, hold +8.8 ps at FF
(``hold_slack_ns`` 0.008807 against r22's 0.008805 ns), static IR 7.54 mV (1.0776%) on VDD and
6.04 mV (0.8636%) on VSS, 57.48 mW, 34,308 cells at synthesis, 23 nets routed again, and the frozen
check's 14 items with 0 changes each.

``signoff run signoff/rdi_compact_eco2.toml --release`` gave SIGNOFF PASS with 31 checks at 15:43,
with nothing open in the run. tb/pending holds one row of the level, on the early run of the
synthesised netlist, which the whole run does not make. At the release bars the design's own bench
alone counts for the mutants: 27 of 30 (90%, bar 85%), with release 1.3's three survivors (lane 2's
clock-gate test enable stuck at 1, bit 17 of the sequencer's shift step, the sequencer's frame end
stuck at 0), and 20 of 20 of the control mutants. Line coverage 99.56% and branch coverage 99.30%.
runs/r23_signoff_report.txt holds the verdict lines of all three steps.

The final GDS of ``rdi_compact_eco2`` from the clean checkout and that of the working build differ
in 1,068 bytes, and KLayout's layout comparison (``LayoutDiff``) finds them equal; the DEFs are byte
equal.

DRC windows of the metal-only ECO
---------------------------------

r22 left six of the 15 windows that hold the ECO's wires unchecked by the deck. The windows that a
seed draws were read from scratch runs of seeds 1 to 31 that were stopped once the deck had cut its
windows; seed 29 was the only one of them to draw window 18,6. Seeds 7, 10, 20 and 29 were then run
whole on the working build's final GDS with the command of ``make LEVEL=rdi_compact_eco2
drc-seeds`` (``signoff run signoff/rdi_compact_eco2.toml --only drc --seed N -j 4``), about 11 minutes
each, all DRC pass.

``make LEVEL=rdi_compact_eco2 drc-windows`` over the whole run of r22 and seeds 1, 5, 7, 10, 20 and
29: 127 of the die's 209 windows checked, and ``ECO WINDOWS: 15 of 15 checked`` (window 9,0 by seed
29 and 5, 16,5 and 18,6 by seed 29, 17,6 by seed 20, 5,0 5,1 and 10,1 by seed 10, 9,1 by seed 7).
The row of tb/pending is closed. ``make LEVEL=rdi_compact_eco2 drc-seeds DRC_SEEDS='1 5 7 10 20 29'``
repeats the runs.

What was not run or is open
---------------------------

- The five levels other than ``rdi_compact_eco2`` were signed off at 944cb62, not at 7a13c19; the
  commits differ in the Makefile's prerequisites of the metal-only ECO level alone.
- The seeded DRC runs read the working build's GDS, whose layout the comparison above found equal
  to the clean checkout's.
- 82 of the compact die's 209 windows are still unchecked by the deck, none with an ECO wire.
