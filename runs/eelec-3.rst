Engine electrical edits inside the global route timing stage
============================================================

Run ``eelec-3`` is the engine build ``b5``, flow of commit ``23c7c2e``: the
``b2`` database up to ``6_2_grt`` and a ``6_2_grt_repair`` stage that
places the tie cells and the partition pin buffers before its global route
and runs the electrical repair after its timing rounds (commit
``23c7c2e``). It aimed to give the clock nets the one global route of the
stage, as in ``b2``, in place of the second route of the whole design that
lengthened the accumulator's clock gate net in ``eelec-1`` and ``eelec-2``.

Only two partition pins were over 60 um from their drivers at that point
(``tbl_data[206]`` and partition 2's ``core_rst_n``), since the timing
rounds had not yet buffered the table crossings. The route then read much
worse than ``b2``'s, and the second round stopped::

    grt: round 1, WNS -149.8 ps, hold WNS -10.5 ps before repair
    grt: round 2, WNS -66.6 ps, hold WNS 9.7 ps before repair
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [WARNING EST-0165] Exception during parasitic update: GRT-0232.
    Error: grt_repair.tcl, 25 GRT-0232

``b2`` had started its rounds at -116.5 ps and reached -16.7 ps in the
second. The congestion map was not read before the session's time ran
short, so the cause is not known; the failing path of round 2 ends at a
table input of partition 0 (``g_gather[0].u_gather/tbl_data``). The flow
went back to the stage of its own (commit ``7597da8``).
