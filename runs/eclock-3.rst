Partition clock pins within 2 ps
================================

Run ``eclock-3`` is the engine build ``b8``: the detailed route of ``b7``
(``eelec-4``) with the clock stage ``6_4_clock`` bringing each partition's
clock pin to within 2 ps of the earliest partition pin at SS in place of
6 ps, then the threshold-voltage, grid, final and GDS stages, at 6 threads
(working tree on commit ``e160263``, committed with this record).

In flat timing on ``b7`` (``own-13``) the engine's own sinks spread
77.6 ps at SS, but the spread through the hierarchy was 101.7 ps: the
engine's first sink is a hash code SRAM at 644.4 ps, whose driver the clock
stage had already given the slow flavour, and the last is partition 2's
latest register at 746.1 ps, its pin 5.8 ps after partition 3's. The four
copies share one tree, so each partition's latest register sits a fixed
356.7 ps after its pin, and a pin within 2 ps of partition 3's brings the
latest partition sink to about 742 ps::

    eco: partition clock pin g_gather[0].u_gather/core_clk 406.0 to 385.0 ps (target 385.5 ps), 7 of 13 chain cells faster
    eco: partition clock pin g_gather[1].u_gather/core_clk 390.0 to 383.5 ps (target 385.5 ps), 2 of 14 chain cells faster
    eco: partition clock pin g_gather[2].u_gather/core_clk 389.4 to 382.8 ps (target 385.5 ps), 2 of 11 chain cells faster
    eco: partition clock pin g_gather[3].u_gather/core_clk 383.5 to 383.5 ps (target 385.5 ps), 0 of 12 chain cells faster
    eco_vt: setup WNS 3.0 ps, TNS 0.0 ps after 737 cells swapped
    eco_vt: func hold WNS 5.0 ps after 0 swaps undone, 0 of 0 capture registers slower

(``b7`` moved partition 0 to 387.9 ps and left partition 2 at 389.4 ps.)
Flat timing on ``b8`` (``own-14``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``own-13`` (``b7``)
     - ``own-14`` (``b8``)
   * - Through the hierarchy, SS
     - 101.7 ps (FAIL)
     - 97.6 ps
   * - Through the hierarchy, FF
     - 96.2 ps
     - 95.5 ps
   * - Crossings, setup at SS
     - +22.2 ps
     - +11.0 ps
   * - Crossings, hold at FF
     - +11.7 ps
     - +12.4 ps
   * - Setup at SS (func and bist; shift), hold at FF
     - +3.1 ps; +15.7 ps; +2.6 ps
     - +3.1 ps; +16.6 ps; +2.6 ps

The earlier pins cost the crossings into the partitions 11 ps of setup, as
expected, and both corners pass with 2.4 ps and 4.5 ps to spare. The margin
is thin: the stage aligns the pins at SS only, and at FF partition 0's
latest register still comes 18.6 ps after partition 3's (483.9 against
465.3 ps), so FF sets its own tail.
