Releases
========

Tambov-RDI, the range-Doppler integrator of a coherent lidar SoC, is one flat ASAP7 block that is
built at several levels from one repository. Each level has its own design description, sign-off
configuration, build folder and folder of hand-off views, and a release is a level that a clean
checkout rebuilt and signed off with the release bars. The sign-off command covers function
(testbench, gate-level runs, equivalence with the RTL), timing in both modes at SS, TT and FF, the
clock trees, electrical limits, placement, routing, DRC, the connectivity check that stands in for
LVS, power, IR drop and the hand-off views.

Every figure below names the run record in runs/ that holds it and the commit that the run was
built from. Figures that rest on the SRAMs' typical-only views are marked as estimates: the slack
of paths at an SRAM, the power and the IR drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Core clock at SS
     - Built from
     - Hand-off views
   * - ``rdi``
     - 1.0
     - 1.125 GHz (888.89 ps)
     - the RTL
     - handoff/
   * - ``rdi_1250``
     - 1.1
     - 1.25 GHz (800 ps)
     - the same RTL
     - handoff/rdi_1250/
   * - ``rdi_eco1``
     - 1.2
     - 1.125 GHz
     - release 1.0's final database and the frame-number ECO
     - handoff/rdi_eco1/
   * - ``rdi_1250_eco1``
     - 1.2
     - 1.25 GHz
     - release 1.1's final database and the frame-number ECO
     - handoff/rdi_1250_eco1/
   * - ``rdi_compact``
     - 1.3, clean-checkout release run r21
     - 1.125 GHz
     - the function of release 1.2 in a die of 181.44 x 103.68 um
     - handoff/rdi_compact/
   * - ``rdi_compact_eco2``
     - 1.4, clean-checkout release run r23
     - 1.125 GHz
     - release 1.3's final DEF and the metal-only abort-reporting ECO
     - handoff/rdi_compact_eco2/
   * - ``rdi_compact_lp``
     - 1.5, clean-checkout release run r29
     - 1.125 GHz
     - release 1.4's function with the power patch, laid out afresh in release 1.3's die
     - handoff/rdi_compact_lp/

Release 1.0, level ``rdi``
--------------------------

Release 1.0 runs the core clock at 1.125 GHz in the slow corner (SS, 0.63 V, 100 C). We released it
from a clean checkout of commit cbf6ecb into an empty build folder (runs/r10_release.rst). There
``make signoff`` rebuilt the block from the RTL to GDS with its hand-off views, ran the own checks
and then the whole sign-off run, which gave SIGNOFF PASS with 30 checks. The final DEF came out
byte-equal to that of r08 (sha256 255b377d806d51de), and ``signoff run --release`` passed with
nothing open.

The clean checkouts of r16 (commit addb622) and r18 (commit 4e9953b) rebuilt the same final DEF
(``make released-def``) and gave SIGNOFF PASS again, so the figures of r10 still stand. The views
are described in "Tambov-RDI integration", section "Hand-off views". runs/units.png shows the final
layout with its cells coloured by unit (runs/r06_units.rst).

.. list-table::
   :header-rows: 1
   :widths: 26 24 28 22

   * - Figure
     - Target
     - Result
     - Run, commit
   * - Sign-off command, clean checkout
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - r10, cbf6ecb; r16, addb622; r18, 4e9953b
   * - Release bars (``signoff run --release``)
     - pass, nothing open
     - pass, nothing open
     - r10, cbf6ecb; r16, addb622
   * - Setup slack at SS, func and shift
     - not negative
     - +32.5 ps, +4,871.5 ps
     - r08, 9ab0937; r10, cbf6ecb
   * - Hold slack at FF and SS
     - not negative
     - +8.7 ps, +26.3 ps
     - r08, 9ab0937; r10, cbf6ecb
   * - Paths at an SRAM, setup at SS and hold at FF (estimate)
     - not negative
     - +406.7 ps, +14.6 ps
     - r10, cbf6ecb (``make sram-slack``)
   * - Scan enable to every SE and clock-gate TE pin in shift, setup and hold
     - timed, not negative
     - 6,506 pins, +4,868.7 ps, +31.2 ps
     - r07, a62b393; r10, cbf6ecb
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - not negative
     - +47.1 ps, +31.2 ps
     - r08, 9ab0937
   * - Frame time, 32 hypotheses (``frame_cycles``)
     - at most 33,750 cycles
     - 24,736
     - r08, 9ab0937; r10, cbf6ecb
   * - Die area
     - at most 23,795 um2
     - 23,794.6 um2, 216.00 x 110.16 um
     - r08, 9ab0937; r10, cbf6ecb
   * - Starting utilization, aspect
     - 48%, 2:1 at RTL freeze
     - 48.98%, 2.0
     - r02, 090a71b
   * - Pins
     - as specified
     - floorplan check passes, 28 of 28
     - r10, cbf6ecb; r16, addb622
   * - Static IR drop per rail, with the bump model (estimate)
     - at most 3%
     - VDD 12.7 mV (1.81%), VSS 9.3 mV (1.33%)
     - r08, 9ab0937; r10, cbf6ecb
   * - Power in the processing window (estimate)
     - reported
     - 56.7 mW (SRAMs 28.8 mW), 81 mA a rail
     - r08, 9ab0937; r10, cbf6ecb
   * - Clock tree at SS, own check
     - insertion under 300 ps, port registers within 30 ps of the mean
     - 217.5 to 243.3 ps, port registers 6.4 ps (func) and 19.9 ps (shift)
     - r10, cbf6ecb
   * - SLVT share of cells
     - at most 35%
     - 11.8%
     - r10, cbf6ecb
   * - Cells at synthesis
     - 52,000 planned, the size check allows 1.5 times
     - 34,268 (39,689 placed)
     - r06, 2eeb9b4; r10, cbf6ecb
   * - Testbench, coverage, mutants
     - every run, 90% of lines and branches, 26 of 30 and 14 of 20
     - 12 of 12, 99.6%, 99.3%, 29 of 30 and 20 of 20 (27 of 30 by the design's own bench)
     - r08, 9ab0937; r10, cbf6ecb
   * - DRC, connectivity, routing, equivalence
     - clean
     - 0 violations, no open or short, equal to the RTL
     - r08, 9ab0937
   * - DRC windows checked by the whole run and seeded runs
     - as many of the 264 as the draws allow
     - 163 of 264, 13 runs, all pass
     - r15, 2e39516 (GDS of r10)
   * - Hand-off views read back, rebuilt views equal to the committed ones
     - pass
     - HANDOFF CHECK PASS, 5 of 5
     - r10, cbf6ecb
   * - Final DEF from a rebuild
     - release 1.0's, byte for byte
     - RELEASED DEF PASS
     - r16, addb622; r18, 4e9953b

The items below stay open or unchecked on release 1.0. Unless the later sections say otherwise, they
hold for every later level too.

- One mutant survives: bit 17 of the per-pass shift step of lane 5, which the start rule keeps from
  reaching any output (runs/r03_first_signoff.rst). The two other survivors of r04 are caught by
  the extra bench of the RTL (runs/r05_idle_checks.rst), which does not count at a release.
- The SRAMs have typical-only views, so the SRAM path slack, the power and the IR drop are
  estimates.
- The DRC deck samples the die's 264 windows, 53 in a whole run. The whole run and the seeded runs
  of r15 together checked 163 of them, and the other 101, mostly over the banks, the detection
  buffer and the empty corners, were never drawn. The 36,832 markers in 13 rules that stock blocks
  also break are not judged (r08, r10).
- ASAP7 has no LVS deck, so the connectivity of the GDS was traced to the cells' pins and no device
  was extracted.
- The proof of the final netlist against the RTL left 721 of 20,410 compare points, in the lanes'
  product registers, to 20,000 random cycles (r10).
- The lanes did not land in the plan's columns (runs/r06_units.rst). The speed grade's paths near
  failing are arithmetic inside a lane, so the lanes got no placement guidance
  (runs/r11_trial_800.rst).
- In shift mode both clock ports must come from the tester's one scan clock, within 31 ps of each
  other at FF. This is given in "Tambov-RDI integration", section "Clocks, resets and modes".
- The timing views read the functional resets about 200 ps better than the block, because their
  bound ignores clock latency ("Tambov-RDI integration", section "Timing views").
- Events that the core raises within about 13.3 ns before a core reset may be lost
  ("Tambov-RDI interface", section "Events"). The locked testbench does not reach this window, so
  it is not tested.

Release 1.1, level ``rdi_1250``
-------------------------------

Release 1.1 adds the speed grade, which runs the core clock at 1.25 GHz for the SoC's variant with a
2.5 GS/s ADC. It has the RTL, die, pins and port budgets of release 1.0 and drops into the SoC
floorplan made for it. What differs is derived in "Tambov-RDI plan", section "Speed grade at
1.25 GHz", and given for integration in "Tambov-RDI integration", section "Speed grade at 1.25 GHz".

The grade's final layout was signed off whole in r14 (commit 2e39516, SIGNOFF PASS with 29 checks,
the record written by that run). We released it from a clean checkout of commit addb622 with build/
empty (runs/r16_release_1_1.rst). ``make signoff`` rebuilt release 1.0 to its released DEF and gave
SIGNOFF PASS, and ``make grade-signoff`` gave SIGNOFF PASS with 30 checks for the grade, with its
own checks passing, among them the same pins as release 1.0 and the shift-mode hold between the
clocks. The grade's final DEF was equal to that of r14, and ``signoff run --release`` passed on both
configurations with nothing open. Level ``rdi_1250`` holds release 1.1's final DEF (sha256
091328fc...) with ``make LEVEL=rdi_1250 released-def``, which passed again on the rebuild of r18.

.. list-table::
   :header-rows: 1
   :widths: 26 24 28 22

   * - Figure
     - Target
     - Result
     - Run, commit
   * - Sign-off command, clean checkout
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - r16, addb622
   * - Release bars (``signoff run --release``)
     - pass, nothing open
     - pass, nothing open
     - r16, addb622
   * - Setup slack at SS, func and shift
     - not negative
     - +27.6 ps, +4,699.9 ps
     - r14, 2e39516
   * - Hold slack at FF and SS
     - not negative
     - +8.5 ps, +25.9 ps
     - r14, 2e39516
   * - Paths at an SRAM, setup at SS and hold at FF (estimate)
     - not negative
     - +300.7 ps, +16.5 ps
     - r14, 2e39516 (``make sram-slack``)
   * - Scan enable to every SE and clock-gate TE pin in shift, setup and hold
     - timed, not negative
     - 6,506 pins, +4,698.4 ps, +21.7 ps
     - r14, 2e39516
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - at or above release 1.0's
     - +65.1 ps, +62.0 ps
     - r14, 2e39516; r16, addb622 (``make grade-shift-crossing-hold``)
   * - Frame time, 32 hypotheses (``frame_cycles``)
     - at most 37,500 cycles
     - 24,736
     - r14, 2e39516
   * - Die area
     - release 1.0's outline, at most 23,795 um2
     - 23,794.6 um2, 216.00 x 110.16 um
     - r14, 2e39516
   * - Pins
     - equal to handoff/rdi.lef
     - SAME PINS PASS, 489 pins
     - r14, 2e39516; r16, addb622
   * - Starting utilization
     - release 1.0's outline
     - 48.98% from release 1.0's netlist, 49.24% from the grade's own
     - r16, addb622
   * - Static IR drop per rail, with the bump model (estimate)
     - at most release 1.0's
     - VDD 7.4 mV (1.06%), VSS 5.9 mV (0.85%)
     - r14, 2e39516
   * - Power in the processing window (estimate)
     - reported
     - 64.4 mW (SRAMs 31.9 mW), 92 mA a rail
     - r14, 2e39516
   * - Clock tree at SS, own check
     - insertion under 300 ps, port registers within 30 ps of the mean
     - 226.9 to 263.0 ps, port registers 24.2 ps (func) and 27.4 ps (shift)
     - r14, 2e39516
   * - SLVT share of cells
     - at most 35%
     - 14.5%
     - r14, 2e39516
   * - Cells at synthesis
     - 38,000 planned, the size check allows 1.5 times
     - 35,293
     - r14, 2e39516
   * - Testbench, coverage, mutants
     - every run, 90% of lines and branches, 26 of 30 and 14 of 20
     - 12 of 12, 99.6%, 99.3%, 29 of 30 and 20 of 20 (27 of 30 by the design's own bench)
     - r12, 58850cb; r14, 2e39516; r16, addb622
   * - DRC, connectivity, routing, equivalence
     - clean
     - 0 violations, no open or short, equal to the RTL
     - r14, 2e39516
   * - DRC windows checked by the whole run and seeded runs
     - as many of the 264 as the draws allow
     - 163 of 264, 11 runs, all pass
     - r15, 2e39516
   * - Hand-off views read back, rebuilt views equal to the committed ones
     - pass
     - HANDOFF CHECK PASS, 5 of 5
     - r14, 2e39516; r16, addb622
   * - Final DEF from a rebuild
     - release 1.1's, byte for byte
     - RELEASED DEF PASS
     - r18, 4e9953b

Besides the items of release 1.0, these stay open or unchecked on the speed grade:

- The grade keeps release 1.0's outline. Its own netlist, synthesized at 800 ps, would start at
  49.24% utilization there, above the 48 +- 1% band that fixed the outline. The floorplan check
  counts the outline's utilization from release 1.0's netlist and reports the grade's beside it.
- The stream inputs have the least setup margin at 800 ps, 27.3 ps in the views at SS
  ("Tambov-RDI integration", section "Speed grade at 1.25 GHz").
- The denser grid leaves 88,398 markers of the deck's stock classes, most of them at the added grid
  vias (r14). These classes are not judged, and no other class appeared. Note that r14 compares them
  with 36,002 markers on release 1.0, while the run records of release 1.0 give 36,832.
- The proof against the RTL left 722 of 20,410 compare points to 20,000 random cycles (r14).
- The testbench keeps its own frame limit of 33,750 cycles, tighter than the grade's 37,500.
- The seeded DRC runs of r15 were not run again in r16, since they ran on the same GDS files.

Release 1.2, levels ``rdi_eco1`` and ``rdi_1250_eco1``
------------------------------------------------------

Release 1.2 puts a frame number into bits 63:56 of every detection beat and reads version 0x02 in
``ID``. It is made as a functional ECO on both released layouts, level ``rdi_eco1`` on release 1.0
and ``rdi_1250_eco1`` on the speed grade, so the pins, the floorplan and everything else stay as
released. The function is given in "Tambov-RDI interface", section "Frame number", the patch, its
derivation and the ECO targets in "Tambov-RDI plan", section "Functional ECO 1: frame number", and
what changes for integration in "Tambov-RDI integration", section "Release 1.2: frame number".

Both ECO levels gave SIGNOFF PASS with 30 checks from their whole sign-off runs on their final
layouts (runs/r17_eco_signoff.rst, commit 045659a, views and record in commit 1eb2726). The speed
grade's first layout had failed gatesim, equiv and rtl, because the patch script put the ``ID`` edit
on the pin that holds the term in release 1.0's netlist. The script now chooses the pin by function.

We released it from a clean checkout of commit 4e9953b (runs/r18_release_1_2.rst). Both ECO levels
rebuilt to the final DEFs of r17 and gave SIGNOFF PASS with 31 checks and their records within 2%,
and ``signoff run --release`` passed on both. Release 1.0 rebuilt there to its released DEF and gave
SIGNOFF PASS, and the speed grade rebuilt to release 1.1's DEF (RELEASED DEF PASS). The speed
grade's whole sign-off run was still going when the record was written, so it is not part of r18.
CI passed on the same commit in 2,321 s.

.. image:: ../runs/eco_rdi_eco1.png
   :width: 700

The picture shows release 1.0's ECO (``make eco1-eco-picture``): the new flip-flops beside the
detection output register, the copied logic between the frame control and the detection unit, the
eight port buffers that the new outputs took over, and the DRC windows that hold new cells. The
speed grade's is runs/eco_rdi_1250_eco1.png.

The figures are those of the whole runs of r17 (commit 045659a, record 1eb2726) unless the last
column names another source. Figures in parentheses are the grade's release.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 22 14

   * - Figure
     - Target
     - ``rdi_eco1``
     - ``rdi_1250_eco1``
     - Run, commit
   * - Sign-off command, whole run
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - r17
   * - Sign-off command, clean checkout
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - r18, 4e9953b
   * - Release bars (``signoff run --release``)
     - pass
     - pass, mutants 27 of 30 by the design's own bench, pending rows open
     - the same
     - r18, 4e9953b
   * - Final DEF from a clean checkout
     - equal to r17's
     - sha256 147f594d...
     - sha256 9e29873d...
     - r18, 4e9953b
   * - Frozen: ports, pins, pin order, outline, placement
     - unchanged from the grade's release
     - pass
     - pass
     - r17
   * - Cells added, removed, moved
     - 52 to 56 and 48 to 52, 0, 0
     - 53, 0, 0
     - 49, 0, 0
     - r17
   * - Cells resized
     -
     - 0
     - 0
     - r17
   * - Nets routed again
     - at most 81 and 77
     - 71
     - 70
     - r17
   * - Equivalence with the patched RTL (equiv, rtl)
     - proved
     - pass, rtl with 720 of 20,434 compare points on random cycles
     - pass, rtl with 722 of 20,434
     - r17 (the counts are not in the record)
   * - Setup slack at SS, func and shift
     - not negative
     - +32.6 ps, +4,872.8 ps (+32.5, +4,871.5)
     - +27.6 ps, +4,699.9 ps (the same)
     - r17
   * - Hold slack at FF and SS
     - not negative
     - +8.2 ps, +26.2 ps (+8.7, +26.3)
     - +6.2 ps, +25.6 ps (+8.5, +25.9)
     - r17
   * - Port registers of ``core_clk`` from the mean at SS, func and shift
     - within 30 ps
     - +6.3 ps, +19.8 ps
     - +24.2 ps, +27.3 ps
     - r17
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - at or above 47.1 and 31.2 ps (speed grade)
     - not a target of this level
     - +65.1 ps, +41.8 ps (+65.1, +62.0)
     - r17
   * - Static IR drop VDD, VSS (estimate)
     - at or below the grade's release
     - 12.709 mV (1.8156%), 9.34 mV (1.3337%), VDD 14 uV over (12.695 mV), open
     - 7.455 mV (1.0650%), 5.927 mV (0.8467%), 9 and 2 uV over (7.446, 5.925 mV), open
     - r17, tb/pending
   * - Power in the processing window (estimate)
     - reported
     - 56.72 mW (56.70)
     - 64.47 mW (64.45)
     - r17
   * - Frame time, 32 hypotheses (``frame_cycles``)
     - at most 33,750 and 37,500 cycles
     - 24,736
     - 24,736
     - r17 (runs/signoff.csv)
   * - Cells at synthesis
     - 52,000 and 38,000 planned
     - 34,364
     - 35,255
     - r17 (runs/signoff.csv)
   * - Scan shift
     - every chain
     - SCAN PASS, chain 2 grows from 858 to 866
     - SCAN PASS, the same
     - r17
   * - SLVT share of cells
     - at most 35%
     - 11.7%
     - 14.4%
     - r17
   * - Same pins as handoff/rdi.lef, read-back of the views
     - pass
     - SAME PINS PASS, HANDOFF CHECK PASS
     - SAME PINS PASS, HANDOFF CHECK PASS
     - r17; r18, 4e9953b
   * - Testbench, coverage, mutants on the patched copy
     - twelve runs, 90%, 26 of 30 and 14 of 20
     - 12 of 12, 99.6%, 99.3%, 29 of 30 and 20 of 20
     - the same
     - commit 6f2ef4c
   * - Unit bench of the frame number and its wrap
     - passes, bad case fails
     - 2 seeds, 986 and 966 frames, 3 wraps each, the modulo-255 case fails
     - the same sources
     - commit 6faa21b (in no run record)
   * - Windows with ECO cells checked by the DRC deck
     - every one
     - 18 of 18 (whole run and seeds 7, 9, 11)
     - 8 of 8 (whole run and seeds 6, 7, 10)
     - r17

Some figures of this table stand in no run record. The compare point counts and the unit bench's
frames and wraps were first given on the page "Tambov-RDI" at commit 6faa21b, and the coverage and
mutants on the patched copy in the message of commit 6f2ef4c.

These stay open or unchecked on both ECO levels, besides the items of the grade that each is built
on:

- The static IR drop is a few uV above the grade's released figure, at the detection buffer beside
  the eight new flip-flops. The own checks ``make eco1-ir-against-release`` and
  ``make grade-eco1-ir-against-release`` report it as open, and tb/pending lists it.
- The early sign-off run of an ECO level takes the patched RTL's netlist, whose scan chains are not
  stitched, and fails the two scan false paths as matching no path. Its own help says that it does
  not judge them then. The rows stand in tb/pending marked 'tool:', and the whole runs judge those
  exceptions on the ECO layouts and pass.
- The top bench never counts past frame 11, so ``det_tdata[63:60]`` stuck at 0 would pass its twelve
  runs. The unit bench covers the counter with its wrap, but not the wiring to the port, which rests
  on the one concatenation in the RTL and on the equivalence checks of the netlists. The unit bench
  runs two-state and with the synchronized reset.
- The eight port buffers of ``det_tdata[63:56]`` were taken over from the released layouts and stand
  about 11 um of wire from their pins on both levels, where the plan asked for new buffers at the
  pins on the speed grade ("Design review", section "Functional ECO 1", row E2).
- The copied logic is spread over 18 DRC windows on release 1.0 and 8 on the speed grade. r17
  states that 101 and 145 windows were drawn by no run, which leaves 163 and 119 of 264 checked,
  while the page "Tambov-RDI" at commit 6faa21b gave 121 and 119. The count for ``rdi_eco1`` is
  therefore not settled.
- The deck's stock classes give 36,869 and 88,407 markers on the ECO layouts (page "Tambov-RDI" at
  commit 6faa21b), against 36,832 and 88,398 at the releases, and are not judged.
- On the speed grade's ECO the shift-mode hold from ``fabric_clk`` to ``core_clk`` falls from the
  grade's +62.0 ps to +41.8 ps, on the new path from the command snapshot into the frame number. It
  stays above release 1.0's 31.2 ps, which the SoC's 31 ps allowance rests on.
- r18 did not rerun the seeded DRC runs of r17, which ran on the same GDS files in the working
  build.

tb/pending holds the rows of the IR drop and of the early runs for both ECO levels, and none for
releases 1.0 and 1.1.

Release 1.3, level ``rdi_compact``
----------------------------------

Release 1.3 is a compact derivative of release 1.2's function, with the same clocks, in a die of
181.44 x 103.68 um (18,811.7 um2, aspect 1.75) for the SoC's cost-reduced revision, against at most
19,000 um2 and an aspect of 1.5 to 2.0. Pins keep release 1.0's edges and order at new places, and
the layout carries spare cells for metal-only fixes. The plan's section "Compact derivative" derives
the outline, the arrangement of the chirp store, the grid and the spares, and the integration notes
give what the SoC sees.

Two arrangements of the chirp store were placed and taken to global route (runs/r19_compact_trials.rst).
One cell channel between the bank pairs and a routing gap at the west edge gave 9 tracks of
overflow against 84, 6% shorter wires and 23.1 ps of setup slack against 15.0 ps, and every lane
landed in the lane region, so the outline was fixed with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``rdi_compact`` (runs/r20_compact_signoff.rst)
   * - Sign-off command, release bars
     - SIGNOFF PASS, ``--release`` passes
     - PASS in the working build (r20) and from a clean checkout, with the same final DEF (r21);
       ``--release`` passes, nothing open (r21)
   * - Die area, aspect, starting utilization
     - at most 19,000 um2, 1.5 to 2.0, about 62%
     - 18,811.7 um2, 1.75, 62.35%
   * - Setup at SS, hold at FF
     - not negative
     - +34.3 ps, +8.8 ps
   * - Frame cycles
     - at most 33,750
     - 24,736
   * - IR drop, VDD and VSS (estimate)
     - at most 12.7 and 9.3 mV
     - 7.54 and 6.04 mV
   * - Shift-mode hold between the clocks at FF
     - at least 31 ps each way
     - +54.1 ps, +63.6 ps
   * - Clock insertion at SS, port registers from the mean
     - under 300 ps, within 30 ps
     - 228 to 251 ps, 14.7 ps
   * - SLVT share
     - at most 35%
     - 12.8%
   * - Spare cells
     - about 1%, every logic cell near a cluster
     - 432 in 36 clusters, 1.06%, within 14.1 um of a cluster (limit 20 um)
   * - Cells at synthesis
     - 36,000 planned
     - 34,364

Release 1.3 also closes three findings on release 1.2 (doc/design_review.rst, rows F3 to F5): the
README is short, CI stops at placement and runs the levels side by side, and a long run of the
patched top at its ports counts 260 frames through the wrap of ``FRAME`` (``make frame-wrap``).

Release 1.4, level ``rdi_compact_eco2``
---------------------------------------

Release 1.4 separates an abort from a format error. An abort no longer raises ``FORMAT_ERROR``, bit
49 of every detection beat is the frame's abort flag, and ``ID`` reads version 0x03
(doc/interface.rst). The change is a second patch on top of the frame-number patch
(eco/abort_report.patch) and a metal-only ECO on release 1.3's layout with its spare cells: the
plan's section "Metal-only ECO 2" maps it onto 8 spares and 23 nets, and the integration notes say
what the SoC sees and which masks change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``rdi_compact_eco2`` (runs/r22_eco2_signoff.rst, runs/r23_release_1_4.rst)
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS with 31 checks in a clean checkout (r23, commit 7a13c19), and ``--release``
       passed with nothing open
   * - Final DEF
     - rebuilt
     - equal to r22's (sha256 de3494a6...)
   * - DRC windows that hold the ECO's wires
     - every one checked by the deck
     - 15 of 15, all passing (the whole run and seeds 1, 5, 7, 10, 20, 29)
   * - Cells added, removed, moved, resized; nets routed again
     - 0, 0, 0, 0; at most 23
     - 0, 0, 0, 0; 23
   * - [frozen]: base layers, V5 to V9 and M6 to M9, ports, pins, pin order, outline
     - unchanged
     - unchanged
   * - Setup at SS, hold at FF
     - not negative
     - +34.3 ps, +8.8 ps
   * - IR drop, VDD and VSS (estimate)
     - at most 12.7 and 9.3 mV
     - 7.54 and 6.04 mV
   * - Shift-mode hold between the clocks at FF
     - at least 31 ps each way
     - +54.1 ps, +63.6 ps
   * - Clock tree at SS
     - insertion under 300 ps, port registers within 30 ps
     - 228.0 to 250.6 ps, +9.1 ps
   * - Spare cells left
     - about 1%, every logic cell near a cluster
     - 424 in 36 clusters, 1.04%, within 14.2 um

We released it from a clean checkout (runs/r23_release_1_4.rst). ``make signoff`` there signed off
the five earlier levels at commit 944cb62, each rebuilt to its released or recorded final DEF, and
stopped at ``rdi_compact_eco2``: no step had made the synthesised netlist of the patched RTL that
the floorplan check and the equivalence read, which the working build of r22 held from an earlier
step. After commit 7a13c19 added it to the level's prerequisites, the same clone gave SIGNOFF PASS
with 31 checks and the record within 2%, and ``signoff run --release`` passed with nothing open. At
the release bars 27 of 30 mutants were caught by the design's own bench, with release 1.3's three
survivors.

Release 1.4 also closes two findings on release 1.3 (doc/design_review.rst, rows F6 and F7): the
mutant survivors are listed with their benches, and ``rdi_compact``'s final DEF is held to release
1.3's.

Release 1.5, level ``rdi_compact_lp``
-------------------------------------

Release 1.5 draws a tenth less in the logic than release 1.4, for the SoC's cost-reduced revision,
with release 1.4's function, die, pins, straps and bumps. A third patch (eco/power_recovery.patch)
adds 23 clock gates behind the clock-gate wrapper: a data path and a result gate in each lane, a
write gate in each chirp-store bank, the sequencer's rate gate and the detection unit's update and
stored gates. The layout is new, in release 1.3's floorplan, with the clock tree's leaves aiming at
45 ps. The plan's section "Power recovery" chooses each measure from release 1.4's breakdown
(runs/r24_power_breakdown.rst), and runs/r27_power_measures.rst measures each alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``rdi_compact_lp`` (runs/r28_lp_signoff.rst)
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS with 29 checks in the working build (r28), and with ``--release`` and 30 checks
       from a clean checkout (r29, commit 88993a1)
   * - Logic power in the window (estimate)
     - at most 90% of release 1.4's 28.706 mW
     - 24.27 mW, 84.6%
   * - Total power in the window (estimate)
     - at most 54.6 mW
     - 53.06 mW
   * - Setup at SS, hold at FF
     - not negative
     - +36.7 ps, +7.6 ps
   * - IR drop, VDD and VSS (estimate)
     - at most 12.7 and 9.3 mV
     - 7.20 and 5.81 mV
   * - Shift-mode hold between the clocks at FF
     - at least 31 ps each way
     - +59.9 ps, +62.5 ps
   * - Clock tree at SS
     - insertion under 300 ps, port registers within 30 ps
     - 227.5 to 259.2 ps, +15.1 ps (func), +22.7 ps (shift)
   * - Die, pins, straps
     - release 1.3's
     - same pins, 489, against handoff/rdi_compact/rdi.lef
   * - Spare cells
     - about 1%, every logic cell near a cluster
     - 442 in 34 clusters, 1.09%, within 15.3 um
   * - SLVT share, cells at synthesis
     - at most 35%, 36,000 planned
     - 14.5%, 33,428

The equivalence checker proves the gates that replace an enable exactly, and the benches alone
show the lane data path gates, which it can't prove (plan, "Equivalence of the RTLs").

Figures by level
----------------

The figures of releases 1.0 to 1.4 as the README of release 1.4 gave them, each with its run
record. Release 1.5's are in its own section above.

.. list-table::
   :header-rows: 1
   :widths: 16 20 11 11 11 11 11 11

   * - Figure
     - Target
     - ``rdi``
     - ``rdi_1250``
     - ``rdi_eco1``
     - ``rdi_1250_eco1``
     - ``rdi_compact``
     - ``rdi_compact_eco2``
   * - Sign-off command, clean checkout
     - SIGNOFF PASS
     - PASS (r23)
     - PASS (r23)
     - PASS (r23)
     - PASS (r23)
     - PASS (r23)
     - PASS (r23, after a Makefile fix)
   * - Release bars
     - pass
     - pass, nothing open (r16)
     - pass, nothing open (r16)
     - pass, pending rows open (r18)
     - pass, pending rows open (r18)
     - pass, nothing open (r21)
     - pass, nothing open (r23)
   * - Die area, aspect
     - at most 23,795 um2, 2:1 (compact 19,000 um2, 1.5 to 2.0)
     - 23,794.6 um2, 216.00 x 110.16 um (r10)
     - the same (r14)
     - the same (r17)
     - the same (r17)
     - 18,811.7 um2, 181.44 x 103.68 um, 1.75, starting utilization 62.35% (r19)
     - as ``rdi_compact`` (r22)
   * - Setup at SS, func
     - not negative
     - +32.5 ps (r10)
     - +27.6 ps (r14)
     - +32.6 ps (r17)
     - +27.6 ps (r17)
     - +34.3 ps (r20)
     - +34.3 ps (r22)
   * - Hold at FF
     - not negative
     - +8.7 ps (r10)
     - +8.5 ps (r14)
     - +8.2 ps (r17)
     - +6.2 ps (r17)
     - +8.8 ps (r20)
     - +8.8 ps (r22)
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - speed grade at or above ``rdi``, compact at least 31 ps
     - +47.1, +31.2 ps (r08)
     - +65.1, +62.0 ps (r14)
     - not a target
     - +65.1, +41.8 ps (r17)
     - +54.1, +63.6 ps (r20)
     - +54.1, +63.6 ps (r22)
   * - Frame cycles, 32 hypotheses
     - at most 33,750 (1.25 GHz: 37,500)
     - 24,736 (r10)
     - 24,736 (r14)
     - 24,736 (r17)
     - 24,736 (r17)
     - 24,736 (r20)
     - 24,736 (r22)
   * - Static IR drop, VDD and VSS
     - at most 3%, 1.25 GHz and compact at most ``rdi``'s in mV, an ECO at most its grade's
     - 12.7, 9.3 mV (r10)
     - 7.4, 5.9 mV (r14)
     - 12.71, 9.34 mV, VDD 14 uV over, open (r17)
     - 7.46, 5.93 mV, 9 and 2 uV over, open (r17)
     - 7.54, 6.04 mV (r20)
     - 7.54, 6.04 mV (r22)
   * - Power while processing
     - reported
     - 56.7 mW (r10)
     - 64.4 mW (r14)
     - 56.7 mW (r17)
     - 64.5 mW (r17)
     - 57.5 mW (r20)
     - 57.5 mW (r22)
   * - SLVT share
     - at most 35%
     - 11.8% (r10)
     - 14.5% (r14)
     - 11.7% (r17)
     - 14.4% (r17)
     - 12.8% (r20)
     - 12.8% (r22)
   * - Cells at synthesis
     - 52,000 planned (1.25 GHz: 38,000, compact: 36,000)
     - 34,268 (r10)
     - 35,293 (r14)
     - 34,364 (r17)
     - 35,255 (r17)
     - 34,364 (r20)
     - 34,308 (r22)
   * - ECO cells added, removed, moved
     - 52 to 56 and 48 to 52, 0, 0; metal-only: 0, 0, 0 and none resized, at most 23 nets
     - no ECO
     - no ECO
     - 53, 0, 0 (r17)
     - 49, 0, 0 (r17)
     - no ECO
     - 0, 0, 0, 0 resized, 23 nets routed again (r22)
   * - Spare cells
     - about 1%, every logic cell near a cluster
     - none
     - none
     - none
     - none
     - 432 in 36 clusters, 1.06%, within 14.1 um (r20)
     - 424 left in 36 clusters, 1.04%, within 14.2 um (r22)

Where each check runs
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - CI
     - ``make signoff``
   * - Sign-off command on the sources: lock, design, bench, coverage, mutants
     - every level
     - every level, within the whole run
   * - Flow through placement with its stops, floorplan check, equivalence of the placed netlist
     - ``rdi``, ``rdi_1250``, ``rdi_compact``, ``rdi_compact_lp``
     - every level, on the final layout
   * - Early sign-off run
     - every level (ECO levels on the patched RTL's netlist)
     -
   * - Four-state reset check
     - ``rdi`` and the ECO levels
     - ECO levels, ``rdi_compact`` and ``rdi_compact_lp``
   * - Idle bench with the new gates, equivalence of the power RTL with release 1.4's
     - ``rdi_compact_lp``, with their bad cases
     - ``rdi_compact_lp`` (idle bench)
   * - Unit bench of the frame number, long run through its wrap
     - ``rdi_eco1``, with their bad cases
     - ``rdi_eco1`` (unit bench)
   * - Bad cases on the sources and the placed design
     - ``rdi`` (tests/cases), ``rdi_compact`` (floorplan, scan with spares), ``rdi_compact_eco2``
       (the abort-reporting bench's three cases, the idle bench on the two survivors),
       ``rdi_compact_lp`` (the logic-power report without a figure)
     -
   * - Read-back of the hand-off views, released DEFs, scan shift, clock report, SLVT, spares,
       the metal-only ECO's connectivity, the logic power
     -
     - every level where it applies
   * - Bad cases on the final layout
     -
     - ``rdi``, ``rdi_1250``, ``rdi_compact`` (with its released DEF), ``rdi_compact_eco2`` (with its
       released DEF and the r22 split of net59), ``rdi_compact_lp``

Rebuilding a release
--------------------

``make`` rebuilds every result of the seven levels from the committed files, into build/,
build/rdi_1250, build/rdi_eco1, build/rdi_1250_eco1, build/rdi_compact, build/rdi_compact_eco2
and build/rdi_compact_lp. The hand-off views of each level come out
in its build folder's handoff/ (GDS, DEF, LEF abstract, Liberty at SS and FF, netlist, SPEF and the
SDC of both modes). Stages rerun only when the content of their inputs changes.

- ``make signoff`` takes each level in turn, one sign-off run at a time. It runs the level's own
  checks (for releases 1.0 and 1.1 with their released-DEF checks), then the sign-off command, and
  at an ECO level the IR drop against its grade's release. It goes on past a failing level and
  fails at the end if any level failed. ``make LEVEL=NAME level-signoff`` takes one level.
- An ECO level applies eco/frame_number.patch to a copy of the released RTL, model and benches in
  build/eco1/src, and its layout is made only by ``make signoff`` and ``make``, never in CI.
- ``make handoff-views`` (and ``grade-``, ``eco1-`` and ``grade-eco1-handoff-views``) copies the
  rebuilt views into handoff/ and its level folders, and ``make handoff-check`` at each level reads
  the committed views back.
- ``make drc-seeds DRC_SEEDS='1 2 3'`` runs the sampled DRC check once a seed, and
  ``make drc-windows`` gives the windows that the runs checked together, at an ECO level also
  whether every window with an ECO cell was checked.

The placement stage that CI runs stops on a constraint that matches nothing, an untimed endpoint,
an illegal macro or an unconnected supply (runs/r02_trial_placement.rst). Besides the checks given
in "Tambov-RDI", section "Continuous integration", CI runs the following, and its sign-off run on
the sources includes the extra bench of the RTL in tests/idle:

- at ``rdi``, the four-state reset check, and the bad cases in tests/cases of the own checks that
  need no final layout, each of which must fail;
- at ``rdi_1250``, the same-pins check on its committed abstract;
- at both ECO levels, the four-state reset check on the patched copy;
- at ``rdi_eco1``, the unit bench of the frame number and the long run of the patched top through
  the wrap of ``FRAME``, each with its bad case;
- at ``rdi_compact``, the floorplan check with its bad case and the scan trace's bad cases with the
  spare list.
