Engine hold margin of 5 ps on the b4 route
==========================================

Run ``ehold-1`` is the engine build ``b6``: the ``b4`` database of
``eelec-2`` up to ``6_5_vt_setup``, then the threshold-voltage hold step
with a 5 ps margin in place of 2 ps (commit ``472ee64``), its setup check,
the grid ECO, final and GDS, at 8 threads. The margin was meant for the
crossing out of partition 1 that flat timing read at -0.2 ps of hold at FF
in ``own-11``::

    eco_vt: func round 1, 139 paths under 5.0 ps, 137 cells slower, hold WNS 1.2 ps
    eco_vt: func round 2, 11 paths under 5.0 ps, 11 cells slower, hold WNS 2.7 ps
    eco_vt: func setup WNS -22.3 ps before the check
    eco_vt: func setup WNS 0.9 ps, TNS 0.0 ps after the check
    eco_vt: 146 slower cells kept, 2 undone

Flat timing on ``b6`` (``own-12``) still reads that crossing at -0.2 ps.
The engine's own session reads it at +19.3 ps through the partition's view
at FF::

    Startpoint: g_gather[1].u_gather
    Endpoint: u_egress.g_response[1].u_channel.data_chain[252]_reg
     203.8  203.8   clock network delay (propagated)
            454.4   data arrival time
     420.8  420.8   clock network delay (propagated)
             19.3   slack (MET)

So the step never saw it under its margin. The partition's view is 19.5 ps
optimistic for hold on this output, as the engine's own views are 5 to
19 ps optimistic at the engine's ports (``vcompare-2``). The margin stays in the
flow, since ``b6`` is built with it; a fix needs the hold step to read the
partitions' outputs flat, or a view whose minimum clock-to-output matches
flat timing.
