Engine sign-off with the pending rows rewritten
===============================================

``signoff run -j 12`` (whole) on the engine's final database of ``evt-2``,
with the partition of ``signoff-11``, commit ``caa8b61``, 47 minutes. The
database is the one that ``signoff-12`` judged: the two reports list the same
input files with the same hashes. ``signoff-12`` ended SIGNOFF FAIL only
because its slack check found nothing under its pending row::

    nothing fails under the pending row dice_engine:slack: remove the row

The rows for slack, lvs and macros were then removed from
``signoff/pending``, and the rows for routing, ir, drc, clocks, electrical
and levels were rewritten with the figures of ``signoff-12``. Verdict::

    SIGNOFF OPEN dice_engine (not signed off): 23 passed; open: routing,
    ir, drc, clocks, electrical, levels; not applicable: frozen, antenna,
    rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-12``
     - ``signoff-13``
   * - slack
     - fail (pending row without a miss)
     - pass: setup +3.2 ps at SS, hold +2.2 ps at FF and +5.4 ps at TT
   * - lvs, macros
     - pass, with pending rows
     - pass
   * - routing
     - open: 6 metal spacing (4 on M4, 2 on M5)
     - open, the same
   * - ir
     - open: 2.05% VDD, 2.12% VSS at 268.6 mW
     - open, the same
   * - drc
     - open: M4.W.3, 1,011 markers near (97, 351) um
     - open, the same
   * - clocks
     - open: port skew 93.0 ps at SS on 30 of 1,551 port registers, clock
       slew 135 ps at TT on 28 pins
     - open, the same
   * - electrical
     - open: 121 slew pins at SS, worst 2.586 ns at ``_59677_/A``
     - open, the same
   * - levels
     - open: the partition's ``signoff-11`` is OPEN
     - open, the same
   * - Passed
     - 22
     - 23

Every figure of the two reports is the same except the RTL simulation time
of the bench check. Some of the report's own lines::

    size: 45336 cells (at most 54000), buffers and ties aside; 36000 planned
    mutants: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    drop/VDD: 2.0519 % (at most 1.8), 14.4 mV at g_gather[1].u_gather (212.286, 48.182)
    port_skew/func/SS/core_clk: 0.092972 ns (at most 0.04545), u_ingress.config_program[195]_reg/CLK at 0.4953, mean 0.5883; 30 of 1551 port registers over

The checks that passed are unchanged from ``signoff-12``, among them lvs,
macros, crossings, equiv, rtl, gatesim, power, sdc, constrained and
exceptions. The sign-off's own skew figure is 163.8 ps, and the slack check
times the partitions by their Liberty views, not flat. Flat timing through
the hierarchy is the project's own check (``own-4``), and it fails. The
three surviving mutants (``u_mbist.settle``, the combining compare in
``g_gather[1]``, ``u_reset_sync.sync1_n`` never reset) pass the check's
threshold but are still to be caught by the testbench.
