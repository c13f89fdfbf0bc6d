r11: trial of the speed grade at 800 ps
=======================================

The released RTL went through synthesis and placement with the grade's functional constraints
(core clock 800 ps, crossings and resets bounded by 800 ps) on the released floorplan:
``make LEVEL=rdi_1250 place`` at commit 58850cb, eight layout threads. Timing is at SS with scan,
the clock gates, the 5% derates, the SRAM derate and the 27 ps uncertainty in, and with ideal
clocks, as the placement stage times it.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r02, 889 ps)
     - Grade trial (800 ps)
   * - Synthesized cells
     - 34,277
     - 35,302
   * - Synthesized SLVT share
     - 14.4 %
     - 15.8 %
   * - Placed cells
     - not recorded
     - 37,006
   * - SLVT share of placed cells
     - 11.1 %
     - 14.4 %
   * - Placed utilization
     - 52.2 %
     - 53 %
   * - Lane region density
     - 38.8 %
     - 39.5 %
   * - WNS, TNS at placement
     - +26.4 ps, 0
     - +24.5 ps, 0

Synthesis at 800 ps took back most of the 89 ps: it chose faster adders and more SLVT cells in the
lanes, for 1,025 more cells.

Path classes
------------

Every setup endpoint of functional mode falls into the first class whose rule matches its worst
path (scripts/path_classes.tcl, ``make path-classes``). "Near" counts the endpoints within 5% of the
period (40 ps) of failing.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Near
     - Failing
     - Worst slack (ps)
     - Worst endpoint
   * - Rotation products
     - 1,248
     - 35
     - 0
     - +24.5
     - lane 4 ``product_i_sin[18]``
   * - Lane interpolation into ``sample_i``, ``sample_q``
     - 384
     - 87
     - 0
     - +26.2
     - lane 5 ``sample_q[14]``
   * - One-cycle loops (position, phase, I and Q sums)
     - 1,295
     - 1
     - 0
     - +36.0
     - lane 4 ``acc_i[30]``
   * - Detection
     - 1,082
     - 0
     - 0
     - +43.1
     - ``u_detect.i_major``
   * - Sequencer rate registers and counters
     - 646
     - 0
     - 0
     - +58.1
     - ``u_sequencer.shift_rate[64]``
   * - Other (capture, frame control, register port, crossings)
     - 2,752
     - 0
     - 0
     - +71.7
     - ``u_capture.spec_tready``
   * - Ports
     - 709
     - 0
     - 0
     - +77.6
     - ``u_capture.fill_word[2]``
   * - Other lane registers (offset, weight, cosine and sine table)
     - 2,580
     - 0
     - 0
     - +84.4
     - lane 3 ``u_trig.cosine[8]``
   * - Window crossbar and pair select
     - 1,957
     - 0
     - 0
     - +102.0
     - ``u_window.bank_read[4]``
   * - Paths at the SRAMs (estimate)
     - 1,217
     - 0
     - 0
     - +386.1
     - ``u_detect.u_buffer.u_ram/ce_in``

6,548 endpoints are untimed in functional mode: the scan inputs of the flops and the reset
synchronizer inputs, as in release 1.0.

The worst path is a rotation product (sine register of lane 4 to ``product_i_sin[18]``, 719 ps
of arrival against 744 ps required). It is 26 cells deep, of which 13 are full adders of the
multiplier, and its wires add little: the lane is compact.

.. image:: r11_trial_placed.png
   :width: 600

Decisions
---------

- No class misses 800 ps at placement, and placed timing is 3% inside the period, so the trial goes
  on to the clock tree and routing (r12) with the released RTL. The plan allows pipelining outside
  the loops and a pre-added product pair in the accumulators; no path asks for either, so the grade
  keeps every released RTL file and the released testbench's latency.
- The lanes land in one blob east of the chirp store, as in release 1.0. The classes near failing
  are arithmetic inside a lane, and the class that crosses from the window registers to the lanes
  has 102 ps to spare, so column regions for the lanes would not lift the worst paths. The lanes get
  no guidance.
- The floorplan script placed the pins afresh for the new netlist, and 465 of the 489 pins moved
  from release 1.0's positions. The grade must keep every pin, so its floorplan now places each
  signal pin where the released abstract (handoff/rdi.lef) has it.

Not run here: clock tree, routing and extraction. Hold is with ideal clocks.
