Engine ECO stage with a reroute
===============================

Run ``eeco-1`` is an ECO stage (``6_4_eco``, ``flow/scripts/eco.tcl``) on
the detailed route of the ``b2`` engine (``eroute-3``, the database under
``signoff-16``), at 8 threads in a scratch build folder with the flow of
commit ``c8983a4`` and the fix of the following commit. It aimed at the
misses of ``signoff-16`` and ``own-6``:

* slew: gates sized on the extracted wires, and a buffer on each net that
  sizing did not clear: the TIEHI ``_42284_`` with 114 loads (the TAP's set
  pins), a scan flip-flop's 33 um net, and partition 0's table inputs at the
  end of 133 um crossings (buffer three quarters of the way to the pin);
* hold out of the partitions: a delay cell ahead of each engine endpoint
  whose hold path from a partition read under 16 ps in the view (33);
* skew through the hierarchy: 55 clock cells of the late gated branches to
  the fast threshold voltage and two SRAM clock drivers to the slow one, in
  place;
* hold repair with a 4 ps margin (61 buffers).

The stage's own lines::

    eco: slew violators 43 before sizing, 0 after (11 steps, 5 buffers), with estimated wires on changed nets
    eco: 33 endpoints of paths out of hardened blocks delayed, 0 without setup room
    eco: 55 clock cells swapped, sinks now 645.7 to 722.7 ps
    eco: 104 cells changed, 1385 nets rerouted
    eco: detailed routing stopped (DRT-1231), routing the 116 scan enable nets kept beside changed cells again
    [INFO DRT-0199]   Number of violations = 558.   (iterations 4 to 20)

The first detailed route stopped on a pin without access point
(``u_egress.page_data[908]_reg/SE``, whose scan enable net the stage had
kept beside a new cell); the stage then routed the 116 kept scan enable
nets beside changed cells again, as it now does by itself. The second
route ran 47 minutes and ended with 558 violations (297 shorts, 182
end-of-line keep-outs, 36 spacing, 43 more), which iterations 4 to 20 did
not reduce at all (each took under a second), in a band along
y = 100 um from x = 70 to 130 um and a column at x = 110 um from y = 110 to
250 um, between both rerouted and kept nets. An engine with 558 routing
violations cannot be signed off, so the stage was not taken.

What was kept: the clock threshold-voltage step, which changes no wire,
became a stage of its own (``6_4_clock``) on the detailed route. The slew
buffers and the hold delay cells out of the partitions stay undone; their
misses stand in the pending list.
