r29: release 1.5 from a clean checkout
======================================

Commit f4bae0d was cloned into an empty folder, with an empty build/ and an empty HOME, and built
there in this order, with the machine running one DRC run of 4 cores for r25 beside it for a while:

1. ``make eco-sources eco2-sources lp-sources``, the patched copies of the RTL, model and benches;
2. ``make signoff``, which takes the seven levels in turn, one sign-off run at a time, each with
   its layout, its own checks, its bad cases on the final layout and, where it applies, the IR drop
   against the release and the logic power;
3. ``signoff run signoff/rdi_compact_lp.toml --release``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off command
     - Final DEF
     - Own checks
   * - ``rdi``
     - SIGNOFF PASS, 30 checks, at 21:14
     - equal to release 1.0's (RELEASED DEF PASS, 255b377d...)
     - pass, with the bad cases on the final layout
   * - ``rdi_1250``
     - SIGNOFF PASS, 30 checks, at 21:42
     - equal to release 1.1's (RELEASED DEF PASS, 091328fc...)
     - pass
   * - ``rdi_eco1``
     - SIGNOFF PASS, 31 checks, at 22:03
     - equal to r17's (147f594d...)
     - pass; IR against release 1.0 open (tb/pending)
   * - ``rdi_1250_eco1``
     - SIGNOFF PASS, 31 checks, at 22:25
     - equal to r17's (9e29873d...)
     - pass; IR against release 1.1 open (tb/pending)
   * - ``rdi_compact``
     - SIGNOFF PASS, 30 checks, at 22:43
     - equal to release 1.3's (RELEASED DEF PASS, 2c9dbd4b...)
     - pass; IR 7.54 and 6.04 mV
   * - ``rdi_compact_eco2``
     - SIGNOFF PASS, 31 checks, at 23:10
     - equal to release 1.4's (RELEASED DEF PASS, de3494a6..., new check of review row F10)
     - pass; metal connectivity open on five nets (tb/pending, r26)
   * - ``rdi_compact_lp``
     - at f4bae0d ERROR in rebuilt (no built spare list), 29 other checks passing; at 88993a1
       SIGNOFF PASS with ``--release``, 30 checks, record 18 of 18 within 2%
     - equal to r28's (50851d00...)
     - pass; IR 7.20 and 5.81 mV, logic 24.27 mW (84.6%)

``make signoff`` passed the first six levels, each with its figures of release and its final DEF
equal to its release or record, and ended ``SIGN-OFF FAILED AT: rdi_compact_lp``:

.. code-block:: text

   ERROR rebuilt      5 of 6 items passed, 1 s
           error run: rebuilt.built: there is no file build/rdi_compact_lp/spares/spare_cells.csv
   SIGNOFF FAIL rdi_compact_lp (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The level's configuration compares its committed spare list with one built from the layout, and
only ``make spare-list`` writes that file. The working build of r28 had it from
``spare-list-committed``, so r28 did not show the gap, as r23's clean checkout had found for the
metal-only ECO's netlist. Commit 88993a1 makes level-signoff at this level write the list first.
It was pulled into the same clone, and ``make LEVEL=rdi_compact_lp spare-list``, then ``signoff
run signoff/rdi_compact_lp.toml --release`` (9 minutes), ``ir-against-release`` and
``logic-power`` ran from it. The own checks and the bad cases on the final layout had passed in
the first run and were not run again; nothing that they read changed.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 487 s
           note: survivor 21 (all): ...rdi_sequencer.sv:167: u_engine.u_sequencer.shift_pass_step[17] stuck at 1
           note: survivor 25 (all): ...rdi_sequencer.sv:105: u_engine.u_sequencer.frame_end stuck at 0
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdi_compact_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS logic: 24.27 mW (53.06 mW less 28.79 mW in the macros), 84.6 % of the released 28.706 mW, at most 25.835 mW (90 %)

At the release bars, where the design's own bench alone counts, 28 of 30 mutants were caught
(93.3%, bar 85%) and 20 of 20 control mutants. The two survivors are release 1.4's: bit 17 of the
pass step, which no legal shift step reaches, and the frame end stuck at 0, which the idle bench
catches (review row F6). Line coverage is 99.56% and branch coverage 99.28%. The figures equal
r28's: setup +36.7 ps at SS, hold +7.6 ps at FF, 53.06 mW, IR 7.20 and 5.81 mV. The checkout
stayed clean. runs/r29_signoff_report.txt holds the verdict lines of the steps.

The six earlier levels' figures are their releases': setup +32.5, +27.6, +32.6, +27.6, +34.3 and
+34.3 ps at SS and hold +8.7, +8.5, +8.2, +6.2, +8.8 and +8.8 ps at FF, in the order of the table.
Each level took 17 to 28 minutes, and ``make signoff`` ran from 20:52 to 23:27.

The open router's markers on the new layout
-------------------------------------------

As r25 did for release 1.3, ``make LEVEL=rdi_compact_lp drc-markers`` ran the open router's check on
the level's final DEF in the working build (equal to the release's, 50851d00...) and classified the
markers against the deck's windows of r28's whole run:

.. code-block:: text

   DRC MARKERS: 330 markers, 330 at tile edges, 0 elsewhere, table build/drc-markers/rdi_compact_lp/classes.csv

All 330 lie where the checker's tiles stop reading the layout, as release 1.3's 394 did, in the
same rules (end-of-line keep-out, corner and metal spacing, end-of-line spacing, two minimum-width
markers on M5) on M1 to M6. They lie in 63 windows, of which the whole run's draw of 42 windows
checked and passed 24. The other 39 are unchecked by the deck (runs/r29_drc_markers_rdi_compact_lp.csv,
written by scripts/drc_marker_classes.py), since no seeded DRC run of the new layout was made.

Not run here: seeded DRC runs of the new layout, and the own checks of ``rdi_compact_lp`` at
88993a1.
