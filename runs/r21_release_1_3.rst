r21: release 1.3 from a clean checkout
======================================

Commit 6195aed was cloned into an empty folder, with an empty build/ and an empty HOME, and built
there in this order:

1. ``make eco-sources``, then the final layout and hand-off views of ``rdi``, ``rdi_1250`` and
   ``rdi_compact`` side by side (``make LEVEL=NAME gds handoff``), then those of the two ECO levels
   side by side. These are the stages that ``make`` and ``make signoff`` run, at the same pinned
   thread count;
2. ``make signoff``, which takes the five levels in turn, one sign-off run at a time, each with its
   own checks, its bad cases on the final layout and, at the ECO levels and the compact level, the
   IR drop against the release;
3. ``signoff run signoff/rdi_compact.toml --release``.

The commits after 6195aed change only documents, run records and the DRC window record's grid
(scripts/drc_windows.py, which no step here runs).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off command
     - Final DEF
     - Own checks
   * - ``rdi``
     - SIGNOFF PASS, 30 checks, record within 2%
     - equal to release 1.0's (RELEASED DEF PASS)
     - pass, with the bad cases on the final layout
   * - ``rdi_1250``
     - SIGNOFF PASS, 30 checks, record within 2%
     - equal to release 1.1's (RELEASED DEF PASS)
     - pass
   * - ``rdi_eco1``
     - SIGNOFF PASS, 31 checks, record within 2%
     - equal to r17's (sha256 147f594d...)
     - pass; IR against release 1.0 open (tb/pending)
   * - ``rdi_1250_eco1``
     - SIGNOFF PASS, 31 checks, record within 2%
     - equal to r17's (sha256 9e29873d...)
     - pass; IR against release 1.1 open (tb/pending)
   * - ``rdi_compact``
     - SIGNOFF PASS, 30 checks, record within 2% (18 of 18), the same figures as r20
     - equal to r20's (sha256 2c9dbd4b...)
     - pass: floorplan, clocks, scan shift with the spare list, spares, shift-mode hold, four-state reset, read-back, SLVT; spread bad case fails; IR 7.543 and 6.045 mV against 12.7 and 9.3 mV

``make signoff`` ended with ``SIGN-OFF PASSED AT: rdi rdi_1250 rdi_eco1 rdi_1250_eco1 rdi_compact``
at 04:53, two hours after the start. The layouts of all five levels took four minutes side by side,
and each level's own checks and sign-off run took 20 to 25 minutes.

``signoff run signoff/rdi_compact.toml --release`` then gave SIGNOFF PASS with 30 checks at 05:07,
with nothing open for the level: tb/pending holds no row of ``rdi_compact``. At the release bars only
the design's own bench counts for the mutants: 27 of 30, with the survivors of release 1.2 (bit 17
of the shift step in the sequencer, a lane clock gate's test enable stuck at 1, and the sequencer's
frame end stuck at 0 in its running flag), against the bar of 26.

CI (.ci/run in a clean clone of 7158f5e, whose code equals 6195aed's) passed in 1,016 s with the
machine otherwise idle, before this run started.
