r08: whole sign-off run with the new limits and the scan enable timed
=====================================================================

The locked limits now plan 52,000 cells (the size check allows 1.5 times that) and bound the die
area by the frozen outline. The run took the layout of commit a62b393, rebuilt from synthesis at
commit 9ab0937 after the tool settings changed, with the byte-equal final DEF (sha256
255b377d806d51de), the renewed hand-off views and the extra bench of the RTL. It was run with
``--record`` and wrote runs/signoff.csv again.

::

  PASS  rebuilt      5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS rdi: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r08
   * - Setup slack, func SS
     - +30.0 ps
     - +32.5 ps
   * - Setup slack, shift SS
     - +303 ps
     - +4,871.5 ps
   * - Hold slack, FF and SS
     - +9.0 ps, +27.3 ps
     - +8.7 ps, +26.3 ps
   * - Timed endpoints
     - 27,774
     - 34,280
   * - Core clock, mean insertion at SS, skew
     - 224.6 ps, 24.1 ps
     - 226.5 ps, 23.7 ps
   * - Port registers from the mean arrival
     - 15.6 ps
     - 7.3 ps in func, 18.2 ps in shift (every register of a shift port path)
   * - Clock slew at TT
     - not recorded
     - 27.6 ps
   * - IR drop VDD, VSS (estimate)
     - 1.81%, 1.34%
     - 1.81% (12.7 mV), 1.33% (9.3 mV)
   * - Power in the processing window (estimate)
     - 56.7 mW
     - 56.7 mW, of which SRAMs 28.8 mW
   * - Cells, synthesized and placed
     - 34,268 and 39,539
     - 34,268 and 39,689
   * - Die area (goal at most 23,795 um2)
     - 23,794.6 um2
     - 23,794.6 um2
   * - Coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20 (27 of 30 by the design's own bench)
   * - Router violations, DRC, LVS
     - 0, clean, pass
     - 0, clean, pass
   * - frame_cycles
     - 24,736
     - 24,736

Timed endpoints rose by 6,506, the enable pins that shift mode now times. The shift setup slack
is no longer bound to one core period between the clocks (runs/r07_scan_enable.rst). The mutant
check counts the extra bench of the RTL (runs/r05_idle_checks.rst). At a release only the design's
own bench counts, which catches 27 of 30.

Still estimates: the SRAMs' timing and power come from typical-only abstract views, so the slack
on paths through them, the power and the IR drop are estimates. DRC ran on 53 of the die's 264
windows, as the sign-off command draws them, and 36,832 markers in 13 rules that stock blocks also
break were not judged. There is no LVS deck for ASAP7, so LVS traced the GDS's metal and vias to the
cells' pins and extracted no device.
