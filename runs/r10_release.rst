r10: release 1.0
================

The release run took a clean checkout of commit cbf6ecb into an empty build folder and ran
``make signoff``, then ``make handoff`` and ``make handoff-check``, then
``signoff run signoff/rdi.toml --release`` on that build. ``make signoff`` rebuilt the block from the
RTL through synthesis, the layout stages, the GDS and the hand-off views, ran the own checks and
then the whole sign-off run. It took 28 minutes. The final DEF came out byte-equal to that of r08
(sha256 255b377d806d51de), every sign-off figure but the simulator's run time equalled r08's, and
the checkout stayed clean, so the committed views equal the rebuilt ones.

::

  PASS  rebuilt      5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS rdi: 30 passed; not applicable: frozen, antenna, levels, faults
  HANDOFF CHECK PASS
  SIGNOFF PASS rdi: 30 passed (--release); not applicable: frozen, antenna, levels, faults

runs/r10_signoff_report.txt holds the lines of the whole run, the own checks' reports of the SRAM
paths, the scan enable and the clock trees, and the read-back table of the hand-off views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Source
   * - Setup slack, func and shift at SS
     - +32.5 ps, +4,871.5 ps
     - sign-off, slack
   * - Hold slack, FF and SS
     - +8.7 ps, +26.3 ps
     - sign-off, slack
   * - Worst path at an SRAM, setup at SS and hold at FF (estimate)
     - +406.7 ps, +14.6 ps
     - ``make sram-slack`` on the flow's extraction
   * - Worst path clear of the SRAMs, setup at SS and hold at FF
     - +27.0 ps, +8.9 ps
     - ``make sram-slack`` on the flow's extraction
   * - Scan enable, setup at SS and hold at FF
     - +4,868.7 ps, +31.2 ps, 0 of 6,506 pins untimed
     - ``make scan-enable-report``
   * - Core clock tree at SS
     - insertion 217.5 to 243.3 ps, skew 25.8 ps
     - own clock report
   * - Port registers from the mean arrival
     - 6.4 ps in func, 19.9 ps in shift
     - own clock report
   * - IR drop VDD, VSS (estimate)
     - 1.81% (12.7 mV), 1.33% (9.3 mV)
     - sign-off, ir
   * - Power in the processing window (estimate)
     - 56.7 mW, of which SRAMs 28.8 mW
     - sign-off, power
   * - SLVT share
     - 11.8%
     - own check
   * - Scan chains
     - 7 core chains of 857 to 858 flops, 1 fabric chain of 493, all shifted
     - ``make scan-sim``
   * - Cells, synthesized and placed
     - 34,268 and 39,689
     - sign-off, size and placement
   * - Die area
     - 23,794.6 um2
     - sign-off, goals
   * - frame_cycles
     - 24,736
     - sign-off, goals
   * - Coverage, lines and branches
     - 99.6%, 99.3%
     - sign-off, coverage
   * - Mutants, all and control
     - 29 of 30, 20 of 20 (27 of 30 and 20 of 20 by the design's own bench)
     - sign-off, mutants
   * - Hand-off read-back, worst view slack in func (setup at SS, hold at FF)
     - stream in +136.5 and +15.8 ps, bus in +711.7 and +11.0 ps
     - ``make handoff-check``

The figures agree with the README's targets table, which names this run for them.

Release bars
------------

The release bars passed with nothing open: ``SIGNOFF PASS`` with ``release`` set in its report and
no check left out. At a release only the design's own bench counts for coverage and mutants. It
caught 27 of 30 mutants (90%, bar 85%) and 20 of 20 in control logic, and covered 99.6% of lines
and 99.3% of branches. The extra bench of the RTL, which also catches the clock gate's test enable
stuck at 1 and the sequencer's frame end stuck at 0, does not count there. No item went into
signoff/pending. Not applicable at the release as in the whole run: frozen (no start database is
named), antenna (the ASAP7 technology file has no antenna rules), levels (no hardened block inside)
and faults (no project faults are listed).

Not checked or estimated
------------------------

- The SRAMs' timing and power come from typical-only abstract views, so the SRAM path slack, the
  power and the IR drop are estimates.
- DRC ran on 53 of the die's 264 windows, as the sign-off command draws them. ASAP7 has no LVS
  deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted.
- The proof of the final netlist against the RTL left 721 of 20,410 compare points (lane product
  registers) to 20,000 random cycles.
- The equivalence and gate-level checks hold ``scan_en`` at 0, so the scan paths are covered by the
  own scan shift of every chain alone.
