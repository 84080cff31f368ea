Partition sign-off from an empty build folder
=============================================

``signoff run -j 3`` (whole) on the partition of ``route-2`` (commit
``64c789a``, built from an empty build folder), 25 min 52 s. Verdict::

    SIGNOFF OPEN dice_gather (not signed off): 26 passed; open: ir, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-4``
     - ``signoff-8``
   * - Setup at SS, ``func`` and ``bist``
     - -2.6 ps, 1 endpoint
     - -3.7 ps, 2 endpoints (``u_window.return_row[1]_reg`` to the enable
       of clock gate ``_53084_``), 4.5 ps in all
   * - Setup at SS, ``shift``
     - -2.2 ps, 14 endpoints
     - +3.3 ps (passes)
   * - Hold, worst
     - +8.3 ps
     - +6.9 ps at FF
   * - Static drop, VDD and VSS
     - 0.713% and 0.670%
     - 0.695% and 0.654% (4.87 mV at (100.17, 45.63) um)
   * - Slew at SS
     - 187 pins, worst 425 ps at bank ``SE`` pins
     - 97 pins, worst 377 ps at ``_42155_/B``, on data nets that placement
       buffers drive (41 and 42 pins at FF and TT)
   * - Port buffers
     - 8 ``scan_out`` ports without one
     - passes
   * - Clock slew at TT
     - passes
     - 40.4 ps (passes)

Power at TT on the virus window: 51.0 mW. Own checks on this database, run
with the scripts directly (the engine's final database did not exist yet):
scan shift through the eight chains passes; starting utilization 55.2% and
the fixed outline pass; skew at SS 80.4 ps over 4,620 sinks against 80 ps
fails by 0.4 ps, and at FF 53.6 ps passes.
