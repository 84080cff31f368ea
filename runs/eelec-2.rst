Engine electrical stage with partition pin buffers
==================================================

Run ``eelec-2`` is the engine build ``b4``: ``eelec-1`` with one more step
in the stage ``6_2_electrical`` (commit ``c6b5303``), at 10 threads. Every
partition input more than 60 um from its driver gets a ``BUFx4f`` placed
3 um outside the partition's edge at the pin, before the stage's global
route::

    electrical: g_gather[0].u_gather/tbl_data[190] buffered 103.2 um from its driver
    electrical: g_gather[0].u_gather/tbl_data[206] buffered 101.1 um from its driver
    ...
    electrical: g_gather[2].u_gather/core_rst_n buffered 104.8 um from its driver
    electrical: 14 partition pins buffered
    ties: 1 tie nets over 16 loads, 7 tie cells added
    grt: round 1, WNS -61.3 ps, hold WNS -6.7 ps before repair
    [INFO RSZ-0032] Inserted 469 hold buffers.
    grt: WNS 0.1 ps, TNS 0.0 ps, hold WNS 10.0 ps

Detailed routing reached 0 violations after 40 min 31 s at a peak of
33.3 GB. The threshold-voltage ECO swapped 630 cells for setup +0.9 ps at SS
and left hold at +2.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-20`` (``b2``)
     - ``signoff-21`` (``b3``, ``eelec-1``)
     - ``signoff-22`` (``b4``, ``eelec-2``)
   * - Slew pins over the limit at SS
     - 35
     - 2
     - 0
   * - Setup at SS, hold at FF (sign-off)
     - +3.2 ps, +2.5 ps
     - +3.1 ps, +2.6 ps
     - +0.9 ps, +2.0 ps
   * - Engine's own sinks, spread at SS (``make skew``)
     - 76.7 ps
     - 102.1 ps
     - **104.5 ps**

Electrical closes: sign-off's electrical check finds no pin over its slew
or capacitance limit at any corner or mode, and only asks for the pending
row to go. The clock tree's tail does not: the clock stage read the
engine's sinks at 638.8 to 805.5 ps at SS before its swaps and 651.1 to
755.6 ps after, and the latest branch is again the clock gate ``_72547_``
of ``u_remap.accumulator`` (801.4 to 805.5 ps before the swaps), as in
``eelec-1``. Both builds route the whole design globally a second time in
the electrical stage, after the timing rounds of ``6_2_grt_repair`` have
added their hold buffers, and both gave that gate's output net about twice
the capacitance that ``b2`` had. The next build (``b5``, ``eelec-3``)
moved the electrical edits into ``6_2_grt_repair`` itself, ahead of its one
global route, and stopped there.
