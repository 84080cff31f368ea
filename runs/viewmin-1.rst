Earliest against latest arrival at the partition's outputs
==========================================================

Run ``viewmin-1`` is ``make view-min-ratio`` (``scripts/view_min_ratio.tcl``)
on the routed partition of ``signoff-17``, at FF, in a session of one corner
with the partition's functional constraints and no driving cell on the clock
port, as the views are written::

    ratio: FF 148 outputs, earliest over latest 0.848 to 0.868 (resp_mask[3] lowest), 8 outputs untimed

The eight untimed outputs are the scan outputs, held by the functional
constraints. A first session on the same database with the same constraints
(and the clock port's driving cell) showed where the engine's reading of
hold at the crossings out of the partitions goes wrong, on ``resp_code[124]``::

    derated  min: clock pin to the port 223.1 ps     max: 262.7 ps
    nominal  min: 234.9 ps                            max: 250.2 ps
    view dice_gather_FF.lib, resp_code[124] at 2.9 to 5.8 fF: 262.1 to 265.7 ps

So the view's one arc is the latest path with the late derate of 1.05, and
the engine's session reads it for hold with its early derate of 0.95 (263.5
times 0.95 = 250.3 ps), where the earliest path is 223.1 ps. That is the
+19.3 ps that the engine's session read on the crossing into
``u_egress.g_response[1].u_channel.data_chain[252]`` where flat timing read
-0.2 ps (``ehold-1``, ``own-11``).

The engine's constraints therefore give the partitions' view arcs an early
derate of 0.84, under the lowest ratio of 0.848, so that the engine's hold
repair sees these crossings at or under their flat figure. Setup keeps the
late derate of 1.05 on top of the view's own, the pessimistic side.

The script stops on a missing input (seen on a constraints file that does
not exist: ``FAIL view min ratio: /nonexistent.sdc not found``).
