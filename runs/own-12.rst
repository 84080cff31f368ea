Own checks on the engine of signoff-23
======================================

Run ``own-12`` is the project's own checks on the partition of
``signoff-17`` and the engine ``b6`` of ``signoff-23`` (``ehold-1``), at two
threads: skew, flat timing, the insertion delay, scan shift, BIST through
the TAP, layout, SLVT share and the engine's own IR check. The stuck-bit
BIST cases did not run on these netlists.

::

    FAIL clock skew: SS spread 104.5 ps over 17507 sinks, limit 100 ps
    flat: SS func setup 0.9 ps (0 failing), hold 11.8 ps (0 failing), crossings setup 21.8 ps, hold 18.7 ps, skew 104.5 ps
    flat: SS shift setup 19.0 ps (0 failing), hold 11.8 ps (0 failing), crossings setup 52.4 ps, hold 18.7 ps, skew 104.5 ps
    flat: FF func setup 205.0 ps (0 failing), hold -0.2 ps (1 failing), crossings setup 368.8 ps, hold -0.2 ps, skew 79.4 ps
    FAIL flat timing: SS func skew 104.5 ps through the hierarchy, limit 100 ps, ...
    FAIL flat timing: FF func hold -0.2 ps, FF shift hold -0.2 ps, FF bist hold -0.2 ps
    PASS scan_shift: dice_engine, every chain returns its pattern at its length (724 s)
    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (177 s)
    PASS slvt_share: SLVT share 4.20% of 82655 cells, limit 28.00%
    PASS engine_ir: VDD worst 1.725% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)

The figures equal those of ``own-11`` on ``b4``, whose route and clock tree
``b6`` keeps: the hold step's 148 slower cells did not reach the failing
crossing (``ehold-1``). The insertion delay is the same as in ``own-11``.
