Engine sign-off with the partition of signoff-17
================================================

Run ``signoff-18`` is the whole sign-off of the engine ``b2`` on the
partition of ``signoff-17``: the detailed route of ``eroute-3``, the
in-place clock stage ``6_4_clock`` (55 clock cells to another threshold
voltage: the engine's sinks from 633.4 to 766.0 ps down to 645.7 to
722.4 ps at SS), the threshold-voltage ECO on the partition's new views
(467 cells faster, setup -23.6 to +4.5 ps), the grid ECO, final and GDS,
flow of commit ``fc3c94a``, sign-off command 1.6d at 8 jobs, recorded
(``--record``), in about 46 minutes. Its verdict line::

    SIGNOFF OPEN dice_engine (not signed off): 26 passed; open: ir, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-16``
     - ``signoff-18``
   * - slack, setup at SS (``func``, ``bist`` / ``shift``)
     - -8.2 ps (``_72609_/ENA``) / pass
     - +4.5 ps / +8.3 ps (pass)
   * - slack, hold at FF
     - +2.5 ps
     - +2.5 ps
   * - electrical, slew at SS
     - 35 pins
     - 35 pins (the same; open)
   * - ir, VDD and VSS (``tool:`` row)
     - 2.041%, 2.412%
     - 2.043%, 2.414% (open)
   * - drc (``tool:`` row)
     - 1,011 M4.W.3 markers
     - 1,011 M4.W.3 markers (open)
   * - levels
     - open (partition run ``signoff-14`` open)
     - pass (``build/signoff/dice_gather/report.json says PASS``)
   * - power at the virus vector
     - 282.6 mW
     - 282.8 mW

Routing, LVS, clocks, macros, placement, grid, crossings, equiv, gatesim,
mutants, coverage, bench and the rest pass as in ``signoff-16``. The
pending rows for the engine's slack and levels were removed before the run,
since the flow's readings passed; the run bears that out.
