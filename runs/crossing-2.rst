Partition crossings, view against flat timing, on b8
====================================================

Run ``crossing-2`` is ``scripts/crossing_table.tcl`` on the final partition
of ``signoff-17`` and the final engine ``b8`` of ``signoff-25``, once at SS
and once at FF in ``func``, one corner and one analysis per session, at two
threads. The engine's session reads each partition through its Liberty view
with the engine's constraints, the views' arcs at an early derate of 0.84
for hold (``viewmin-1``), and flat timing reads the partition's own netlist
and SPEF. A positive difference means that the view reads the crossing worse
than flat timing::

    crossing: SS func, engine into the partitions, setup, 1624 crossings, the 10 worst in flat timing
    crossing:   worst view 3.8 ps, worst flat 25.6 ps, difference +6.6 to +32.3 ps, 0 failing in flat timing only
    crossing: SS func, partitions into the engine, setup, 560 crossings, the 10 worst in flat timing
    crossing:   worst view 3.0 ps, worst flat 11.0 ps, difference +5.8 to +12.6 ps, 0 failing in flat timing only
    crossing: FF func, engine into the partitions, hold, 1624 crossings, the 10 worst in flat timing
    crossing:   worst view 14.4 ps, worst flat 12.4 ps, difference -2.9 to +52.6 ps, 0 failing in flat timing only
    crossing: FF func, partitions into the engine, hold, 560 crossings, the 10 worst in flat timing
    crossing:   worst view 13.4 ps, worst flat 22.7 ps, difference +8.8 to +68.0 ps, 0 failing in flat timing only

The ten worst hold crossings at FF in flat timing, in picoseconds:

.. list-table::
   :header-rows: 1

   * - Crossing (partition pin)
     - View
     - Flat
   * - ``g_gather[0]`` ``req_code[124]`` (in)
     - 14.4
     - 12.4
   * - ``g_gather[0]`` ``req_mask[7]`` (in)
     - 17.9
     - 16.2
   * - ``g_gather[2]`` ``req_code[115]`` (in)
     - 18.7
     - 17.2
   * - ``g_gather[0]`` ``req_code[5]`` (in)
     - 19.4
     - 17.3
   * - ``g_gather[1]`` ``resp_code[125]`` (out)
     - 13.4
     - 22.7
   * - ``g_gather[1]`` ``resp_code[121]`` (out)
     - 15.7
     - 25.1
   * - ``g_gather[1]`` ``resp_code[118]`` (out)
     - 16.0
     - 25.4
   * - ``g_gather[1]`` ``resp_code[126]`` (out)
     - 16.7
     - 26.4
   * - ``g_gather[1]`` ``resp_code[124]`` (out)
     - 17.8
     - 26.9
   * - ``g_gather[2]`` ``resp_code[63]`` (out)
     - 17.4
     - 27.0

With the derate, the crossings out of the partitions read 8.8 ps or more
worse by the view than flat, where ``resp_code[124]`` read 19.5 ps better
before (``ehold-1``). No crossing passes by the view and fails flat in
either corner. Two differences stay on the optimistic side and are listed
here as weaknesses: hold into the partitions reads up to 2.9 ps better by
the view at FF (the worst crossing, ``req_code[124]`` of partition 0, by
2.0 ps, so the engine's 5 ps hold margin covers it), and up to 24.8 ps better
at SS, where the worst such crossing has 103.0 ps of hold. Setup reads 5.8 ps
or more worse by the view at SS in both directions.
