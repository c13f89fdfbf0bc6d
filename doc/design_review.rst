Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and the
plan, and a second time by reading the plan against the requirements. Each row gives a failing case
that the review showed, how bad it was, what the specification now says, and the bench run or run
record that covers it. Bench runs are named by their ``+test`` plusarg (tb/rdi_tb.sv).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration write, or a fabric reset, between a start write and the core's capture of the
       configuration hands the core new, reset or mixed values.
     - high
     - A start loads a snapshot that neither writes nor the fabric reset change until the acknowledge
       falls. The core copies it only for a start that it accepts.
     - ``handshake``
   * - R2
     - Lanes above ``H`` in the last pass reach the detection unit with hypotheses that don't exist,
       and an idle lane sets the window base for a negative step. The window rule also refused
       ``H = 1`` with a step that one lane allows.
     - high
     - Lane-valid mask ``h < H`` carried with each result. Invalid lanes never set the window base.
       The rule counts ``min(H, LANES)`` lanes.
     - ``window``, ``multipass``
   * - R3
     - A chirp with ``spec_tlast`` on beat 130 shifts every later chirp and frame by two beats
       without an error.
     - high
     - After beat 127 without ``spec_tlast``, capture discards up to and including the next
       ``spec_tlast`` and flags the frame.
     - ``malformed``
   * - R4
     - An early ``spec_tlast`` after an odd number of bins leaves the rest of the chirp with old or
       unknown contents, since the banks have no write mask.
     - medium
     - Capture writes zero words for the rest of the chirp, with a zero partner for a final odd bin.
     - ``malformed``
   * - R5
     - A port takes a transfer at the edge after its reset asserts, and the logic behind it loses it.
     - medium
     - Resets are synchronized for assertion and release. ``spec_tready``, ``det_tvalid`` and
       ``ctrl_ack`` fall one edge before the logic behind them enters reset.
     - ``resets``
   * - R6
     - Bin 127's result arrives after the sequencer has moved on, so pass flags taken from the
       sequencer are stale. A drain started when the counters end meets bin 127's buffer update.
     - medium
     - Bin, pass-0 flag, hypothesis base and lane-valid bits travel with each result. The drain starts
       after the final write of bin 127, and the lane clock stays on until bin 127 has left the lanes.
     - ``multipass``
   * - R7
     - Four banks with a channel each are wider than the western half of the core.
     - medium
     - Banks in back-to-back pairs with three shared channels, 109 um in all.
     - runs/r02_trial_placement.rst
   * - R8
     - The one-cycle loop budget was stated as 740 ps. With a scan flop at SS it is about 700 ps.
     - low
     - Budget restated. The loops still close.
     - runs/r02_trial_placement.rst

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A chirp without any ``spec_tlast`` makes capture discard the whole next chirp and wait for a
       33rd. Nothing but a core reset ends the frame.
     - high
     - An ``ABORT`` command ends a capture: the rest of the frame is stored as zeros, the frame is
       processed with its error flag, and the block returns to idle.
     - ``malformed``
   * - S2
     - A core reset in mid-capture leaves the source holding the rest of its frame, which the next
       start takes as the beginning of a new frame. Every later frame mixes two source frames with
       no error.
     - high
     - A core reset, an abort and every format error set ``FLUSH``. Outside capture the block then
       discards beats until the next accepted start. Software starts a frame only when the source is
       idle.
     - ``malformed``, ``resets``
   * - S3
     - A reset that drops ``ctrl_ack``, ``spec_tready`` or ``det_tvalid`` asynchronously can change
       them inside the setup window of a neighbour that is still running.
     - medium
     - The three outputs are cleared by registers on a clock edge, one edge before the logic behind
       them enters reset.
     - ``resets``
   * - S4
     - Lane clocks are gated off while idle, so a synchronous reset never clears the lanes' flags,
       and a stale last-pass result can start the drain during pass 0 of the first frame.
     - medium
     - The lane clock enable is forced on during a core reset, and the lanes' flags have a
       synchronous reset. The minimum reset length counts these edges.
     - ``resets``
   * - S5
     - One error flag can't serve both software, which clears it, and the detection beats of one
       frame.
     - medium
     - The core keeps a per-frame error flag for the beats, cleared at the next start. The fabric
       keeps a sticky ``FORMAT_ERROR`` event that only software clears.
     - ``malformed``

Speed grade review
------------------

The speed grade at 1.25 GHz (level ``rdi_1250``) was reviewed against the requirements, the plan's
speed-grade section, both levels' limits and release 1.0's records. The port budgets at 800 ps, the
crossings bound, hold, the cell figure, the frame goal and the loop budget came out clean. Rows G1
to G4 are the review's findings. Rows G5 to G8 are risks of this work that the trial and the first
layout of the grade showed or that we added on reading them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade draws more current, so its IR drop grows past release 1.0's, and the SoC's own
       drop grows with the current too. The sum on VDD would pass 3% while each level passes alone.
     - high
     - The block's drop stays at or below release 1.0's 12.7 mV (VDD) and 9.3 mV (VSS) with the same
       bumps, feed points and M9 straps. The grade has twice the M7 and M8 straps of release 1.0.
       doc/integration.rst gives the grade's current per rail.
     - runs/r13_grade_fixes.rst (grid trials), runs/r14_grade_signoff.rst
   * - G2
     - A rebuilt core tree moves the hold slack between the clocks in shift mode, from which the SoC
       takes 31 ps between the two clock pins. The grade's first layout read 30.6 ps from fabric to
       core against release 1.0's 31.2 ps.
     - medium
     - The grade's repairs hold the two directions to at least 47.1 ps and 31.2 ps at FF.
     - ``make grade-shift-crossing-hold``, failing on ``shift-crossing-hold-case``;
       runs/r14_grade_signoff.rst
   * - G3
     - A parameter or edit in shared RTL or flow files moves level ``rdi``'s netlist, placement or
       views, so the released views and record no longer match a rebuild.
     - medium
     - Every released RTL file is unchanged, and the grade is selected only by its own design
       description and settings file. ``make released-def`` fails unless ``rdi`` rebuilds to release
       1.0's final DEF byte for byte.
     - ``make released-def``, failing on ``released-def-case``
   * - G4
     - A window stated in core cycles, events lost within 16 core cycles of a core reset, no longer
       covers the 13.3 ns that it stands for at 1.25 GHz (16.6 cycles).
     - low
     - doc/interface.rst states the window in ns and in cycles of both clocks.
     - Not tested: the locked testbench does not reach this window.
   * - G5
     - The pin placer places the pins from the netlist, so a new netlist moves them. The grade's first
       floorplan moved 465 of the 489 pins.
     - high
     - The grade's floorplan places every signal pin where handoff/rdi.lef has it.
     - ``make grade-same-pins``, failing on ``same-pins-case``
   * - G6
     - Both grades' views name the cell and the libraries ``rdi``, so a top that reads both folders
       takes whichever comes last.
     - low
     - The grades' views stand in separate folders (handoff/ and handoff/rdi_1250/), and
       doc/integration.rst tells the SoC to read one folder per build.
     - doc/integration.rst
   * - G7
     - The shift-mode hold repair adds delay on crossing paths that functional mode bounds by one
       core period, 800 ps now.
     - low
     - The bound is timed in every sign-off run of the grade.
     - sign-off ``slack`` and ``constrained``, runs/r14_grade_signoff.rst
   * - G8
     - The drc check samples 53 of the die's 264 windows, so a fault elsewhere stays unseen.
     - low
     - Seeded runs of the check on each grade's release layout, recorded with the windows they
       covered together.
     - runs/r15_drc_seeds.rst

Functional ECO 1
----------------

The plan's section on the frame-number ECO was read against the released interface, the frame
control, detection and register RTL, the released ECO and scan stages and both sign-off
configurations. Rows E1 to E5 are faults of the plan. F1 and F2 are faults of the release 1.1
repository that the ECO depends on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A register cleared to 0 by a core reset and counting accepted starts reads 1 during the first
       frame's drain, while the plan called that frame 0.
     - high
     - A core reset sets ``FRAME`` to 255 and each accepted start adds one, so frames count from 0.
     - ``resets`` and the other runs of the patched bench, which check the first frame after each
       core reset; the unit bench's check right after reset
   * - E2
     - Outputs that were constant have no port buffer, so new switching outputs would fail the
       buffer rule and, on the speed grade, a long port net would move the views from the block.
     - medium
     - The premise does not hold for these layouts: the flow buffered every output, and bits 63:49
       each have a ``BUFx2`` fed by one tie cell. The ECO drives the eight buffers of bits 63:56 from
       the new logic and adds none. They stand about 11 um of wire from their pins on both grades,
       inside the speed grade's longest port net of 17 um.
     - sign-off ``electrical`` and the hand-off read-back of each ECO level
   * - E3
     - The wrap from 255 to 0 needs 256 frames, about 1.6 million cycles, which the bench's twelve
       runs under 40 s can't hold.
     - medium
     - The top bench checks ``FRAME`` on every beat within its twelve runs, and a unit bench of the
       patched frame control runs several hundred short frames.
     - ``make frame-number-unit``, failing on ``frame-number-case`` (a count modulo 255)
   * - E4
     - A ``FRAME`` flip-flop on a leaf under the detection unit's clock gate resets but never counts,
       since that gate is closed while the core is idle and starts are taken only then.
     - medium
     - The new flip-flops take the leaf of a detection output register bit that no clock gate
       drives, and the clock report holds them within 30 ps of the port registers' mean in both
       modes.
     - the clock report of each ECO level, and the patched bench on the ECO netlist (sign-off
       ``gatesim``)
   * - E5
     - An ECO configuration that includes its grade's locked limits fails the lock check, and one
       that includes both repeats every key.
     - low
     - Each ECO configuration includes the locked limits file of its own name only.
     - sign-off ``lock`` in CI for both ECO levels
   * - F1
     - ``make signoff`` signed off level ``rdi`` alone, while a clean checkout must rebuild and sign
       off every level.
     - medium
     - ``make signoff`` takes the four levels in turn, one sign-off run at a time, and fails if any
       level fails. ``make LEVEL=NAME signoff`` takes one level.
     - ``make signoff`` in the release run
   * - F2
     - Release 1.1's final DEF was not held, although the speed grade's ECO starts from it.
     - medium
     - ``make LEVEL=rdi_1250 released-def`` holds it to release 1.1's sha256 (091328fc...), as
       ``released-def`` holds release 1.0's.
     - CI, failing on ``make LEVEL=rdi_1250 released-def-case``

Compact derivative
------------------

The compact derivative (level ``rdi_compact``) was reviewed against the requirements, the plan's
section on it and the released project, working cases through ordinary operation, limits and mode
changes, and budgets. The outline, starting utilization, pin pitch, cell count, frame and port
budgets and the shift-mode hold promise were recomputed and held. The release of 1.2 was also read
for what it leaves to its users (rows F3 to F5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A 3% limit lets the block take the SoC's share of the IR budget. The same 81 mA a rail on a
       core a fifth smaller gives about 16 mV on each rail with release 1.0's grid, inside 3% but
       24.3 and 27.7 mV with the SoC's 8.3 and 11.7 mV. A 178 um core also holds only four M9 straps
       a rail, and with release 1.0's strap offset the last falls outside the core.
     - high
     - The block's drop is held to release 1.0's 12.7 mV on VDD and 9.3 mV on VSS, in mV. The grid
       starts from the speed grade's, the M9 straps are centred from 1.06 um inside the core so that
       four of each rail fit, and the integration notes give the current per rail and per bump.
     - ``make LEVEL=rdi_compact ir-against-release`` in mV after the whole sign-off run, failing on
       ``ir-against-release-case``
   * - C2
     - Channels too narrow for tapped rows hold no cells, so the bank-read registers, the hold cells
       at the bank inputs, part of the window crossbar and the bus stages (about 3,600 cells) would
       crowd the band and then the lanes. Counting synthesis area alone hid this.
     - medium
     - A channel that holds cells is at least 16.2 um wide, and a narrower space has its rows
       removed and carries routing only. Each candidate arrangement is counted at release 1.0's
       final cell sizes, with the density of the store side and of the lane region.
     - the floorplan check (spaces with and without rows), failing on ``floorplan-case``; the trial
       placements of runs/r19_compact_trials.rst
   * - C3
     - Spare flip-flops, one a cluster, are on no scan chain, so the scan check fails every build.
     - low
     - The scan check takes the committed spare list, confirms that those flip-flops are tied off,
       leaves them out, and still fails on any other flip-flop off a chain.
     - the scan shift of the compact layout, failing on ``scan-case-spare``
   * - F3
     - The README had grown to about 18 KB with three long tables, where a short one is asked for.
     - low
     - The README keeps the design, one picture, one table with a column per level and the open
       items in brief. The detail of each release moved to "Releases", each figure with its run.
     - reading README.rst
   * - F4
     - CI took 2,321 s against an aim of 20 minutes, because it took two layouts to the end for the
       read-back of the views and the released DEFs.
     - medium
     - CI keeps every item that the requirements name at every level, and the checks on the final
       layout run in ``make signoff``. The README says where each check runs.
     - .ci/run's own timing: a clean clone of commit 7158f5e passed CI in 1,016 s with the machine
       otherwise idle, all five levels in
   * - F5
     - The top bench never counts past frame 11, so ``det_tdata[63:60]`` stuck at 0 passes it.
     - medium
     - A long run of the patched top at its ports takes 260 accepted starts of short one-hypothesis
       frames and checks every detection beat, ``FRAME`` among its bits, against the patched model
       through the wrap.
     - ``make frame-wrap``, failing on ``frame-wrap-case`` (bit 63 stuck at 0, caught at the 129th
       start)

Metal-only ECO 2
----------------

The abort-reporting ECO (level ``rdi_compact_eco2``) was reviewed against the requirements, the
plan's section on it and the released project, working cases through ordinary operation, limits,
mode changes and budgets. The flag register's logic, the ``ID`` change, the output budget of
``det_tdata[49]``, the port-register skew, the IR drop, the shift-mode hold from fabric to core, an
abort in chirp 5 followed by a start, an abort during a discard, a core reset in the drain and an
abort outside capture held. Release 1.3 was also read for what it leaves to its users (rows F6 and
F7).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Rerouting the touched nets redraws M6 and M7. The flag and the event tap the core reset, the
       start, the frame fault and a clock leaf, several of which already run on M6 and M7. In release
       1.3's final DEF 3,073 of 44,466 nets and 26 of 352 clock leaves have wires there. Destroying and routing a touched net again, as the functional ECO did,
       also lets the router move neighbours and clock trunks, so V5 to M7 change and the [frozen]
       ``layers`` check fails, with far more nets routed again than the change needs.
     - high
     - A touched net keeps all its wiring. Only a new branch is added on M2 to M5, from the nearest
       point of its wiring, and only the stub of a pin that leaves is cut, never above V4. The
       branches are routed with every other wire held and spliced into the DEF. The touched nets are
       listed with their layers in the plan before the first ECO run, and the target on nets routed
       again (23) comes from that list.
     - the whole sign-off run of ``rdi_compact_eco2``: [frozen] with V5 to V9 and M6 to M9 under
       ``layers``, and the goal ``nets_rerouted``
   * - P2
     - The event's fix is not a local pin move. The only net that carries the format error alone is
       the capture register's QN, whose wiring ends 45 um west of the event gate. A local gate of
       the frame fault and the abort loses a format error taken in the cycle of an abort, and moving
       the gate's input to that QN adds about 106 um on an x1 output, near the 320 ps slew limit.
     - medium
     - A spare buffer at the end of the QN's wiring drives a new route of 48 um to the event gate
       (9.3 fF, 58 ps estimated at SS). The flush and the error flag keep the frame fault. Each new
       route's length, load and slew are stated in the plan before the first ECO run, and the flag's
       route to its port buffer gets two spare buffers about 40 um apart.
     - the patched bench, whose abort runs sweep an early ``spec_tlast`` across the cycle of the
       abort; the electrical and slack checks of the whole sign-off run
   * - F7
     - The ECO starts from ``rdi_compact``'s released layout, but only ``rdi`` and ``rdi_1250`` had
       a released-DEF check. Release 1.3's final DEF was compared with its working build outside
       any check.
     - medium
     - ``make LEVEL=rdi_compact released-def`` holds it to release 1.3's sha256 (2c9dbd4b...), as
       the other two are held, and runs in ``make signoff`` at that level.
     - ``make signoff``, failing on ``make LEVEL=rdi_compact released-def-case``
   * - F6
     - The README said that one mutant survives at every level, but the release run of 1.3 counted
       three survivors at the release bars of ``rdi_compact``, where only the design's own bench
       counts: bit 17 of lane 5's shift step stuck at 1, lane 2's clock-gate test enable stuck at 1,
       and the sequencer's frame end stuck at 0 in its running flag.
     - low
     - The README lists the survivors with every bench and at the release bars. None of the three
       can be seen at the ports. The test enable only adds clock edges to lane 2 while it holds no
       result, and the frame end only lets the idle sequencer read the chirp store, whose data the
       clock-gated lanes never take. Both are caught by the idle bench (tests/idle), which counts
       with every bench. Bit 17 can't change a lane's bin pair (position bits 11:4). It matters only
       in a frame of two or more passes, which needs at least seven hypotheses, so the window rule
       keeps ``|SHIFT_STEP|`` at 21 or less, and then bit 17 of six steps is already 1 for a
       negative step and never reached for a positive one. No bench can catch it.
     - ``make LEVEL=rdi_compact_eco2 idle-case-survivors`` (idle bench, run ``frames``) on both
       mutations, in CI; the mutant check of the whole sign-off run

Power recovery
--------------

The low-power derivative (level ``rdi_compact_lp``) was reviewed against the requirements, the
plan's section on it and release 1.0's per-instance power report of the processing window. The
arithmetic of the power goal, the breakdown, the die, the IR floors in mV, the 31 ps shift-mode
floor, and the enables of the obvious gates against reset, abort, drain and back-pressure held.
Release 1.4 was also read again from a clean checkout for what it leaves to its users (rows F8 to
F11).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The idle bench probes every clock-gate cell, sorts it by unit and fails on a gate in no known
       unit and unless it finds one gate a lane, one window gate and two others. A write gate in the
       chirp store, a second or third gate in a lane or a gate in the sequencer each fail it, and
       with it the mutant check, for which the bench counts. Dropping the bench would lose the only
       test that gated clocks stay off while the core is idle or capturing.
     - high
     - The power patch changes the idle bench only where a new gate joins it. Each new gate is named
       with its unit and the phases in which its clock must not rise, the expected count is 3 gates
       a lane, 1 window, 8 chirp-store write, 1 sequencer, 1 capture and 3 detection gates, and no
       existing check is loosened. The top bench and the model are release 1.4's.
     - the idle bench on the power RTL (runs ``frames`` and ``interrupts``), its bad cases
       (``make LEVEL=rdi_compact_lp idle-case-power-gates``, in CI) and the mutant check of the
       level's sign-off run
   * - L2
     - The power goal is locked but the power run was set in the level's own configuration. Left at
       the whole run, the window takes in 4,096 cycles of capture at about 35 mW, and both targets
       pass with no design change.
     - medium
     - The locked limits set the power run as release 1.4 did (workload ``test=workload``, window
       from ``process_start_ns`` to ``process_end_ns``, mode ``func``). The level's configuration
       adds only the feed points. The logic figure is ``power_mw`` less ``macro_power_mw`` of the
       same sign-off run, taken by scripts/logic_power.py, which fails on a missing figure.
     - the lock check of the level; ``make LEVEL=rdi_compact_lp logic-power`` after the whole run,
       and its bad case ``logic-power-case`` (in CI)
   * - L3
     - A new layout stitches the chains by place again. Release 1.4's notes give seven core chains
       and one fabric chain with their lengths, polarities and the abort flag's place. Patterns
       made for release 1.4 fail on release 1.5, and the spare list and the shift-mode hold change.
     - medium
     - The integration notes give release 1.5's chain table (lengths, end flip-flops, polarity),
       say that the test patterns must be generated again, and give the new spare list and the
       shift-mode hold between the clocks.
     - the scan shift simulation's chain table of the final layout, the read-back of the hand-off
       views, integration notes section "Release 1.5"
   * - L4
     - Logic leakage is under 0.1 mW, but an SLVT cell's internal energy is 7 to 22% above its LVT
       twin's, and SLVT cells carry about 2 mW of internal power. A plan that counts Vt as leakage
       alone would miss it.
     - low
     - The plan counts Vt as a dynamic-power measure, with its gain taken from the breakdown, and
       measures it alone.
     - the breakdown before and after by class and Vt (runs/r24_power_breakdown.rst,
       runs/r27_power_measures.rst)
   * - F8
     - The ECO's DRC step, the open router's check on release 1.3's final DEF, finds 394 markers
       that the layout router's check does not report. The sign-off routing check leaves out the
       false markers at its tiles' edges and passes, and the sign-off DRC deck checks 129 of the
       die's 209 windows. Nothing said which of these the 394 are.
     - medium
     - The markers are classified by rule, layer, place against the checker's tile edges and DRC
       window, each class with whether the sign-off routing check leaves it out and whether the
       deck checked windows that hold it. The same is done on release 1.5's layout.
     - runs/r25_drc_markers.rst, ``make LEVEL=rdi_compact drc-markers`` and its bad case; on
       release 1.5's layout runs/r29_release_1_5.rst (330 markers, all at tile edges, 24 of their
       63 windows checked by the deck)
   * - F9
     - The metal-only ECO's own connectivity check joins shapes where they overlap, and passed the
       spliced DEF in which the extraction split ``net59`` (r22). A check that missed a real fault
       is not yet a check.
     - medium
     - The check joins wires as the extraction does, at end points and vias, and must fail on the
       r22 split.
     - ``make LEVEL=rdi_compact_eco2 metal-connectivity`` and its bad case
       ``metal-connectivity-case``, in ``make signoff``; runs/r26_metal_connectivity.rst. On
       release 1.4's final DEF the check finds five nets with such a loop, three of which the
       extraction splits in reordered copies, listed in tb/pending
   * - F10
     - ``rdi_compact_eco2`` is released, but ``make signoff`` held only ``rdi``, ``rdi_1250`` and
       ``rdi_compact`` to their released final DEFs.
     - medium
     - ``make LEVEL=rdi_compact_eco2 released-def`` holds it to release 1.4's sha256 (de3494a6...).
     - ``make signoff``, failing on ``make LEVEL=rdi_compact_eco2 released-def-case``
   * - F11
     - The README had grown to 10.4 KB, with a column for each of six levels, where the
       requirements ask for a short README.
     - low
     - The README keeps one row per level with the figures that differ, and release detail moves to
       "Releases". Every figure still names its run.
     - README
