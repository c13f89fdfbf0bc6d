r03: first whole sign-off run
=============================

The six-lane design went from placement to GDS with ``make gds`` at commit 816fea0 (eight
threads, about two minutes from placement), and ``signoff run signoff/rdi.toml`` then ran every
check in both modes (func and shift) at SS, TT and FF in 15 minutes. The verdict was SIGNOFF FAIL:
25 checks passed, and structure, electrical, IR drop and record failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +32.4 / +237.5 / +295.0 ps
   * - Setup slack, shift SS
     - +237.0 ps
   * - Hold slack, func and shift FF / SS
     - +8.5 / +25.6 ps
   * - Core clock insertion, SS / FF
     - 241.7 / 147.1 ps mean, skew 26.2 ps, port registers within 15.7 ps of the mean
   * - Router violations, DRC markers judged
     - 0, 0 (30,950 markers in rules that stock blocks break too)
   * - LVS, routing, antennas
     - pass, pass, no antenna rules in the kit
   * - Power in the processing window (3.73 to 25.69 us)
     - 57.3 mW, of which SRAMs 28.8 mW (3.16 to 3.19 mW each from Liberty)
   * - IR drop
     - VDD under 3%, VSS 3.98% (27.8 mV) at the detection buffer
   * - Cells, die
     - 34,268 synthesized, 39,997 placed with repairs, die 216.00 x 110.16 um

Failures and fixes
------------------

- ``structure``: bits 63:49 of ``det_tdata`` are constant and address bits 1:0 and write-data bits
  31:16 of the register port are never read. The specification makes them so, and signoff/rdi.toml
  now lists them under ``[[allow]]`` with that reason.
- ``electrical``: ``fail port_buffers: 1 ports meet logic with no buffer or pad between:
  ctrl_addr[7]``. The placement stage buffers every port, but a later timing repair removed that
  buffer. The port buffers are now kept from repairs.
- ``ir``: ``fail drop/VSS: 3.9771 % (at most 3), 27.8 mV at u_detect.u_buffer.u_ram (205.48,
  54.672)``. The M9 straps sat at VSS 13.86 to 163.86 um and VDD 38.86 to 188.86 um, so the east
  edge had no VSS strap within 41 um of the detection buffer, while VDD's worst point was 17.7 mV in
  the bank rows. The straps now start 3.7 um into the core: VSS at 5.86 to 205.86 um (five straps),
  VDD at 30.86 to 180.86 um, with the bump columns moved to match (r04).
- ``record``: there was no runs/signoff.csv yet. It is written by a whole run with ``--record``.

Mutants left three survivors out of 30 (27 caught, the bar is 26). We looked for a better test for
each and found none that the ports can show:

- A clock gate's test enable stuck at 1 keeps that lane's clock running, which changes only power.
- Bit 17 of the per-pass shift step stuck at 1 lands in the adder of lane 5 alone. A lane takes its
  pair from position bits 11:4, which bit 17 can't change, and lane 5 sets the window only for a
  negative step. A frame of more than one pass has at least seven hypotheses, so the start rule
  keeps the step within -21 to +21, and six times a negative step already has bit 17 set. A lockstep
  simulation of the mutated and the plain RTL over all twelve runs, and a stress run of eight
  multi-pass frames at the step limit, showed no difference at any port.
- The sequencer's frame end stuck at 0 leaves its counters running after a frame. The lanes and the
  window are clock-gated by then and capture's writes take priority in the store, so the extra reads
  cost power. At one start in 32 a false bin-0 result reaches the detection buffer and is
  overwritten by the real one in pass 0. The only trace at the ports is ``det_tdata`` while
  ``det_tvalid`` is low, which the interface leaves undefined. A lockstep run of 40 back-to-back
  frames showed no other difference.

These stay listed as survivors.

Own checks on this layout: SLVT share 12.4% (scripts/vt_share.tcl), floorplan and pins 28 of 28
(scripts/check_floorplan.tcl), clock trees (scripts/clock_report.tcl): core insertion 229.9 to
251.3 ps at SS, fabric skew 11.7 ps, largest clock slew 56.9 ps, no clock slew limit in the
constraints. In shift mode the timer passes no edge through clock gates whose test enable is held
at 1, so the report leaves those 4,199 registers out of its shift figures; signoff's clocks check
times them.
