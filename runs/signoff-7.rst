Engine: whole sign-off with the crossing entries mended
=======================================================

``signoff run`` (whole) on the engine of ``signoff-5`` and ``signoff-6``
(same final database and GDS, views of ``signoff-6``), commit ``e722a44``,
at ``-j 8``. Verdict::

    SIGNOFF OPEN dice_engine (not signed off): 20 passed; open: macros,
    routing, ir, drc, lvs, slack, clocks, electrical, levels

Passed: lock, design, size, bench, coverage, placement, structure, grid,
crossings, equiv, parasitics, corners, power, exceptions, constrained, sdc,
gatesim, rtl, mutants, goals. Every failing check stands in the pending
list with the figures of ``signoff-5`` and ``signoff-6``, which this run
repeats: setup -66.7 ps (func, SS), -8.84 ns on the partitions' ``scan_out``
in func and bist, -175.2 ps on ``scan_en`` in shift, hold -5.1 ps (FF),
311 slew pins, 96 clock pins at 139 ps (TT), 43 router violations with 34
shorts, drop 2.09% and 2.13%, the east partitions 36 nm outside the die and
the placed partition's LEF, and the partition's own run OPEN.
