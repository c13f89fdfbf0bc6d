r22: the metal-only ECO 2 on the compact layout
================================================

The abort-reporting change of release 1.4 was mapped onto the spare cells of ``rdi_compact``'s
final layout, as make rebuilt it (released-def PASS, sha256 2c9dbd4b...), and made in metal alone:
``make LEVEL=rdi_compact_eco2 gds handoff-views spare-list-committed eco-record-committed``, the own
checks, then the whole sign-off run with ``--record``, at commit 601bd9b for the scripts of the layout and
the checks (views and record committed in e772128). Layout sessions at eight threads.

First ECO runs
--------------

The first mapping took the flag register's next state from the cluster's AO21, with the abort on
A2 and the error flag's clear on B. The branches were routed in the scratch design and spliced, and
the open router's DRC check of the spliced DEF was compared with the base DEF's, which already has
394 markers of its own (Lef58EolKeepOut, corner and metal spacing) that the router's check in the
layout tool does not report.

.. list-table::
   :header-rows: 1

   * - Try
     - Router of the branches
     - New DRC markers, after up to six routing runs
   * - AO21, abort on A2
     - layout tool
     - 4, all at (111.71, 11.96) um on M2 between the branches of A2 and B
   * - AO21, abort on A2
     - open router
     - 1, a short on M2 between the same two branches
   * - AO21, abort on A1, state on A2
     - layout tool
     - 4 at the same place, now between the state on A2 and the clear on B (the layout tool's
       own check agrees: Lef58SpacingEndOfLine and Lef58EolKeepOut on M2)
   * - AND2 and OR2 of the same cluster
     - layout tool
     - 5 in the first run (a short on M5 beside ``eco_format_error`` and two cut spacings on V3
       and V4), none in the second, once those places were blocked

AO21x1 has A2 and B side by side, and with each reached by a branch from afar the end-of-line rule
on M2 could not be met there, so the next state takes the cluster's AND2 and OR2. The mapping then
uses 8 spares and makes 8 new nets, and the plan's target on nets routed again became 23
(plan, "ECO targets").

First sign-off run
------------------

The whole run failed two checks::

    FAIL  parasitics   0 of 3 items passed, 268 s
            fail SS: 1 of 44395 loaded nets have no or partial parasitics (unrouted or open?): net59
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rdi_compact_eco2: run once with --record, and commit it

``net59`` is the scan enable that the flag register joined. In its extraction the net fell into
two parts: the driver with the new branch to the flag's SE, and the ten old loads. The branch had
been routed onto the net's own M2 wire and ran along it for 0.22 um, so the spliced net held two
copies of that piece and a loop, and the extraction, which joins paths where one ends on another's
point, cut the loop where it parted the old loads from the driver. The ECO's own connectivity check
joins shapes where they overlap, so it passed the net. Two changes followed in the splice:

- Branch segments that run along the net's own wire are dropped, and a net segment on M2 to M5 is
  split where the branch lands inside it, so the branch joins at a segment end. Held wires from V5
  up are never split.
- Four new pins were reached on an M2 bar of the pin (the flag's D, SE and SI, and
  ``hyp_count[4]``'s SI), where the flow's router always adds a VIA12 on the pin's M1. The splice
  adds that VIA12 on the pin's V1 shape, with an M2 piece along the bar to the branch's landing.

A VIA12 alone did not cure ``net59`` (a second run failed the same check); the join did.
``signoff run --only parasitics`` then passed at all three corners. The other 27 checks of the
first run passed, among them [frozen] with V5 to V9 and M6 to M9 unchanged, equiv, rtl, gatesim on
the final netlist and drc.

Second sign-off run
-------------------

With the VIA12s the ECO check passed again (23 nets changed, exactly those expected, no new DRC
marker), and the sign-off run gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``rdi_compact_eco2``
     - ``rdi_compact`` (r20)
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS (r20)
   * - [frozen]: ports, pins, pin order, outline, base layers, V5 to V9 and M6 to M9
     - unchanged
     - 0 changes in each of 14 items
     - not an ECO
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - not an ECO
   * - Nets routed again
     - at most 23
     - 23
     - not an ECO
   * - Equivalence with the patched RTL, resynthesized
     - proved
     - 6,506 registers, 245 outputs proved
     - 6,505 registers
   * - Setup at SS, hold at FF (func)
     - not negative
     - +34.3 ps, +8.8 ps
     - +34.3 ps, +8.8 ps
   * - ``det_tdata[49]``, output setup at SS
     - not negative
     - +254.9 ps
     - constant
   * - IR drop, VDD and VSS (estimate)
     - at most 12.7 and 9.3 mV
     - 7.54 and 6.04 mV
     - 7.54 and 6.04 mV
   * - Power in the processing window (estimate)
     - reported
     - 57.5 mW
     - 57.5 mW
   * - DRC (sampled windows), router violations
     - no violation
     - 0, 0 (53 windows of the whole run)
     - 0, 0

The own checks, on the same layout:

- scan shift through all 8 chains with 6,506 flip-flops (seven core chains of 859, the fabric chain
  of 493), the flag register in a core chain between ``hyp_count[5]`` and ``hyp_count[4]``, the 35
  tied-off spare flip-flops left out: SCAN PASS;
- spares: 424 left in 36 clusters, 1.04% of the cells, every logic cell within 14.2 um of a
  cluster; the 8 used ones in place and off their tie nets: SPARES PASS;
- clock report: core insertion 228.0 to 250.6 ps at SS, 186 port registers (the flag among them)
  at most +9.1 ps from their mean in func and +14.7 ps in shift;
- shift-mode hold between the clocks at FF: +54.1 ps core to fabric, +63.6 ps back (floor 31);
- the four-state reset check on the patched RTL: XPROP PASS; SLVT 12.8%;
- read-back of the views: HANDOFF CHECK PASS. The stream outputs' worst setup is now
  ``det_tdata[49]``, 206.5 ps in the view (218.5 ps in the block);
- the abstract's pins equal release 1.3's (SAME PINS PASS, 489 pins); the file lists the supply
  pins first;
- the bad cases: the metal ECO's four checks (4 passed, 0 failed), the used-spare check, the DRC
  window record without a changed net.

What was not run or is open
---------------------------

- DRC windows: 15 of the die's 209 windows hold a wire or via that the ECO added or cut. The deck
  checked 9 of them, all passing: the whole run drew 42 windows, and seeds 1 and 5 (``make
  LEVEL=rdi_compact_eco2 drc-seeds``, 943 s each on a loaded machine) drew 42 each, 89 windows in
  all (``make LEVEL=rdi_compact_eco2 drc-windows``). Windows 5,1 9,1 10,1 16,5 17,6 and 18,6 are
  unchecked by the deck and stand open in tb/pending; the open router's check of the whole spliced
  DEF found no marker there that the base lacks. Seeds 2 and 6 were stopped to leave the machine to
  CI.
- The ECO's connectivity check joins shapes by overlap and did not see the split of ``net59``; the
  sign-off command's parasitics check is what catches that class.
- The router's check inside the scratch design reports thousands of markers against the held
  wiring (3,931 after 16 rounds), which the spliced DEF does not have. It is not used; the check of
  the spliced DEF is.
