Engine: whole sign-off with scan arcs in the partition views
============================================================

``signoff run`` (whole) on the engine of ``signoff-5`` (same final database
and GDS), commit ``56500c6``: the partition's views written with
``test_mode``, ``scan_en`` and ``scan_in`` free, the BIST handshake
registers named in the crossing entries beside the synthesis names, and the
pending rows carrying ``signoff-5``'s figures. Verdict::

    SIGNOFF FAIL dice_engine (not signed off): 19 passed; failed: crossings;
    open: macros, routing, ir, drc, lvs, slack, clocks, electrical, levels

``constrained`` now passes: the engine's 32 partition ``scan_out`` ports
have arcs. ``crossings`` failed because the entries kept the synthesis
names beside the registers' own, and a name that matches nothing fails
(mended in ``e722a44``; ``signoff run --only crossings`` then passed 11 of
11).

With the scan arcs in the views, the slack check shows what the views
cannot express: the partitions' ``scan_out`` are gated by ``test_mode``
inside the partition, but a timing model carries no function, so in
``func`` and ``bist`` the engine times them against the scan ports' 9 ns
budget at the 909 ps clock (-8.84 ns on 32 outputs), and in ``shift`` the
engine's ``scan_en`` reaches partition 3's ``scan_en`` pin 175.2 ps late
(flat timing read -161.2 ps on the same path). Gating the partitions'
``scan_out`` with ``test_mode`` at the engine, where case analysis holds
it, would take the first out of ``func`` and ``bist``. The other figures
are those of ``signoff-5``.
