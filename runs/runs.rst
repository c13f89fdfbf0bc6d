Runs
====

Each row is one run that decided something. Timing is at SS (0.63 V, 100 C) with the func
constraints, 5% derates and the specification's uncertainty: from the router's own estimate at
placement, and from the sign-off command on extracted parasitics for the routed runs. Hold at
placement is with ideal clocks. Overflow is the global router's at the end, DRC the router's
violations after detailed routing. Area is standard cells without macros. The sign-off figures of
the last recorded run of each level are in signoff.csv. Rows r01 to r10 are release 1.0 (level
``rdi``, 888.89 ps), rows r11 to r16 the speed grade (level ``rdi_1250``, 800 ps) and release 1.1,
rows r17 and r18 the frame-number ECO of both grades (levels ``rdi_eco1`` and ``rdi_1250_eco1``,
release 1.2), rows r19 to r21 the compact derivative (level ``rdi_compact``, release 1.3), and
rows r22 and r23 the metal-only ECO on it (level ``rdi_compact_eco2``) and release 1.4, and rows
r24 to r29 the low-power derivative (level ``rdi_compact_lp``), the review findings of release 1.4
and release 1.5.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 090a71b
     - synthesis, LANES 4, 5, 6
     - -70.3, -61.2, -36.4 (ideal, before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,839, 4,422, 4,995
     - r01_lane_count.rst
   * - r02
     - 090a71b
     - detailed placement, LANES 6
     - +26.4
     - 0
     - -9.4 (ideal clocks)
     - not run
     - not run
     - 5,848 placed (52.2% with macros)
     - r02_trial_placement.rst
   * - r03
     - 816fea0
     - whole sign-off run, FAIL (structure, electrical, IR drop, record)
     - +32.4 (sign-off)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 5,990
     - r03_first_signoff.rst
   * - r04
     - cae6343
     - whole sign-off run, PASS
     - +30.0 (sign-off)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 5,952
     - r04_signoff_pass.rst
   * - r04 release
     - 7081535
     - clean-checkout make signoff, PASS
     - +30.0 (sign-off)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 5,952
     - r04_signoff_pass.rst
   * - r05
     - 79c21e1
     - extra bench of the RTL, sign-off bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r05_idle_checks.rst
   * - r06
     - 2eeb9b4, 64c3579
     - cells by unit, synthesized netlist and final layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,995 synthesized
     - r06_units.rst
   * - r07
     - a62b393
     - final layout, sign-off timing checks, scan enable timed in shift
     - +32.5 (sign-off)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 5,960
     - r07_scan_enable.rst
   * - r09
     - 65946c2
     - hand-off views read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r09_handoff_readback.rst
   * - r08
     - 9ab0937
     - whole sign-off run, PASS, recorded
     - +32.5 (sign-off)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 5,960
     - r08_closure_signoff.rst
   * - r10 release
     - cbf6ecb
     - clean-checkout make signoff, make handoff and the release bars
     - +32.5 (sign-off)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 5,960
     - r10_release.rst
   * - r11
     - 58850cb
     - speed grade: synthesis and placement at 800 ps, path classes
     - +24.5
     - 0
     - n/a (ideal clocks)
     - not run
     - not run
     - 5,953 placed
     - r11_trial_800.rst
   * - r12
     - 58850cb
     - speed grade: whole sign-off run, FAIL (rebuilt, record: nothing to compare yet)
     - +23.9 (sign-off)
     - 0
     - +9.1 (FF)
     - not recorded
     - 0
     - 6,054
     - r12_grade_first_signoff.rst
   * - r13
     - ab105b2 to eac71f7
     - speed grade: trial layouts for pins, grid, port buffers and shift-mode hold, with power and
       IR drop by the sign-off command
     - +12.7 to +24.7 (router's estimate)
     - 0
     - +8.1 to +9.7 (router's estimate)
     - not recorded
     - 0
     - n/a
     - r13_grade_fixes.rst
   * - r14
     - 2e39516
     - speed grade: whole sign-off run, PASS, recorded
     - +27.6 (sign-off)
     - 0
     - +8.5 (FF)
     - 0 short, 1 edge over the derated capacity
     - 0
     - 6,128
     - r14_grade_signoff.rst
   * - r15
     - 2e39516 (GDS of r10 and r14)
     - seeded runs of the drc check on both grades' release layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every run
     - n/a
     - r15_drc_seeds.rst
   * - r16 release
     - addb622
     - clean-checkout make signoff and make grade-signoff, the release bars of both grades
     - +32.5, +27.6 (sign-off)
     - 0
     - +8.7, +8.5 (FF)
     - as r10 and r14
     - 0
     - 5,960, 6,128
     - r16_release_1_1.rst
   * - r17 ECO, first layouts
     - 6f2ef4c
     - whole sign-off run of each ECO level; rdi_eco1 PASS, rdi_1250_eco1 FAIL (ID edit on the wrong
       pin: gatesim, equiv, rtl; power and ir not run)
     - +32.6, +27.6 (sign-off)
     - 0
     - +8.2, +6.1 (FF)
     - n/a (incremental)
     - 0
     - 5,966, 6,135
     - r17_eco_signoff.rst
   * - r17 ECO
     - 045659a, views and record 1eb2726
     - whole sign-off run of each ECO level, PASS, recorded; seeded DRC on every window with ECO
       cells
     - +32.6, +27.6 (sign-off)
     - 0
     - +8.2, +6.2 (FF)
     - n/a (incremental)
     - 0
     - 5,966, 6,135
     - r17_eco_signoff.rst
   * - r18 release
     - 4e9953b
     - clean-checkout level sign-off of all four levels, release bars of both ECO levels
     - +32.6, +27.6 (ECO levels, sign-off)
     - 0
     - +8.2, +6.2 (FF)
     - as r17
     - 0
     - 5,966, 6,135
     - r18_release_1_2.rst
   * - r19 compact, two channels
     - a675822
     - global route after the tree, trial (``make LEVEL=rdi_compact trial ARRANGEMENT=two_channels``)
     - +28.2 (placement), +15.0 (global route)
     - 0
     - +3.0 (FF, before repair)
     - 84
     - not run
     - 5,777 placed (67% with macros)
     - r19_compact_trials.rst
   * - r19 compact, one channel
     - a675822
     - global route after the tree, trial; chosen
     - +22.5 (placement), +23.1 (global route)
     - 0
     - +0.3 (FF, before repair)
     - 9
     - not run
     - 5,735 placed (67% with macros)
     - r19_compact_trials.rst
   * - r20 compact
     - a803c0f, scripts a43ff71
     - whole sign-off run, FAIL (record: no row yet), then with ``--record`` PASS; own checks pass
     - +34.3 (sign-off)
     - 0
     - +8.8 (FF)
     - 9
     - 0
     - 6,045
     - r20_compact_signoff.rst
   * - r21 release
     - 6195aed
     - clean-checkout ``make signoff`` of all five levels, PASS; release bars of ``rdi_compact``
     - +34.3 (``rdi_compact``, sign-off)
     - 0
     - +8.8 (FF)
     - as r20
     - 0
     - 6,045
     - r21_release_1_3.rst
   * - r22
     - 601bd9b
     - metal-only ECO on ``rdi_compact``'s final layout, 23 nets, whole sign-off run, SIGNOFF PASS
     - +34.3
     - 0
     - +8.8 (FF)
     - none (no global route; branches routed in a scratch design)
     - 0 new (394 open-router markers, all in the base)
     - 6,045
     - r22_eco2_signoff.rst
   * - r23 release
     - 944cb62, ``rdi_compact_eco2`` at 7a13c19
     - clean-checkout ``make signoff`` of all six levels, PASS (the ECO level after a Makefile fix);
       release bars of ``rdi_compact_eco2``; DRC seeds 7, 10, 20, 29: 15 of 15 ECO windows checked
     - +34.3 (``rdi_compact_eco2``, sign-off)
     - 0
     - +8.8 (FF)
     - as r22
     - 0 (deck, 127 of 209 windows)
     - 6,045
     - r23_release_1_4.rst
   * - r24
     - a061bc5
     - release 1.4 rebuilt (both released DEFs equal), sign-off power check alone, breakdown
     - as r22
     - 0
     - as r22
     - as r22
     - as r22
     - 6,045
     - r24_power_breakdown.rst
   * - r27 A
     - e744b17 (power RTL), release 1.3's flow
     - ECO stage, sign-off power check alone: logic 24.399 mW
     - +12.5 (router)
     - 0
     - +9.5 (router, FF)
     - not read
     - not read
     - 5,947
     - r27_power_measures.rst
   * - r27 B2
     - e744b17
     - ECO stage, power check: smaller clock buffers, leaves at 45 ps, logic 24.113 mW; own checks:
       insertion to 304.0 ps, shift-mode port register 31.5 ps from the mean, not taken
     - +24.8 (router)
     - 0
     - +9.0 (router, FF)
     - not read
     - not read
     - 5,950
     - r27_power_measures.rst
   * - r27 B3
     - e744b17
     - ECO stage, power check: leaves at 45 ps, logic 24.272 mW, insertion 227.5 to 259.2 ps; chosen
     - +31.3 (router)
     - 0
     - +9.3 (router, FF)
     - not read
     - not read
     - not read
     - r27_power_measures.rst
   * - r26
     - 940bb76
     - the metal-only ECO's connectivity check on r22's splice and release 1.4's final DEF
     - as r22
     - 0
     - as r22
     - as r22
     - as r22
     - 6,045
     - r26_metal_connectivity.rst
   * - r28
     - 62eb71f
     - ``rdi_compact_lp`` whole sign-off run with ``--record``, PASS; own checks pass
     - +36.7 (sign-off)
     - 0
     - +7.6 (FF)
     - not read
     - 0
     - 5,941
     - r28_lp_signoff.rst
   * - r25
     - 5a4c323 (scripts), release 1.3's final DEF
     - the open router's 394 DRC markers on ``rdi_compact`` classified: all at its tiles' edges;
       sign-off routing passes; the deck checked and passed all 67 windows that hold them, 152 of 209
       in all (r20's whole run and seeds 1 to 6, and seeds 8, 14, 16, 17 and 29)
     - as r20
     - 0
     - as r20
     - as r20
     - 0 (deck)
     - 6,045
     - r25_drc_markers.rst
   * - r29 release
     - f4bae0d, ``rdi_compact_lp``'s sign-off at 88993a1
     - clean-checkout ``make signoff`` of all seven levels: six PASS with their DEFs equal,
       ``rdi_compact_lp`` stopped at rebuilt (spare list unbuilt), then ``--release`` PASS
     - +36.7 (``rdi_compact_lp``, sign-off)
     - 0
     - +7.6 (FF)
     - as r28
     - 0 (deck, 42 of 209 windows)
     - 5,941
     - r29_release_1_5.rst
