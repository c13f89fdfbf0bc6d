r20: the compact derivative to SIGNOFF PASS
===========================================

The compact level was built on the outline and arrangement of r19, first without spare cells and
then with them, and signed off in the working build: ``make LEVEL=rdi_compact gds``, ``make
LEVEL=rdi_compact handoff-views spare-list-committed``, ``make LEVEL=rdi_compact own-checks``, then
the whole sign-off run, at commit a803c0f for the layout and a43ff71 for the scripts of the own
checks, eight layout threads.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - without spares
     - with spares (signed off)
   * - Spare cells
     - none
     - 432 in 36 clusters, every 20 um
   * - WNS and hold after the ECO stage, router's estimate
     - +26.0 ps, +9.0 ps
     - +28.2 ps, +8.9 ps
   * - Global-route overflow at the end, detailed-route violations
     - 9 tracks, 0
     - 9 tracks, 0
   * - Cell area after the ECO stage, with macros
     - 12,029 um2, 68%
     - 12,083 um2, 69%

The spares cost no slack that matters. Their tie cells drive only their own cluster, so the repair
leaves those nets alone (RSZ-9918, once a repair).

Own checks
----------

The first run of the own checks stopped at the scan-enable report, which found the 36 spare
flip-flops' SE pins untimed. Their SE is tied low by design, so the report and the floorplan check's
scan part now leave out the flip-flops of the committed spare list, once their clock, data, scan
input and scan enable are found on tie cells (commit a803c0f). Then every own check passed:

.. code-block:: text

   PASS  outline.die: die 181.44 x 103.68 um, 18811.7 um2 (at most 19000), width over height 1.7500
   PASS  outline.utilization: 62.35 % of 17598.6 um2 from 34373 cells and macros of build/rdi_compact/synth/rdi.v (62 +- 1.0)
   PASS  macros.north.channels: spaces west 4.320 um without rows, middle 16.416 um with rows, east 72.784 um with rows (at least 16.2 with rows), ...
   PASS  pins.order: the order along every edge of rdi.lef
   PASS  scan.chains: 6505 flops on chains, 36 tied-off spares, 0 on none
   CLOCK func slow core_clk: 6012 registers, insertion 228.0 to 250.6 ps, mean 235.9 ps, skew 22.6 ps
   PORTS shift slow core_clk: 6012 port registers, farthest +14.7 ps from the mean at u_engine.u_store.g_bank\[1\].data\[28\]$_DFF_P_/CLK
   PASS core_clk to fabric_clk: hold +54.1 ps at FF, floor 31.0 ps
   PASS fabric_clk to core_clk: hold +63.6 ps at FF, floor 31.0 ps
   PASS distance: worst 14.09 um at _47019_ (120.31, 61.70), limit 20 um, 40467 logic cells
   PASS share: 432 spares of 40899 cells, 1.06 %, band 0.5 to 2 %
   PASS: SLVT share 12.8 % is within the cap of 35 %
   HANDOFF CHECK PASS
   SCAN PASS
   XPROP PASS

Sign-off
--------

The first whole run passed 29 checks and failed ``record``, since runs/signoff.csv had no row for
the new level. The second run, with ``--record``, gave SIGNOFF PASS and wrote the level's 16 figures
(runs/r20_signoff_report.txt). The IR drop in mV against release 1.0 then passed:

.. code-block:: text

   PASS VDD: 7.543 mV (1.0776 % at u_detect.u_buffer.u_ram (170.92, 51.84)), released 12.700 mV, -5.157 mV
   PASS VSS: 6.045 mV (0.8636 % at u_detect.u_buffer.u_ram (170.92, 51.456)), released 9.300 mV, -3.255 mV
   IR AGAINST RELEASE PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rdi_compact``
     - Target
   * - Setup at SS, func, and at FF
     - +34.3 ps, +266.9 ps
     - not negative
   * - Hold at FF and at SS, both modes
     - +8.8 ps, +25.3 ps
     - not negative
   * - Clock latency, skew, port skew at SS
     - 239.0 ps, 22.1 ps, 14.8 ps
     - under 300 ps, port registers within 30 ps
   * - Frame cycles
     - 24,736
     - at most 33,750
   * - Power in the processing window (estimate)
     - 57.47 mW, SRAMs 28.77 mW
     - reported
   * - IR drop, VDD and VSS (estimate)
     - 7.54 mV (1.08%), 6.04 mV (0.86%)
     - 12.7 and 9.3 mV, inside 3%
   * - Cells at synthesis, placed
     - 34,364, 40,899
     - 36,000 planned
   * - Die area
     - 18,811.7 um2
     - at most 19,000 um2
   * - Lines, branches, mutants, control mutants
     - 99.55%, 99.29%, 29 of 30, 100%
     - 90%, 90%, 26 of 30, 14 of 20
   * - DRC
     - 0 violations (70,811 stock markers, not judged)
     - no class beyond a stock block's

The drop is lower than release 1.0's on a core a fifth smaller because the grid below M9 is the
speed grade's, and the worst point on both rails is the detection buffer, between the east VSS strap
and the last VDD strap 25 um west of it.

Seeded DRC runs
---------------

The deck cuts the compact die into 19 x 11 windows, 209 in all, and each run checks 42 of them.
``make LEVEL=rdi_compact drc-seeds`` ran seeds 1 to 6 on the same GDS (seeds 7 and 8 were stopped
to leave the machine to the release run), and every run passed. With the whole run's own draw they
checked 129 of the 209 windows (``scripts/drc_windows.py --die 181.44 103.68 --grid 19 11``, run
on the whole run's folder and the six seeded ones). The record of windows first read the compact
die on release 1.0's grid of 22 x 12 and found two clips in one window, so it now takes each die's
grid. New windows fell from 27 at the first seed to 3 and 7 at the fifth and sixth, and the 80
unchecked windows lie mostly over the banks at the west, as on the released layouts (r15).

.. code-block:: text

   #...#....##.######.   (north)
   ....#.....#########
   ...###...#########.
   ....##...#####.###.
   #...##########.###.
   #.##############...
   #.#.####.#########.
   #...##...##########
   ....##....#.#####.#
   ....#.#..#########.
   .#.#.#...#.##.####.   (south)
   DRC WINDOWS: 129 of 209 checked, 80 not checked

Not run here: the release bars (``--release``) and the clean-checkout rebuild, which are the release
run's.
