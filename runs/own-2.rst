Own checks on the final databases of signoff-4 and signoff-5
============================================================

``make own-checks`` pieces on the partition of ``signoff-4`` and the engine
of ``signoff-5`` (commit ``5ac911e``), each check's verdict as printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, partition
     - PASS: 8 chains of 576 or 577 flops return their patterns (38 s)
   * - Scan shift, engine with four partition netlists
     - PASS: 38 chains, 17,481 scan flops, 5,928 shift cycles (942 s)
   * - BIST through the TAP on the final netlists
     - PASS: done after 23 status reads and 25,248 cycles, fail map clear
   * - Utilization and outline, partition
     - PASS: 62.5% routed, 1.390:1, 55.2% at the scan swap
   * - Utilization, engine
     - PASS: 80.0% of the core
   * - SLVT share, partition (final database)
     - PASS: 0.86% of 36,853 cells
   * - Clock skew, partition
     - **FAIL** at SS: sink spread 95.8 ps against 80 ps (69.5 ps at FF,
       PASS); ``own-1`` read 65.1 ps before the scan enable tree and the ECO
       stage
   * - Clock skew, engine
     - **FAIL**: spread 390.5 ps at SS and 251.6 ps at FF over 17,497 sinks,
       the TCK registers and the early clock-gate branches included
   * - Flat timing through the hierarchy, SS
     - **FAIL**: func and bist setup -130.7 ps (288 endpoints), worst from
       ``u_ingress.g_feed[3].u_feed.read_pointer[0]_reg`` to partition 3's
       ``skid_code[18]_reg``; shift setup -161.2 ps from ``scan_en`` into the
       partitions' enable trees; hold +5.9 ps; skew 165.7 ps through the
       hierarchy and 89.7 to 97.2 ps inside the partition copies
   * - Flat timing through the hierarchy, FF
     - **FAIL**: hold -7.5 ps on 23 endpoints; setup +221.4 ps; skew 140.2 ps
       through the hierarchy

The flat setup miss (-130.7 ps) is deeper than the view-based one of
``signoff-5`` (-66.7 ps): the view counts the partition's input paths from
its own clock, while the flat run sees the partition flops' real arrival.
