Partition sign-off of the wire and in-place ECO build
=====================================================

Run ``signoff-17`` is the whole sign-off of the partition's final database
from the stages ``6_7_wire``, ``6_8_inplace`` and ``6_9_vt`` on the
database of ``signoff-14`` (run ``wire-4``), flow of commit ``fc3c94a``,
sign-off command 1.6d at 7 jobs, recorded (``--record``), in about 14
minutes. Its verdict line::

    SIGNOFF PASS dice_gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-14``
     - ``signoff-17``
   * - slack, setup at SS in ``func`` and ``bist``
     - -12.3 ps on 5 endpoints
     - +3.25 ps (``resp_ready`` into ``pending[4]``)
   * - slack, setup at SS in ``shift``
     - +9.0 ps
     - +7.2 ps (``scan_en`` into ``u_march.rdata_q[167]/SE``)
   * - slack, hold at FF
     - +9.6 ps
     - +2.0 ps (``u_window.return_lanes[9]`` into ``row_leader[147]/SI``)
   * - electrical, slew at SS
     - 18 pins over 320 ps, worst 416 ps
     - 0 pins over, worst 282.5 ps
   * - ir, VDD and VSS
     - 0.568%, 0.542%
     - 0.567%, 0.541% (worst near (100.0, 46.2) um)
   * - power at the virus vector
     - 53.6 mW
     - 53.7 mW
   * - cells placed, utilization
     - 39,129
     - 39,293, 65.5%
   * - router violations, DRC
     - 0, 0
     - 0, 0

Every other check passes as in ``signoff-14``: lock, design, bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions, goals and faults. ``levels`` has nothing to judge
at the partition, which holds no hardened block.

This is the first level of the design with SIGNOFF PASS. The own sink
spread of the wire stage is 70.4 ps at SS and 56.0 ps at FF (own script,
limit 80 ps; ``wire-4``).
