r07: scan enable timed in shift mode
====================================

Both modes used to hold ``scan_en`` by case analysis, at 0 in func and at 1 in shift. Its buffer
tree to the SE pin of every scan flip-flop and the test enable of every clock gate therefore had
no setup or hold check in any mode. In the flow's own shift timing the clock gates held open by
their test enable passed no clock edge, so the registers behind them were left out of the shift
repairs.

The shift constraints now time ``scan_en`` as an input with the shift budget (4 ns of the 10 ns
period, minimum 0) against each clock, and hold nothing by case analysis. Functional mode keeps it
at 0. The layout stages no longer lift and restore the case analysis around the electrical repair,
since shift mode now shows the tree to every repair.

Constraints of the paths between the clocks
-------------------------------------------

With ``scan_en`` timed against ``core_clk`` and ``fabric_clk``, a launch on one clock reaches the
other domain's enable pins. The first version cut those launches with a false path. A sign-off run
of the timing checks on that layout failed ``constrained``, because a false path removes the
crossing bound that every path between the clocks must keep::

  FAIL  constrained  18 of 19 items passed
        fail crossings/shift: core_clk to fabric_clk: no bound on the paths to
        u_cdc.command_abort$_DFFE_PP_/SE ... and 491 more; fabric_clk to core_clk: no bound on the
        paths to u_capture.abort_pending$_SDFF_PP0_/SE ... and 6011 more

A bound of one core period (the 0.889 ns that the limits allow for a set_max_delay) can't hold a
path that starts 4 ns after its clock. In shift and capture the tester drives both clock ports
from its one scan clock, so shift mode now times the two clocks together, with no exceptions
between them. Paths between the domains get ordinary setup and hold checks in that mode, and
functional mode keeps its crossing bounds. The integration notes state the requirement on the two
clock ports.

Worst enable paths
------------------

``make scan-enable-report`` (scripts/scan_enable_report.tcl) reports the worst path from
``scan_en`` to each group of enable pins, setup at SS and hold at FF, one corner a session, on the
final layout and its extracted parasitics. "Before" is the layout of commit 64c3579 (byte-equal to
that of the release run in r04) read with the new shift constraints. With the old constraints the
report found all 6,506 enable pins (6,497 scan flops, 9 clock gates) without a timed path.

.. list-table::
   :header-rows: 1

   * - Enable pins
     - Setup at SS, before (ps)
     - Setup at SS, after (ps)
     - Hold at FF, before (ps)
     - Hold at FF, after (ps)
   * - core scan flops
     - +4,891.2
     - +4,868.7
     - -33.2 (``u_core_reset.stage1``)
     - +31.2
   * - fabric scan flops
     - +5,177.8
     - +5,076.5
     - +81.7
     - +159.4
   * - clock gates
     - +5,201.9
     - +5,079.8
     - +68.1
     - +83.7
   * - pins without a timed path
     - 0 of 6,506
     - 0 of 6,506
     - 0 of 6,506
     - 0 of 6,506

The hold miss before lay at the core reset synchronizer, next to the west edge, where the enable
arrives after two buffers. The repairs now see it. The layout after is that of commit a62b393.

Layout and sign-off figures
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r04)
     - After (a62b393)
   * - Cells in the final netlist
     - 39,539
     - 39,689
   * - Hold buffers (``hold*``)
     - 2,999
     - 3,231
   * - Setup, func SS (sign-off timing checks)
     - +30.0 ps
     - +32.5 ps
   * - Setup, shift SS
     - +303 ps
     - +4,871.5 ps
   * - Hold, FF
     - +9.0 ps
     - +8.7 ps

The shift setup figure rose because the paths between the clocks are no longer bound to one core
period in shift mode. The sign-off run of the timing checks (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and crossings) passed all nine on the layout after.

Flow set-up in one place
------------------------

The stages after placement read the same libraries, modes and repair cells. That set-up is now
three procedures in flow/config.tcl. The flow rebuilt with them alone (commit 64c3579) gave a
placement, tree, final DEF and final netlist byte-equal to those of the release run, so the
change moved nothing.

Not checked here: the enable tree at the typical corner (sign-off times it there), and any
transition of ``scan_en`` while the clocks run faster than the 10 ns shift period.
