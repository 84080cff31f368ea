Engine clock tree: early leaf nets, a detoured leaf net and the root delay
==========================================================================

The engine's final database from ``signoff-13`` (the same as ``signoff-12``)
with its sign-off parasitics, timed one corner a session, and a trial of the
clock tree stage from the placed database of ``eplace-7`` with the leaf
changes below, taken as far as the tree before repair (``6_1_cts_tree``).

Port skew
---------

The 30 port registers over the limit hang on three leaf nets that also feed
a buffer. ``u_ingress.config_program[195]_reg`` sits on
``clknet_leaf_18__42188_``, behind clock gate ``_72609_``. That net carries 16
``config_program`` flops and the long-wire buffer ``wire6819``, which
``repair_clock_nets`` added for four flops 30 um to the south.
``balance_clock_leaves`` delays only leaf nets whose loads are all flops, so
it skipped ``clkbuf_leaf_18__42188_`` and delayed ``wire6819`` alone, while
the 27 other leaves of the same gate were delayed by one to three buffers::

    clkbuf_leaf_18__42188_   in 489.8 ps   16 flops 535.1 to 539.2 ps   not delayed
    clkbuf_leaf_24__42188_   in 580.0 ps   20 flops 618.1 to 622.2 ps   behind clock_leaf_delay_1_694
    wire6825                 in 492.9 ps   expression_program[13]_reg at 529.9 ps
    clkbuf_leaf_13__42216_   in 545.7 ps   14 out_data flops 581.0 to 583.8 ps

(SS, late arrivals, sign-off parasitics.) These three nets hold the 31
earliest engine flops. The 16 ``config_program`` and 14 ``out_data`` flops
are the 30 port registers over the limit. The fix gives the flops of such a
net a twin of its leaf buffer, driven from the same input, so that both nets
are leaves that the balance step can delay (``split_mixed_leaves``).

Clock slew
----------

All 28 clock pins over 60 ps at TT are on two leaf nets.
``clknet_leaf_1__42210_`` (20 ``u_remap.u_march.rdata_q`` flops, 135 ps) is
driven by ``clkbuf_leaf_1__42210_`` at (172.7, 139.9) um, 25 um west of its
flops across the remap buffer's corner. The routed net is 112 um long for a
34 um span, 60 um of it on M2 and M3, and extracts to 4.1 kOhm and 20 fF.
``clknet_leaf_3__42209_`` (8 pins, 62.8 ps) spans 41 um, the cluster
diameter. Each leaf buffer more than 10 um from the centre of its flops is now
moved there before legalization (``centre_clock_leaves``).

Skew through the hierarchy
--------------------------

The flat figure is the spread of late arrivals at every ``core_clk``
register. At SS it is set by the engine's own flops (529.9 to 702.8 ps), and
the 31 flops above take 57 ps of it. Without them the engine spans 587.0 to
702.8 ps (115.9 ps) at SS and 357.5 to 441.1 ps (83.6 ps) at FF. The late end
is the egress's east corner of the register tree (697 to 703 ps) and the hash
stash's gated branches (676 to 695 ps). The 5% late derate scales every
arrival alike, so it adds about 8 ps to the 172.9 ps.

The partitions' clock pins are reached at 289.0 to 329.0 ps at SS and 175.5
to 222.2 ps at FF. Partition 2 is fed over a long last wire with a 147 ps edge
at its pin, and its flops sit 323 ps behind the pin against 306 ps for the
other three. Each partition's flops spread over 74 ps at SS (83.5 ps in
partition 2).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Partition view, min and max clock tree path (ps)
     - 240.9 and 324.3
     - 157.8 and 215.6
   * - Partition pin to flop median, flat (ps)
     - 305 to 306, 323 in partition 2
     - 193, 203 in partition 2
   * - Engine trunk, port to the tree builder's delay chain (ps)
     - 154.1
     - 90.2
   * - Delay chain and balance buffers ahead of the register tree (ps)
     - 225.6
     - 139.9
   * - Register tree, root to median flop (ps)
     - 249
     - 154

Trial of the tree stage
-----------------------

Figures at SS with placement parasitics, before repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``6_1_cts_tree`` of ``signoff-13``
     - trial
   * - Earliest engine flop (ps)
     - 559.7 (``config_program[195]``)
     - 634.0
   * - Engine flops p1, median, latest (ps)
     - 639.1, 654.4, 724.9
     - 640.2, 654.6, 725.0
   * - ``config_program`` flops (ps)
     - 559.7 to 664.9
     - 639.8 to 661.6
   * - Span of ``clknet_leaf_1__42210_`` (um)
     - 33.8
     - 10.8
   * - Slew at ``rdata_q[92]_reg`` (ps)
     - 49.1
     - 27.4
   * - Clock net span, p99 (um)
     - 64.8
     - 76.7

The split touched 4 leaf nets and the move 242 leaf buffers. Moving a leaf
buffer lengthens the net that feeds it, which shows in the 99th percentile of
clock net spans.

Not run: the rest of the stage, routing and extraction after these changes,
so the routed slew on the moved leaf nets and the routed port skew are not
measured. From the final database, with the 30 port registers raised to their
neighbours' arrival, the port registers' worst distance from their mean at SS
is 21.0 ps against 45.5 ps. Lifting the 31 early flops leaves the flat skew
at about 116 ps at SS and 84 ps at FF from the engine alone, over the 100 ps
limit at SS.
