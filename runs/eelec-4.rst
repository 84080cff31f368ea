Engine electrical stage on the kept global routes
=================================================

Run ``eelec-4`` is the engine build ``b7``: the ``b2`` database up to
``6_2_grt_repair`` (as in ``b3`` to ``b6``), then the electrical stage with
two changes (commits ``2f828c2`` and ``e160263``), detailed route, clock,
threshold-voltage, grid, final and GDS stages at 12 threads.

- The stage keeps the global routes of ``6_2_grt_repair`` (the guides that
  stage saved in its database) and routes only the nets that it changes
  (``GRT_KEEP_ROUTES``). In ``b3`` to ``b6`` it routed the whole design
  globally again, and that route took the clock gate ``_72547_`` of
  ``u_remap.accumulator`` 2 x 21 um up and down M5 to its first buffer
  (6.4 fF in ``b2``, 12.5 fF after), the tail of the 104.5 ps skew.
- The engine's constraints give the partitions' view arcs an early derate
  of 0.84 (``viewmin-1``), so the stage's hold repair sees the crossings
  out of the partitions as flat timing does.

A trial on the ``b2`` database (scratch, not kept) first showed that the
kept routes load and that an incremental route after a buffer keeps the
gate's net at 6.42 fF with no net left without a route. In the stage, an
``estimate_parasitics`` before the tie split stopped the next
``insert_buffer`` on ``EST-0104`` (the tie split edits the database
directly), so the routes load with ``grt::have_routes`` alone::

    ties: 1 tie nets over 16 loads, 7 tie cells added
    electrical: 14 partition pins buffered
    grt: tie nets split at 22:43:33 UTC
    grt: global route done at 22:43:35 UTC
    electrical: before repair: 3 slew violators in func, 3 with test_mode and scan_en live, 0 capacitance
    grt: WNS -47.9 ps, hold WNS -18.8 ps before repair
    grt: round 1, WNS -47.9 ps, hold WNS -18.8 ps before repair
    [INFO RSZ-0032] Inserted 779 hold buffers.
    grt: round 2, WNS -3.7 ps, hold WNS 10.0 ps before repair
    electrical: after last: 0 slew violators in func, 0 with test_mode and scan_en live, 0 capacitance
    grt: WNS -3.7 ps, TNS -3.7 ps, hold WNS 10.0 ps

The global route of the edits took 2 s in place of about 7 min (pin access
and a full route), and left no overflow. Detailed routing reached 0
violations in 35 min 40 s at a peak of 27.6 GB (``b4``: 40 min 31 s,
33.3 GB). The threshold-voltage ECO swapped 690 cells for setup (+3.1 ps at
SS) and made 12 cells slower for hold (+5.0 ps at FF in its session).

Flat timing on ``b7`` (``own-13``, the partition of ``signoff-17``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``own-12`` (``b6``)
     - ``own-13`` (``b7``)
   * - Setup at SS, func and bist; shift
     - +0.9 ps; +19.0 ps
     - +3.1 ps; +15.7 ps
   * - Hold at FF; crossings only
     - -0.2 ps; -0.2 ps
     - +2.6 ps; +11.7 ps
   * - Worst crossing out of the partitions, hold at FF
     - -0.2 ps (``resp_code[124]`` into ``data_chain[252]``)
     - +23.3 ps (``resp_code[125]`` into ``data_chain[253]``)
   * - Engine's own sinks, spread at SS and FF
     - 104.5 ps, 62.3 ps
     - 77.6 ps, 58.8 ps
   * - Through the hierarchy at SS and FF
     - 104.5 ps, 79.4 ps
     - **101.7 ps**, 96.2 ps

The accumulator's branch no longer leads (the engine's latest sink is at
722.0 ps at SS), and the crossings out of the partitions have their hold
buffers. The skew through the hierarchy is now set by partition 2's latest
sink (746.1 ps), whose pin came 5.8 ps after partition 3's, against the
engine's first sink, a hash code SRAM at 644.4 ps whose driver already has
the slow flavour. The next build, ``b8`` (``eclock-3``), brings the
partitions' pins to within 2 ps of each other.

Scan shift through the 38 chains and BIST through the TAP passed on the
``b7`` netlists. The skew script and the layout checks did not run on
``b7``: their make started without the build folder named and began to
rebuild the partition's early stages, and was stopped (see ``eclock-3``).
