Partition sign-off with a timed scan enable and a stronger grid
===============================================================

``signoff run`` (whole) on the partition built by the flow of commit
``0d1de18`` with ``GATHER_FINAL_STAGE=6_3_route``, that is straight from
detailed routing and without the ECO stage: the shift-mode enable tree of
``672f6fb`` and the grid of ``17013e9`` (run ``pdn-1``). Verdict::

    SIGNOFF OPEN dice_gather (not signed off): 26 passed; open: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-1``
     - ``signoff-3``
   * - Setup at SS, ``func`` and ``bist``
     - +5.1 ps (after the ECO stage)
     - -40.3 ps, 24 endpoints (no ECO stage)
   * - Setup at SS, ``shift``
     - -1,297.6 ps
     - -25.7 ps, 276 endpoints, ``scan_en`` to ``u_march.rdata_q[161]_reg/SE``
   * - Hold, worst mode and corner
     - -55.9 ps (``shift``)
     - +1.7 ps
   * - Static drop, VDD and VSS
     - 2.65% and 2.41%
     - 0.714% and 0.678% (limit 0.6%)
   * - Slew at SS
     - 140 pins over 320 ps
     - 240 pins, worst 436 ps at bank ``SE`` pins
   * - Power at the virus vector
     - 50.0 mW
     - 51.1 mW

The worst drop moved from the bank pin channel in the lower band (55, 12 um)
to the middle band above the banks (100.2, 45.6 um), where the uniform
estimate of ``pdn-1`` also put it (2.5 mV there, 5.0 mV at the virus
vector). The slew misses now sit at the far ends of the scan enable tree,
whose fanout limit of 24 leaves buffers of 24 SE pins at 436 ps. The check
``port_buffers`` also fails: the eight ``scan_out`` ports meet the chains'
last flops without a buffer.

Func setup misses by 40.3 ps because the ECO stage did not complete in this
session's first attempt: after an hour of routing it stopped in the final
placement check (DPL-0033) on six resized cells that overlapped locked
neighbours, and its database was lost. The stage was fixed in ``0d1de18``
and run again (reach 0.5 um, 3,574 nets), and its own figures before routing
were func +0.2 ps and shift -7.3 ps. That database had not been signed off
when this record was written.
