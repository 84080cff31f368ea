Own checks on the engine of signoff-25
======================================

Run ``own-14`` is the project's own checks on the partition of
``signoff-17`` and the engine ``b8`` of ``signoff-25`` (``eclock-3``), at
two threads, with the build folder named on every make: flat timing, skew,
layout, scan shift, BIST through the TAP and its three stuck-bit cases, the
SLVT share, the insertion delay and the engine's own IR check::

    PASS clock skew: SS spread 70.4 ps over 4620 sinks, limit 80 ps
    PASS clock skew: SS spread 77.6 ps over 17507 sinks, limit 100 ps
    PASS clock skew: FF spread 56.0 ps over 4620 sinks, limit 80 ps
    PASS clock skew: FF spread 58.8 ps over 17507 sinks, limit 100 ps
    flat: SS func setup 3.1 ps (0 failing), hold 14.5 ps (0 failing), crossings setup 11.0 ps, hold 45.0 ps, skew 97.6 ps
    flat: SS shift setup 16.6 ps (0 failing), hold 14.5 ps (0 failing), crossings setup 46.0 ps, hold 45.0 ps, skew 97.6 ps
    flat: FF func setup 195.3 ps (0 failing), hold 2.6 ps (0 failing), crossings setup 378.7 ps, hold 12.4 ps, skew 95.5 ps
    PASS flat timing: SS func, shift, bist, setup and hold slack at least 0 and skew within its limits
    PASS flat timing: FF func, shift, bist, setup and hold slack at least 0 and skew within its limits
    PASS core utilization: 81.5% of a 108083 um2 core, 91889 instances counted
    PASS scan_shift: dice_gather, every chain returns its pattern at its length (31 s)
    PASS scan_shift: dice_engine, every chain returns its pattern at its length (851 s)
    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (205 s)
    FAIL bist_tap: fail map 000ffffffff: partition 0 banks 11111111 partition 1 banks 11111111 partition 2 banks 11111111 partition 3 banks 11111111 (24 s)
    FAIL bist_tap: fail map 10000000000: remap buffer (27 s)
    FAIL bist_tap: fail map 00000200000: partition 2 banks 00100000 (297 s)
    fault: 0 of 3 cases missed
    PASS slvt_share: SLVT share 2.06% of 39293 cells, limit 28.00%
    PASS slvt_share: SLVT share 4.37% of 82438 cells, limit 28.00%
    PASS engine_ir: VDD worst 1.726% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)

The three ``FAIL bist_tap`` lines are the stuck-bit cases, which must fail
and name their macros (``make bist-tap-fault``). The SLVT share was read on
the final databases of both levels (``scripts/slvt_share.tcl``). Through the
hierarchy the first sink is the hash code SRAM of way 0 at 644.4 ps at SS
and the last partition 0's ``u_window.row_code[442]`` at 742.0 ps; at FF
partition 0's latest register, 18.6 ps after partition 3's, sets 95.5 ps.
The worst hold crossing at FF runs from the ingress's
``g_feed[0].u_feed.entries[260]`` into partition 0's ``skid_code[124]``;
the worst out of a partition is ``resp_code[125]`` into the egress at
+22.7 ps.

The insertion delay (``make insertion-delay``) has a mean of 632.3 ps at
SS, 473.5 ps at TT and 384.6 ps at FF at the engine's flip-flops; the
integration notes take their table from this run.
