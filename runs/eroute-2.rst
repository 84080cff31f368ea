Detailed routing of the rebuilt engine
======================================

Detailed routing of the engine's global route ``egrt-2`` at 12 threads,
commit ``7694994``. The engine was rebuilt on the partition of ``route-2``
and placed, clocked and globally routed with the views of that partition
before its ECO stage. After ``eroute-1`` the flow stops the router after 12
iterations (``ENGINE_DRT_END_ITERATION``), since iterations 5 to 20 of that
run cleared little.

A first attempt ended with the session in its fourth iteration. It had
reached the same counts (26,409, 4,126 and 2,506), and the run below was
started again from ``egrt-2``. The router's own lines::

    [INFO DRT-0199]   Number of violations = 26409.
    [INFO DRT-0199]   Number of violations = 4126.
    [INFO DRT-0199]   Number of violations = 2506.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 19.
    ...
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 21:51:32, elapsed time = 02:08:18, memory = 24514.04 (MB), peak = 27978.98 (MB)
    [INFO ANT-0002] Found 0 net violations.

Iterations 0 to 3 took 27, 42, 28 and 19 minutes. The count reached 8 in
the eighth iteration (a stubborn-tiles pass) and stayed there through the
twelfth. The routed design has 868,141 um of wire and 830,893 vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eroute-1``
     - ``eroute-2``
   * - Partition views
     - placed partition
     - routed partition before its ECO stage
   * - Iterations, threads
     - 20 at 8
     - 12 at 12
   * - Elapsed, peak memory
     - 2 h 28 min, 22 to 26 GB
     - 2 h 8 min, 28.0 GB
   * - Violations left
     - 43 (19 shorts, 18 spacing, 6 end-of-line, mostly on M6)
     - 8 metal spacing

The 8 left are in two places (``drt_violations.rpt``). Two are on M4 at
y = 193.1 um, where ``code_rdata[0]`` of hash way 1 passes the code macro of
way 0 (x = 108.8 um) and ``code_rdata[0]`` of way 3 passes the code macro of
way 2 (x = 130.5 um). Six are at partition 0's east edge where it meets the
die's south edge (x = 135.1 um, y = 0 to 0.23 um): ``core_clk`` on M2 and
``scan_in[23]`` on M4 and M5, each reported once against the partition and
once against its obstruction. The runs table's note gives four and four,
which does not match the report's two and six. The sign-off command's
routing check counts 6 of them (4 on M4, 2 on M5) in ``signoff-12`` and
``signoff-13``, and ``signoff/pending`` carries them.

No ECO stage ran on this database, because a rerouting ECO would take about
two hours at the engine. Its timing was read by the threshold-voltage ECO
that followed (``evt-2``: -33.4 ps setup at SS and -11.6 ps hold at FF
before the swaps). Not checked here: timing at this stage on its own, and a
repair of the 8 violations, which stay open.
