Own checks on the final databases
=================================

``make -k own-checks`` on commit ``caa8b61`` with the final partition of
``signoff-11`` and the final engine of ``signoff-12``: scan shift, BIST
through the TAP, layout, clock skew and flat timing through the hierarchy.
Make rebuilt the engine's threshold-voltage ECO stage and final database on
the way, with the same swaps as ``evt-2``. The SLVT share was read with
``scripts/slvt_share.tcl`` run directly on both final databases, because the
``slvt`` target reads the placed partition. Each verdict as printed:

.. list-table::
   :header-rows: 1

   * - Check
     - ``own-2`` (``signoff-4`` and ``signoff-5`` databases)
     - ``own-4``
   * - Scan shift, partition
     - PASS, 8 chains
     - PASS, 8 chains of 576 or 577 flops (36 s)
   * - Scan shift, engine with four partition netlists
     - PASS, 38 chains
     - PASS, 38 chains, 17,495 engine and 4 x 4,612 partition scan flops,
       5,932 shift cycles (1,043 s)
   * - BIST through the TAP on the final netlists
     - PASS, 25,248 cycles
     - PASS, done after 23 status reads and 25,248 cycles, fail map clear
   * - Utilization and outline
     - PASS
     - PASS, partition 63.0%, 55.2% at the scan swap, 1.390:1; engine 80.4%
   * - SLVT share
     - PASS, 0.86% (partition)
     - PASS, 0.98% of the partition's cells and 1.33% of the engine's
   * - Clock skew, partition
     - **FAIL**, 95.8 ps at SS
     - **FAIL**, 80.4 ps at SS (limit 80); 53.6 ps at FF
   * - Clock skew, engine
     - **FAIL**, 390.5 ps at SS, 251.6 ps at FF
     - **FAIL**, 413.8 ps at SS, 265.6 ps at FF
   * - Flat timing, SS setup
     - **FAIL**, -130.7 ps in ``func``, -161.2 ps in ``shift``
     - **FAIL**, -54.6 ps in ``func`` and ``bist`` (59 endpoints, TNS
       -1,015.3 ps), -12.5 ps in ``shift`` (1 endpoint)
   * - Flat timing, FF hold
     - **FAIL**, -7.5 ps
     - **FAIL**, -2.8 ps (6 endpoints, TNS -10.4 ps)
   * - Skew through the hierarchy
     - 165.7 ps at SS
     - **FAIL**, 172.9 ps at SS and 137.8 ps at FF (limit 100); 83.5 ps
       inside partition 2 at SS (limit 80)

Lines of the flat timing run::

    flat: summary SS func setup -54.6 ps (59 failing), hold 9.4 ps (0 failing), crossings setup -54.6 ps, hold 15.5 ps, skew 172.9 ps (report_clock_skew 321.0 ps setup, -261.5 ps hold)
    flat: crossings setup -54.6 ps in, 84.4 ps out, hold 96.8 ps in, 15.5 ps out
    flat: g_gather[2].u_gather arrivals 611.2 to 694.7 ps, median 652.4 ps (+21.5 ps from the engine's), spread 83.5 ps over 4620 sinks
    flat: FF func setup 223.3 ps (0 failing), hold -2.8 ps (6 failing), crossings setup 274.9 ps, hold -2.8 ps, skew 137.8 ps

Every failing setup endpoint in ``func`` and ``bist`` is a crossing from the
engine into a partition. The worst runs from ``g_gather[0].table_word[134]``
to partition 0's ``g_bank[4].u_bank.table_data[6]``: an INVx3 drives 52.1 fF
at the partition pin with a 270.5 ps slew, and the partition's first hold
buffer then takes 376.3 ps. The engine's own sign-off times the partition by
its Liberty view and reads +3.2 ps (``signoff-12``), and why the view hides
this path has not been traced. The one ``shift`` miss runs from
``scan_in[28]`` through its port buffer (74.3 fF) into partition 2's
``scan_in[6]``, whose hold buffer takes 727.2 ps, to
``g_bank[6].u_bank.table_data[31]/SI``. The runs table's note names
``scan_en`` into a TCK flop for it, which the report does not bear out. The
six hold misses at FF are inputs of partition 2's request skid register
(``u_ingress.g_feed[2].u_feed.entries[114]`` to ``skid_code[114]``, -2.8 ps),
which the partition loads straight from its ``req_code`` pins.

Against ``own-2`` the flat setup miss shrank from -130.7 ps to -54.6 ps and
the shift miss from -161.2 ps to -12.5 ps, while the engine's sink spread
grew from 390.5 ps to 413.8 ps at SS. The engine's spread counts the
partitions' clock pins, which the tree clocks early by their insertion delay
(earliest ``g_gather[3].u_gather/core_clk``, latest a register of an egress
response channel), so it does not measure the skew between registers. The
skew that counts against the 100 ps limit is the flat figure of 172.9 ps.

Not covered: the SLVT share has no log in the build folder and stands on
the figures above. The fault tests of these checks (``make own-faults``)
were not part of this run.
