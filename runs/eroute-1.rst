Engine detailed routing
=======================

Detailed routing of the engine's global route ``egrt-1`` (views of the placed
partition, M2 to M7 for signals) at 8 threads, commit ``d82f615``
(``ENGINE_DRT_END_ITERATION=20``). A first attempt in the previous pass ran
with the stock 64 iterations and was stopped in its tenth, with 39
violations left and unchanged for four iterations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 25,773
     - 29 min
   * - 1
     - 4,114
     - 44 min
   * - 2
     - 2,905
     - 27 min
   * - 3
     - 167
     - 16 min
   * - 4
     - 74
     - 4 min
   * - 5 to 20
     - 54 to 36, 43 at the end
     - 2 to 4 min each

Total 2 h 28 min, 22 to 26 GB. The 43 violations left are on M6 (most),
M5 and M4: 19 shorts, 18 spacing and 6 end-of-line keep-out, spread over the
die rather than in one spot; ``check_antennas`` finds none. The final
database (``6_final``) was taken straight from this stage
(``ENGINE_FINAL_STAGE=6_3_route``), without the ECO stage, so the flow's
final report reads -66.7 ps setup at SS and -5.1 ps hold at FF (setup +221.0
ps at FF, hold +8.1 ps at SS). Its whole sign-off is ``signoff-5``.
