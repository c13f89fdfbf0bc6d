r04: power grid for IR drop, sign-off pass
==========================================

The first whole run (r03) failed IR drop on VSS at 3.98%. Moving the M9 straps so that VSS has a
strap at the east edge took the worst VSS drop to 3.18% in a run of power and IR alone, now in the
middle of the bank rows: ``fail drop/VSS: 3.1839 % (at most 3), 22.3 mV at clkbuf_3_0_0_core_clk
(81.486, 64.8)``. The map of the drop showed about 20 mV over the whole western half and only 6 to
9 mV at the cells under the bumps, so most of it was lateral, on the way from the bank rows to the
M9 straps. Over the banks the VSS current has to cross to straps that lie over the channels, and
M8, which carries it across, had a strap of each net every 21.6 um.

The fix kept the bump model and the lower grid: M8 straps of each net now stand every 10.8 um (a
strap every 5.4 um), and M9 straps are 2.0 um wide, the largest width that the M8 rule allows for
the layer above. The whole sign-off run on that layout (``signoff run signoff/rdi.toml --record``,
commit cae6343, 16 minutes) gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record were not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - IR drop VDD / VSS
     - 2.53% / 3.98%
     - 1.81% (12.7 mV) / 1.34% (9.4 mV)
   * - Setup slack, func SS
     - +32.4 ps
     - +30.0 ps
   * - Setup slack, shift SS
     - +237.0 ps
     - +303.2 ps
   * - Hold slack, FF / SS
     - +8.5 / +25.6 ps
     - +9.0 / +27.3 ps
   * - Core clock, mean insertion at SS, skew
     - 241.7 ps, 26.2 ps
     - 224.6 ps, 24.1 ps
   * - Port registers from the mean arrival
     - 15.7 ps
     - 15.6 ps
   * - Power in the processing window
     - 57.3 mW
     - 56.7 mW (SRAMs 28.8 mW)
   * - Electrical, structure
     - fail, fail
     - pass, pass
   * - Router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Placed cells, utilization
     - 39,997, 53.8%
     - 39,539, 53.6%

Own checks on the same layout (``make own-checks``): SLVT share 12.8%, floorplan and pins 28 of 28,
clock trees with insertion 216.4 to 242.7 ps at SS, skew 26.3 ps, port registers within 7.0 ps of
the mean in func mode and 14.2 ps in shift, largest clock slew 43.4 ps at SS, and every scan chain
shifted (SCAN PASS).

Still estimates: the SRAMs' timing and power come from typical-only abstract views, so the slack on
paths through them, the power and the IR drop are estimates. DRC ran on 53 of the die's 264 windows
of 10 um, as the command draws them, with 30,950 markers in rules that stock blocks break too.

Release run
-----------

``make signoff`` in a clean clone at commit 7081535 rebuilt everything from the committed files:
synthesis, the layout stages with the ECO, the GDS, the own checks and the whole sign-off run, in
23 minutes. It reproduced the layout of this run exactly (the same slack, power, IR drop, area and
cell counts), the own checks passed, and the sign-off command gave SIGNOFF PASS with 29 checks
passed, including the record check against runs/signoff.csv. The DRC check counted 36,990 markers
in stock rules there against 30,950 here, because it draws a different set of windows.
