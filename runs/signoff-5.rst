Engine: first whole sign-off
============================

``signoff run`` (whole) on the engine of ``eroute-1`` (final database taken
from detailed routing, no ECO stage; commit ``5ac911e``), with the
partition of ``signoff-4`` as its hardened views and GDS. 2,503 s at ``-j
10``. Verdict::

    SIGNOFF FAIL dice_engine (not signed off): 18 passed; failed: crossings,
    macros, clocks, constrained; open: routing, ir, drc, lvs, slack,
    electrical, levels

Passed: lock, design, bench, coverage, placement, size, structure, grid,
equiv, parasitics, corners, gatesim, power, exceptions, sdc, mutants, rtl,
goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - setup -66.7 ps at SS on 70 endpoints, worst from
       ``u_ingress.g_feed[3].u_feed.read_pointer[0]_reg`` into partition 3's
       ``req_code[18]``; hold -5.1 ps at FF on 7 endpoints into the remap
       buffer SRAM's ``wd_in``
   * - electrical
     - 311 pins over 320 ps at SS, worst 1.55 ns at the ``scan_out`` gates'
       inputs from the partitions' chains; 38 scan ports without a buffer
   * - clocks
     - clock slew 139 ps at TT against 60 ps on 96 register clock pins
   * - routing, lvs
     - 43 router violations, 34 shorts, most of them ``in_data`` pins on
       M6 at the west edge against the grid's M6 straps; LVS sees 2 of the
       shorts joining a supply with ``in_data`` pins
   * - drc
     - M4.W.3 (1,323 markers near (98, 351) um), M6.AUX.3 and M6.S.1 at the
       die's edges (219 of 1,092 windows run)
   * - ir
     - 2.09% on VDD and 2.13% on VSS at 268 mW against 1.8%, worst inside
       partition 1 near (212, 48) um
   * - macros
     - the east partitions lie 36 nm past the die's east edge (place_macro
       snapped them from 144.828 up to 144.864 um), and the engine was
       built with the placed partition's LEF, which differs from the routed
       one in 13 obstruction layers
   * - crossings
     - the BIST handshake registers carry their ``_reg`` names in the routed
       netlist, which the configuration's entries did not name (75
       crossings unlisted); the partitions' ``scan_out`` pins had no timing
       arc in the views
   * - constrained
     - 32 engine ``scan_out`` ports unconstrained: the partition views,
       written with ``scan_en``, ``scan_in`` and ``test_mode`` held by case
       analysis, had no arcs to the partitions' ``scan_out``
   * - levels
     - the partition's own run (``signoff-4``) is OPEN

The configuration's crossing entries and the views were mended for
``signoff-6``. The IR maps of this run are
``doc/img/ir/dice_engine_virus_*_signoff5.png``.
