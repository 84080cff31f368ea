Partition sign-off after the repaired ECO stage
===============================================

``signoff run`` (whole) on the partition of ``signoff-3`` after the ECO stage
of commit ``0d1de18`` (``ECO_REACH_UM=0.5``: 143 cells changed, 3,574 nets
routed again; the held legalization left overlaps and the stage placed again
with every cell free, as it now does). Verdict::

    SIGNOFF OPEN dice_gather (not signed off): 26 passed; open: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-3``
     - ``signoff-4``
   * - Setup at SS, ``func`` and ``bist``
     - -40.3 ps, 24 endpoints
     - -2.6 ps, 1 endpoint (``u_window.head_hot[2]_reg`` to ``resp_code[27]_reg``)
   * - Setup at SS, ``shift``
     - -25.7 ps, 276 endpoints
     - -2.2 ps, 14 endpoints (``scan_en`` to bank ``SE`` pins)
   * - Hold, worst
     - +1.7 ps
     - +8.3 ps
   * - Static drop, VDD and VSS
     - 0.714% and 0.678%
     - 0.713% and 0.670%
   * - Slew at SS
     - 240 pins
     - 187 pins, worst 425 ps at bank ``SE`` pins

The ``scan_out`` port buffer check still fails as in ``signoff-3``. The own
checks, the views and the engine still use the databases named in their
records; this database's views are in the partition's build folder.
