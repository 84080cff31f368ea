Threshold-voltage ECO on the engine's detailed route
====================================================

The engine's detailed route (``eroute-2``) missed setup by 33.4 ps at SS and
hold by 11.6 ps at FF. A rerouting ECO stage would take about two hours at
the engine, so its final database is taken from the threshold-voltage ECO
(``flow/scripts/eco_vt.tcl``) straight on the routed database. The kit's
three flavours of a cell share pins and metal, so no net is routed again.
Commit ``caa8b61`` runs it in three sessions with one corner loaded each.

The first version (``evt-1``, commit ``ef314a2``) had two steps. Its hold
step at FF found -11.6 ps before and after, undid 2 setup swaps and left
setup at -1.1 ps. The worst hold path there is a scan connection in the
egress (``u_egress.page_data[1017]`` to ``page_data[767]/SI``) with 83 ps of
clock skew between its two registers, which undoing swaps cannot fix. The
three-step version also slows the launching register and the gates of each
path under 2 ps of hold, then its capturing register, and checks setup once
more at SS.

The script's lines, from ``6_5_vt_setup.log``, ``6_5_vt_hold.log`` and
``6_5_vt.log``::

    eco_vt: setup WNS -33.4 ps, TNS -136.4 ps before the swaps
    eco_vt: round 1, 20 paths under 3.0 ps, 158 cells swapped, WNS 3.2 ps
    eco_vt: func hold WNS -11.6 ps before
    eco_vt: func round 1, 19 paths under 2.0 ps, 18 cells slower, hold WNS -0.9 ps
    eco_vt: func round 2, 2 paths under 2.0 ps, 0 cells slower, hold WNS -0.9 ps
    eco_vt: func hold WNS 2.2 ps after 0 swaps undone, 2 of 2 capture registers slower
    eco_vt: shift setup WNS 51.2 ps, TNS 0.0 ps after the check
    eco_vt: 20 slower cells kept, 0 undone

The 158 faster cells are 88 LVT cells made SLVT and 70 RVT cells made LVT.
The 20 slower cells are LVT cells made RVT. The flow's final report on the
extracted database reads::

    final: SS WNS 3.2 ps, hold WNS 9.4 ps
    final: FF WNS 230.3 ps, hold WNS 2.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eroute-2``
     - ``evt-1``
     - ``evt-2``
   * - Setup at SS, ``func``
     - -33.4 ps, TNS -136.4 ps
     - -1.1 ps
     - +3.2 ps, TNS 0
   * - Hold at FF
     - -11.6 ps
     - -11.6 ps
     - +2.2 ps
   * - Setup at SS, ``shift``
     -
     -
     - +51.2 ps
   * - Cells swapped
     -
     - 158 faster, 2 of them undone
     - 158 faster, 20 slower
   * - Router violations
     - 8
     - 8
     - 8

The runs table gives 6 minutes at 8 threads for the run that made this
database. The logs now in the build folder come from the same stage run
again by ``make own-checks`` (``own-4``) at 2 threads, about 4 minutes from
06:45 to 06:49. That run gave the same four swap lists (setup, after the
hold step, slower, after the check), so the final database of ``signoff-12``
and ``signoff-13`` stands for commit ``caa8b61``. The GDS was streamed at
06:21 from the first run's database; the lvs check of ``signoff-13`` finds
``0 cells differ between the GDS and the database``.

The engine's whole sign-off on this database passes every slack item in
every mode and corner (``signoff-12``). Not fixed here: the 8 router
violations, the slew on the ``test_mode`` tree, and flat timing through the
hierarchy, which still fails (``own-4``: -54.6 ps setup at SS on crossings
into the partitions, -2.8 ps hold at FF).
