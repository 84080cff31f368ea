Engine clock tree built for the engine alone
============================================

The engine flow of commit ``9de28b8`` from ``eplace-6``: clock tree, the
balance step, the scan chains stitched again in tree order, and repair in
shift and func.

The tree builder puts a hardened partition on a macro tree and clocks it
early by the insertion delay of its timing view (334 ps at SS). The clock
gates ride on that macro tree, and the free flops sit on a register tree
behind 17 delay buffers. The two trees share only the clock port's buffers.
In this session's first tree the flops met at SS but parted by up to 130 ps
at FF, because the two trees mix cells and wires differently::

    launch  u_ingress.slot_void[1]_reg/CLK   349.6 ps (FF, gated branch)
    capture u_expr.stage_void[0]_reg/CLK     476.9 ps (FF, free branch)
    slack (VIOLATED)                         -93.1 ps

and hold repair inserted 23,171 buffers, 10,896 of them for scan links
between two leaf nets. The flow now takes the partitions' clock pins off the
net before the tree, like the SRAMs', feeds each from the root by a buffer
of its own, and then delays the free register tree, early clock gates, early
leaf buffers and early partitions to one target. One SRAM had joined the
TCK tree in the first tree, so an SRAM now joins only a leaf net of its own
clock. The chains are then stitched again by leaf net (15,976 of 17,475
links on one leaf).

.. list-table::
   :header-rows: 1

   * - Figure
     - first tree (``eplace-6``, working tree)
     - ``ects-3``
   * - Engine flop arrivals at SS, p1 to p99 (ps)
     - 695 to 822
     - 617 to 671
   * - Engine flop arrivals at FF, p1 to p99 (ps)
     - not measured
     - 317 to 356
   * - Hold endpoints within 10 ps at FF before repair
     - 14,964 (shift)
     - 5,380 (shift)
   * - Hold buffers inserted
     - 23,171, hold still -61.0 ps
     - 9,994, hold +1.4 ps
   * - Setup WNS at SS in ``func`` after repair (ps)
     - not reached
     - -100.2 (TNS -1,722)
   * - Shift setup and hold after repair (ps)
     - 0.0 and -61.0
     - +0.5 and +10.0

The worst setup paths end at three clock gates' enables (-100.2, -99.3 and
-74.2 ps). A gate's clock pin arrives about 260 ps before its flops, and the
enable of ``_72553_`` comes through 20 levels of logic from
``describe_size[7]_reg``. The ``describe_dropped`` counter follows at
-96.1 ps. These paths met with ideal clocks at placement and are left to the
routing-stage repair.
