Own checks on the signed-off partition and the clock-balanced engine
====================================================================

Run ``own-7`` is ``make flat-timing skew scan-shift bist-tap`` on the final
databases of ``signoff-17`` (partition) and ``signoff-18`` (engine ``b2``
with the in-place clock stage ``6_4_clock`` and the threshold-voltage ECO
on the partition's new views), flow of commit ``fc3c94a``.

Flat timing through the hierarchy (both netlists, each partition copy with
its SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``own-6`` (``signoff-16``)
     - ``own-7``
   * - Setup at SS, ``func`` and ``bist``
     - -8.2 ps (``_72609_/ENA``)
     - +1.5 ps
   * - Setup at SS, ``shift``
     - -2.9 ps
     - **-4.8 ps** (``scan_en`` into the ICG ``_72630_/SE``)
   * - Crossings at SS, setup
     - +21.6 ps
     - +27.1 ps
   * - Hold at FF
     - -2.0 ps on 10 crossings out of the partitions
     - +1.2 ps
   * - Skew through the hierarchy, SS / FF
     - 132.6 ps / 103.5 ps
     - **116.4 ps** / 99.1 ps
   * - Skew inside each partition, SS
     - 85.7 ps
     - 68.2 ps

Flat arrivals at SS::

    flat: engine arrivals 645.7 to 722.5 ps, median 679.3 ps (+0.0 ps from the engine's), spread 76.7 ps over 17507 sinks
    flat: g_gather[0].u_gather arrivals 693.9 to 762.1 ps, median 709.7 ps (+30.4 ps from the engine's), spread 68.2 ps over 4620 sinks
    flat: g_gather[1].u_gather arrivals 679.3 to 747.5 ps, median 695.1 ps (+15.9 ps from the engine's), spread 68.2 ps over 4620 sinks
    flat: g_gather[2].u_gather arrivals 677.0 to 745.2 ps, median 692.7 ps (+13.4 ps from the engine's), spread 68.2 ps over 4620 sinks
    flat: g_gather[3].u_gather arrivals 670.4 to 738.6 ps, median 686.2 ps (+6.9 ps from the engine's), spread 68.2 ps over 4620 sinks
    flat: earliest u_hash.g_way[0].u_way.u_code.genblk1.g_256x128.u_mem/clk, latest g_gather[0].u_gather/u_window.row_code[442]_reg/CLK

The engine's own spread fell from 120.6 ps (633.4 to 766.0 ps) to 76.7 ps
with the clock stage; what is left through the hierarchy is partition 0,
whose clock pin comes 23 ps after partition 3's. The shift miss is counted
from the flat design's reference register, which sits inside partition 3
(693.4 ps); the engine's own shift reading is +8.3 ps.

The own skew script passes at the partition (70.4 ps at SS, 56.0 ps at FF)
and fails at the engine (340.7 ps at SS, 218.0 ps at FF), because it counts
each partition's clock pin as a sink at the pin's arrival (a weakness of
the script, listed; flat timing's figure is the one used).

Scan shift: every chain returns its pattern at its length at both levels
(8 chains, 42 s; 38 chains with the partitions' final netlists, 863 s).
BIST through the TAP: done after 23 status reads and 25,248 cycles, fail
map clear (208 s).
