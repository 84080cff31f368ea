Release run, continued with the clock-net stage
===============================================

Run ``release-2`` is ``make -j2 signoff THREADS=6`` on commit ``f8efb04``
in a copy of ``release-1``'s build folder: every stage up to the engine's
detailed route (6_3_route) and the whole partition are ``release-1``'s,
and make runs the engine's new clock-net stage (``6_3_clock_nets``), the
stages after it, both sign-offs, the own checks and ``make handoff``. It
started at 13:17:57.

Cause and fix
-------------

``release-1``'s engine missed the skew limit at SS by 41.9 ps on twelve
accumulator registers behind clock gate ``_72547_``, because two clock nets
on their path came out of the global route with detours (runs
``release-1``). A trial on a copy of the routed database showed how far:
the guides of ``net11691`` (repair buffer ``wire11691`` into
``clkbuf_leaf_8``) ran 190 um inside a 52 x 57 um box, and a fresh global
route takes 54 um; the gate's output net ran 68 um where a fresh route
takes 35 um. A stronger driver on each helps further: in a session on the
old wires, BUFx12f for ``wire11691`` and ICGx4 for ``_72547_`` brought the
registers from 796.4 to 714.0 ps at SS.

The stage takes every clock net whose load sees more than 120 ps of slew
at SS, gives its driver a stronger size of the same flavour (BUFx12f, or
ICGx4 for a clock gate), legalizes only those cells and routes their nets
again from fresh guides::

    clock_nets: 3 clock drivers with a load slew over 120 ps
    clock_nets: wire11691 BUFx3_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, load slew 205.8 ps
    clock_nets: _72547_ ICGx1_ASAP7_75t_L to ICGx4_ASAP7_75t_L, load slew 178.5 ps
    clock_nets: _72539_ ICGx1_ASAP7_75t_L to ICGx4_ASAP7_75t_L, load slew 159.0 ps
    clock_nets: 3 cells resized, 9 nets routed again
    clock_nets: _42126_ guides over 43.3 um
    clock_nets: net11691 guides over 62.1 um

The detailed route stopped 20% into its first pass on a pin far from every
change, as the trials did with and without more access points::

    [ERROR DRT-1231] Pin u_egress.page_data\[908\]_reg/SE does not have access point
    clock_nets: u_egress.page_data\[908\]_reg/SE without an access point, routing net11459 again

The stage routes that pin's net (the scan enable of its group) again and
starts the detailed route once more. The stopped route had already taken
the database's wires, so the second one routed every net from its guides:
24,682 violations after its first pass, as many as the engine's own
detailed route, then 4,310 after the second.
It ended at 14:42 with 26 violations after its later passes (M6 shorts, M2
spacing, end-of-line keep-outs), where the engine's own route had reached 0
after five. The second route took 1 h 06 min at six threads, peak
25.3 GB::

    [INFO DRT-0199]   Number of violations = 26.
    Total wire length = 907196 um.

Results
-------

The stages after the route ran on these wires. The clock stage now found
the engine's sinks at 642.1 to 723.2 ps at SS, where ``release-1``'s found
642.1 to 862.2 ps, and the enable of clock gate ``_72609_`` no longer
missed: its launching registers hang on ``clkbuf_leaf_8`` too. The
threshold-voltage stages ended at setup +3.4 ps at SS and hold +5.3 ps at
FF with two clock cells moved (the table crossing's, as in ``release-1``).
The own skew check (``make skew`` on the final databases, beside the
sign-off) passes::

    PASS clock skew: SS spread 69.8 ps over 4620 sinks, limit 80 ps
    PASS clock skew: SS spread 70.2 ps over 17507 sinks, limit 100 ps
    PASS clock skew: FF spread 54.3 ps over 4620 sinks, limit 80 ps
    PASS clock skew: FF spread 44.4 ps over 17507 sinks, limit 100 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1``
     - ``release-2``
   * - engine's own sinks, spread at SS / FF
     - 141.9 / 100.0 ps
     - 70.2 / 44.4 ps
   * - setup at SS after the threshold-voltage stages
     - +3.2 ps (five clock cells moved)
     - +3.4 ps (two clock cells moved)
   * - hold at FF after the threshold-voltage stages
     - +5.1 ps
     - +5.3 ps
   * - router violations
     - 0
     - 26

The engine's sign-off ran from 15:01 to 15:58 and gave the same verdict as
``release-1``'s, with slack, electrical, clocks, routing and LVS passing and
only the two ``tool:`` rows open::

    SIGNOFF OPEN dice_engine (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The partition's sign-off in the same make is SIGNOFF PASS (29 passed). The
router's 26 violations are not in the sign-off's view: 18 of them are on
``net11691`` itself (eleven shorts, most on M6 along y = 239.7 um between
x = 131 and 164 um, where its fresh route runs beside ``net27507``), and the
sign-off's ``drc`` check ran its deck on 219 of the die's 1,092 windows and
its ``routing`` check on two tiles, none of them there. They are real
shorts in the layout all the same.

So the clock nets' route was the cause of the skew, and a fresh route of
them fixes it. The stage is not kept in the flow, because its detailed
route cannot run as an ECO on this engine: the stop on DRT-1231 takes the
routed wires with it, and the full route that follows ended with shorts on
the very net that the stage repairs. The flow stays at ``release-1``'s. The
own checks of this run, which followed the sign-off, all pass::

    PASS scan_shift: dice_engine, every chain returns its pattern at its length (813 s)
    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (282 s)
    PASS clock skew: SS spread 70.2 ps over 17507 sinks, limit 100 ps
    PASS clock skew: FF spread 44.4 ps over 17507 sinks, limit 100 ps
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)
    PASS slvt_share: SLVT share 4.68% of 82107 cells, limit 28.00%
    flat: SS func setup 3.5 ps (0 failing), hold 12.3 ps (0 failing), crossings setup 23.6 ps, hold 49.9 ps, skew 87.1 ps
    flat: FF func setup 203.7 ps (0 failing), hold 3.5 ps (0 failing), crossings setup 344.0 ps, hold 18.4 ps, skew 76.1 ps
    PASS flat timing: SS func, shift, bist, setup and hold slack at least 0 and skew within its limits
    PASS flat timing: FF func, shift, bist, setup and hold slack at least 0 and skew within its limits

with the three stuck-bit cases failing and naming their macros, as they
must. Its ``make handoff`` was still running when this record was
written. The route's shorts are what stands between this database and
the ``release-1`` flow's place. A fix needs the scan enable pin's access settled
before the ECO's route (the same pin stopped ``eeco-1`` and ``eslew-1``), or
the clock nets' detours avoided in the global route itself.

A separate trial on a copy of ``release-1``'s clock stage database stopped
on the same pin three times: with the two resizes, with more access points
(``-min_access_points 6``), and with no cell changed and only the two nets'
wires dropped. With the changed nets' resistance and capacitance scaled to
their new global route length in the extracted wires (an estimate, not an
extraction), the two resizes together pulled the twelve registers to
634.9 ps and broke hold at FF by up to 9.1 ps, while ICGx4 for ``_72547_``
alone gave a spread of 86.5 ps at SS and 70.9 ps at FF with no loss of
setup or hold.

A last trial ran the stage on ``release-1``'s routed database with the
scan enable net of that pin (``net11459``) dropped and routed again from
the start, beside ``release-2``'s sign-off. Its first detailed route pass
went past the point where every earlier try had stopped and reached 50%
with 42 violations, without DRT-1231, when it was stopped by hand at 15:23
because the machine's free memory had fallen to 2 GB. Whether that route
ends clean is not known.
