Engine grid: joined M9 straps at the corners
============================================

Run ``irjoin-1`` is the grid ECO stage (``flow/dice_engine/grid_edges.tcl``)
with one step added: each M9 piece that the stage hands from VSS to VDD
within 90 um of the south and north edges is joined to its VDD neighbour on
the side of the die's centre, across the 1 um gap. Two straps of 1.5 um
become one of 4 um, the widest M9 that the deck allows, and the spacing to
the next strap stays 1 um. The stage ran on ``6_5_vt`` of the ``b2`` build
(the database of ``signoff-20``), and the engine's own IR check read its
output with the command's set-up of ``signoff-20``::

    grid_edges: 20 handed M9 pieces joined to a neighbour
    engine_ir: VDD partition feeds, worst 12.08 mV (1.725%) at g_gather[1].u_gather (275.0160, 1.9770) um
    engine_ir: VSS partition feeds, worst 12.37 mV (1.767%) at g_gather[1].u_gather (274.7280, 1.5930) um
    PASS engine_ir: VDD worst 1.725% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)

.. list-table::
   :header-rows: 1

   * - Rail
     - ``own-9``
     - ``irjoin-1``
   * - VDD
     - 1.835% (FAIL)
     - 1.725% (PASS)
   * - VSS
     - 1.767%
     - 1.767%

No signal uses M9, so routing and extraction are unchanged. The 4 um pieces
were not run through DRC here; the next engine build's GDS carries them.
