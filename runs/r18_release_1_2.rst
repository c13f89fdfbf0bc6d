r18: release 1.2 from a clean checkout
======================================

Commit 4e9953b was cloned into an empty folder, with an empty build/ and an empty HOME, and built
there in this order, one sign-off run at a time:

1. ``make LEVEL=rdi_eco1 level-signoff`` and ``make LEVEL=rdi_1250_eco1 level-signoff``. Each built its
   grade's released layout from the RTL on the way, then the patched RTL, the ECO, the own checks,
   the views and the sign-off command, and the IR drop against the grade's release;
2. ``make released-def`` and ``make LEVEL=rdi_1250 released-def`` on those rebuilt grade layouts;
3. ``signoff run --release`` on both ECO configurations;
4. ``make LEVEL=rdi level-signoff`` and ``make LEVEL=rdi_1250 level-signoff``.

These are the steps of ``make signoff``, with the ECO levels first. The commits after 4e9953b change
only documents and run records.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - ``rdi``
     - ``rdi_1250``
     - ``rdi_eco1``
     - ``rdi_1250_eco1``
   * - Sign-off command
     - SIGNOFF PASS, 30 checks, record within 2%
     - not finished when this record was written
     - SIGNOFF PASS, 31 checks, record within 2%
     - SIGNOFF PASS, 31 checks, record within 2%
   * - Final DEF
     - equal to release 1.0's (RELEASED DEF PASS)
     - equal to release 1.1's (RELEASED DEF PASS)
     - equal to r17's (sha256 147f594d...)
     - equal to r17's (sha256 9e29873d...)
   * - Own checks
     - read-back, scan shift, floorplan, clocks, SLVT 11.8%: pass
     - not finished (its released DEF: RELEASED DEF PASS in step 2)
     - read-back, same pins, scan shift, four-state reset, unit bench, floorplan, clocks, SLVT: pass;
       IR against release 1.0 open (tb/pending)
     - the same with the shift-mode hold between the clocks: pass; IR against release 1.1 open
   * - Release bars (``--release``)
     - not run here (release 1.0, r16)
     - not run here (release 1.1, r16)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

At the release bars only the design's own bench counts for the mutants: 27 of 30 on both ECO
configurations, with the survivors of releases 1.0 and 1.1 (bit 17 of lane 5's shift step, and two
that the extra bench of the RTL catches, which does not count at a release).

The own pending rows (the IR drop of each ECO level, and the early runs' scan false paths) did not
stop the release bars.

CI (.ci/run in a clean clone of 4e9953b) passed in 2,321 s while this run loaded the machine.

Not finished here: step 4 for the speed grade, whose whole run was still going when this record was
written; its layout equals release 1.1's (step 2), which r16 signed off. Not rerun here: the seeded
DRC runs of r17, which ran on the same GDS files in the working build.
