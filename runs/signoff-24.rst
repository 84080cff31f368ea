Engine sign-off on the kept global routes
=========================================

Run ``signoff-24`` is the whole sign-off of the engine ``b7`` (``eelec-4``)
on the partition of ``signoff-17``, flow of commit ``e160263``, sign-off
command 1.6d at 8 jobs, recorded, from the checkout, in about 39 minutes.
Its verdict line::

    SIGNOFF OPEN dice_engine (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-23`` (``b6``)
     - ``signoff-24`` (``b7``)
   * - slack, setup at SS (``func`` and ``bist`` / ``shift``)
     - +0.9 ps / +22.0 ps
     - +3.1 ps / +22.5 ps
   * - slack, hold at FF
     - +3.3 ps
     - +5.0 ps (``skid_data[244]`` into ``g_feed[1]``'s ``data_chain[116]``)
   * - electrical, clocks, routing, LVS, levels, lock
     - pass
     - pass
   * - ir, VDD and VSS (``tool:`` row)
     - 2.031%, 2.414%
     - 2.031%, 2.415%
   * - drc (``tool:`` row)
     - 1,011 M4.W.3
     - 1,011 M4.W.3
   * - power at the virus vector
     - 282.92 mW
     - 283.02 mW

The worst setup path is ``expression_program[215]`` into
``u_expr.op3_value[13]`` and the worst shift path ``scan_en`` into the
scan enable of ``_72702_``. The engine's session now reads the crossings out
of the partitions with the views' arcs at an early derate of 0.84
(``viewmin-1``), and hold still passes with the step's 5 ps.
