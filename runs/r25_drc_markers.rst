r25: the open router's DRC markers on the compact layout
========================================================

The DRC step of the metal-only ECO runs the open router's checker (``drt::check_drc``) on release
1.3's final DEF, ``build/rdi_compact/flow/final.def`` (sha256 2c9dbd4b...), and finds 394 markers
that the layout router's own check does not report. We reproduced them, found where they come from
and classified every one by rule, layer, place against the checker's tiles and DRC window, with
the make target ``drc-markers`` (tests/drc/drc_markers.mk, scripts/drc_marker_classes.py), run as
``make -f Makefile -f tests/drc/drc_markers.mk LEVEL=rdi_compact drc-markers drc-markers-case``
with DRC_MARKER_RUNS naming the five deck runs below. Every run here read the working build and
wrote to build/drc-markers/ only.

The markers
-----------

OpenROAD 26Q2 with flow/eco_drc.tcl at 4 threads took 132 s and 17.1 GB, and its report equals the
ECO's check of the base layout byte for byte. The make target, which runs the same check and the
classification, took 149 to 158 s.

.. list-table::
   :header-rows: 1

   * - Rule
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - All
   * - Lef58EolKeepOut
     -
     - 40
     - 109
     - 48
     - 21
     - 3
     - 221
   * - Corner Spacing
     -
     - 47
     - 17
     - 6
     -
     -
     - 70
   * - Metal Spacing
     - 21
     - 11
     - 28
     - 6
     - 3
     -
     - 69
   * - Lef58SpacingEndOfLine
     -
     - 6
     - 10
     - 11
     - 5
     -
     - 32
   * - Min Width
     -
     -
     - 1
     -
     - 1
     -
     - 2

They stand at 148 places, most of them a group at one wire end: three keep-out markers with a
spacing marker, often with an end-of-line marker too. Such a group is what a wire cut short would
give, with its cut end taken as a line end.

Where they lie
--------------

The checker reads the GCell grid from the DEF (``GCELLGRID X 0 DO 318 STEP 570``, the same in Y,
so GCells of 0.57 um from the die's corner). It checks the die in tiles of 7 x 7 GCells, 3.99 um,
and each tile reads the layout 2.0 um beyond its edges. Every one of the 394 markers lies within
0.04 um of a line x or y = 3.99 k +- 2.0 um, where a tile's reach ends: 328 touch such a line and
66 lie 0.02 to 0.04 um from it (208 on lines in x, 180 in y, 6 on both).

We established the tile and its reach by checking copies of the same DEF with the GCell grid
changed, and from the sign-off routing check's own runs of the checker (below):

.. list-table::
   :header-rows: 1

   * - GCell grid
     - Tile
     - Markers
     - At that grid's reach lines
     - Of the 394 found again
   * - 0.57 um from (0, 0), as built
     - 3.99 um
     - 394
     - 394
     - all
   * - 0.57 um from (0.2, 0.4) um
     - 3.99 um
     - 337
     - 337
     - 0
   * - 0.60 um from (0, 0)
     - 4.20 um
     - 251
     - 251
     - 7, all at x = 161.6 um
   * - 2.428 um (sign-off routing check)
     - 17.0 um
     - 55
     - 55
     - 0
   * - 3.042 um (sign-off routing check)
     - 21.3 um
     - 18
     - 18
     - 0

Moving the grid moves every marker with it. With tiles of 4.20 um the markers lie 2.0 and 2.2 um
past a tile edge and none at 2.1 um, so the reach is 2.0 um and not half a tile. The 7 markers found
again lie where both grids end a reach (159.6 um is 40 tiles of 3.99 um and 38 of 4.20 um).

The script takes the tile (7 GCells) and reach (2.0 um) as measured here, reads the grid, the die
and its units from the DEF, and calls a marker a tile-edge marker when its box comes within 0.05 um
of a reach line. It fails on a line of the report that it cannot read and on a marker outside the
die (tests/cases/drc_markers_bad.rpt, ``drc-markers-case``). With the grid of the moved copy it
finds 337 of 337 at tile edges, and with the built grid only 18 of those 337.

Sign-off routing check
----------------------

``signoff run signoff/rdi_compact.toml --only routing -j 4 --out build/drc-markers/signoff-routing``
took 272 s::

    PASS  routing      5 of 5 items passed, 270 s

Its item ``rules`` reads "0 violations", router_violations is 0, and the check gives no note of
what it left out. Its own runs of the checker (the tile logs in its
routing folder) set GCell grids of 2.428 and 3.042 um, tiles of 17.0 and 21.3 um, and found 55 and
18 markers, all at their own reach lines, none in both runs, and none of the 394. So the 394 never
reach the sign-off check: with its tiles they do not arise, and the markers that its tiles make
are of the same kind and are left out.

DRC windows
-----------

Release 1.3's GDS is not in the working build, so the deck read a GDS that scripts/stream_gds.py
wrote from the same final DEF into build/drc-markers/layout, given to the run with ``-D build=``.
The deck's own items held it to the DEF (0 wires and 0 cells differ), and the whole run gave
70,811 stock markers, as r20's did.

The windows are those of scripts/drc_windows.py, 19 x 11 over the die (9.55 x 9.43 um), and a
marker's window is that of its box's centre. By r20's record (the whole run and seeds 1 to 6, all
passing, 129 windows), 363 markers lay in checked windows and 31 in eight unchecked ones: 1,5 1,6
4,0 5,9 9,9 10,0 11,2 and 16,5. Two classes lay only there, Lef58EolKeepOut on M6 (3 markers, 11,2)
and Min Width on M5 (1 marker, 9,9).

To learn which seeds draw these windows, runs of seeds 8, 9 and 11 to 19, 21 and 22 were stopped
once the deck had cut its windows (about 2 minutes each). A seed draws the same windows on both
compact levels (compared for the whole run and seeds 1 and 5 of r20 and r22), so r23's draws of
seeds 7, 10, 20 and 29 hold here too. Four seeds reach seven of the eight windows. Windows 1,5 and
5,9 are drawn by different seeds (11 and 17, and 14), so 1,5 was taken and 5,9 left:

.. list-table::
   :header-rows: 1

   * - Run
     - drc verdict, stock markers
     - Time
     - New windows
     - New windows with markers
   * - whole run
     - pass, 70,811
     - 725 s
     - 0 (its 42 are r20's)
     -
   * - seed 8
     - pass, 69,481
     - 661 s
     - 5
     - 11,2
   * - seed 29
     - pass, 67,297
     - 584 s
     - 6
     - 9,9 and 16,5
   * - seed 16
     - pass, 68,436
     - 592 s
     - 4
     - 1,6 4,0 and 10,0
   * - seed 17
     - pass, 68,397
     - 610 s
     - 5
     - 1,5

Every run gave 0 violations in the judged rules. With r20's runs the deck has now checked 149 of
the 209 windows (north at the top, # for checked):

.. code-block:: text

   #...#....##.######.
   ....#....##########
   ...###...#########.
   ...###...#####.####
   ###################
   #################..
   ###.###############
   #...##...##########
   ....##...##########
   ....###..#########.
   .#.###...#########.

The seeds' own draws, as the stopped runs had them, were drawn again by the whole runs of seeds 8
and 16.

Classes
-------

Every marker is at a tile edge, so the table gives one row for each rule and layer. A window
counts as checked when a run that passed drew it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Layer
     - Markers
     - Windows
     - Checked and passing
   * - Corner Spacing
     - M2
     - 47
     - 19
     - 18 (5,9 not, 1 marker)
   * - Corner Spacing
     - M3
     - 17
     - 14
     - 14
   * - Corner Spacing
     - M4
     - 6
     - 5
     - 5
   * - Lef58EolKeepOut
     - M2
     - 40
     - 16
     - 16
   * - Lef58EolKeepOut
     - M3
     - 109
     - 26
     - 26
   * - Lef58EolKeepOut
     - M4
     - 48
     - 9
     - 9
   * - Lef58EolKeepOut
     - M5
     - 21
     - 7
     - 7
   * - Lef58EolKeepOut
     - M6
     - 3
     - 1
     - 1 (seed 8)
   * - Lef58SpacingEndOfLine
     - M2
     - 6
     - 5
     - 5
   * - Lef58SpacingEndOfLine
     - M3
     - 10
     - 9
     - 9
   * - Lef58SpacingEndOfLine
     - M4
     - 11
     - 8
     - 8
   * - Lef58SpacingEndOfLine
     - M5
     - 5
     - 5
     - 5
   * - Metal Spacing
     - M1
     - 21
     - 11
     - 11
   * - Metal Spacing
     - M2
     - 11
     - 10
     - 10
   * - Metal Spacing
     - M3
     - 28
     - 19
     - 19
   * - Metal Spacing
     - M4
     - 6
     - 5
     - 5
   * - Metal Spacing
     - M5
     - 3
     - 3
     - 3
   * - Min Width
     - M3
     - 1
     - 1
     - 1
   * - Min Width
     - M5
     - 1
     - 1
     - 1 (seed 29)

The verdict is the same for every class: a false marker of the checker's tiles. Each marker moves
with the GCell grid, none arises with the sign-off routing check's tiles, which leaves out the
markers that its own tiles make, and the deck passed every window that holds one (5,9 with seed 14, below).

The deck has no end-of-line keep-out rule as such. Its nearest rules are the width, spacing,
corner and tip-to-tip rules of each layer. Of these, M1.S.2, M4.S.3 to M4.S.5 and M5.S.5 are
stock rules, which are reported but not judged, and the rest are judged. In the five runs here no
marker of a judged rule was found at all, and 16 of the router's markers, at 8 places, have a
marker of a stock rule of the same layer within 0.1 um:

- M4.S.5 (two M4 wires on adjacent tracks running side by side for less than 44 nm) at five places
  on M4;
- V2.M3.AUX.2 at two places on M3, and V5.M6.AUX.2 at the place on M6.

These rules are broken all over every stock block (about 970, 4,500 and 4,700 markers a run here).
The router, with its tiles elsewhere, finds no fault at these places.

What stays unchecked
--------------------

- Window 5,9 (one Corner Spacing marker on M2, at (52.23, 89.78) um beside a flip-flop of bank
  2's write data) was checked afterwards by seed 14 (``signoff run signoff/rdi_compact.toml -D
  build=... --only drc --seed 14``), which passed with no judged marker, so the deck has passed
  all 67 windows that hold a marker. The class table with that run added:
  ``Corner Spacing,M2,yes,5,9,1,pass drc-seed-14``.
- Seed 14 also drew 10,0 and 16,5. 57 of the 209 windows stay unchecked, none of them with a
  marker.
- The script's tile and reach are measured on this design and this version of the router. On
  another grid or router version they must be measured again, for example with a copy of the DEF
  whose grid is moved, as above.
