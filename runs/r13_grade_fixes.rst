r13: pins, power grid and shift-mode hold of the speed grade
=============================================================

r12 left three promises of release 1.0 broken on the grade's first layout. Each was traced to its
cause and fixed in the grade's settings (flow/rdi_1250.tcl), and each fix was tried on a layout of
its own before the next whole run. Level ``rdi`` rebuilt to release 1.0's final DEF after each
change of the shared flow files (``make released-def``).

Pins
----

The floorplan script places the pins with the pin placer, which starts from the netlist, so the
grade's netlist moved 465 of the 489 pins. The grade's floorplan now reads handoff/rdi.lef and
places every signal pin with its layer, shape and position (commit ab105b2).

.. list-table::
   :header-rows: 1

   * - Layout
     - Signal pins away from release 1.0's
   * - r12, pins placed by the placer
     - 465 of 487
   * - pins from the released abstract
     - 0 (``make grade-same-pins``: SAME PINS PASS, 489 pins, die 216 x 110.16 um)

The M9 supply pins come from the unchanged M9 straps. Timing moved little: setup at placement went
from +24.5 to +25.7 ps.

Power grid
----------

The drop scales with the current, and the grade draws 12 to 14% more. The M9 straps are pins and
stay, so the grid below them has to carry the current with less loss. M7 straps are already at the
widest width of M7's width table (0.544 um), and M8's widest is 2.0 um. Two grids were placed and
routed from the same netlist (``make LEVEL=rdi_1250 BUILD=build/exp/a LEVEL_FLOW_CONFIG=...``) and
analysed by the sign-off command alone (``signoff run signoff/rdi_1250.toml -D build=build/exp/a
--only power,ir``):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Power
   * - release 1.0's grid (r12)
     - 14.1 mV (2.01%)
     - 12.2 mV (1.74%)
     - 63.6 mW
   * - b: M8 at 2.0 um on the same 10.8 um pitch
     - 13.1 mV (1.88%)
     - 10.4 mV (1.49%)
     - 64.4 mW
   * - a: M7 and M8 straps every 5.4 um, M8 at 1.7 um
     - 8.6 mV (1.22%)
     - 7.1 mV (1.02%)
     - 64.5 mW
   * - limit for the grade (release 1.0's drop)
     - 12.7 mV
     - 9.3 mV
     -

Widening M8 alone did not reach the limit, because most of the drop is in the north-south run to
the feed points, which M9 and M7 carry between them. Grid a doubles M7 beside M9 and doubles M8, and
it leaves both rails well under release 1.0's drop. The router had no violation with it, and setup
after the ECO stage moved from +18.2 to +16.5 ps, so grid a is the grade's grid. The M7 straps now
take about 20% of M7, where signals use about 6%.

Shift-mode hold between the clocks
----------------------------------

The fabric-to-core path that missed, ``u_cdc.command_shift_base[9]`` to ``u_frame.shift_base[9]``,
is a held configuration bit. Its hold slack at FF in shift mode depends only on where the tree puts
the two clocks, and the grade's tree is new. The grade's repairs now read the shift constraints with
a hold uncertainty between the clocks of the mode's 10 ps plus release 1.0's slack, so that every
such path keeps at least 47.1 ps from core to fabric and 31.2 ps back. The sign-off constraints are
unchanged. scripts/shift_crossing_hold.tcl, on a layout with release 1.0's grid:

.. list-table::
   :header-rows: 1

   * - Direction
     - Release 1.0
     - r12
     - With the repair
   * - core_clk to fabric_clk
     - +47.1 ps
     - +54.7 ps
     - +66.0 ps
   * - fabric_clk to core_clk
     - +31.2 ps
     - +30.6 ps
     - +62.6 ps

Of the paths in that direction, 40 were under 42 ps before the repair, so it added only a few
buffers. Setup after the ECO stage went from +18.2 to +12.7 ps on that layout.

Port buffers
------------

The grade's first read-back of its views (``make grade-handoff-check``) failed on two kinds of port:

::

   FAIL func setup: pcw_out_data[48] reads 25.49 ps worse in the view (block 760.85, view 735.36)
   FAIL func hold: ctrl_wdata[5] reads 3.13 ps better in the view (block 22.44, view 25.57)

The outputs read worse by the credit that the block's timing takes for the clock path shared with
the reference register. The check's reason bounds that by a tenth of the largest clock latency, but
it held a fixed 25 ps taken from release 1.0. The check now measures the latency on each layout
(26.1 ps at SS on release 1.0, 27.6 ps on the grade), and release 1.0's read-back still passes.

The input reads better because timing-driven placement buffers that port itself and places the
buffer near the logic, 58 um from the pin, and the view's pin is one lumped capacitance where the
block's driver sees the long port net through its resistance. Keeping the port nets from later
repairs alone changed nothing, since the buffer is placed before the repairs. The grade now puts
each port's buffer at its pin after placement (``port_buffers_at_pins``) and then keeps the port
net. The longest port net fell from 61.5 um to 17.3 um, no input reads more than 0.14 ps better,
and setup after the ECO stage went from +16.3 to +19.6 ps.

Grid, second step
-----------------

With the port buffers at their pins, the whole run gave VDD 12.1 mV and VSS 10.9 mV, over release
1.0's 9.3 mV on VSS. The worst point of both rails was one clock leaf buffer,
``clkbuf_leaf_4_core_clk``, at (53.7, 69.4) um, at the west end of a row beside bank 1. Every other
region stayed under 9 mV. The core's M5 straps stop at the banks' halos, so such a row end reaches
the grid through the nearest M5 strap of the channel, up to 3.3 um away along the rails. Two more
grids were tried:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Setup after the ECO stage
   * - grid a, as in the whole run
     - 12.1 mV
     - 10.9 mV
     - +19.6 ps
   * - c1: grid a with M5 every 2.7 um
     - 7.5 mV (1.06%)
     - 5.9 mV (0.85%)
     - +24.7 ps
   * - c2: c1 with M6 every 2.7 um
     - 6.5 mV
     - 4.9 mV
     - +22.0 ps

c1 removes the hot spot, and the worst point of both rails is then the detection buffer at the east
edge. It costs less of M6 than c2 and leaves enough margin, so c1 is the grade's grid.

The final layout of the grade has all of these fixes (r14).
