r09: hand-off views read back
=============================

Chip integration takes the block from its hand-off views: the LEF abstract, Liberty at SS and FF
and the constraints of both modes, now committed in handoff/, with GDS, netlist and SPEF in
build/handoff. ``make handoff-check`` read the committed views back at commit 65946c2, on the final
layout as rebuilt in this worktree (final DEF sha256 26d419db3ec718df, SPEF e9246f2872dfff07). The
stamps name the worktree's paths, so every stage from the floorplan to the ECO ran again, and the
DEF, SPEF and netlist came out byte-equal to those of the main build. The check passed:
``HANDOFF CHECK PASS``, 487 abstract pins on their specified edge and layer, size 216.000 x
110.160 um equal to the die.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Hand-off SDC
     - copies of constraints/, which source the sign-off helper by an absolute path
     - written per mode from the final layout, plain port delays, nothing sourced
   * - Liberty arcs, shift mode
     - none for ``scan_in`` (8 ports) and ``scan_en``, no hold arc for the resets
     - every port that a mode times has its arcs
   * - First line of each view
     - the tool's name and version
     - the generator's name
   * - Committed views
     - none
     - handoff/, held equal to a rebuild by the rebuilt check (5 of 5 passed)

The old timing views were written under the functional constraints, so case analysis on
``scan_en`` and the false paths on the scan ports and on reset hold removed those arcs. The check
fails the old views with 18 findings, all in shift mode, such as::

    FAIL shift setup: no arc of the view times scan_in[0] (block slack 5759.5508 ps)
    FAIL shift hold: no arc of the view times core_rst_n (block slack 17.3083 ps)

The views are now written from the functional clocks, derates and loads alone, and each mode's
hand-off constraints select among the arcs. No functional figure of the comparison moved.

Each budget of the constraints counts from the clock arrival at a reference register. The hand-off
constraints add that register's arrival to input delays and take it off output delays, at SS for
``-max`` and FF for ``-min``, with the arrival that the timer itself uses for a reference pin (late
for launch, early for capture at setup, the reverse at hold). For example, the core inputs read
``set_input_delay 596.2160 -max`` (355 ps plus 241.22 ps) and ``127.6302 -min``.

Comparison
----------

Worst port slack of each group in ps, the block's own (final layout, its SPEF, the project's
constraints) against the views in a wrapper under the hand-off constraints alone. Setup is at SS,
hold at FF. No worst path of a port passes an SRAM, so no figure is an estimate on that account.

.. list-table:: Functional mode
   :header-rows: 1

   * - Port group
     - Setup, block
     - Setup, view
     - Difference
     - Hold, block
     - Hold, view
     - Difference
   * - Stream inputs (35)
     - 104.51
     - 104.54
     - +0.03
     - 18.14
     - 18.04
     - -0.10
   * - Stream outputs (52)
     - 322.82
     - 311.09
     - -11.73
     - 22.50
     - 16.15
     - -6.35
   * - Register port inputs (24)
     - 399.22
     - 399.25
     - +0.03
     - 14.60
     - 14.68
     - +0.08
   * - Register port outputs (34)
     - 462.77
     - 451.77
     - -10.99
     - 24.00
     - 18.22
     - -5.78
   * - Bus inputs (144)
     - 717.46
     - 717.51
     - +0.04
     - 11.59
     - 11.46
     - -0.13
   * - Bus outputs (144)
     - 664.60
     - 653.79
     - -10.81
     - 48.48
     - 37.49
     - -10.99
   * - Resets (2)
     - 756.73
     - 957.99
     - +201.26, not held
     - untimed
     - untimed
     -

.. list-table:: Shift mode
   :header-rows: 1

   * - Port group
     - Setup, block
     - Setup, view
     - Difference
     - Hold, block
     - Hold, view
     - Difference
   * - Stream inputs (35)
     - 5547.62
     - 5547.65
     - +0.03
     - 18.14
     - 18.04
     - -0.10
   * - Stream outputs (52)
     - 5765.93
     - 5754.20
     - -11.73
     - 22.50
     - 16.15
     - -6.35
   * - Register port inputs (24)
     - 5562.55
     - 5562.58
     - +0.03
     - 14.60
     - 14.68
     - +0.08
   * - Register port outputs (34)
     - 5626.10
     - 5615.10
     - -10.99
     - 24.00
     - 18.22
     - -5.78
   * - Bus inputs (144)
     - 5800.79
     - 5800.84
     - +0.04
     - 11.59
     - 11.46
     - -0.13
   * - Bus outputs (144)
     - 5747.93
     - 5737.12
     - -10.81
     - 48.48
     - 37.49
     - -10.99
   * - Resets (2)
     - 5782.77
     - 5782.79
     - +0.03
     - 17.31
     - 17.20
     - -0.11
   * - Scan inputs (8)
     - 5759.55
     - 5759.58
     - +0.03
     - 14.58
     - 14.46
     - -0.12
   * - Scan outputs (8)
     - 5730.09
     - 5713.50
     - -16.59
     - 50.10
     - 40.44
     - -9.66

Every port is compared on its own, and the tolerance holds for each: the view may read at most
2.5 ps better and at most 25 ps (setup) or 15 ps (hold) worse. Inputs agree within 0.15 ps, apart
from four register port inputs, where the view's driving cell sees one lumped pin capacitance and
reads up to 2.01 ps worse at setup and 1.91 ps better at hold. Outputs read worse in the view, up to
20.11 ps at setup and 13.72 ps at hold, because the block's own timing credits the clock path that
the launching register shares with the reference register (10.41 ps on ``pcw_out_data[88]``), which
plain port delays can't carry. The limits are a tenth, the derate spread, of the largest clock
latency on this layout (261 ps at SS, 155 ps at FF).

The resets are bounded by ``set_max_delay 889 -ignore_clock_latency`` in functional mode. A timing
view folds the block's clock latency into its checks, so it reads that bound 138 to 201 ps better
than the block. The check lists such ports and does not hold them to the tolerance. An integrator
who bounds the resets the same way at the top must time them flat or allow for the block's
insertion delay.

Bad case and repeatability
--------------------------

``make handoff-case`` moves ``det_tvalid`` to the west edge of a copy of the abstract and drops the
hold arc of ``spec_tvalid`` from a copy of the FF view. The check fails on it as expected::

    FAIL abstract: det_tvalid on west M4, specified east M4
    FAIL func hold: no arc of the view times spec_tvalid (block slack 22.3517 ps)
    FAIL shift hold: no arc of the view times spec_tvalid (block slack 22.3517 ps)
    HANDOFF CHECK FAIL: 3 findings

The tools write no date or path into the views. What differs between rebuilds is only the tool's
own first line, with its name and version, and the SDC writer's header, which also lists the
session's libraries and so differs between the SS and FF sessions. The generators replace the
first and drop the second. Three rebuilds, at eight and two threads and into another folder, gave
byte-equal views.

Not checked
-----------

- Flat timing of the block from the hand-off netlist and SPEF, and the GDS against the abstract.
- Setup at FF and hold at SS, and a typical corner, for which no view is written.
- The clock tree arcs of the timing views against the block's own insertion delay, and the views'
  slew and capacitance limits.
- The shift constraints are being changed to time ``scan_en`` against both clocks. The views carry
  its arcs to both clocks already, but the hand-off constraints and this comparison must be renewed
  with ``make handoff-views`` and ``make handoff-check`` once that change is in.
