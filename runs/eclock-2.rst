Engine clock tree, balance target and partition alignment
=========================================================

The flat skew through the hierarchy at SS (172.9 ps in ``own-4``) is the
spread from the earliest partition flop to the latest engine flop. Two
settings of the tree stage set it. The engine's gates and leaf buffers were
balanced to the 90th percentile of the free flops, so the top tenth of the
engine's own branches stayed above the target. Each partition's clock pin
was delayed until its pin arrival plus the view's maximum clock tree path
met the engine's median flop, so the partition's latest flops sat at the
engine's median and its earliest flops a whole partition window (240.7 to
325.0 ps in the SS view, 84 ps) before it.

Run ``eclock-2`` repeats the tree stage of ``ects-7`` from the same placed
database (``eplace-8``, the same partition views) with the balance target at
the 99th percentile (``CTS_BALANCE_QUANTILE=0.99``) and the partition pins
aligned by the middle of the view's window (``CTS_PARTITION_INSERTION=middle``),
at 4 threads in a scratch build folder. Figures are late arrivals at SS
with placement parasitics and clock wires estimated on M5, as the stage
estimates them, on each run's ``6_1_cts_tree`` database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ects-7``
     - ``eclock-2``
   * - Engine flops, min, median, p99, max (ps)
     - 620.2, 635.6, 669.4, 678.8
     - 670.6, 688.4, 702.2, 704.1
   * - Engine flops' own spread (ps)
     - 58.6
     - 33.5
   * - Partition clock pins (ps)
     - 298.7 to 327.3
     - 395.8 to 398.2
   * - Partition flops by the view's window (ps)
     - 539.4 to 652.3
     - 636.5 to 723.2
   * - Spread through the hierarchy, estimated (ps)
     - 139.4
     - 86.7
   * - Balance delay buffers
     - 1,232
     - 3,056
   * - Hold buffers (shift repair)
     - 8,718
     - 9,139
   * - Setup and hold after the stage's repair (ps)
     - +1.9, +6.1
     - +1.0, +4.4
   * - Design area (um2)
     - 87,043
     - 87,267

The view's window is wider than the partition's flops. In the routed
partition that the views were written from, timed at SS as the view is
(no derate, no driving cell on the clock port), the flops arrive 258.3 to
325.0 ps after the pin (median 288.0 ps) and the eight SRAM clock pins 256.2
to 303.6 ps; the view's minimum clock tree path of 240.7 ps is earlier than
any of them. By the flops' own window the trial's partition flops lie at
654.1 to 723.2 ps and the spread through the hierarchy is about 69 ps
(``ects-7``: 557.0 to 678.8 ps, about 122 ps).

The partitions now sit inside the engine's window. What is left is set by
the partition's own window of 84 ps, which its own tree must narrow, and
the estimate does not hold routed wires, the early derate or the FF corner.
The tree was not routed, so the routed figures are open. Both settings are
now the engine's defaults (``flow/dice_engine/engine.mk``); the engine build
in flight (``ects-7`` onward) keeps the old ones. A review of the trial
(Design review, G1 to G5) timed both tree databases at SS and FF: 65.5 ps
at FF (87.2 ps before), crossings out of the partitions 38 ps less setup at
SS and crossings into them 8.6 ps less hold at FF, clock power 16.6% higher.
After the review the partitions are aligned with the middle of the engine's
1st and 99th percentiles rather than its median (the same point at the
99th-percentile target), and the stage stops on an unknown setting.

The trial's global route was started at 4 threads and stopped in its first
repair, when the engine build with the rebuilt partition's views took the
cores; before repair it read -77.7 ps setup and -91.9 ps hold (``ects-7``'s
route: -103.6 ps and -77.0 ps).
