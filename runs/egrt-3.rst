Closure build, first pass to global route
=========================================

This pass rebuilds both levels with the first set of fixes taken at their
causes (commits ``fbb5c7b`` and ``14f1a6f``), in a scratch build folder, and
judges them at placement and global route. The partition is rebuilt from its
floorplan (``place-4``, ``cts-4``, ``grt-3``, ``grt-4``); the engine from its
floorplan on the views of the ``signoff-8`` partition, written again with the
80 ps pin slew limit (``eplace-8``, ``ects-6``, ``egrt-3``).

Fixes in the pass
-----------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Cause it answers
   * - Partition inputs carry a minimum delay of 30 ps from the mean clock
       arrival
     - Hold buffers behind the partition's pins (376 ps at SS on the worst
       crossing in ``own-4``)
   * - Partition views characterized at 80 ps input slew (10 ps at FF), with
       an 80 ps ``max_transition`` on every data input
     - Scalar view constraints read at a BUFx2 slew, while the engine brought
       270 ps edges to the pins
   * - ``repair_design`` with a 20% slew margin and a 60 um longest wire, at
       placement and global route
     - 97 partition pins over 320 ps at SS on long nets (``signoff-11``)
   * - test_mode freed for the shift tree's slew repair
     - The engine's test_mode tree at 2.59 ns, hidden by case analysis
   * - Partition M5 straps every 1.8 um
     - 0.695% static drop against the 0.6% share
   * - 1.08 um gap between the stacked hash code macros; south pins 1 um clear
       of the partitions
     - Router spacing markers at the macro seam and at partition 0's edge
       (``eroute-2``)

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
   * - ``place-4``
     - partition placement
     - +4.7 ps
     -
     -
   * - ``cts-4``
     - partition clock tree
     - -1.4 ps
     - +2.0 ps
     -
   * - ``grt-3``
     - partition global route, 50 rounds
     - stopped
     -
     - 112 (GRT-0116)
   * - ``grt-4``
     - partition global route, 15 rounds
     - -51.2 ps (-146.5 ps before repair)
     - +3.1 ps
     - 153, left to detailed routing
   * - ``eplace-8``
     - engine placement
     - -12.9 ps
     -
     -
   * - ``ects-6``
     - engine clock tree
     - +1.3 ps
     - +4.8 ps
     -
   * - ``egrt-3``
     - engine global route
     - -19.2 ps
     - +6.5 ps
     - 6, left to detailed routing

The figures are the flow's own, from its two-corner sessions, which misread
setup by a few ps against sign-off.

The denser M5 straps cost the partition's global route its convergence. The
overflow sits in a 30 x 25 um area at the centre above the middle banks
(85 of the 112 tiles of ``grt-3``), on M5, M4 and M3; the placer already
spreads the cells at its lowest density there (GPL-0302 lifts a target of
0.60 or 0.65 to 0.66), so the stage now stops after 15 rounds and leaves the
tiles to detailed routing, as the engine does. Whether detailed routing
clears them is not yet known.

At the engine the slew repair at placement found 2,001 slew and 2,450
long-wire violations and inserted 7,746 buffers, and the freed test_mode tree
took 2,626 buffers at the clock tree stage. Nine slew violations were left
after the global route's last repair.

Not done
--------

- Neither level has a finished detailed route, a final database or a sign-off
  run from this pass; the partition's detailed route was running at the stop.
  The partition's -51.2 ps after its global route is left to the ECO stages. The standing databases remain those of ``signoff-11`` and
  ``signoff-13``.
- ``ects-6`` ran before the leaf-net tidying of ``eclock-1`` entered the flow,
  and on the old partition's views, so its clock figures do not judge either.
- Each stage took far longer in wall time than in earlier runs with the two
  levels and the analysis runs side by side (the engine's global route about
  3.5 h at 6 threads).
