Engine sign-off with the hold step's 5 ps margin
================================================

Run ``signoff-23`` is the whole sign-off of the engine ``b6`` (``ehold-1``:
the route of ``b4`` with the threshold-voltage hold step at a 5 ps margin)
on the partition of ``signoff-17``, flow of commit ``7597da8``, sign-off
command 1.6d at 8 jobs, recorded, from the checkout, in about 36 minutes.
Its verdict line::

    SIGNOFF OPEN dice_engine (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-20`` (``b2``)
     - ``signoff-22`` (``b4``)
     - ``signoff-23`` (``b6``)
   * - lock
     - pass
     - not compared (run from a copy)
     - pass
   * - slack, setup at SS (``func`` and ``bist`` / ``shift``)
     - +3.2 ps / +23.1 ps
     - +0.9 ps / +22.0 ps
     - +0.9 ps / +22.0 ps
   * - slack, hold at FF
     - +2.5 ps
     - +2.0 ps
     - +3.3 ps
   * - electrical
     - 35 slew pins
     - pass (stale pending row)
     - pass
   * - ir, VDD and VSS (``tool:`` row)
     - 2.043%, 2.414%
     - 2.031%, 2.414%
     - 2.031%, 2.414%
   * - drc (``tool:`` row)
     - 1,011 M4.W.3
     - 1,011 M4.W.3
     - 1,011 M4.W.3
   * - power at the virus vector
     - 282.85 mW
     - 282.93 mW
     - 282.92 mW

Every check but the two ``tool:`` rows passes. The worst hold path at FF is
now ``in_data[396]`` into ``u_ingress.g_feed[3].u_feed.data_chain[12]``.
