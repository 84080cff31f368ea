Own checks on the partition of signoff-8
========================================

The project's own partition checks of commit ``64c789a`` on the partition
that ``route-2`` built from an empty build folder and ``signoff-8`` judged
(``build/dice_gather/6_final.*``). The engine's final database did not exist
yet, so ``make own-checks`` could not run as a whole. The partition's scripts
were run directly instead: scan shift, the layout checks and clock skew at SS
and FF.

.. list-table::
   :header-rows: 1

   * - Check
     - ``own-2`` (database of ``signoff-4``)
     - ``own-3``
   * - Scan shift through the eight chains (Icarus, four-state)
     - PASS, 576 or 577 flops a chain
     - PASS, 576 or 577 flops a chain, 1,254 shift cycles (38 s)
   * - Core utilization and outline
     - PASS, 62.5% routed, 1.390:1
     - PASS, 63.0% of 12,635 um2, 135.11 x 97.20 um, 1.390:1
   * - Starting utilization and fixed outline
     - PASS, 55.2%
     - PASS, 55.2% against 54% within 2 points
   * - Clock skew at SS, spread of sink arrivals
     - **FAIL**, 95.8 ps
     - **FAIL**, 80.4 ps against 80 ps
   * - Clock skew at FF
     - PASS, 69.5 ps
     - PASS, 53.6 ps

The skew script's lines::

    skew: core_clk reaches 4620 sinks through 604 buffers and 86 clock gates, 148 dummy loads, widest net 20 loads
    skew: SS arrivals 335.3 to 415.7 ps, median 375.0 ps, over 4620 sinks
    skew: earliest g_bank\[2\].u_bank.u_sram.g_256x32.u_mem/clk, latest u_window.return_half\[62\]_reg/CLK
    FAIL clock skew: SS spread 80.4 ps over 4620 sinks, limit 80 ps (report_clock_skew 222.2 ps setup, -143.1 ps hold)
    PASS clock skew: FF spread 53.6 ps over 4620 sinks, limit 80 ps (report_clock_skew 144.3 ps setup, -98.9 ps hold)

The spread narrowed from 95.8 ps to 80.4 ps against ``own-2`` and misses the
limit by 0.4 ps at SS. Its two ends are a bank macro's clock pin (earliest)
and a register of the window's return stage (latest). The same figure comes
back on the final partition after the threshold-voltage ECO (``own-4``),
whose 17 swaps are all on data paths.

Not run here: BIST through the TAP and the engine's scan shift, skew and
layout checks, which need the engine's final database; flat timing through
the hierarchy; the SLVT share; and the fault tests. All of these ran in
``own-4``.
