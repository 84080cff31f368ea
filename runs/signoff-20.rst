Engine sign-off with the partitions' clock pins brought together
=================================================================

Run ``signoff-20`` is the whole sign-off of the engine ``b2`` on the
partition of ``signoff-17``, on the stages of ``eskew-1``: the detailed
route of ``eroute-3``, the in-place clock stage ``6_4_clock`` with the
partitions' clock pins within 6 ps of the earliest, the threshold-voltage
ECO with its launch round and shift margin (724 cells), the grid ECO, final
and GDS, flow of commit ``e304556``, sign-off command 1.6d at 8 jobs,
recorded (``--record``), in about 45 minutes. Its verdict line::

    SIGNOFF OPEN dice_engine (not signed off): 26 passed; open: ir, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Run ``signoff-19`` was the same sign-off of the first build of ``eskew-1``
(pins within 5 ps, 781 cells), which flat timing then failed for hold at FF
by 0.4 ps. It gave the same verdict with setup +3.58 ps and hold +2.52 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-18``
     - ``signoff-20``
   * - slack, setup at SS (``func`` and ``bist`` / ``shift``)
     - +4.5 ps / +8.3 ps
     - +3.2 ps / +23.1 ps
   * - slack, hold at FF
     - +2.5 ps
     - +2.5 ps
   * - electrical, slew at SS
     - 35 pins
     - 35 pins (the same; open)
   * - ir, VDD and VSS (``tool:`` row)
     - 2.043%, 2.414%
     - 2.043%, 2.414% (open)
   * - drc (``tool:`` row)
     - 1,011 M4.W.3 markers
     - 1,011 M4.W.3 markers (open)
   * - clocks, routing, LVS, levels
     - pass
     - pass
   * - power at the virus vector
     - 282.8 mW
     - 282.85 mW

Moving the partitions' clock pins left the checks of the engine's clocks
passing. The slew pins are those of ``signoff-18``, since no wire changed.
