r02: trial placement at six lanes
=================================

The full netlist (34,277 cells, six lanes) went through floorplan, power grid, scan swap and stitch,
global placement, repair and detailed placement with ``make place`` at commit 090a71b (eight
threads, about one minute).

Floorplan
---------

- Die 216.00 x 110.16 um, core 211.68 x 105.84 um (2:1). The core holds 4,995 um2 of cells and
  5,979 um2 of macros at 48.98% starting utilization. The height steps by 2.16 um so that rows and
  the M4 pin tracks line up, and the check allows 48 +- 1 points.
- Eight banks in two rows flush with the north and south core edges, each row two back-to-back pairs
  (R0 then MY) with three 16.4 um channels. The detection buffer stands at the east edge, mid-height,
  pins facing west. This is review item R7: the bank rows end at x = 101.9 um.
- Pins: spectrum, control, clocks, resets and scan on the west edge, detections on the east edge,
  the bus in the middle third of the north edge and out of the middle third of the south edge, each
  output bit straight below its input bit.
- scripts/check_floorplan.tcl: 28 passed, 0 failed on this placement. On
  tests/cases/wrong_pin_side.tcl it fails ``settings.pin_edges`` as it must.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, TNS (SS, func)
     - +26.4 ps, 0
   * - Hold, ideal clocks
     - -9.4 ps (123 ends, mostly the bus input stage), left to the clock tree stage
   * - Placed utilization
     - 52.2 %
   * - Lane region density (x 118.3 to 196.0 um, full height)
     - 38.8 %
   * - SLVT share of placed cells
     - 11.1 %
   * - Scan
     - 7 core chains, 1 fabric chain, 6,497 flops
   * - One-cycle loops, worst slack
     - acc_i +34.3 ps, acc_q +40.2 ps, position +38.0 ps, phase +63.3 ps

The accumulator loops close with 34 ps to spare at placement, which answers review item R8. The
worst paths overall are the rotation products in the lanes. The lanes fill only about 39% of their
region, so the picture shows the eastern third of the core almost empty: the placer pulls the logic
toward the chirp store and the window registers.

Checks made by the stage
------------------------

The placement stage stops on a constraint that matches nothing, on an untimed endpoint other than a
reset synchronizer input or scan chain head, on a macro outside the core, off grid or overlapping,
and on an unconnected supply pin. On its first run the supply check found the eight scan-out
buffers that the stitch adds without supply connections. The stage now connects them.

Not run here: clock tree, routing, extraction. Hold is with ideal clocks.
