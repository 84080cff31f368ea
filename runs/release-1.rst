Release run of both levels from an empty build folder
=====================================================

Run ``release-1`` is ``make -j2 signoff THREADS=6`` in a fresh clone of the
repository, with ``build`` linked to an empty folder: both levels from
synthesis to GDS, the partition's sign-off, the engine's sign-off, the own
checks and the hand-off figures, at six threads a stage and two stages side
by side.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Start (UTC, 2026-12-26)
     - Commit
     - What happened
   * - 02:39:42
     - ``3562430``
     - From the empty folder. The partition's stages up to its placement, the
       engine's synthesis and the engine's stages up to its clock tree gave
       databases byte-identical to those of the ``signoff-17`` partition and
       the ``b2`` engine; the partition's global and detailed routes
       repeated ``signoff-17``'s figures (184 overflowed tiles, 22,411
       violations after the first iteration, 0 after the last; 362,251 um
       of wire and 554,850 vias). The engine's global route (6_2_grt) ended
       at WNS -172.4 ps, TNS -4,771 ps, hold -15.2 ps (``b2``: -134.1 ps,
       -691.4 ps, -15.3 ps). At 06:22 the engine's global route timing
       rounds (6_2_grt_repair) stopped at the first move of round 1's setup
       repair: ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum
       allowed. (132, 393) usage=65535 limit=3300``, an edge usage that ran
       below zero in the router. The partition's chain went on.
   * - 06:58:06
     - ``3562430``
     - The first start was stopped by hand during the partition's wire stage
       (6_7_wire, which began again), so that the engine's chain would run
       beside the partition's instead of after it, and the same command
       started again on the same folder. The engine's 6_2_grt_repair stopped again on the
       same error at the same edge and the same move. In a scratch folder,
       the same round with ``-skip_buffer_removal`` on its setup repair ran
       to the end of setup repair (-42.5 ps, 51 buffers) and on into hold
       repair; without it, but with ``-verbose`` and the routes written out
       first, it passed the first move too, so the fault depends on more
       than the move.
   * - 07:13:40
     - ``d700792``
     - Commit ``d700792`` keeps the buffers in the setup repair of the
       engine's timing rounds (``flow/scripts/grt_repair.tcl``, the only
       flow file that changed; the others are the README, the design review,
       the runs and ``scripts/source_dates.py``). The clone was brought to
       it with ``git pull``, which rewrites only the changed files, and the
       same command went on from the partition's wire stage and the
       engine's 6_2_grt_repair; no earlier stage's inputs changed. Round 1
       passed the first move and the setup repair. The three rounds ended at
       WNS -42.8 ps, TNS -59.9 ps and hold +10.0 ps at 07:46 (``b2``: -4.1 ps,
       -4.1 ps, +10.0 ps); the worst path runs from the ingress's
       ``next_table_left[9]`` into the enable of clock gate ``_72609_``, the
       gate that the clock stage 6_4_clock lifted on ``b2``, and only two
       more gates' enables miss (-15.0 and -2.2 ps). The electrical stage
       (6_2_electrical) then ran on the kept routes from this folder without
       error: 4 partition pins buffered (three table inputs of partition 0 at
       72.6 to 81.9 um from their drivers and partition 1's ``scan_en``), the
       tie nets split, 8 slew violators to 0 with ``test_mode`` and
       ``scan_en`` live, and WNS -42.8 ps, hold +10.0 ps after its rounds at
       07:55. Detailed routing began at 07:55.

   * - 11:06:03
     - ``7f37c4e``
     - After the engine's first sign-off failed setup (below), commit
       ``7f37c4e`` adds two in-place stages to the engine's
       threshold-voltage ECO, ``6_5_vt_clock`` and ``6_5_vt_clock_hold``
       (``flow/scripts/eco_vt_clock.tcl``, the rules in
       ``flow/dice_engine/engine.mk``), and no other flow file changes. The
       clone was brought to it with ``git pull`` and the same command went
       on from ``6_5_vt_clock``; every earlier stage was kept. The
       partition's sign-off ran again beside the engine's last stages
       (``signoff-gather`` is phony), then the engine's sign-off, the own
       checks and ``make handoff``.

So the release run is one ``make signoff`` from an empty folder, run in
four starts of the same command over three commits, not a single start on
one commit. Every stage before the engine's 6_2_grt_repair ran once, on
``3562430``, whose flow inputs for those stages equal ``d700792``'s, and
every stage before ``6_5_vt_clock`` ran on a commit whose inputs for it
equal ``7f37c4e``'s.

The partition
-------------

From its ECO stage on, the partition differs from ``signoff-17``'s: the
stage reads the extracted wires ahead of the constraints since ``6881d3d``,
so it began at WNS -53.5 ps where ``signoff-17``'s build read -68.4 ps, and
its final database and GDS are new. Its final stage finished at 08:24, its
views at 08:33, and its whole sign-off, recorded, at 08:48 (about 15
minutes at 6 jobs, beside the engine's detailed route)::

    SIGNOFF PASS dice_gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-17``
     - ``release-1``
   * - setup at SS (``func`` and ``bist`` / ``shift``)
     - +3.25 ps / +7.2 ps
     - +2.42 ps / +8.77 ps (``resp_ready`` into ``pending[4]``)
   * - hold at FF
     - +2.0 ps
     - +2.46 ps
   * - slew pins over 320 ps at SS, worst
     - 0, 282.5 ps
     - 0, 272.1 ps
   * - IR at the virus vector, VDD / VSS
     - 0.567% / 0.541%
     - 0.567% / 0.541%
   * - power at the virus vector
     - 53.67 mW
     - 53.65 mW
   * - placed cells, wire
     - 39,293, 363,420 um
     - 39,299, 362,928 um

The run's ``--record`` rewrote the partition's rows of ``runs/signoff.csv``
with these figures.

The engine
----------

The detailed route (6_3_route) ran from 07:55 to 09:08 at six threads:
24,705, 4,268, 2,959, 102 and 0 violations after its five iterations,
907,453 um of wire and 884,927 vias, peak 25.3 GB. The clock stage
(6_4_clock) found the sinks at 642.1 to 862.2 ps at SS, swapped 69 clock
cells to 654.5 to 796.4 ps, brought the partitions' pins to 380.3 to
382.0 ps, and moved setup from -65.0 ps to -37.6 ps. The threshold-voltage
stage swapped 1,020 cells (four rounds and the launch round) to -11.5 ps,
TNS -16.8 ps, and left hold at +5.2 ps at FF with 6 cells slower; grid,
final and GDS followed by 09:21. The engine's sign-off began at 09:21.

Its ``slack`` check fails at SS in ``func`` and ``bist``::

    fail setup/func/SS: -0.01152 ns (at least 0), u_ingress.next_table_left[8]_reg/QN to _72609_/ENA; 2 of 37917 endpoints miss, by 0.01677 ns in all

The path is a clock gating check. The launching register sits behind the
ingress's clock gate ``_72607_`` and six balancing buffers
(``delaybuf_78`` to ``delaybuf_83``) and is clocked at 740.6 ps; the gate
``_72609_`` that it enables hangs two buffers below leaf
``clkbuf_leaf_1`` and is clocked at 378.2 ps. So 362 ps of the 909 ps
period go to the clock before the enable logic starts: 72 ps from the
register's clock to its output, then twelve cells, all already at SLVT, in
450 ps. On ``b8`` the same enable passes
at +16.2 ps: there the launching register is clocked at 698.9 ps and the
gate at 371.6 ps (327 ps apart), so the release engine's tree clocks the
launching register 41.7 ps later and the gate 6.6 ps later. The launching branch is late because of
its route (see "Skew of the engine's own sinks" below).

The second endpoint that misses is a crossing into partition 0,
``g_gather[0].table_word[160]`` into ``tbl_data[160]``, at -5.2 ps (the
two add up to the check's 16.77 ps). On ``b8`` the same crossing has
+83.1 ps. Traced in both final netlists, the net runs through thirteen
buffers and an inverter on ``b8`` (mostly LVT) and through fifteen and an
inverter here (all SLVT after the threshold-voltage stage): six of them
(``wire26307`` to ``wire27506``) come from this build's global-route
timing rounds, where ``b8`` has three, and ``wire27498`` (BUFx4f) drives
31.7 fF, after which ``wire8566`` takes 93.5 ps. The rising edge reaches
the pin 575 ps after the register's clock, against 490 ps for ``b8``'s
worst (falling) edge, with the launching and capturing clocks within 4 ps
of ``b8``'s.

Two probes on the final database in sessions of one corner (extracted
wires read first, as sign-off reads them; nothing written back) read the
same -11.5 ps and -5.2 ps at SS. Giving the gate's two delay buffers
(``clock_gate_delay_1_7411786`` and ``clock_gate_delay_2_6811957``, BUFx4
at LVT) the RVT flavour lifts the gate's clock by about 13 ps and takes its
enable to +1.8 ps. Giving the launching side's six balancing buffers
(``delaybuf_78`` to ``delaybuf_83``, BUFx16f at LVT) the SLVT flavour
clocks ``next_table_left[8]`` 19.8 ps earlier at SS (5.1 ps at FF) and
takes the enable to +8.3 ps, with hold at FF going from +5.2 to +5.6 ps.
Neither touches the crossing at -5.2 ps, which needs a fix of its own
(its engine-side cells, or the table word's launch).

The engine's sign-off ran from 09:21 to 10:13 at 6 jobs beside the
partition's second sign-off of the make (its first part reruns that phony
target) and gave::

    SIGNOFF FAIL dice_engine (not signed off): 26 passed; failed: slack; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Setup -11.52 ps at SS in ``func`` and ``bist`` (the two endpoints above),
+25.8 ps in ``shift``; hold +5.2 ps at FF; electrical, clocks, routing,
LVS, levels (the partition's run passes on the same GDS and RTL) and the
rest pass; 282.96 mW at the virus vector; the two ``tool:`` rows read as
before (IR 2.03% on VDD and 2.414% on VSS, 1,011 M4.W.3 markers). The make
went on with the own checks at 10:13 and was stopped part-way; the own
checks below are those of the fourth start.

Clock branches of the two misses
--------------------------------

Both misses end with every gate at the fastest flavour, so the fix goes
to their clocks. The new stage ``6_5_vt_clock`` takes each endpoint still
under the 3 ps setup margin after the threshold-voltage stage's setup step,
and tries every clock cell that only the capturing clock passes one flavour
slower and every one that only the launching clock passes one flavour
faster. It keeps the best move at a time while the endpoint gains, the
worst slack does not drop and the other endpoints' summed shortfall from
the margin does not grow. Cells above a partition's clock pin, or with
more than 5,000 sinks below them, stay. The ECO's hold step runs after it
at FF, and ``6_5_vt_clock_hold`` then puts a moved cell back while a path
under the hold margin has it on its clock. On the release database
(11:08 to 11:16)::

    clock_vt: _72609_/ENA -11.5 to 7.5 ps, 3 clock cells moved: clock_gate_delay_1_7411786 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R; clock_gate_delay_2_6811957 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R; delaybuf_73_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R
    clock_vt: g_gather[0].u_gather/tbl_data[160] -5.3 to 6.1 ps, 2 clock cells moved: clkbuf_4_13_0_core_clk_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL; clkbuf_leaf_105_core_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
    clock_vt: 5 clock cells moved, setup WNS 3.2 ps, TNS 0.0 ps
    eco_vt: func hold WNS 0.7 ps before
    eco_vt: 1017 setup swaps kept, 3 undone, 29 cells slower for hold
    clock_vt: 5 of 5 clock cells kept, 0 back for hold

The gate's capturing side moved later by three cells at RVT (515 and
1,551 sinks below them), and the crossing's launching side earlier by two
at SLVT (300 sinks). The moves took hold at FF from +3.9 to +0.7 ps before
the ECO's hold step, which slowed 29 data cells (6 without the moves) to
+5.1 ps, so the clock stage's own hold step had nothing left to undo. A
review of the stage (design review I1 to I10) found that its guards are
weaker than its comments say; none of its cases breaks a sign-off check
on this database.

The engine's second sign-off
----------------------------

The engine's sign-off ran from 11:17 to 12:13 at 6 jobs and gave::

    SIGNOFF OPEN dice_engine (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - first sign-off (``d700792``)
     - second sign-off (``7f37c4e``)
   * - setup at SS, ``func`` and ``bist`` / ``shift``
     - -11.52 ps / +25.8 ps
     - +3.16 ps / +26.7 ps (``u_hash.list_set[22]`` to ``unrecorded_count[2]``)
   * - hold at SS / TT / FF
     - +12.0 / +11.2 / +5.2 ps
     - +12.0 / +10.0 / +5.05 ps
   * - port skew at SS, clock slew at TT
     - 24.1 ps, 50.9 ps
     - 31.2 ps, 50.9 ps (limits 45.5 ps and 60 ps)
   * - power at the virus vector
     - 282.96 mW
     - 282.96 mW
   * - ``tool:`` rows, IR VDD / VSS and M4.W.3
     - 2.03% / 2.414%, 1,011
     - 2.03% / 2.414%, 1,011

The partition's second sign-off in the same make gave the same verdict and
figures as its first (SIGNOFF PASS, 29 passed). The ``levels`` check passes
on that run. With the engine open on the two ``tool:`` rows, ``signoff run
--release``, which the hand-off runs only where both levels pass, was not
run.

Own checks
----------

``make own-checks`` ran from 12:13 on the final databases of both levels::

    PASS scan_shift: dice_gather, every chain returns its pattern at its length (30 s)
    PASS scan_shift: dice_engine, every chain returns its pattern at its length (792 s)
    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (256 s)
    fault: 0 of 3 cases missed
    PASS core utilization: 65.5% of a 12635 um2 core, 41470 instances counted
    PASS outline aspect: 135.11 x 97.20 um, 1.390:1 against 1.4:1 within 0.05
    PASS core utilization: 81.4% of a 108083 um2 core, 91558 instances counted
    PASS clock skew: SS spread 69.8 ps over 4620 sinks, limit 80 ps
    FAIL clock skew: SS spread 141.9 ps over 17507 sinks, limit 100 ps
    PASS clock skew: FF spread 54.3 ps over 4620 sinks, limit 80 ps
    PASS clock skew: FF spread 100.0 ps over 17507 sinks, limit 100 ps
    flat: SS func setup 3.2 ps (0 failing), hold 12.0 ps (0 failing), crossings setup 19.3 ps, hold 48.3 ps, skew 141.9 ps
    flat: SS shift setup 24.0 ps (0 failing), hold 12.0 ps (0 failing), crossings setup 61.9 ps, hold 48.3 ps, skew 141.9 ps
    FAIL flat timing: SS func skew 141.9 ps through the hierarchy, limit 100 ps, SS shift skew 141.9 ps through the hierarchy, limit 100 ps, SS bist skew 141.9 ps through the hierarchy, limit 100 ps
    flat: FF func setup 206.0 ps (0 failing), hold 3.5 ps (0 failing), crossings setup 343.9 ps, hold 18.7 ps, skew 100.0 ps
    PASS flat timing: FF func, shift, bist, setup and hold slack at least 0 and skew within its limits

The other own checks, from the same make::

    PASS engine_ir: VDD worst 1.725% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)
    PASS slvt_share: SLVT share 1.66% of 39299 cells, limit 28.00%
    PASS slvt_share: SLVT share 4.78% of 82107 cells, limit 28.00%
    PASS dice_engine-netlist (32 s)

Flat timing meets setup and hold in every mode at SS and FF, and the
crossings keep +19.3 ps of setup and +18.7 ps of hold. The engine's own
sinks fail the skew limit at SS, and so does the skew through the
hierarchy, by the same 141.9 ps; at FF the spread sits at the limit.

Skew of the engine's own sinks
------------------------------

The spread comes from twelve registers, ``u_remap.accumulator[48:59]``
behind clock gate ``_72547_``, at 791.2 to 796.4 ps at SS. Every other
sink of the engine lies between 654.6 ps (the hash code SRAM of way 0)
and 741 ps. On ``b8`` the same registers are clocked at 709.7 ps at the
same point of their path. Both builds share the placement and the clock
tree up to the tree stage and part from the global route on. Traced stage
by stage at SS, two nets on the path are routed longer in the release
engine:

.. list-table::
   :header-rows: 1

   * - Net
     - ``b8``
     - ``release-1``
   * - ``net11691``, repair buffer ``wire11691`` (BUFx3) into ``clkbuf_leaf_8``
     - 23.1 fF, 125.5 ps slew at the leaf's input
     - 33.7 fF, 206.0 ps
   * - gate ``_72547_``'s output into ``clkbuf_0__42126_``
     - 78.2 ps slew
     - 155.7 ps slew
   * - arrival at ``clkbuf_1_1__f__42126_``'s output
     - 709.7 ps
     - 792.8 ps

The clock stage (6_4_clock) had already brought every cell on the twelve
registers' own branch to SLVT; the six balancing buffers above them are
shared with 1,746 sinks, and at SLVT they would take about 20 ps off. No
change of flavour reaches the 42 ps needed, so the fix is a routing ECO on
those two nets (a stronger driver, or the nets routed again without the
detour), and the stages after it. It has not been run on the release
database.

Hand-off
--------

``make handoff`` followed at 12:34 and ended at 12:44 with the views of both
levels, the insertion delay, the view ratios, the crossing table, the view
comparison, the IR maps and the pictures (``doc/img``). The make ended with
status 1, from the two failing skew checks above. From its log::

    delay: SS core_clk at the engine's flip-flops: 17498 pins, mean 640.8 ps, 568.5 to 796.5 ps
    delay: FF core_clk at the engine's flip-flops: 17498 pins, mean 390.9 ps, 345.7 to 496.2 ps
    ratio: SS 148 outputs, earliest over the view's arc 0.861 to 0.903 (resp_mask[4] lowest), earliest over latest from 0.830, 8 outputs untimed
    compare: SS setup, inputs, 521 ports, worst flat 20.6 ps, worst view 14.3 ps, view less flat -30.9 to +536.3 ps
    compare: FF hold, inputs, 519 ports, worst flat 16.4 ps, worst view 23.5 ps, view less flat +5.3 to +14.1 ps
    compare: FF hold, outputs, 518 ports, worst flat 44.4 ps, worst view 62.8 ps, view less flat +11.5 to +19.1 ps

The engine's hand-off view reads setup at its inputs up to 30.9 ps
pessimistic and hold up to 19.1 ps optimistic against flat timing; the
integration notes tell the accelerator's top to keep that much hold margin
on the engine's outputs.
The partition view's earliest output stays at 0.861 of its arc or more at
every corner, above the 0.84 early derate of the engine's constraints.

What the run leaves open
------------------------

- The engine's own clock sinks spread 141.9 ps at SS against 100 ps, and
  so does the skew through the hierarchy (above). The fix is a routing ECO
  on two clock nets.
- The sign-off command's ``ir`` and ``drc`` rows at the engine, each with
  its ``tool:`` reason in ``signoff/pending``.
- The clock-branch stage's guards (design review I1 to I3).
