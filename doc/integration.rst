Tambov-RDI integration
======================

Tambov-RDI is one flat ASAP7 block, ``rdi``, with a die of 216.00 x 110.16 um, eight chirp-store
SRAMs, a detection-buffer SRAM and two asynchronous clocks. The SoC carries four instances of it and
builds them in from the hand-off views below. Ports, registers and their behaviour are given in
doc/interface.rst, and the floorplan and power grid are derived in doc/plan.rst. Each figure here
names the run record that holds it. The block comes in two speed grades, release 1.0 at 1.125 GHz and
the speed grade at 1.25 GHz, with the same pins, and release 1.2 adds a frame number to both by a
functional ECO. Release 1.3 is a compact derivative of release 1.2 in a smaller die with new pin
places. The sections below describe release 1.0, and the last three give what differs in the speed
grade, in release 1.2 and in release 1.3.

Hand-off views
--------------

The five views in handoff/ are committed. ``make handoff`` writes them again into build/handoff from
the final layout, together with the GDS, netlist, DEF and parasitics, which are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Format
     - Corner or mode
     - Kept
     - Written by
   * - handoff/rdi.lef
     - LEF abstract, 487 signal pins, VDD and VSS on M9
     - all
     - committed
     - flow/handoff.tcl, SS session
   * - handoff/rdi_slow.lib, handoff/rdi_fast.lib
     - Liberty timing views
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - committed
     - flow/handoff.tcl
   * - handoff/rdi_func.sdc, handoff/rdi_shift.sdc
     - SDC with plain port delays
     - func and shift, ``-max`` at SS, ``-min`` at FF
     - committed
     - flow/handoff_sdc.tcl from constraints/
   * - build/handoff/final.gds, final.v, final.def, final.spef
     - GDS, netlist, DEF, parasitics
     - one RC rule set for all corners
     - built
     - scripts/stream_gds.py (GDS), flow/eco.tcl

Each view begins with a line that names its generator. The committed views are those of the layout
of runs/r08_closure_signoff.rst, which the release run rebuilt (runs/r10_release.rst).

Clocks, resets and modes
------------------------

Both clocks enter on the west edge. In functional mode they come from separate sources and are
asynchronous to each other. Every crossing inside the block ends in a two-flop synchronizer or in
data held stable under a synchronized request.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Period
     - Uncertainty (setup, hold)
     - Reset, minimum length
   * - ``core_clk``
     - ``core_clk``
     - func
     - 888.89 ps (1.125 GHz)
     - 27 ps, 10 ps
     - ``core_rst_n``, 16 cycles
   * - ``fabric_clk``
     - ``fabric_clk``
     - func
     - 1666.67 ps (600 MHz)
     - 50 ps, 10 ps
     - ``fabric_rst_n``, 16 cycles
   * - scan clock
     - both ports, from the tester's one scan clock
     - shift and capture
     - 10 ns (100 MHz)
     - 50 ps, 10 ps
     -

Each reset is active low and is sampled by a two-flop synchronizer in its own domain, and its
minimum length counts cycles of that domain's clock with the clock running. Assertion and release
take effect at the second or third clock edge after the pin changes, and the logic leaves reset at
the fourth or fifth edge after the pin rises. The resets may be applied together, in any order and
overlap.

Software starts frames in this order:

1. Assert both resets for their minimum length with the clocks running, then release them.
2. Wait until ``STATUS`` reads 0x10, which is ``FLUSH`` alone. A register request made in the first
   cycle after ``fabric_rst_n`` rises is held and acknowledged at most six cycles later.
3. Write ``HYP_COUNT``, ``SHIFT_BASE``, ``SHIFT_STEP``, ``PHASE_BASE``, ``PHASE_STEP`` and
   ``IRQ_ENABLE``. A configuration that breaks the start rule of "Tambov-RDI interface" is refused.
4. With the spectrum source idle, write ``START`` to ``COMMAND``. ``STARTED`` shows that the core
   took it, and ``REFUSED`` or ``DROPPED`` that it did not. Wait for one of them, not for
   ``HANDSHAKE`` to fall, since the outcome can show after ``HANDSHAKE`` has fallen ("Tambov-RDI
   interface", "Events").
5. Let the source send the frame once ``STARTED`` is set. Beats sent earlier fall under ``FLUSH``
   and are discarded.
6. Write the next start after ``FRAME_DONE``. A start while the core is busy is dropped. After a
   format error, an abort or a core reset, wait until the source is known to be idle.

In functional mode ``scan_en`` must be held at 0 and ``scan_in`` is not read. During shift
``scan_en`` is 1, and both clock ports must be driven from the tester's one scan clock through shift
and capture. The shift constraints time the two clocks together, so the paths between the domains
are checked with both port edges at the same instant. At FF the hold slack of those paths is
47.1 ps from ``core_clk`` to ``fabric_clk`` and 31.2 ps from ``fabric_clk`` to ``core_clk`` (the
latter from ``scan_en`` timed against ``fabric_clk``) on the layout of runs/r08_closure_signoff.rst.
In test mode the top must therefore bring the two clock pins of each instance within 31 ps of each
other, less its own hold margin.

Pin map
-------

Pins lie on M4 on the west and east edges and on M5 on the north and south edges. Positions are pin
centres in um from the block's lower-left corner, as in handoff/rdi.lef.

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Layer
     - Position
   * - ``spec_*``, ``ctrl_*``, ``scan_in``, ``scan_out``, ``scan_en``
     - west
     - M4
     - along the whole edge, y 0.78 to 109.36
   * - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - west
     - M4
     - y 44.652, 45.804, 58.668 and 0.972
   * - ``det_*``
     - east
     - M4
     - y 35.24 to 59.82, beside the detection buffer
   * - ``pcw_in_data``, ``pcw_in_side``
     - north
     - M5
     - middle third of the edge (x 72 to 144), used from x 104.940 to 127.212
   * - ``pcw_out_data``, ``pcw_out_side``
     - south
     - M5
     - the x of the ``pcw_in_`` bit of the same name and index

The pin placer puts the 144 ``pcw_in_`` pins on M5 tracks of 0.048 um in the middle third of the
north edge. The floorplan script ties each ``pcw_out_`` pin to its input as a mirrored pair, so
``pcw_out_data[i]`` leaves the south edge at the x where ``pcw_in_data[i]`` enters the north edge,
and the same holds for the sideband. The bus has no fixed pitch and no bit order. Neighbouring pins
are 0.096 to 0.672 um apart (2 to 14 tracks), and the sideband bits lie among the data bits. The LEF
is the only statement of the order, and the rules for abutment follow from it:

- Two instances stacked north and south with the same x origin and the same orientation abut bit
  for bit, with the southern instance's ``pcw_in_`` pins under the northern one's ``pcw_out_`` pins.
- A mirrored instance does not line up. MY moves the bus to x 88.788 to 111.060, and MX puts the
  inputs on the south edge.
- A northern neighbour that is not an ``rdi`` instance, and the memory interconnect to the south,
  must place their pins at the x positions of the LEF or route to them.
- Pin positions are an output of the flow. The sign-off's rebuilt check holds the committed LEF
  equal to a rebuild, so a move shows there.

Each side of an abutment keeps 750 ps of the fabric period for the other (plan, "Budgets"). The
top times the path from one instance's second bus stage to the next one's first stage with both
timing views and its own skew between the two ``fabric_clk`` pins.

Power
-----

The supply mesh ends in M9 straps, which are the abstract's VDD and VSS pins. They run north and
south from y 2.151 to 108.009 um, and the M8 straps below them run east and west across the core.
The SoC feeds the M9 straps from bumps directly above, and the IR-drop figures hold only for that
feed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Width
     - Centres (um)
   * - M9
     - VSS
     - 2.0 um
     - x 5.66, 55.66, 105.66, 155.66, 205.66
   * - M9
     - VDD
     - 2.0 um
     - x 30.66, 80.66, 130.66, 180.66
   * - M8
     - VSS
     - 1.6 um
     - y 6.16 to 103.36, every 10.8
   * - M8
     - VDD
     - 1.6 um
     - y 11.56 to 97.96, every 10.8

The M9 positions are those of handoff/rdi.lef. The M8 positions follow from flow/floorplan.tcl, with
the first strap 4.0 um above the core's south edge and the nets 5.4 um apart. Below M8 the grid has
M7 straps of 0.544 um on a 10.8 um pitch, M6 and M5 on 5.4 um, and the M1 and M2 rails, as derived in
the plan's "Power grid" section.

The IR-drop analysis of the sign-off (signoff/rdi.toml, ``[power]``) takes a model of the SoC's
supply and analyses the processing of a full frame in functional mode:

- Bumps of 16 um stand on a 50 um pitch for each net, in two rows at y = 30 and 80 um, with the VDD
  and VSS columns 25 um apart. Each column lies over one M9 strap, so VSS has five and VDD four.
- Each bump feeds its strap at three points, at its centre and 7 um to either side (y 23, 30, 37 and
  73, 80, 87 um), which gives 24 feed points on VDD and 30 on VSS.

The specification allows a drop of 3% of the 0.7 V supply (21 mV) on each rail. The block's figure
runs from the feed points to the cells, so what is left of the 3% is the SoC's budget for the bumps,
the package and its own grid. Each instance needs bumps over its own straps. Since 216 um is not a
multiple of the 50 um bump pitch, an instance whose origin is not on the SoC's bump grid has its
straps off the bump columns, and its drop must then be analysed at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/r08_closure_signoff.rst
     - Left to the SoC
   * - VDD drop (estimate)
     - 12.7 mV (1.81%)
     - 8.3 mV (1.19%)
   * - VSS drop (estimate)
     - 9.3 mV (1.33%)
     - 11.7 mV (1.67%)
   * - Power in the processing window (estimate)
     - 56.7 mW, of which SRAMs 28.8 mW
     -

At that power each instance draws about 81 mA on each rail (plan, "Power grid"). The release run
gave the same figures (runs/r10_release.rst).

Routing over the block
----------------------

The block routes its signals on M2 to M7, with clock nets on M4 to M7, and uses M8 and M9 for the
supply mesh alone. The abstract obstructs every layer from M1 to M9 over the whole outline, so the
top routes no signal across the block and reaches it only at the edge pins and the M9 straps. Above
M7 the top may use nothing over the block but the V9 vias from its bumps onto the M9 straps. M8 is
taken by the horizontal straps of the table above, one every 5.4 um, and M9 by the vertical straps,
one every 25 um. The 23 um gaps between M9 straps are not offered by the abstract, and no check of
the block covered a top wire in them.

Timing views
------------

The timing views are written at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) from the final layout and
its parasitics. No typical view is written. Each view holds an arc for every port that some mode
times, including the scan ports, ``scan_en`` to both clocks and the hold of the resets, and each
mode's hand-off SDC chooses among them. The views also carry clock-tree path arcs for both clock
pins. Their clock to output is given without derates, so the top keeps the derates of the hand-off
SDC (0.95 early and 1.05 late, 0.90 and 1.10 on the SRAM cells) when it times them.

The block's constraints count each port budget from the mean clock arrival at its registers, taken
at a reference register. The hand-off SDC resolves this to plain delays from the clock edge at the
block's clock pin. An input delay adds the reference register's arrival and an output delay takes
it off, with the SS arrival for ``-max`` and the FF arrival for ``-min``. The table gives the
functional delays of handoff/rdi_func.sdc.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - Input ``-max``, ``-min`` (ps)
     - Output ``-max``, ``-min`` (ps)
   * - ``spec_*``, ``det_*``
     - ``core_clk``
     - 355
     - 596.78, 128.07
     - 151.19, -148.26
   * - ``ctrl_*``
     - ``fabric_clk``
     - 830
     - 1001.17, 90.32
     - 684.16, -104.53
   * - ``pcw_in_*``, ``pcw_out_*``
     - ``fabric_clk``
     - 750
     - 921.17, 90.32
     - 604.16, -104.53

In functional mode the resets are bounded to 889 ps without clock latency and have no hold check,
and the scan ports are false paths. In shift mode every port has a budget of 4000 ps against its
own clock, with chains 0 to 6 on ``core_clk`` and chain 7 on ``fabric_clk``. ``scan_en`` has it
against both clocks: 4241.78 ps ``-max`` and 128.07 ps ``-min`` against ``core_clk``, 4171.17 ps
and 90.32 ps against ``fabric_clk``.

The views leave out the driving cell. A view counts its driver into every arc, so a driver chosen
here would be counted twice at the top, where the integrator applies its own. The hand-off SDC sets
``BUFx2_ASAP7_75t_L`` on every input and 5 fF on every output, which serve the read-back of the
views in a wrapper and stand for the budgets' assumptions. At the top the real driver sees the pin
capacitance of the view, and the real load sets the output arcs.

The read-back compared each port's slack in the views, under the hand-off SDC alone, with the
block's own timing of the final layout (``make handoff-check``, runs/r10_release.rst). The table
gives the worst slack of each group in the views, at SS for setup and at FF for hold. The hold
column is the margin that the block leaves beyond the ``-min`` delays for the top to spend. No worst
path of a port passes an SRAM.

.. list-table::
   :header-rows: 1

   * - Port group, mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Stream inputs (35), func
     - 136.46
     - 15.78
   * - Stream outputs (52), func
     - 311.11
     - 16.31
   * - Register port inputs (24), func
     - 431.15
     - 15.50
   * - Register port outputs (34), func
     - 480.45
     - 17.91
   * - Bus inputs (144), func
     - 711.70
     - 10.98
   * - Bus outputs (144), func
     - 663.60
     - 41.11
   * - Resets (2), shift
     - 5779.13
     - 18.95
   * - Scan inputs and ``scan_en`` (9), shift
     - 4866.15
     - 15.00
   * - Scan outputs (8), shift
     - 5672.22
     - 41.31

The other groups read in shift mode as in func mode, with the 10 ns period.

The views and the block's own timing differ in known ways (runs/r09_handoff_readback.rst, and the
same on the release layout):

- Inputs agree within 0.15 ps, apart from four register port inputs. There the view's pin is one
  lumped capacitance and reads up to 2.01 ps worse at setup and 1.91 ps better at hold.
- Outputs read worse in the views, by up to 20.2 ps at setup and 13.8 ps at hold, because the
  block's timing credits the clock path that a launching register shares with the reference
  register, which a plain delay can't carry.
- The functional reset bound ignores clock latency, while a view folds the block's latency into its
  checks, so the resets read 138 to 201 ps better in the views than in the block. A top that bounds
  the resets the same way must time them flat or allow for the block's insertion delay, which was
  at most 261 ps at SS and 155 ps at FF on that layout.
- Setup at FF, hold at SS, the clock-tree arcs against the block's insertion delay, and the views'
  slew and capacitance limits were not checked.

The block's own sign-off figures are below. Those of r04 predate the timing of ``scan_en`` in
shift mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/r04_signoff_pass.rst
     - runs/r08_closure_signoff.rst
   * - Setup slack, func at SS
     - +30.0 ps
     - +32.5 ps
   * - Setup slack, shift at SS
     - +303.2 ps
     - +4,871.5 ps
   * - Hold slack at FF and SS
     - +9.0 ps, +27.3 ps
     - +8.7 ps, +26.3 ps
   * - Worst SRAM path, setup at SS and hold at FF, func (estimate)
     - not reported
     - +406.7 ps, +14.6 ps

Scan
----

The block has full scan with eight chains, stitched after global placement in a serpentine over horizontal
bands of the core. Each chain stays in one clock domain, and no chain ends on a synchronizer's first
stage. The chains hold 6,497 flops. Their lengths below are those that ``make scan-sim`` traced in
the final netlist of the release run (runs/r10_release.rst).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Lengths
   * - 0 to 6
     - ``core_clk``
     - the core flops in seven parts whose lengths differ by at most one
     - 857, 858, 858, 857, 858, 858, 858
   * - 7
     - ``fabric_clk``
     - all fabric flops
     - 493

``make scan-sim`` traces the chains in the final netlist and writes their table to
build/scan/chains.txt, with the clock, length, polarity and first and last flop of each chain. It
then shifts every chain in the simulator, which passed on the layout of runs/r04_signoff_pass.rst.
The scan flops have only an inverted output, so the data is inverted at each flop, and the tester
must take each chain's overall polarity from that table.

The ports are ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``, all on the west edge. Each
``scan_out`` is driven by a buffer at its chain's end. The tester shifts at 10 ns on both clock
ports from its one scan clock.

``scan_en`` reaches the SE pin of every scan flop and the test enable of the nine clock gates
through a buffer tree built by location. In shift mode it is timed as an input with the 4000 ps
budget against each clock, so the top drives it from a register or pin that meets both. In
functional mode the constraints hold it at 0, so none of its paths is timed there. The top must hold
it low by a static test-mode signal, because a glitch would switch the flops to shift and open the
clock gates.

SRAM models
-----------

The eight ``fakeram_256x64`` banks and the ``fakeram7_128x64`` detection buffer come with typical
views only. The flow uses them at every corner with a wider derate on their cell delays, 0.90 early
and 1.10 late. The slack of paths through an SRAM, the power and the IR drop are therefore
estimates, and they are marked so in this note. The port figures of the read-back are not, since no
worst port path passes an SRAM.

Rebuilding the views
--------------------

Every view can be rebuilt from a checkout. The project needs the ASAP7 platform of
OpenROAD-flow-scripts (``$FLOW_HOME``), OpenROAD, KLayout and the installed ``signoff`` command, and
tools/README.rst lists the tools that run the steps.

- ``make handoff`` builds the final layout as far as needed and writes build/handoff. Each mode's
  SDC is resolved in an SS session and completed in an FF session, each timing view is written in a
  session of its corner, and the LEF comes from the SS session.
- ``make handoff-views`` copies the five views into handoff/ to be committed.
- ``make handoff-check`` reads the committed views back as an integrator reads them and fails on a
  pin off its edge or layer, an abstract of another size than the die, a missing arc, or a port
  outside the tolerance: 2.5 ps better, or worse by more than a tenth of the layout's largest clock
  latency (26.1 ps at SS and 15.5 ps at FF on release 1.0's layout).
  ``make handoff-case`` shows it failing on a damaged copy.
- ``make signoff`` runs the sign-off command. Its rebuilt check compares each of the five committed
  views with its rebuilt copy in build/handoff (``[[rebuilt]]`` in signoff/rdi.toml) and fails when
  they differ. It passed 5 of 5 in runs/r08_closure_signoff.rst and in the release run.

The views hold no date or path. Three rebuilds, at eight and two threads and into another folder,
gave byte-equal views (runs/r09_handoff_readback.rst).

Speed grade at 1.25 GHz
-----------------------

The speed grade, level ``rdi_1250``, runs the core clock at 1.25 GHz (800 ps) for the SoC's variant
with a 2.5 GS/s ADC. It is the same RTL as release 1.0, and it drops into the same SoC floorplan: its
die, its pins and its M9 straps are those of handoff/rdi.lef, and ``make grade-same-pins`` holds the
grade's abstract to that file, die, pin names, directions, layers and shapes. Its views stand in
handoff/rdi_1250/ with the same five names. Both grades call the cell and the libraries ``rdi``, so
a build of the SoC reads one of the two folders, never both.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (handoff/)
     - Speed grade (handoff/rdi_1250/)
   * - ``core_clk`` period
     - 888.89 ps (1.125 GHz)
     - 800 ps (1.25 GHz)
   * - Bound on crossings and asynchronous resets in func mode
     - 889 ps
     - 800 ps
   * - Power in the processing window (estimate)
     - 56.7 mW, SRAMs 28.8 mW
     - 64.4 mW, SRAMs 31.9 mW
   * - Current per rail (estimate)
     - 81 mA
     - 92 mA
   * - Block's IR drop with the bump model, VDD and VSS (estimate)
     - 12.7 mV, 9.3 mV
     - 7.4 mV, 5.9 mV
   * - M8 straps of each net
     - 1.6 um, every 10.8 um
     - 1.7 um, every 5.4 um
   * - M7 and M5 straps of each net
     - every 10.8 um and 5.4 um
     - every 5.4 um and 2.7 um
   * - Stream ports: input ``-max``, ``-min``; output ``-max``, ``-min`` (ps)
     - 596.78, 128.07; 151.19, -148.26
     - 606.29, 130.41; 142.76, -152.55
   * - Register port and bus: input ``-max``, ``-min``; output ``-max``, ``-min`` (ps)
     - 1001.17 (bus 921.17), 90.32; 684.16 (bus 604.16), -104.53
     - 995.34 (bus 915.34), 87.04; 690.19 (bus 610.19), -101.22
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - 47.1 ps, 31.2 ps
     - 65.1 ps, 62.0 ps

The grade's drop is below release 1.0's on both rails, although its current is 14% higher, because
its grid below M9 has twice the M5, M7 and M8 straps (plan, "Speed grade at 1.25 GHz"). The share of
the 3% budget left to the SoC in the "Power" section therefore stands for both grades: 8.3 mV on VDD
and 11.7 mV on VSS. The SoC's own drop grows with the grade's 92 mA a rail, which its share must
cover. The top sees the M8 straps of the grade at twice the density, which matters to nobody since
the abstract obstructs M8 over the whole outline.

The port budgets are in ps and unchanged, so the grade's resolved delays in its hand-off SDC differ
from release 1.0's only by the clock arrival at the reference registers of its own tree. At 800 ps
the budgets leave less inside the block. The worst slacks that the grade's views give, at SS for
setup and at FF for hold, are:

.. list-table::
   :header-rows: 1

   * - Port group, func
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Stream inputs (35)
     - 27.28
     - 19.30
   * - Stream outputs (52)
     - 228.89
     - 18.82
   * - Register port inputs (24)
     - 395.69
     - 14.85
   * - Register port outputs (34)
     - 385.32
     - 21.41
   * - Bus inputs (144)
     - 704.16
     - 8.59
   * - Bus outputs (144)
     - 638.46
     - 23.53

In shift mode the two clock pins must still come from the tester's one scan clock. The grade's
hold slacks between the clocks at FF are at or above release 1.0's, so the top may bring the two
clock pins within 31 ps of each other for either grade, less its own hold margin. The grade's own
check of this (``make grade-shift-crossing-hold``) reads the final layout and fails below release
1.0's figures.

Each port's buffer stands at its pin in the grade, so a driver at the top sees a short port net.
The read-back of the grade's views passed with every input within 0.14 ps of the block's own timing,
outputs up to 25.7 ps worse at setup and 14.0 ps worse at hold, and the resets read 210 ps better as
in release 1.0, for the same reason. What the views leave unchecked is as stated above.

The grade's figures come from runs/r14_grade_signoff.rst, and the grade's own release run rebuilt
them from a clean checkout (runs/r16_release_1_1.rst).

Release 1.2: frame number
-------------------------

Release 1.2 adds the frame number ``FRAME`` in bits 63:56 of every detection beat and reads version
0x02 in ``ID``, as doc/interface.rst gives them. It is made as a functional ECO on the released
layout of each grade, so the SoC floorplan, the pins and everything else of releases 1.0 and 1.1
stay as they are. Level ``rdi_eco1`` is release 1.0 with the ECO, and ``rdi_1250_eco1`` the speed
grade with it. Their views stand in handoff/rdi_eco1/ and handoff/rdi_1250_eco1/ with the same five
names, and, as for the two grades, a build of the SoC reads one folder.

- The die, every pin and the M9 straps are those of handoff/rdi.lef. ``make eco1-same-pins`` and
  ``make grade-eco1-same-pins`` hold both ECO abstracts to that file.
- Every released cell keeps its name and place. The ECO adds 53 cells on release 1.0 and 49 on the
  speed grade, and removes none (runs/r17_eco_signoff.rst).
- ``det_tdata[63:56]`` are no longer constant. Each bit leaves one of the new flip-flops, which are
  clocked by the leaf of the detection output register, through an inverter and the port buffer
  that drove the constant before. Their new arcs in the timing views are clock-to-output arcs from
  ``core_clk``, under the ``det_`` budget of 355 ps like the other detection bits.
- Bits 55:49 stay constant at 0.
- The new flip-flops are scan flip-flops in core chain 2, which grows from 858 to 866 flip-flops.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rdi_eco1`` (on release 1.0)
     - ``rdi_1250_eco1`` (on release 1.1)
   * - ``det_tdata[63:56]`` in the views, worst setup at SS and hold at FF
     - 167.41 ps (bit 60), 60.82 ps (bit 62)
     - 162.60 ps (bit 56), 44.89 ps (bit 63)
   * - Worst stream output in the views, setup at SS
     - 167.41 ps, a ``FRAME`` bit (release 1.0: 311.11 ps, ``det_tvalid``)
     - 162.60 ps, a ``FRAME`` bit (release 1.1: 228.89 ps, ``spec_tready``)
   * - Port registers of ``core_clk``, farthest from the mean at SS, func and shift
     - +6.3 ps, +19.8 ps
     - +24.2 ps, +27.3 ps
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - not a target of this level
     - +65.1 ps, +41.8 ps (release 1.1: +65.1, +62.0)
   * - Power in the processing window (estimate)
     - 56.7 mW (release 1.0: 56.7 mW)
     - 64.5 mW (release 1.1: 64.4 mW)
   * - Block's IR drop with the bump model, VDD and VSS (estimate)
     - 12.71 mV, 9.34 mV (release 1.0: 12.70, 9.34)
     - 7.46 mV, 5.93 mV (release 1.1: 7.45, 5.92)

The stream outputs now have their least setup margin on the frame number, whose flip-flops sit
beside the detection output register and drive about 35 um of wire to their port buffers, which
stand about 11 um from their pins. The margin is still over 160 ps on both levels.

On the speed grade the worst shift-mode hold from ``fabric_clk`` to ``core_clk`` is now the path
from the command snapshot's abort bit into the frame number, at +41.8 ps. It stays above release
1.0's 31.2 ps, so the top may still bring the two clock pins within 31 ps of each other in shift
mode, less its own hold margin, for every level.

On both ECO levels the drop at the detection buffer is slightly above the released figure: 14 uV
on VDD for ``rdi_eco1``, and 9 uV on VDD and 2 uV on VSS for ``rdi_1250_eco1``. The eight new
flip-flops, on an ungated leaf beside the buffer, draw about 11 uW of clock power there. The share
of the 3% budget left to the SoC shrinks by the same amounts (on VDD from 8.30 mV to 8.29 mV for
``rdi_eco1``). Both stand open in tb/pending.

Release 1.3: compact derivative
-------------------------------

Release 1.3 is a new layout of release 1.2's function for the SoC's smaller slots, level
``rdi_compact``. The RTL, the registers, the ports and their budgets, the clocks and the modes are
those of ``rdi_eco1``, with ``FRAME`` in bits 63:56 and ``ID`` version 0x02. Its views stand in
handoff/rdi_compact/ with the five names of the other levels, and the list of its spare cells
beside them (spare_cells.csv).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 181.44 x 103.68 um (18,811.7 um2), against release 1.0's 216.00 x 110.16 um. The SoC
needs the new abstract, handoff/rdi_compact/rdi.lef, since every pin has a new place.

- Each pin keeps its edge, layer and shape, and the order of the pins along each edge is release
  1.0's: 132 on the west edge from y 0.73 to 103.07 um, 67 on the east edge from y 33.18 to
  56.32 um, and the 144 bus inputs and the 144 bus outputs on the north and south edges from x
  88.14 to 106.86 um, inside the middle third (60.48 to 120.96 um). Each bus output stays straight
  below its input.
- Pins are at least 0.096 um apart, two tracks of their layer.
- ``make compact-floorplan-check`` holds the order against handoff/rdi.lef.

Power
~~~~~

The M9 straps are the abstract's supply pins: VDD at x 3.22, 53.22, 103.22 and 153.22 um and VSS
at x 28.22, 78.22, 128.22 and 178.22 um, 2.0 um wide, over the core's height (y 2.15 to
101.53 um). VSS has the strap at the east edge beside the detection buffer. Below them the grid is
the speed grade's: M8 straps of 1.7 um and M7 straps every 5.4 um, M5 every 2.7 um.

The IR-drop analysis (signoff/rdi_compact.toml, ``[power]``) takes the same bump model as release
1.0: 16 um bumps on a 50 um pitch for each rail, the VDD and VSS columns 25 um apart, here in two
rows at y = 27 and 77 um, centred on the die. Each bump feeds its strap at three points, 7 um
apart, so each rail has eight bumps and 24 feed points. An instance needs a bump over each of its
eight straps.

.. list-table::
   :header-rows: 1

   * - Figure (runs/r20_compact_signoff.rst)
     - ``rdi_compact``
     - Release 1.0
   * - Power in the processing window (estimate)
     - 57.5 mW, SRAMs 28.8 mW
     - 56.7 mW, SRAMs 28.8 mW
   * - Current per rail (estimate, power over 0.7 V)
     - 82 mA
     - 81 mA
   * - Current per bump, each rail's eight bumps sharing evenly (estimate)
     - 10.3 mA
     - 10.1 mA on VDD (eight bumps), 8.1 mA on VSS (ten)
   * - Block's IR drop, VDD and VSS (estimate)
     - 7.54 mV, 6.04 mV, both at the detection buffer
     - 12.7 mV, 9.3 mV
   * - Left to the SoC of the 21 mV budget, VDD and VSS
     - 13.5 mV, 15.0 mV
     - 8.3 mV, 11.7 mV

The drop stays under release 1.0's on both rails, so the SoC's share given with release 1.0 (8.3 mV
on VDD and 11.7 mV on VSS) holds for this level too. The analysis reports the drop at every node
but not the split of the current among the bumps, so the current per bump above is the rail's
current over its eight bumps.

Timing views
~~~~~~~~~~~~

The views are written as for the other levels, one corner a session, from constraints without the
driving cell. The read-back (``make compact-handoff-check``) passed, with these worst slacks in the
views, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Port group, func
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Stream inputs (35)
     - 76.60
     - 20.43
   * - Stream outputs (60)
     - 282.35
     - 19.32
   * - Register port inputs (24)
     - 419.96
     - 12.71
   * - Register port outputs (34)
     - 537.55
     - 18.45
   * - Bus inputs (144)
     - 709.60
     - 12.73
   * - Bus outputs (144)
     - 636.65
     - 30.33

The shift-mode hold between the clocks at FF is +54.1 ps from ``core_clk`` to ``fabric_clk`` and
+63.6 ps back, so the top may bring the two clock pins within 31 ps of each other in shift mode,
less its own hold margin, as for release 1.0.

Spare cells
~~~~~~~~~~~

The layout carries 432 spare cells in 36 clusters, 1.06% of its 40,899 cells. Each cluster holds
a scan flip-flop (SDFHx1), two inverters (INVx1), NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2,
BUFx2 and the two tie cells (TIELOx1, TIEHIx1), all in LVT. The clusters stand on a 20 um grid over
the rows, and no logic cell lies farther than 14.1 um from a cluster's centre (limit 20 um). Every
input of a spare is tied to its cluster's TIELOx1, its outputs are open, and no spare is on a clock
net or a scan chain. handoff/rdi_compact/spare_cells.csv gives each spare's name, cell, place and
cluster. It is generated from the final layout by ``make compact-spare-list-committed``
(scripts/spare_list.py), and ``make compact-spares-check`` holds the layout to it.

A fix in metal alone takes the spares of the clusters nearest to the logic that it changes:

- each spare input that the fix needs is cut from the tie net and joined to its new driver, and the
  spare's output is joined to its load, on the layers above M1;
- a spare flip-flop is clocked from a leaf of the core tree near it, and joined into a scan chain or
  has its SI and SE left tied, in which case it must be added to the scan check's list of tied
  spares;
- the spare list, the netlist and the views are written again, and unused spares stay tied.

DRC markers of the open router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the block's final DEF with the block's own GCell grid, the open router's checker
(``drt::check_drc``) reports 394 markers on M1 to M6: end-of-line keep-out, corner and metal
spacing, end-of-line spacing and two minimum-width markers. All of them lie where one of the
checker's tiles stops reading the layout (tiles of 7 x 7 GCells of 0.57 um, reading 2.0 um beyond
their edges), and they move when the grid moves, so they are not faults of the layout. The sign-off
routing check passes with no violation, and the sign-off DRC deck passed all 67 windows that hold
them (runs/r25_drc_markers.rst). A check of the SoC's top on its own GCell grid will show such markers at
its own tile edges and none of these. Release 1.4 changes only its 23 ECO nets and adds no marker
(r22), so the same holds for it.

What differs from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Die, pins' places, M9 straps and bumps, as above. Nothing else of the abstract's kind changes:
  pins on M4 and M5, signals up to M7, M8 and M9 obstructed.
- The chirp store has one cell channel between the bank pairs and a routing gap at the west edge,
  in place of three channels (plan, "Compact derivative").
- Port buffers are placed by the placer as in release 1.0, not at the pins as in the speed grade.
- The spare cells and their list are new.
- The frame time, the registers and every port budget are those of release 1.2.

Release 1.4: abort reporting
----------------------------

Release 1.4, level ``rdi_compact_eco2``, is a metal-only ECO on release 1.3's layout. Its views
stand in handoff/rdi_compact_eco2/ with the five names of the other levels, the list of the spare
cells left (spare_cells.csv) and the generated record of the ECO (eco_record.txt: each spare used
with its cluster and function, each pin moved from one net to another, and each net routed again
with its wiring removed and added by layer).

What the SoC and its software see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``FORMAT_ERROR`` (``EVENTS`` bit 4) is raised by a malformed chirp alone. An abort that ends a
  capture raises ``ABORTED`` (bit 5), sets the frame's error flag and ``FLUSH`` as before, and no
  longer raises ``FORMAT_ERROR``. A driver may therefore restart the range FFT's stream on
  ``FORMAT_ERROR`` alone, and take ``ABORTED`` as the result of its own abort.
- Bit 49 of every detection beat is the frame's abort flag. A frame that was aborted carries bit 48
  and bit 49, one with a bad chirp bit 48 alone, and one with both causes both bits. All 128 beats
  of a frame carry the same value.
- ``ID`` reads version 0x03 (0x5244_0603 with six lanes).
- Ports, register map, handshakes, latency, throughput and every budget are those of release 1.3.

Masks
~~~~~

The die, the pins, the cells, the fill and every wire and via from V5 up are release 1.3's, as the
sign-off command's [frozen] check holds them (runs/r22_eco2_signoff.rst). New masks are needed for
M1 to M5 and V1 to V4: the ECO adds wires on M2 to M5 with their vias, and its VIA12s bring their
M1 enclosures. The LEF abstract has release 1.3's die, pins and M9 straps (``make
compact-eco2-same-pins``); the file lists the supply pins first. The SoC keeps release 1.3's
floorplan and bumps.

Timing arcs
~~~~~~~~~~~

``det_tdata[49]`` was a constant. It now leaves the flag register, a spare SDFHx1 on the frame
control's clock leaf, through two spare buffers and its old port buffer, so the timing views carry
new clock-to-output arcs from ``core_clk`` to ``det_tdata[49]`` under the ``det_`` budget of
355 ps. With about 120 um of wire to the port buffer at the east edge it is the latest stream
output: 206.5 ps of setup slack at SS in the views (release 1.3's stream outputs: 282.35 ps).
Bits 55:50 stay constant at 0.

.. list-table::
   :header-rows: 1

   * - Figure (runs/r22_eco2_signoff.rst)
     - ``rdi_compact_eco2``
     - Release 1.3
   * - Stream outputs in the views, worst setup at SS and hold at FF
     - 206.50 ps (``det_tdata[49]``), 19.32 ps
     - 282.35 ps, 19.32 ps
   * - Port registers of ``core_clk``, farthest from the mean at SS, func and shift
     - +9.1 ps, +14.7 ps (186 registers, the flag among them)
     - +9.1 ps, +14.7 ps
   * - Shift-mode hold between the clocks at FF, core to fabric and back
     - +54.1 ps, +63.6 ps
     - +54.1 ps, +63.6 ps
   * - Block's IR drop, VDD and VSS (estimate)
     - 7.54 mV, 6.04 mV
     - 7.54 mV, 6.04 mV

Scan
~~~~

The flag register is a scan flip-flop in a core chain, between ``u_frame.hyp_count[5]`` and
``u_frame.hyp_count[4]``, so seven core chains of 859 flip-flops and the fabric chain of 493 hold
all 6,506. The 35 spare flip-flops left stay tied and on no chain.

Spare cells left
~~~~~~~~~~~~~~~~

The ECO used 8 of the 432 spares: a BUFx2 in cluster 1 for the event, the SDFHx1, an INVx1, an
AND2x2 and an OR2x2 of cluster 3 for the flag, BUFx2s in clusters 18 and 20 as its repeaters, and
an AND2x2 in cluster 2 for ``ID``. 424 spares stay in all 36 clusters, 1.04% of the cells, with
every logic cell within 14.2 um of a cluster, for a later fix. Cluster 3 has no flip-flop left.

Release 1.5: low-power derivative
---------------------------------

Release 1.5, level ``rdi_compact_lp``, is a new full-layer layout of release 1.4's function in
release 1.3's die, a drop-in replacement for release 1.4. Ports, register map, ``ID`` (0x03),
handshakes, latency, throughput and every budget are release 1.4's. Its views stand in
handoff/rdi_compact_lp/ with the five names of the other levels and the list of its spare cells.
The figures below are from its sign-off run (runs/r28_lp_signoff.rst).

What the SoC keeps
~~~~~~~~~~~~~~~~~~

- The die (181.44 x 103.68 um), every pin's place, layer and shape, and the M9 straps are release
  1.3's: ``make compact-lp-same-pins`` holds handoff/rdi_compact_lp/rdi.lef to
  handoff/rdi_compact/rdi.lef (489 pins, the same die and straps). The SoC keeps its floorplan and
  bumps.
- Every mask is new, since the cells are placed and routed afresh.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (estimate)
     - ``rdi_compact_lp``
     - Release 1.4
   * - Power in the processing window, SRAMs
     - 53.06 mW, 28.79 mW
     - 57.48 mW, 28.77 mW
   * - Logic alone
     - 24.27 mW
     - 28.71 mW
   * - Current per rail (power over 0.7 V)
     - 75.8 mA
     - 82.1 mA
   * - Current per bump, each rail's eight bumps sharing evenly
     - 9.5 mA
     - 10.3 mA
   * - Block's IR drop, VDD and VSS, both at the detection buffer
     - 7.20 mV, 5.81 mV
     - 7.54 mV, 6.04 mV
   * - Left to the SoC of the 21 mV budget, VDD and VSS
     - 13.8 mV, 15.2 mV
     - 13.5 mV, 15.0 mV

The analysis gives the drop at every node but not the split of the current among the bumps, so
the current per bump is the rail's current over its eight bumps. Four instances draw 212 mW in the
window where release 1.4's drew 230 mW. The power outside the window is not given: capture and idle
were not analysed.

Scan
~~~~

The chains are stitched by place again, so test patterns made for release 1.4 do not apply and
must be generated again from this netlist. The eight chains hold 6,560 flip-flops (54 more than
release 1.4: the lanes' valid flags of the data path gates). Polarity is that of the whole chain
from ``scan_in`` to ``scan_out``, as ``make compact-lp-scan-sim`` traced it in the final netlist
(build/rdi_compact_lp/scan/chains.txt).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Polarity
     - First flip-flop
     - Last flip-flop
   * - 0
     - ``core_clk``
     - 866
     - true
     - ``u_engine.u_store.g_bank[4].data[19]``
     - ``u_cdc.event_data[2]``
   * - 1
     - ``core_clk``
     - 867
     - inverted
     - ``u_engine.u_store.g_bank[6].data[29]``
     - ``u_engine.g_lane[4].u_lane.res_acc_q[5]``
   * - 2
     - ``core_clk``
     - 867
     - inverted
     - ``u_engine.g_lane[4].u_lane.res_acc_q[6]``
     - ``u_engine.g_lane[5].u_lane.product_q_sin[19]``
   * - 3
     - ``core_clk``
     - 866
     - true
     - ``u_engine.g_lane[5].u_lane.acc_i[15]``
     - ``u_engine.u_window.window[104]``
   * - 4
     - ``core_clk``
     - 867
     - inverted
     - ``u_engine.u_window.window[360]``
     - ``u_engine.u_store.g_bank[1].data[42]``
   * - 5
     - ``core_clk``
     - 867
     - inverted
     - ``u_engine.u_store.g_bank[0].data[53]``
     - ``u_engine.g_lane[2].u_lane.far_q[0]``
   * - 6
     - ``core_clk``
     - 867
     - inverted
     - ``u_engine.g_lane[2].u_lane.pair_weight[2]``
     - ``u_engine.g_lane[1].u_lane.product_q_cos[23]``
   * - 7
     - ``fabric_clk``
     - 493
     - inverted
     - ``u_regs.ctrl_ack``
     - ``u_passthru.stage_data[108]``

Each of the 32 clock gates opens in shift, its test enable on ``scan_en``. The shift-mode hold
between the clocks at FF is +59.9 ps from ``core_clk`` to ``fabric_clk`` and +62.5 ps back, so
the top may still bring the two clock pins within 31 ps of each other in shift mode, less its own
hold margin.

Timing views
~~~~~~~~~~~~

The views were read back against the final layout (``make compact-lp-handoff-check``). Worst
slacks in the views, func mode, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Stream inputs (35)
     - 108.23
     - 18.86
   * - Stream outputs (61)
     - 305.11
     - 18.42
   * - Register port inputs (24)
     - 383.14
     - 13.63
   * - Register port outputs (34)
     - 546.77
     - 19.23
   * - Bus inputs (144)
     - 709.87
     - 9.83
   * - Bus outputs (144)
     - 639.09
     - 30.24

Spare cells
~~~~~~~~~~~

The layout carries 442 spare cells in 34 clusters, 1.09% of its 40,475 cells, on release 1.3's
20 um grid. Each cluster holds 13 cells, release 1.3's mix with the AO21x1 replaced by a second
AND2x2 and OR2x2, since release 1.4's metal-only ECO could not reach the AO21's adjacent input pins
on M2. The wider cluster of 13 cells no longer fits two rows that held release 1.3's clusters, so those
two grid points fall onto a neighbouring cluster's place and are merged with it (flow/spares.tcl),
and no logic cell lies farther than 15.3 um from a cluster's centre (limit 20 um).
handoff/rdi_compact_lp/spare_cells.csv gives each spare's name, cell, place and cluster, written
from the final layout by ``make compact-lp-spare-list-committed``. A fix in metal alone uses them as
the section on release 1.3's spares says.
