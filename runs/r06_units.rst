r06: cells and placement by unit
================================

We sorted every cell of the synthesized netlist and of the final layout into the units of the plan,
to show each unit at its full width and to see where the lanes and bus stages were placed. The
cell table is from the synthesized netlist of commit 2eeb9b4 with ``LANES=6`` (``make unit-table``,
scripts/unit_map.py). The picture and the placement figures are from the final layout of the flow at
commit 64c3579, whose final DEF (sha256 26d419db3ec7) holds 39,539 placed standard cells of
5,952.4 um2, the count and area of the release run r04 (``make unit-picture``,
scripts/unit_picture.py, which writes runs/units.png). Both targets read another build's files
through ``UNIT_NETLIST``, ``UNIT_DEF`` and ``UNIT_LAYOUT_NETLIST``, and can be rerun unchanged on
the rebuilt layout.

.. image:: units.png
   :width: 700

Method
------

Registers, clock gates and macros keep their hierarchical names in the flat netlist, and each takes
the unit of the first pattern that matches its name:

.. list-table::
   :header-rows: 1

   * - Name pattern
     - Unit
     - Part
   * - ``u_capture.``
     - capture
     -
   * - ``u_engine.u_store.``
     - chirp store
     -
   * - ``u_engine.u_window.``, ``u_engine.u_window_gate.``
     - window crossbar
     -
   * - ``u_engine.u_sequencer.shift_rate``, ``phase_rate``
     - sequencer
     - lane rates
   * - ``u_engine.u_sequencer.``
     - sequencer
     - counters and control
   * - ``u_engine.g_lane[n].u_lane.u_trig.``
     - lane n
     - trig table
   * - ``...u_lane.position``, ``phase``
     - lane n
     - position and phase
   * - ``...u_lane.near_i``, ``near_q``, ``far_i``, ``far_q``, ``pair_weight``
     - lane n
     - pair select
   * - ``...u_lane.sample_i``, ``sample_q``
     - lane n
     - interpolation
   * - ``...u_lane.product_``
     - lane n
     - rotation products
   * - ``...u_lane.acc_``, ``res_acc_``
     - lane n
     - accumulators
   * - ``u_engine.g_lane[n].``
     - lane n
     - pipeline registers
   * - ``u_detect.``, ``u_frame.``, ``u_regs.``
     - detection, frame control, register port
     -
   * - ``u_cdc.``, ``u_core_reset.``, ``u_fabric_reset.``
     - crossings and resets
     -
   * - ``u_passthru.stage_``, ``u_passthru.out_``
     - bus stage 1, bus stage 2
     -

Output ports count for their unit (``spec_tready`` capture, ``det_`` detection, ``ctrl_``
register port, ``pcw_out_`` bus stage 2), and so do input ports with ``pcw_in_`` for bus stage 1 and
the resets for the crossings. Clocks and scan ports belong to no unit. A combinational cell is
traced forward through combinational logic to its endpoints: register and clock-gate inputs, macro
input pins and output ports. It goes to the unit that holds more than half of these endpoints. A
cell without such a unit goes to the unit that holds most of the start points of its fan-in cone
(register and macro outputs, input ports), or, where only clock and scan ports start it, to the unit
with most of its endpoints. Ties go to the unit first in table order. A cell that reaches no
endpoint is unattributed. The script stops when the table's cells or area differ from the netlist's
instances and their Liberty areas, when a cell has no Liberty area, on a combinational loop and on
any netlist statement it does not parse. The bad cases (``make unit-map-case``) show three of
these:

.. code-block:: text

   UNIT MAP FAIL: no Liberty area for cell NAND2xp5_ASAP7_75t_Q
   UNIT MAP FAIL: the table holds 3 cells and 0.3937 um2, the netlist 4 cells and 0.4374 um2
   UNIT MAP FAIL: tests/cases/unit_map_positional.v: instance _5_ connects pins by position (...)

On the synthesized netlist the totals also matched the synthesis summary (34,277 cells with the
macros, 4,994.8 and 5,847.8 um2):

.. code-block:: text

   total 34277 cells, 10842.526 um2, of which standard cells 34268 (4994.773 um2)
   shared 593 cells (27.279 um2) reach more than one unit. Of these, 433 with no unit over half
   went by their fan-in, and 0 whose fan-in holds only clock and scan ports went to the unit with
   most of the cone
   unattributed 8 cells, 0 of them registers that no pattern names

The table by unit is in the plan, section "Size". Of the 593 shared cells, 562 are single inverters
on register outputs that several units read. 256 of them carry the window registers to the pair
select of all six lanes alike, and went to the window crossbar by their fan-in. Most of the others
sit between the register port and the crossings (135 shared cells) and between the sequencer and
the lanes or frame control (114). The 8 unattributed cells (0.58 um2) buffer a tied net to the scan
outputs.

In the final layout, 896 cells (89.1 um2) are shared, 455 went by their fan-in and 74 by their
endpoints alone. The latter are 69 buffers of the scan-enable tree and 5 of the fabric clock tree.
The 17 unattributed
cells (1.55 um2) are the scan output buffers and their drivers.

Placement by unit
-----------------

The plan sets regions for the units below (Floorplan). In um from the die origin, the band between
the bank rows is x 2.2 to 118.3 and y 44.2 to 66.0, the lane region is x 118.3 to 196.0 over the
core height, and the bus pins are in the middle third of the width, x 72 to 144. A unit counts as
landed when at least 90% of its cell centres lie in its region. The central box leaves out 5% of
the cell centres on each side in x and in y, since the bounding boxes reach across the die for most
units through a few buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Bounding box (um)
     - Central 90% (um)
     - Centroid (um)
     - Plan's region
     - In region
     - Landed
   * - capture
     - 528
     - (2.3, 5.4) to (114.6, 60.5)
     - (2.4, 45.8) to (18.6, 58.5)
     - (13.2, 51.3)
     - band, west part
     - 98.5%
     - yes
   * - chirp store
     - 3,630
     - (2.3, 2.2) to (107.8, 108.0)
     - (15.4, 21.2) to (103.8, 105.4)
     - (51.7, 60.7)
     - banks and channels, x below 118.3
     - 100%
     - yes
   * - window crossbar
     - 3,425
     - (2.6, 3.8) to (138.5, 107.7)
     - (24.8, 26.3) to (68.2, 70.6)
     - (53.2, 51.5)
     - band, east of capture
     - 68.6%
     - no
   * - lane 0
     - 4,303
     - (2.3, 12.7) to (165.7, 107.7)
     - (72.4, 23.9) to (150.7, 64.4)
     - (124.8, 51.2)
     - lane region
     - 69.7%
     - no
   * - lane 1
     - 4,181
     - (32.2, 8.9) to (161.1, 83.2)
     - (73.0, 28.5) to (145.2, 80.1)
     - (119.8, 64.2)
     - lane region
     - 66.8%
     - no
   * - lane 2
     - 4,200
     - (32.1, 10.8) to (161.9, 101.8)
     - (69.4, 28.5) to (149.2, 99.2)
     - (122.7, 79.7)
     - lane region
     - 68.2%
     - no
   * - lane 3
     - 4,235
     - (31.6, 2.7) to (171.9, 64.8)
     - (71.0, 12.8) to (164.2, 59.0)
     - (134.1, 41.0)
     - lane region
     - 67.6%
     - no
   * - lane 4
     - 4,196
     - (32.1, 10.3) to (179.0, 93.7)
     - (71.2, 20.7) to (174.7, 89.0)
     - (140.3, 70.3)
     - lane region
     - 68.3%
     - no
   * - lane 5
     - 4,126
     - (30.9, 7.0) to (186.0, 65.9)
     - (73.4, 16.6) to (181.8, 59.5)
     - (147.3, 43.3)
     - lane region
     - 79.9%
     - no
   * - bus stage 1
     - 500
     - (3.0, 36.5) to (128.4, 108.0)
     - (105.2, 38.2) to (126.0, 107.9)
     - (114.8, 87.5)
     - middle third
     - 98.6%
     - yes
   * - bus stage 2
     - 592
     - (104.1, 2.2) to (132.9, 108.0)
     - (105.9, 2.3) to (126.3, 101.7)
     - (115.5, 57.8)
     - middle third
     - 100%
     - yes
   * - detection
     - 2,393
     - (2.3, 23.5) to (213.7, 107.2)
     - (158.5, 35.5) to (212.2, 73.8)
     - (189.3, 55.4)
     - not set
     -
     -
   * - sequencer
     - 1,991
     - (105.0, 2.4) to (164.0, 59.4)
     - (117.5, 6.1) to (148.2, 31.5)
     - (133.1, 18.2)
     - not set
     -
     -
   * - frame control
     - 247
     - (16.8, 2.2) to (158.3, 47.8)
     - (108.0, 2.8) to (141.6, 19.0)
     - (122.2, 10.7)
     - not set
     -
     -
   * - register port
     - 629
     - (2.3, 2.2) to (130.9, 61.3)
     - (2.9, 2.3) to (118.5, 56.6)
     - (87.1, 9.2)
     - not set
     -
     -
   * - crossings and resets
     - 346
     - (2.3, 2.2) to (186.2, 48.3)
     - (32.7, 3.1) to (127.6, 37.1)
     - (108.4, 10.7)
     - not set
     -
     -

- Capture landed at the west end of the band as planned. The window crossbar did not take the east
  part of the band: it sits west of x 70, with 68.6% of its cells in the band and 27.8% in the
  middle channel, where four of the banks have their pins.
- No lane landed in the lane region as a whole. Each lane has two thirds to four fifths of its
  cells there, and the rest lies west of it, 12.1% to 29.4% in the band (mostly east of x 68) and up
  to 19.2% in the east bank channel. The lanes share their region with 74.5% of the detection cells,
  92.7% of the sequencer and 54.7% of frame control. The plan gives no lane a region of its own.
  Lanes 2 and 4 were placed in the north, lanes 3 and 5 in the south and east, and lanes 0 and 1
  across the middle.
- The two bus stages landed in the middle third, in a column at x 105 to 126 over the east bank
  channel. Each stage has 93 of its 144 registers north of y 80, near ``pcw_in_``, and 51 between
  y 30 and 70. The 144 output buffers stand at the south edge, so most paths from stage 2 to
  ``pcw_out_`` cross the whole core height.
- The detection logic lies between the lanes and its buffer, with a quarter of its cells in the
  strip east of x 196 beside the buffer.

The figures below were not checked or are weak:

- The attribution follows connectivity, so it is a rule and not a measurement. A change of rule
  moves the shared cells, 1.7% of the combinational cells and 0.5% of the cell area.
- Only the lanes, capture, window crossbar, chirp store and bus stages have regions in the plan. The
  others are reported and not judged.
- The layout picture and placement figures hold for the layout named above only. The layout will be
  rebuilt from a changed flow, and ``make unit-picture`` must be rerun on it.
- ``make unit-map-case`` was run on its own. The whole ``make cases`` target needs the placed design
  and was not run with it.

Redrawn on the final layout
---------------------------

runs/units.png was drawn again from the final layout of commit a62b393 (runs/r07_scan_enable.rst),
in which shift mode times ``scan_en``. The placement stage is unchanged there, and only the tree
and the repairs differ: 39,689 standard cells, and each unit's share of cells in its planned region
within 0.3 points of the table above. The landing verdicts are the same.
