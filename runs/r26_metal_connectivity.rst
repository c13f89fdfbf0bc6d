r26: the metal-only ECO's connectivity check against the extraction
====================================================================

Release 1.4's own connectivity check joined shapes where they overlap, and passed the spliced DEF
of r22 in which the sign-off extraction split ``net59`` (scan enable) into two parts. The new
check, scripts/eco_connectivity.py (``make LEVEL=rdi_compact_eco2 metal-connectivity``), was written
against the extraction's behaviour on this design, studied on copies in a scratch folder:

- An end that lands inside another wire is joined, and so is a wire end that touches a via's
  landing pad. Wires that only run along each other are not.
- The r22 split is not a matter of joins. In r22's ``net59`` the old M2 wire and the branch's two
  halves share their end points, so under any join rule the net is one body. The branch lay along
  the net's own wire and closed a loop, and the extraction cuts a loop at a place that depends on
  the order of the wiring paths in the DEF. r22's net came out split in its own order and in one
  of four shuffled orders.

The check therefore joins wires at end caps and via pads, takes every wire on a loop out, and then
requires all pins of each net that the ECO touched on one body.

.. list-table::
   :header-rows: 1

   * - Input
     - Old overlap check
     - New check
   * - Release 1.3's final DEF, all 44,466 nets
     - 
     - no loop, split, unreached pin or floating wire (75 s)
   * - r22's splice (``git show 601bd9b^:scripts/eco_metal.py`` on the same inputs)
     - ``ECO CHECK PASS``
     - FAIL, 7 of 23 nets, ``net59`` among them
   * - Release 1.4's final DEF with ``net59`` as r22 wrote it (tests/cases/net59_split.py)
     - ``ECO CHECK PASS``
     - FAIL: ``net59: 12 pins, 3 bodies, 2 loops`` with the driver, the ten old loads and the
       flag's SE apart
   * - Release 1.4's final DEF (sha256 de3494a6...)
     - ``ECO CHECK PASS``
     - 5 of 23 nets with a loop: ``_06378_``, ``_07840_``, ``_08136_``, ``eco_aborted``,
       ``eco_aborted_1``

The five nets of release 1.4 are a finding. In each, a branch wire runs along its net's own wire
with the old piece lying inside the branch piece, which the join of 601bd9b does not drop. The
extraction gives all five whole in the released order, and the sign-off run of r23 passed, but
``_06378_``, ``_07840_`` and ``_08136_`` split in 2 of 4, 2 of 4 and 3 of 12 reordered copies, so a
tool that rewrites the DEF could split them. ``eco_aborted`` and ``eco_aborted_1`` stayed whole in
42 orders each; the check is pessimistic there, and we found no rule that passes them and still
fails the other three. The released DEF is not changed, and the item stands in tb/pending under
``metal-connectivity-rdi_compact_eco2``, which the check reads: it reports OPEN only while the row
names every net that fails. The next metal-only ECO must drop a branch piece that covers a piece of
its own net as well.

Unchecked: the join rule was settled on this design's wiring only, and patches (RECT) are not taken
as joins.
