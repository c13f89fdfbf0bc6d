r19: trial placements of the compact derivative
===============================================

The patched RTL was synthesized with release 1.0's settings (``make LEVEL=rdi_compact synth``):
34,373 cells, 4,993.7 um2, 14.6% SLVT, the same netlist as level ``rdi_eco1``'s. On the outline of
the plan's section "Compact derivative" (die 181.44 x 103.68 um, core 177.12 x 99.36 um), the
netlist and the nine macros give a starting utilization of 62.35%, and the die 18,811.7 um2 at an
aspect of 1.75.

Two arrangements of the chirp store were then taken through placement, the clock tree and global
route, each with ``make LEVEL=rdi_compact trial ARRANGEMENT=NAME`` at commit a675822, eight layout
threads. Global route is the route stage's own, with the same layer adjustment, and stops before
any repair. Timing is at SS in functional mode with scan, the clock gates, the 5% derates, the SRAM
derate and the 27 ps uncertainty in; at placement with ideal clocks, after the tree with the built
tree. Hold is at FF on global routes, before hold repair.

- ``two_channels``: a 16.4 um channel at the west core edge and one between the bank pairs, 99.7 um
  of store.
- ``one_channel``: a 4.32 um routing gap without rows at the west core edge and a 16.4 um channel
  between the pairs, 87.6 um of store.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``two_channels``
     - ``one_channel``
   * - Cells after placement, SLVT share
     - 36,355, 12.7%
     - 36,055, 13.7%
   * - Cell area after placement, with macros
     - 11,756 um2, 67%
     - 11,714 um2, 67%
   * - WNS at placement
     - +28.2 ps
     - +22.5 ps
   * - WNS after the tree
     - +25.9 ps
     - +25.9 ps
   * - WNS on global routes, TNS
     - +15.0 ps, 0
     - +23.1 ps, 0
   * - Hold at FF on global routes, before repair
     - +3.0 ps
     - +0.3 ps
   * - Global-route overflow
     - 84 tracks on 84 gcell edges
     - 9 tracks on 9 gcell edges
   * - Wire length on global routes
     - 374,916 um
     - 352,716 um
   * - Lanes in the lane region
     - 86.3 to 88.5%, none landed
     - 95.2 to 95.6%, all six landed
   * - Picture
     - r19_trial_two_channels.png
     - r19_trial_one_channel.png

Each picture shows the placed cells by unit, the M9 straps and the global-route cells short of
tracks in red. Both pictures are drawn with the regions of their own arrangement.

.. image:: r19_trial_two_channels.png
   :width: 700

.. image:: r19_trial_one_channel.png
   :width: 700

With two channels, the store side held little: the west channel took the capture logic, the
register port, the crossings and half of the sequencer, far from the lanes, and the lanes put 12%
of their cells into the band and the channels. Its overflow lay at the band's east end, where the
window leaves the store between the east banks, and along the south edge east of bank 7, where the
output buffers of the bus crowd the first rows.

With one channel, the band and the middle channel hold the capture logic, the window crossbar and
most of the store's registers, and everything else lies in the lane region. The sequencer and the
register port moved next to the lanes, the wires shortened by 6%, and the last overflow is nine
gcell edges in the band. The west banks' pins reach the band through the routing gap, and no
overflow stands there.

One channel with the gap was chosen, and the outline was fixed.

Lane starting boxes
-------------------

A third run took ``one_channel`` with each lane's 519 or 550 registers and clock gates moved into a
box of its own before the timing-driven placement (three columns of two lanes between the store
and x = 160 um, from the least-wire-length start), at commit b6a50f6 with the boxes set in the
level's settings. The lanes came back to the places of the run without boxes, shown in the picture
above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``one_channel``
     - with lane boxes
   * - WNS at placement
     - +22.5 ps
     - +24.9 ps
   * - WNS and hold on global routes
     - +23.1 ps, +0.3 ps
     - +25.0 ps, -2.4 ps
   * - Overflow, wire length
     - 9, 352,716 um
     - 4, 351,817 um

The differences are within what a seed moves, and the lanes did not keep their boxes, so the boxes
were dropped from the flow (commit a675822).

Not run here: detailed routing, extraction and any sign-off check of the trials.
