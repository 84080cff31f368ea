Engine sign-off with the partitions' pins aligned
=================================================

Run ``signoff-25`` is the whole sign-off of the engine ``b8``
(``eclock-3``) on the partition of ``signoff-17``, flow of commit
``9999ed2``, sign-off command 1.6d at 8 jobs, recorded, from the checkout,
in about 43 minutes. Its verdict line::

    SIGNOFF OPEN dice_engine (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-24`` (``b7``)
     - ``signoff-25`` (``b8``)
   * - slack, setup at SS (``func`` and ``bist`` / ``shift``)
     - +3.1 ps / +22.5 ps
     - +3.0 ps / +22.5 ps
   * - slack, hold at FF
     - +5.0 ps
     - +5.0 ps
   * - output setup at SS, output hold at FF (ports)
     - +260.5 ps, +34.3 ps
     - +260.5 ps, +34.3 ps
   * - lock, electrical, clocks, routing, LVS, levels
     - pass
     - pass
   * - ir, VDD and VSS (``tool:`` row)
     - 2.031%, 2.415%
     - 2.031%, 2.415%
   * - drc (``tool:`` row)
     - 1,011 M4.W.3
     - 1,011 M4.W.3
   * - power at the virus vector
     - 283.02 mW
     - 283.03 mW

The worst setup path is partition 1's ``req_ready`` into the ingress's
``g_feed[1].u_feed.occupied``, a crossing out of a partition, at +3.0 ps;
the worst hold path ``skid_data[244]`` into ``g_feed[1]``'s
``data_chain[116]`` at +5.0 ps, the hold step's margin. The ``levels``
check reads the partition's whole run as PASS on the same GDS and RTL. The
two open checks are the command's faults of the pending list; the project's
own engine IR check on this run is in ``own-14``.
