Engine electrical ECO with tie cells and slew buffers
=====================================================

Run ``eslew-1`` is a second attempt at the engine's 35 slew pins of
``signoff-18``, as an ECO stage (``6_4_slew``, ``flow/scripts/eco.tcl``) on
the engine's in-place clock stage ``6_4_clock`` of the ``b2`` build, at 8
threads. It changed far less than ``eeco-1`` (104 cells, 1,385 nets): no
cell is sized and no timing repair runs, and the TIEHI that drives the TAP's
set pins is split into tie cells instead of being buffered::

    eco: _42284_ split, 14 loads on eco_tie_1 at (67.9, 179.3) um
    ...
    eco: _42284_ split, 15 loads on eco_tie_7 at (77.5, 217.8) um
    eco: _42284_ keeps 14 loads on _72705_
    eco: 1 tie nets over 24 loads, 7 tie cells added
    eco: net24219 split, 1 loads behind eco_slew_buf_1
    eco: net6136 split, 1 loads behind eco_slew_buf_2
    eco: _06899_ split, 2 loads behind eco_slew_buf_3
    eco: net26262 split, 1 loads behind eco_slew_buf_4
    eco: net26095 split, 1 loads behind eco_slew_buf_5
    eco: 12 cells changed, 213 nets rerouted

The 114 loads of ``_42284_`` include the ingress feed register
``data_chain[264]`` (an unused bit tied high), so the split covered 28 of the
35 pins; the five buffers, 0.6 of the way from their drivers, covered the
four table inputs of partition 0 and the ingress scan flip-flop's net.

Every try stopped in the detailed route, without a database:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Where the route stopped
   * - 1
     - as above
     - ``DRT-1231`` on ``u_egress.page_data[908]_reg/SE``, 20% into the first pass
   * - 2
     - two free sites beside each new cell
     - the same pin, the same place
   * - 3
     - rows filled before routing, as the detailed route had them
     - the same pin, the same place
   * - 4
     - that pin's scan enable net routed again
     - ``DRT-1231`` on ``u_egress.page_data[107]_reg/SE``, 70% into the first pass
   * - 5
     - 363 nets routed again whose pin an edge of a first-pass worker cuts within 30 nm of its M2 shape's left end
     - first pass 1,612 violations, second 111, then ``DRT-1231`` on ``u_hash.fetch_value[16]_reg/SI`` in the third
   * - 6
     - access points taken from the database (``-no_pin_access``)
     - ``DRT-0218`` on four clock gate nets and an assertion on a pin access index (a crash)

``page_data[908]`` lies at (243.2, 266.8) um, more than 140 um from every
changed cell, and ``eeco-1`` had stopped on the same pin. The router
computes the access points of every pin again when it starts, now among the
kept wires, and keeps the kept nets' wires. A worker then takes a pin into a
kept net when the net's wire touches the pin inside the worker's extended
box, and gives up when none of the pin's access points lies inside its own
box. The three pins sit on worker edges: the edge at x = 243.390 um (7
global routing cells of 0.57 um, offset 0) cuts ``page_data[908]``'s SE
shape 17 nm from its end, right of the pin's only via to M1, and the edge of
the third pass (offset -5 cells) cuts ``fetch_value[16]``'s SI shape 57 nm
right of its via. The full route of ``eroute-3`` met the same pins on the
same edges without stopping; why the access computed among the kept wires
leaves them with fewer points was not found. The database holds one stored access point per pin from the full
route, but the router cannot reuse them, since the stage's new cells and the
clock cells that ``6_4_clock`` gave another flavour have none.

About 5,600 pins on the first pass's edges alone have an M2 shape that an
edge cuts, so routing their nets again amounts to routing the engine again
(about two hours and a new timing closure). The stage is not part of the
flow, and the 35 slew pins stay open in the pending list. The failing route
leaves no database, so none of the stage's edits could be judged at
sign-off. Its scripts are kept in commit ``a16f925`` and removed after it.
