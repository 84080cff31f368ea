Own checks on the final databases of signoff-17 and signoff-20
==============================================================

Run ``own-9`` is the project's own checks on the partition of
``signoff-17`` and the engine of ``signoff-20`` (flow of commit
``e304556``), in the engine's build folder. Flat timing ran on the same
final netlist and SPEF in the scratch build of ``eskew-1`` and its reports
were copied over; every other check ran on the engine's build.

Flat timing
-----------

::

    flat: SS func setup 4.5 ps (0 failing), hold 15.0 ps (0 failing), crossings setup 11.1 ps, hold 15.0 ps, skew 98.3 ps
    flat: SS shift setup 13.6 ps (0 failing), hold 15.0 ps (0 failing), crossings setup 104.9 ps, hold 15.0 ps, skew 98.3 ps
    PASS flat timing: SS func, shift, bist, setup and hold slack at least 0 and skew within its limits
    flat: FF func setup 196.3 ps (0 failing), hold 0.2 ps (0 failing), crossings setup 379.7 ps, hold 0.2 ps, skew 94.5 ps
    PASS flat timing: FF func, shift, bist, setup and hold slack at least 0 and skew within its limits

.. list-table::
   :header-rows: 1

   * - Figure
     - ``own-7`` (``signoff-18``)
     - ``own-9`` (``signoff-20``)
   * - Setup at SS, ``func`` and ``bist``
     - +1.5 ps
     - +4.5 ps
   * - Setup at SS, ``shift``
     - -4.8 ps
     - +13.6 ps
   * - Hold at FF
     - +1.2 ps
     - +0.2 ps
   * - Crossings, setup at SS
     - +27.1 ps
     - +11.1 ps
   * - Skew through the hierarchy, SS / FF
     - 116.4 / 99.1 ps
     - 98.3 / 94.5 ps

Hold at FF has 0.2 ps left, on the crossings out of partition 1 whose pin
moved one cell earlier. The margin of the skew through the hierarchy is
1.7 ps at SS.

Clock skew, scan, BIST and layout
---------------------------------

The skew script no longer counts the partitions' clock pins as the
engine's sinks (it had read 340.7 ps from their 384 ps arrival); it names
them and leaves them to flat timing::

    PASS clock skew: SS spread 70.4 ps over 4620 sinks, limit 80 ps
    PASS clock skew: SS spread 76.7 ps over 17507 sinks, limit 100 ps
    PASS clock skew: FF spread 56.0 ps over 4620 sinks, limit 80 ps
    PASS clock skew: FF spread 59.0 ps over 17507 sinks, limit 100 ps
    PASS scan_shift: dice_gather, every chain returns its pattern at its length (40 s)
    PASS scan_shift: dice_engine, every chain returns its pattern at its length (926 s)
    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (238 s)
    FAIL bist_tap: fail map 00000200000: partition 2 banks 00100000 (271 s)
    fault: --stuck-bank 2,5 failed the check and named the macros, as it must
    fault: 0 of 3 cases missed
    PASS core utilization: 81.4% of a 108083 um2 core, 91073 instances counted
    PASS slvt_share: SLVT share 2.06% of 39293 cells, limit 28.00%
    PASS slvt_share: SLVT share 4.37% of 81622 cells, limit 28.00%

The BIST fault cases ran on the final netlists: a stuck bit in every
partition bank, in the remap buffer, and in bank 5 of partition 2 alone,
each named by the fail map read through the TAP. The SLVT share was read by
``scripts/slvt_share.tcl`` on each final database.

Engine IR and the engine view
-----------------------------

The engine's own IR check, on the command's IR setup of ``signoff-20``::

    FAIL engine_ir: VDD worst 1.835% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)

The figures are those of ``ir-7``: the stages since changed only cell
flavours. ``make view-compare`` on the new hand-off views (``vcompare-2``)
gives the differences of ``vcompare-1`` within 0.2 ps; the view reads
``out_ready`` at -12.0 ps where flat timing reads +5.1 ps, and ``in_valid``
at +0.6 ps against +15.7 ps.
