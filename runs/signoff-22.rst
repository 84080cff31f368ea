Engine sign-off of the electrical stage with partition pin buffers
==================================================================

Run ``signoff-22`` is the whole sign-off of the engine ``b4`` (``eelec-2``)
on the partition of ``signoff-17``, flow of commit ``c6b5303``, sign-off
command 1.6d at 8 jobs, recorded, in about 37 minutes, from a copy of the
working tree (lock ``N/A``). Its verdict line::

    SIGNOFF FAIL dice_engine (not signed off): 25 passed; failed: electrical; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The electrical check failed on the pending list alone: every slew and
capacitance item passed, and it asked for the pending row to go::

    fail pending/*: nothing fails under the pending row dice_engine:electrical: remove the row

Run ``signoff-22b`` is the lock and electrical checks again on the same
database from the checkout, with the row removed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 336 s

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-20`` (``b2``)
     - ``signoff-22`` (``b4``)
   * - slack, setup at SS (``func`` and ``bist`` / ``shift``)
     - +3.2 ps / +23.1 ps
     - +0.9 ps / +22.0 ps
   * - slack, hold at FF
     - +2.5 ps
     - +2.0 ps
   * - slack, output setup at SS and output hold at FF
     - 
     - +268.8 ps, +37.8 ps
   * - electrical
     - 35 slew pins
     - pass
   * - ir, VDD and VSS (``tool:`` row)
     - 2.043%, 2.414%
     - 2.031%, 2.414%
   * - drc (``tool:`` row)
     - 1,011 M4.W.3 markers
     - 1,011 M4.W.3 markers
   * - clocks (clock slew, port skew), routing, LVS, levels
     - pass
     - pass (49.4 ps, 115.4 ps)
   * - power at the virus vector
     - 282.85 mW
     - 282.93 mW
   * - cell area, placed cells
     - 13,234 um2, 81,622
     - 13,313 um2, 82,655

With the pending row gone, only the two ``tool:`` rows keep the engine's
sign-off open.
