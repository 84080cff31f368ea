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

So the release run is one ``make signoff`` from an empty folder, run in
three starts of the same command over two commits, not a single start on
one commit. Every stage before the engine's 6_2_grt_repair ran once, on
``3562430``, whose flow inputs for those stages equal ``d700792``'s.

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
launching register 41.7 ps later and the gate 6.6 ps later. Fixing it
at its cause means clocking that gate later (a deeper tap, or its own
delay cells) or its launching registers earlier; that needs a new clock
stage and the stages after it, which did not fit in this session.

The second endpoint that misses is a crossing into partition 0,
``g_gather[0].table_word[160]`` into ``tbl_data[160]``, at -5.2 ps (the
two add up to the check's 16.77 ps). On ``b8`` the same crossing has
+83.1 ps, so this one comes from the net, not from the clock: the
placement is ``b2``'s, and the path runs from the register's output through
fourteen buffers (thirteen long-wire repair buffers, ``wire*``, and one
``max_length`` buffer) and an
inverter to the partition's pin, 575 ps from its clock pin. This build's timing rounds
kept their buffers (``d700792``), which may be why; that is not checked.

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
went on with the own checks at 10:13; the end of the session stops it, and
their results are not part of this record.
