Partition crossings, view against flat timing
=============================================

Run ``crossing-1`` compares the two ways of timing a crossing between the
engine and a partition on the databases of commit ``caa8b61``: the final
partition of ``signoff-11`` and the final engine of ``signoff-13``. The
engine's sign-off times each ``dice_gather`` copy by its Liberty view, and
flat timing (``own-4``) times the partition's own netlist and SPEF inside the
engine. ``scripts/crossing_table.tcl`` ran both at SS in ``func``, one corner
and one analysis per OpenSTA session, and the crossings were then traced
stage by stage in OpenSTA sessions of the partition alone with the view's
characterization settings. Those tracing sessions are not part of the
repository.

Every crossing from the engine into a partition reads better by its view
than in flat timing. Of the 1,624 setup crossings, 1,621 are more than
3 ps optimistic in the view, by up to 166.4 ps, and 47 pass by the view
while they fail in flat timing::

    crossing: SS func, engine into the partitions, setup, 1624 crossings, the 10 worst in flat timing
    crossing:   g_gather[0].u_gather/tbl_data[134]            73.3     -54.6    -127.9
    crossing:   worst view 10.9 ps, worst flat -54.6 ps, difference -166.4 to +23.2 ps, 47 failing in flat timing only

Cause
-----

The view's setup constraint at an input is the partition's data path from
the pin plus the register's setup time, less the partition's clock
insertion, and ``write_timing_model`` computes it without the 5% derate
that the partition's constraints set. The engine's global derate
should reach the view's clock-to-output arcs, since they are cell delays,
and most output crossings agree to within 8 ps although their derate share
is 20 to 30 ps. The engine's derate is never applied to a setup or hold
constraint. The partition's late data
path and early capture clock are therefore 5% too fast and 5% too slow by
the view.

The larger share is slew. The current views characterize every data input
behind a ``BUFx2`` driving cell, which gives 14 ps at the pin. The worst
crossing is driven by an INVx3 on 52.1 fF and has a slew of 270 ps at the
inverter and 741 ps at the partition pin, and the first of the partition's
hold buffers (``hold10169``) then takes 132.0 ps instead of about 29 ps.
The views carry no ``max_transition`` on their inputs, so the engine's
repair and sign-off accept the 741 ps edge. Pin load and clock arrival
agree to about a picosecond, because the engine's SPEF already holds the
wire to each partition pin and the view's pin capacitance (1.34 fF on
``tbl_data[134]``) matches the pin's own load.

The worst crossing, ``g_gather[0].table_word[134]_reg`` into partition 0's
``g_bank[4].u_bank.table_data[6]_reg``, stage by stage (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - View
     - Flat
   * - Launch clock at ``table_word[134]_reg/CLK``
     - 639.0
     - 639.0
   * - Engine data path to the pin (slew at pin)
     - 1196.4 (741.4)
     - 1196.6 at ``hold10169/A`` (742.0)
   * - Partition data path from the pin to D
     - in the constraint
     - 249.7 (132.0 in ``hold10169``)
   * - Capture clock at the partition's clock pin
     - 1185.1
     - 1184.2 at ``delaybuf_39_core_clk/A``
   * - Partition clock insertion to the register
     - in the constraint
     - 258.1
   * - Setup constraint (view) or library setup (flat)
     - -111.7
     - 23.5
   * - Uncertainty
     - 27.0
     - 27.0
   * - Slack
     - +73.3
     - -54.6

The difference splits as follows. Each term is the change in the
partition's setup constraint (rise) when one setting of the view's
characterization is replaced by the flat one, in the order listed, and the
last row is what remains between the view pin and the first loads inside.

.. list-table::
   :header-rows: 1

   * - Term (ps of slack that the view gains)
     - ``tbl_data[134]``, partition 0
     - ``req_code[16]``, partition 3
   * - Slew at the pin against the view's 14 ps
     - 104.6 (741 ps)
     - 38.4 (267 ps)
   * - Derate on the partition's data path
     - 11.9
     - 11.2
   * - Derate on the partition's clock path
     - 13.4
     - 12.9
   * - Clock slew at the clock pin (view 0 ps, real 22 to 23 ps)
     - -6.0
     - -3.2
   * - Pin load, clock arrival and merged wires
     - 4.1
     - 2.6
   * - Total
     - 127.9 (view +73.3, flat -54.6)
     - 61.9 (view +10.9, flat -51.0)

Note that the data derate grows with the slew, because a slow edge
lengthens the path that is derated. At the view's own 14 ps the whole
derate share of ``tbl_data[134]`` is 20.1 ps, against 25.3 ps at 741 ps.

Fix
---

Two changes are needed, one for each cause.

The derate is added per pin. After ``write_timing_model``, the view
session of ``flow/dice_engine/gather_views.tcl`` times every data input
once with the constraints' derates and once with every derate at 1.0, with
a plain input delay of 0 on ``core_clk`` (a budget counted from a
reference pin would take the derate on that pin's latency too). The slack
lost to the derates is added to the pin's ``setup_rising`` constraint and
the hold slack lost to its ``hold_rising`` constraint, each for rise and
fall. This belongs in the existing pass that writes ``max_transition``,
which already walks the view pin by pin. The added values on the current
partition:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup constraint
     - Hold constraint
   * - SS
     - +8.4 to +29.6 ps
     - +7.8 to +25.8 ps
   * - FF
     - +4.7 to +20.6 ps
     - +4.3 to +15.2 ps

TT was not run. A single margin for every pin would have to be the largest
of these (29.6 ps at SS), which is about 21 ps pessimistic on the shortest
pins. The output arcs were left alone. Of the 560 partition-to-engine
setup crossings, 419 agree to within 8 ps and the rest are up to 78 ps
optimistic, which was not traced.

The slew share is closed by characterizing the SS and TT views at 80 ps
and limiting every data input to 80 ps in the view, so that the engine's
repair and sign-off hold each pin inside the characterized range. On the
current engine 1,077 of the 1,664 data pins of the four copies are slower
than 80 ps in flat timing, so this fix needs the engine to be repaired
again against the new views.

Results
-------

The SS view was post-processed with the per-pin derate, and the view
session of ``scripts/crossing_table.tcl`` ran again against it with the
flat report of the first run. A second SS view was written by
``gather_views.tcl`` with inputs at 80 ps and a ``max_transition`` of
80 ps, and it took the same derates. The derate values of the 80 ps view
are those measured behind the ``BUFx2`` drive, so they are about 0.5 ps
low on each pin. SS ``func``, engine into the partitions, setup (ps):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Flat
     - View as built
     - With derate
     - 80 ps and derate
   * - ``g_gather[0].u_gather/tbl_data[134]``
     - -54.6
     - +73.3
     - +53.2
     - +38.7
   * - ``g_gather[3].u_gather/req_code[16]``
     - -51.0
     - +10.9
     - -11.2
     - -20.7
   * - ``g_gather[3].u_gather/req_code[24]``
     - -48.0
     - +18.5
     - -3.2
     - -13.4
   * - ``g_gather[3].u_gather/req_code[22]``
     - -46.5
     - +18.2
     - -3.6
     - -13.2
   * - ``g_gather[3].u_gather/req_code[21]``
     - -45.4
     - +17.6
     - -4.2
     - -15.2
   * - ``g_gather[3].u_gather/req_code[19]``
     - -42.2
     - +17.1
     - -7.3
     - -18.0
   * - ``g_gather[0].u_gather/tbl_data[147]``
     - -33.8
     - +102.5
     - +82.6
     - +68.2
   * - ``g_gather[3].u_gather/req_code[59]``
     - -32.4
     - +26.5
     - +5.1
     - +0.2
   * - ``g_gather[1].u_gather/req_code[104]``
     - -27.7
     - +41.2
     - +19.0
     - +3.8
   * - ``g_gather[1].u_gather/req_code[12]``
     - -27.0
     - +36.7
     - +14.8
     - +5.6
   * - Failing in flat timing only
     -
     - 47
     - 42
     - 42

The view with the derate alone is still optimistic on 1,233 crossings by
more than 3 ps. Of those, 1,010 have a pin slew over 80 ps, and the other
223 are at most 14.8 ps off (``g_gather[3].u_gather/tbl_data[124]`` at
79 ps), which is the slew term left by the 14 ps characterization.

In the 80 ps view 707 crossings remain optimistic by more than 3 ps, and
every one of them has a slew over 80 ps, which that view's
``max_transition`` turns into a slew violation at the engine. The
crossings at or under 80 ps read 0.5 to 29.0 ps worse by that view than in
flat timing, so it is never optimistic there but is up to 29 ps
pessimistic where the real edge is sharp.

The FF view took its own hold values, and the FF hold crossings into
partition 2 improved from 28.1 ps optimistic to 14.9 ps::

    crossing:   g_gather[2].u_gather/req_code[114]            12.1      -2.8     -14.9
    crossing:   worst view 12.1 ps, worst flat -2.8 ps, difference -19.0 to +77.2 ps, 6 failing in flat timing only

Not checked
-----------

- The remaining 15 ps of FF hold and 29 ps of SS hold on partition 2's
  ``req_code`` pins were not traced. The 80 ps characterization makes the
  SS hold crossings 45 ps optimistic, because a slow edge at the pin
  lengthens the hold path. The slow views therefore need the hold values of
  a sharp edge, or the engine's hold at SS must rest on flat timing.
- The pin slews used above are the worst slews at the first loads inside
  each copy, from a flat session on the same databases, not the slews at
  the pins themselves.
- Hold constraints at SS and setup at FF keep a single set of output
  tables, so the view's output arcs were left as written.
- The engine's slew check was not run against the 80 ps view.
- TT was not run. The fix was not run through ``gather_views.tcl`` itself,
  and the engine was not repaired or signed off against the new views.
- The partition-to-engine setup crossings that are more than 8 ps
  optimistic (141 of 560, up to 78 ps, among them ``req_ready`` and
  ``bist_done`` of partition 2) were not traced.
