Own checks on the engine of signoff-24
======================================

Run ``own-13`` is the part of the project's own checks that ran on the
partition of ``signoff-17`` and the engine ``b7`` of ``signoff-24``
(``eelec-4``), at two threads::

    flat: SS func setup 3.1 ps (0 failing), hold 14.5 ps (0 failing), crossings setup 22.2 ps, hold 47.5 ps, skew 101.7 ps
    flat: SS shift setup 15.7 ps (0 failing), hold 14.5 ps (0 failing), crossings setup 50.9 ps, hold 47.5 ps, skew 101.7 ps
    flat: FF func setup 194.9 ps (0 failing), hold 2.6 ps (0 failing), crossings setup 373.9 ps, hold 11.7 ps, skew 96.2 ps
    FAIL flat timing: SS func skew 101.7 ps through the hierarchy, limit 100 ps, SS shift skew 101.7 ps through the hierarchy, limit 100 ps, SS bist skew 101.7 ps through the hierarchy, limit 100 ps
    PASS flat timing: FF func, shift, bist, setup and hold slack at least 0 and skew within its limits
    PASS scan_shift: dice_gather, every chain returns its pattern at its length (30 s)
    PASS scan_shift: dice_engine, every chain returns its pattern at its length (737 s)
    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (198 s)

Flat timing's spread table at SS::

    Level                   Sinks  Earliest    Median    Latest    Spread
    engine                  17507     644.4     679.8     722.0      77.6
    g_gather[0].u_gather     4620     676.7     692.3     744.9      68.2
    g_gather[1].u_gather     4620     675.1     690.8     743.3      68.2
    g_gather[2].u_gather     4620     677.9     693.6     746.1      68.2
    g_gather[3].u_gather     4620     672.3     688.1     740.5      68.2
    all                     35987     644.4     685.7     746.1     101.7

The skew script, the layout checks and the engine's own IR check did not
run on ``b7``. Their make was started without the build folder named, so
the option list that marks the finished stages as old did not match its
paths, and make began to rebuild the partition's floorplan-to-global-route
stages in the partition's build folder; it was stopped within 26 minutes.
Its grid, placement and clock tree databases there (``4_pdn``,
``5_place``, ``6_1_cts``) were written again by the current flow from its
``3_scan`` database, so they no longer are the ones that led to the
partition's final database; the partition's routed
and final databases, GDS, views and sign-off outputs were not touched, and
the engine's ``levels`` check in ``signoff-25`` compares the partition's
GDS and RTL with ``signoff-17`` again. Every later make names its build
folder and was first run dry.
