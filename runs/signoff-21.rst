Engine sign-off of the electrical stage's first build
=====================================================

Run ``signoff-21`` is the whole sign-off of the engine ``b3`` (``eelec-1``)
on the partition of ``signoff-17``, flow of commit ``c6b5303`` without its
partition pin step, sign-off command 1.6d at 8 jobs, recorded, in about
38 minutes. It ran from a copy of the working tree outside the checkout, so
its lock check found no lock to compare (``N/A``). Its verdict line::

    SIGNOFF OPEN dice_engine (not signed off): 25 passed; open: ir, drc, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-20``
     - ``signoff-21``
   * - slack, setup at SS (``func`` and ``bist`` / ``shift``)
     - +3.2 ps / +23.1 ps
     - +3.1 ps / +21.0 ps
   * - slack, hold at FF
     - +2.5 ps
     - +2.6 ps
   * - electrical, slew at SS
     - 35 pins
     - 2 pins: ``g_gather[0].u_gather/tbl_data[190]`` 85.6 ps and ``tbl_data[206]`` 82.3 ps against 80 ps; TT and FF pass
   * - ir, VDD and VSS (``tool:`` row)
     - 2.043%, 2.414%
     - 2.031%, 2.414%
   * - drc (``tool:`` row)
     - 1,011 M4.W.3 markers
     - 1,011 M4.W.3 markers
   * - clocks, routing, LVS, levels
     - pass
     - pass
   * - power at the virus vector
     - 282.85 mW
     - 283.03 mW
   * - cell area
     - 13,234 um2
     - 13,339 um2

The joined M9 pieces of the grid ECO (``irjoin-1``) gave the deck no new
marker in the windows it ran on. A scratch check of the whole GDS's M9
against the deck's two wide-metal rules (width over 4 um, and 1 um between
edges of 1 um or more) found none; the same check found one of each on a
copy with a 4.1 um box and a 0.5 um gap added, so it can fail.
