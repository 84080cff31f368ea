Own checks on the engine of signoff-22
======================================

Run ``own-11`` is the project's own checks on the partition of
``signoff-17`` and the engine ``b4`` of ``signoff-22`` (``eelec-2``), at
two threads: skew, flat timing, the insertion delay, scan shift, BIST
through the TAP, layout, SLVT share and the engine's own IR check. The
stuck-bit BIST cases did not run.

::

    FAIL clock skew: SS spread 104.5 ps over 17507 sinks, limit 100 ps
    PASS clock skew: FF spread 62.3 ps over 17507 sinks, limit 100 ps
    flat: SS func setup 0.9 ps (0 failing), hold 11.8 ps (0 failing), crossings setup 21.8 ps, hold 18.7 ps, skew 104.5 ps
    flat: SS shift setup 19.0 ps (0 failing), hold 11.8 ps (0 failing), crossings setup 52.4 ps, hold 18.7 ps, skew 104.5 ps
    flat: FF func setup 204.5 ps (0 failing), hold -0.2 ps (1 failing), crossings setup 368.8 ps, hold -0.2 ps, skew 79.4 ps
    FAIL flat timing: SS func skew 104.5 ps through the hierarchy, limit 100 ps, ...
    FAIL flat timing: FF func hold -0.2 ps, FF shift hold -0.2 ps, FF bist hold -0.2 ps
    PASS scan_shift: dice_engine, every chain returns its pattern at its length (675 s)
    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (161 s)
    PASS slvt_share: SLVT share 4.20% of 82655 cells, limit 28.00%
    PASS engine_ir: VDD worst 1.725% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)

The failing hold path is the crossing of ``own-9`` again, from partition
1's ``resp_code[124]`` into ``u_egress.g_response[1].u_channel.data_chain[252]``,
which the engine's own session reads at +19.3 ps through the partition's
view (``ehold-1``). The skew's tail is the clock
gate of ``u_remap.accumulator`` (``eelec-2``).

The insertion delay (``make insertion-delay``) has a mean of 643.5 ps at
SS, 483.1 ps at TT and 393.4 ps at FF at the engine's flip-flops. The
integration notes take their table from this run.
