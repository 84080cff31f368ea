Release run of both levels on the mended RTL, repeated
=======================================================

Run ``release-4`` builds both levels from an empty build folder on the
mended RTL of ``release-3``, whose build folder was lost with its machine
while the engine was in its detailed route. The RTL, constraints and flow
scripts are those of ``release-3`` (commit ``28fefa8``); the commits made
during the run change documents, benches, records and the own skew check
(a reading on global routes), none of them an input of a flow stage.

The run is ``make -j2 gather-route engine-synth THREADS=12`` from the empty
folder at 08:17 UTC on 2026-12-27, then ``make -j2 signoff THREADS=7`` on
the same folder from the partition's extraction on, so that the partition's
detailed route, the one stage that both chains wait for, had twelve threads
to itself. Every stage up to the partition's detailed route repeated
``release-3``'s figures, and the detailed route, at twelve threads in place
of six, gave the same 546,113 vias and 0 violations.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``release-4``
     - ``release-3``
   * - placement
     - WNS +0.8 ps; LVT 32.1%, SLVT 0.8%
     - the same
   * - clock tree
     - WNS +0.6 ps, hold +7.9 ps
     - the same
   * - global route
     - WNS -6.8 ps, TNS -9.5 ps, hold +6.6 ps after its rounds
     - the same
   * - detailed route
     - 0 violations after 1 h 21 min at 12 threads (23,030 after the first
       iteration), 546,113 vias, peak 18.2 GB
     - 0 violations after 2 h 12 min at 6 threads, 546,113 vias
   * - first ECO stage (6_4_eco)
     - 163 cells changed, 3,779 nets routed again; WNS +5.5 ps, hold
       +10.0 ps before routing
     - the same

The partition's threshold-voltage and wire stages and its final database
followed by 12:51, and its views and sign-off ran beside the engine's
detailed route.

The engine
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``release-4``
     - ``release-3``
   * - clock tree (6_1_cts)
     - WNS -213.7 ps before repair, +1.6 ps after; hold +5.6 ps
     - the same
   * - global route (6_2_grt), no overflow
     - WNS -109.1 ps before repair; after its rounds -106.3 ps, TNS
       -922.1 ps, hold -9.7 ps
     - -208.6 ps before repair; -76.8 ps, -822.6 ps, -31.6 ps after
   * - timing rounds (6_2_grt_repair)
     - WNS -12.8 ps, TNS -76.3 ps, hold +10.0 ps after three rounds
     - -1.2 ps, -1.2 ps, +10.0 ps
   * - electrical stage (6_2_electrical)
     - 6 partition pins buffered, 0 slew violators with ``test_mode`` and
       ``scan_en`` live; WNS -13.2 ps, TNS -75.8 ps, hold +10.0 ps
     - not reached before the stop
   * - detailed route (6_3_route), 7 threads
     - 0 violations after 1 h 45 min (25,916, 4,565, 3,352, 88, 13, 13 and
       0 after its seven iterations), 920,103 um, 889,193 vias, peak
       33.3 GB
     - 25,318 after the first iteration when stopped
   * - clock stage (6_4_clock)
     - sinks at 631.9 to 774.7 ps at SS before, 48 clock cells swapped,
       partition pins brought to 392.0 to 393.1 ps; WNS -37.3 ps, hold
       +14.3 ps
     - 
   * - threshold-voltage setup step (6_5_vt_setup)
     - -37.3 ps to +3.3 ps in three rounds (468 cells), shift ports -68.7 ps
       to +25.0 ps (54 cells)
     - 

The engine's stages up to its clock tree repeated ``release-3``'s figures.
Its global route did not: the router came to another result (WNS
-109.1 ps before repair against -208.6 ps), and every later engine figure
differs from ``release-3``'s. The one setting that differs is the thread
count, seven in place of six; the machine differs too.

Clock nets on the global route
------------------------------

The new check of the clock skew on a stage's saved global routes
(``make skew-global-route``) reads the engine's detailed-route input
(6_2_electrical) at 125.0 ps at SS, against 57.4 ps on the clock tree's
placement estimate (FF: 56.7 ps and 44.3 ps). The latest sinks are the
accumulator registers behind the remap unit's clock gates, as in
``release-1``::

    skew: SS arrivals 658.8 to 783.9 ps, median 705.0 ps, over 17507 sinks
    skew: earliest u_hash.g_way\[2\].u_way.u_code.genblk1.g_256x128.u_mem/clk, latest u_remap.accumulator\[183\]_reg/CLK
    FAIL clock skew: SS spread 125.0 ps over 17507 sinks, limit 100 ps

On the global route (6_2_grt), 22 of 6,443 clock nets carry more than
5 fF and 1.5 times their placement estimate, the worst the gated subtrees
of ``_42177_`` to ``_42181_`` (``clknet_3_5_0__42180_``: 9.9 fF placed,
28.2 fF routed over 190 um of guides). A trial on a copy of that database,
outside the flow, routed these nets again in an incremental global route.
Swapping each driver to another threshold voltage, or to a size of another
footprint and back, left every route as it was, and moving the drivers by
one site gave one net a new route. Of 16 drivers resized to BUFx12f or
ICGx4, four nets came back much shorter and the others with
the same guides:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver change
     - Guides before
     - Guides after
   * - ``net11668``
     - BUFx6f to BUFx12f
     - 157.3 um, 21.6 fF
     - 61.0 um, 9.3 fF
   * - ``delaynet_44_core_clk``
     - BUFx16f to BUFx12f
     - 137.4 um, 18.7 fF
     - 66.1 um, 9.8 fF
   * - ``_42097_``
     - ICGx1 to ICGx4
     - 90.1 um, 12.0 fF
     - 41.6 um, 6.1 fF
   * - ``_42099_``
     - ICGx1 to ICGx4
     - 83.2 um, 11.9 fF
     - 37.6 um, 5.5 fF

The five worst nets are driven by BUFx12f already, so no resize reaches
them. The trial is not part of the flow, and the
run went on with the routes as they were.

After the detailed route, the in-place clock stage (6_4_clock) moved the
late branches' cells to the fast flavour, and the skew check on its
database with the route's extracted wires passes at both corners::

    skew: SS arrivals 644.5 to 734.7 ps, median 684.2 ps, over 17507 sinks
    PASS clock skew: SS spread 90.2 ps over 17507 sinks, limit 100 ps
    skew: FF arrivals 391.0 to 447.0 ps, median 414.4 ps, over 17507 sinks
    PASS clock skew: FF spread 56.0 ps over 17507 sinks, limit 100 ps

The latest sink at SS is now a stash register of the hash
(``u_hash.u_stash.values[912]``). This is the engine's own spread on the
clock stage's database, read by hand; the final databases' figures follow
below.

The engine's last stages
------------------------

The clock-branch stages (6_5_vt_clock, 6_5_vt_clock_hold) moved no clock
cell. The threshold-voltage stages ended at setup +3.3 ps at SS in
``func`` and +26.2 ps in ``shift``, hold +5.0 ps at FF, with 521 cells
faster for setup and 143 slower for hold; the grid stage, the final
database (15:00) and the GDS followed, and the engine's sign-off started
at about 15:10.

Own checks on the final databases
---------------------------------

Flat timing through the hierarchy and the skew check ran by hand
(``make flat-timing skew``) beside the engine's sign-off, on the final
databases of both levels. Both pass, and the engine's clock, which failed
the skew limit at SS in ``release-1`` (141.9 ps), meets it:

.. list-table::
   :header-rows: 1

   * - Check
     - ``release-4``
     - ``release-1``
   * - flat setup at SS (``func`` and ``bist`` / ``shift``)
     - +4.3 ps / +22.1 ps, crossings +23.7 ps
     - +3.2 ps / +24.0 ps, crossings +19.3 ps
   * - flat hold (SS / FF)
     - +16.7 ps / +4.8 ps, crossings +60.8 ps / +4.8 ps
     - +3.5 ps at FF, crossings +18.7 ps
   * - skew through the hierarchy (SS / FF)
     - 93.3 ps / 68.2 ps
     - 141.9 ps / 100.0 ps
   * - engine's own sinks (SS / FF)
     - 90.2 ps / 56.0 ps
     - 141.9 ps / 100.0 ps
   * - partition's sinks (SS / FF)
     - 64.4 ps / 40.8 ps
     - 69.8 ps / 54.3 ps

::

    PASS flat timing: SS func, shift, bist, setup and hold slack at least 0 and skew within its limits
    PASS flat timing: FF func, shift, bist, setup and hold slack at least 0 and skew within its limits
    PASS clock skew: SS spread 64.4 ps over 4620 sinks, limit 80 ps
    PASS clock skew: SS spread 90.2 ps over 17507 sinks, limit 100 ps
    PASS clock skew: FF spread 40.8 ps over 4620 sinks, limit 80 ps
    PASS clock skew: FF spread 56.0 ps over 17507 sinks, limit 100 ps

The engine's own IR check (``make engine-ir-own``), which stands in for
the sign-off command's ``tool:`` row, passes as in ``release-1``::

    PASS engine_ir: VDD worst 1.722% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)

The SLVT share and the layout checks (``make slvt-final layout``) pass::

    PASS slvt_share: SLVT share 1.10% of 38895 cells, limit 28.00%
    PASS slvt_share: SLVT share 4.49% of 81977 cells, limit 28.00%
    PASS core utilization: 65.2% of a 12635 um2 core, 41066 instances counted
    PASS outline aspect: 135.11 x 97.20 um, 1.390:1 against 1.4:1 within 0.05
    PASS core utilization: 81.5% of a 108083 um2 core, 91428 instances counted

Scan shift passes at both levels (``every chain returns its pattern at its
length``, 51 s and 1,260 s). BIST through the TAP on the final netlists
(``make bist-tap bist-tap-fault``) is done after 23 status reads and 25,248
cycles with a clear fail map, and each of the three stuck-bit cases (every
bank, the remap buffer, bank 5 of partition 2) fails the check and names
exactly its macros. The four-state reset check (``make xprop``) passes at
both levels::

    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (184 s)
    fault: 0 of 3 cases missed
    XPROP PASS

The engine's sign-off
---------------------

The engine's first sign-off on the final database was stopped with its
session at 16:05, after every check but drc, faults, levels and goals had
ended (all passed but ir). ``make signoff-engine THREADS=8`` on the same
folder ran it again in full from 16:49 to 17:30. The engine is SIGNOFF OPEN
on the two ``tool:`` rows of the pending list only::

    PASS  slack        63 of 63 items passed, 517 s
    OPEN  ir           0 of 2 items passed, 1490 s
            fail drop/VDD: 2.0179 % (at most 1.8), 14.1 mV at g_gather[3].u_gather (212.274, 337.918) [open: tool: ...]
            fail drop/VSS: 2.4031 % (at most 1.8), 16.8 mV at g_gather[1].u_gather (212.274, 47.798) [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 2564 s
            fail rule/M4.W.3: 951 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    SIGNOFF OPEN dice_engine (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-4``
     - ``release-1``
   * - setup at SS (``func`` and ``bist`` / ``shift``)
     - +3.35 ps / +26.2 ps
     - +3.16 ps / +26.7 ps
   * - hold at FF
     - +5.00 ps
     - +5.05 ps
   * - power at the virus vector
     - 281.97 mW
     - 282.96 mW
   * - wire length
     - 920,103 um
     - 907,453 um
   * - ir, the command (VDD / VSS)
     - 2.018% / 2.403%
     - 2.031% / 2.414%
   * - drc, M4.W.3 markers
     - 951
     - 1,011

Both open items have the same causes as before. The 951 M4.W.3 markers
all lie inside the outlines of ``g_gather[1]`` bank 5 and ``g_gather[2]``
banks 4 to 6, the banks that the check's 219 windows reach, where the
partition's SRAMs have no layout at this level and their M4 landing pads
read as lone shapes (138, 241, 312 and 260 markers; the count read by
mapping each marker into its partition's bank outlines). The partition's
own sign-off, which judges the same pads with the SRAMs' pins, passes drc.
The command's ir figure moved with the partitions' power (53.37 mW each
against 51.0 mW), and the project's own engine IR check passes.

Hand-off
--------

``make -k handoff THREADS=4`` wrote the views of both levels and the
figures of the integration notes. Its first start ran while the sign-off
had emptied its folder, so the two IR targets that read the sign-off's
tables failed; the second start after the ir check had ended wrote them.
The Integration and Power documents, the pictures and the IR maps now
carry ``release-4``'s figures.

Release bars
------------

``signoff run --release`` on the partition (its own ``--out``, 8 threads)
passes the release bars, with the recorded figures compared against
``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dice_gather: 30 passed; not applicable: frozen, antenna, rebuilt, levels

On the engine, ``signoff run --release`` (12 threads, its own ``--out``)
fails on the same two items, since the release bars take no pending row,
and passes every other check, the comparison of its 19 recorded figures
included::

    FAIL  ir           0 of 2 items passed, 914 s
    FAIL  drc          3 of 4 items passed, 1761 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL dice_engine (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` in a fresh clone of ``160744c`` with an empty ``HOME`` passed
20 of 20 steps in 870 s.

What stays open
---------------

* The engine's skew margin at SS is 9.8 ps and comes from the clock stage
  after the detailed route; on the global routes it reads 125.0 ps.
* The engine's global route did not repeat ``release-3``'s at another
  thread count, so the engine repeats only at ``THREADS=7``.
* The engine fails the release bars on its two ``tool:`` rows alone.
