Engine electrical stage on the global route
===========================================

Run ``eelec-1`` is the engine build ``b3``: the ``b2`` database up to
``6_2_grt_repair`` (the placement, clock tree and global route timing rounds
of ``signoff-20``), then the new stage ``6_2_electrical``
(``flow/scripts/grt_electrical.tcl``) and everything after it, at 12
threads, from commit ``c6b5303``'s flow without its partition pin step. Two
electrical ECOs on the routed database had failed to route (``eeco-1``,
``eslew-1``), so the fix moved ahead of detailed routing, where nothing has
wires yet.

The stage splits the tie net of the TAP's set pins by place, routes
globally, runs ``repair_design`` with a 25% slew margin with ``test_mode``
and ``scan_en`` free, then two timing rounds without buffer removal and
``repair_design`` once more::

    ties: _42284_ keeps 14 loads on _72705_
    ties: 1 tie nets over 16 loads, 7 tie cells added
    electrical: before repair: 12 slew violators in func, 12 with test_mode and scan_en live, 0 capacitance
    [INFO RSZ-0038] Inserted 31 buffers in 18 nets.
    grt: round 1, WNS -35.5 ps, hold WNS -12.7 ps before repair
    [INFO RSZ-0032] Inserted 278 hold buffers.
    grt: round 2, WNS -13.5 ps, hold WNS 9.6 ps before repair
    electrical: after last: 0 slew violators in func, 0 with test_mode and scan_en live, 0 capacitance
    grt: WNS -7.2 ps, TNS -10.0 ps, hold WNS 10.0 ps

The stage's own global route read setup at -35.5 ps and hold at -12.7 ps,
where ``6_2_grt_repair`` had ended at -4.1 ps and +10.0 ps on the same
placement: a fresh global route of the whole design gives every net a new
route, and the rounds repaired that. Detailed routing reached 0 violations
in the ninth iteration after 39 min 32 s. The clock stage, the
threshold-voltage ECO (558 swaps, setup +3.1 ps at SS, hold +2.6 ps at FF)
and the grid ECO with the joined M9 pieces (``irjoin-1``) followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-20`` (``b2``)
     - ``signoff-21`` (``b3``)
   * - Slew pins over the limit at SS
     - 35
     - 2 (``tbl_data[190]`` 85.6 ps, ``tbl_data[206]`` 82.3 ps, against 80)
   * - Setup at SS, hold at FF
     - +3.2 ps, +2.5 ps
     - +3.1 ps, +2.6 ps
   * - Flat timing, setup at SS and hold at FF (``own-10``)
     - +4.5 ps, +0.2 ps
     - +3.8 ps, +2.1 ps
   * - Skew through the hierarchy at SS (``own-10``)
     - 98.3 ps
     - **102.1 ps**
   * - Engine's own IR check, VDD and VSS
     - 1.835%, 1.767%
     - 1.725%, 1.767%

The two table inputs left over are partition 0's, 101 and 103 um from their
drivers, where the global route estimate had read them under the margin's
60 ps. ``eelec-2`` adds a buffer beside every partition input that lies more
than 60 um from its driver.

The skew through the hierarchy went over its limit on the engine's own
sinks (650.3 to 752.4 ps at SS). The latest branch, the clock gate
``_72547_`` of ``u_remap.accumulator``, sits where ``b2`` had it, 22.8 um
from its load, but its output net came out of the new route with 12.5 fF
in place of 6.4 fF, and the gate's delay rose from 43.4 to 70.6 ps. The
clock stage had already set every cell of that branch to the fastest
flavour, and the earliest sinks, two hash code SRAMs, to the slowest, so no
threshold-voltage swap closes it. The fresh global route of the electrical
stage gives the clock nets new routes as well, which moves the tree's tail.
