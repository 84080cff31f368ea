Static IR drop
==============

The engine and its partitions share the specification's 2.4% of static drop
at the virus vector's power (3% at 1.25 times that power) as 1.8% for the
engine's grid, from the bumps to every engine cell and partition pin, and
0.6% for a partition's grid, from its pins to its cells. This document gives
the maps of the virus vector at each level and rail, before and after each
grid change, and the table of the worst drops.

You can draw the maps of a sign-off run with ``make ir-maps`` (both levels,
from the command's ``ir/NET.voltage.csv``). Every map of a level shares one
colour scale, from blue at no drop to red at full scale: 5.6 mV (0.8%) for
the partition and 16.8 mV (2.4%) for the engine. Black is where the table
has no node, such as macros and, at the engine, the partitions, whose own
maps stand beside.

Worst drop of each rail
-----------------------

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Run
     - Worst drop
     - Where
     - Grid
   * - Partition VDD
     - ``signoff-1``
     - 2.65%
     - fabric bands
     - first grid: M5 straps 0.12 um every 5.4 um, no M6 pairs at the band
       edges
   * - Partition VDD
     - ``signoff-3``
     - 0.714%
     - middle fabric band above the banks
     - M6 pairs at the band edges, M5 straps 0.216 um every 2.7 um on
       two-cut stacks
   * - Partition VDD, VSS
     - ``signoff-11``
     - 0.695%, 0.654%
     - middle fabric band above the banks, near (100, 46) um
     - as ``signoff-3``
   * - Partition VDD, VSS
     - ``signoff-14``
     - **0.568%**, **0.542%**
     - the same band, (99.9, 46.2) and (101.4, 45.9) um
     - M5 straps every 1.8 um
   * - Engine VDD, VSS, the command's figure
     - ``signoff-5``
     - 2.09%, 2.13%
     - partition 1's injection column near (212, 48) um
     - first engine grid
   * - Engine VDD, VSS, the command's figure
     - ``signoff-12``
     - 2.05%, 2.12%
     - partition 1's injection column (212.3, 48.2) um
     - as built, M7 straps twice as dense over the partitions
   * - Engine VDD, VSS, own check
     - ``ir-3``
     - 2.233%, 1.347%
     - partition 1's south-east corner (275.0, 2.0) um; partition 0's
       south-west corner (95.8, 1.6) um
     - as ``signoff-12``
   * - Engine VDD, VSS, own check
     - ``ir-5``
     - 1.752%, 1.743%
     - partition 1's south-east corner (275.0, 2.0) um; (274.7, 1.6) um
     - grid ECO at the south and north edges (stage ``6_6_grid``)
   * - Engine VDD, VSS, the command's figure
     - ``ir-5``
     - 1.944%, 2.295%
     - injection columns of partitions 3 and 1
     - as the line above
   * - Partition VDD, VSS
     - ``signoff-17``
     - **0.567%**, **0.541%**
     - (99.9, 46.2) and (101.4, 45.9) um
     - as ``signoff-14``
   * - Engine VDD, VSS, own check
     - ``own-9``
     - 1.835%, 1.767%
     - partition 1's south-east corner (275.0, 2.0) and (274.7, 1.6) um
     - the grid ECO on the engine build ``b2``
   * - Engine VDD, VSS, the command's figure
     - ``signoff-20``
     - 2.043%, 2.414%
     - injection columns of partitions 3 and 1, (212.3, 337.9) and
       (212.3, 47.8) um
     - as the line above
   * - Engine VDD, VSS, own check
     - ``own-11``
     - **1.725%**, **1.767%**
     - partition 1's south-east corner (275.0, 2.0) and (274.7, 1.6) um
     - M9 joined to 4 um at the corners (``irjoin-1``), engine build ``b4``
   * - Engine VDD, VSS, the command's figure
     - ``signoff-22``
     - 2.031%, 2.414%
     - injection columns of partitions 3 and 1
     - as the line above
   * - Partition VDD, VSS
     - ``release-4``
     - **0.344%**, **0.306%**
     - (65.4, 45.6) and (65.4, 45.9) um
     - as ``signoff-17``
   * - Engine VDD, VSS, own check
     - ``release-4``
     - **1.722%**, **1.767%**
     - partition 1's south-east corner (275.0, 2.0) and (276.1, 1.6) um
     - as ``own-11``
   * - Engine VDD, VSS, the command's figure
     - ``release-4``
     - 2.018%, 2.403%
     - injection columns of partitions 3 and 1, (212.3, 337.9) and
       (212.3, 47.8) um
     - as the line above

The engine's own check (``make engine-ir-own``) stands in for the command's
figure, because the command feeds each partition's whole current at the
midpoints of its 18 M6 pin shapes, tied to one node, while the engine lands
882 via arrays on each rail's pins of each partition (pending row
``dice_engine:ir``, runs ``ir-2`` and ``ir-3``). The own check draws each
partition's current at its 1,278 pin vias, as the partition's own run draws
it.

What fixed each hot spot
------------------------

In the partition, the first grid fed the cells in the fabric bands along M5
from M6 straps far from the band edges (``signoff-1``). A VDD and VSS pair of
M6 straps at each band edge, and M5 straps twice as wide and twice as dense,
brought the drop from 2.65% to 0.714% (``pdn-1`` trials, ``signoff-3``). The
rest sat above the middle banks, where the crossbar routes take the M5
tracks. M5 straps every 1.8 um took it to 0.568% (``signoff-14``), at the
cost of 184 overflowed global routing tiles at the partition's centre, which
the detailed route cleared.

At the engine, the corners of the die lie about 95 um from a VDD bump and
53 um from a VSS bump, because the edge rows of the bump lattice hold two VDD
bumps against three VSS bumps, and the banks along the south and north edges
draw most of each partition's current. The grid ECO hands every second VSS
M8 strap within 34 um of those edges and the side-edge M9 straps within
90 um of them to VDD, adds a VDD M8 strap along the south edge and widens the
outer VDD M9 straps into the free edge (trials ``ir-4a`` to ``ir-4g``). It
runs on the routed database, above the engine's signal layers.

Maps
----

Partition, ``signoff-11`` (the grid of ``signoff-3``), VDD and VSS:

.. image:: img/ir/dice_gather_virus_VDD_signoff11.png
.. image:: img/ir/dice_gather_virus_VSS_signoff11.png

Partition, ``signoff-14`` (M5 straps every 1.8 um), VDD and VSS:

.. image:: img/ir/dice_gather_virus_VDD_signoff14.png
.. image:: img/ir/dice_gather_virus_VSS_signoff14.png

Partition, ``signoff-17`` (the grid of the release partition), VDD and VSS:

.. image:: img/ir/dice_gather_virus_VDD_signoff17.png
.. image:: img/ir/dice_gather_virus_VSS_signoff17.png

The first partition maps (``signoff-1``, ``dice_gather_virus_*_before.png``)
and those of ``signoff-3`` were drawn each on its own scale, and their tables
are no longer kept, so they are not drawn again on the common scale.

Engine, the command's tables, before (``signoff-12``) and after (``ir-5``)
the grid ECO:

.. image:: img/ir/dice_engine_virus_VDD_signoff12.png
.. image:: img/ir/dice_engine_virus_VDD_ir5.png
.. image:: img/ir/dice_engine_virus_VSS_signoff12.png
.. image:: img/ir/dice_engine_virus_VSS_ir5.png

Engine, the own check's tables, before (``ir-3``) and after (``ir-5``):

.. image:: img/ir/dice_engine_own_VDD_ir3.png
.. image:: img/ir/dice_engine_own_VDD_ir5.png
.. image:: img/ir/dice_engine_own_VSS_ir3.png
.. image:: img/ir/dice_engine_own_VSS_ir5.png

The engine build ``b2``, the command's tables (``signoff-20``) and
the own check's (``own-9``), VDD and VSS. The own check still reads VDD
0.035% over the engine's share at partition 1's south-east corner:

.. image:: img/ir/dice_engine_virus_VDD_signoff20.png
.. image:: img/ir/dice_engine_virus_VSS_signoff20.png
.. image:: img/ir/dice_engine_own_VDD_own9.png
.. image:: img/ir/dice_engine_own_VSS_own9.png

Most of the drop into partition 1's south-east corner is taken on M9 between
the bumps and the south edge (``irwhatif-1``: with M9 at a hundredth of its
resistance the own check read 0.32%). The grid ECO therefore joins each M9
piece that it hands to VDD at the corners to its VDD neighbour, which makes
4 um of M9 of two 1.5 um straps. The own check on the engine build ``b4``
(``own-11``) reads 1.725% on VDD, within the share, and VSS is unchanged:

.. image:: img/ir/dice_engine_own_VDD_own11.png
.. image:: img/ir/dice_engine_own_VSS_own11.png

The release run ``release-4``, the command's tables of the partition and of
the engine (``make ir-maps``), VDD and VSS, on the same scales:

.. image:: img/ir/dice_gather_virus_VDD_release4.png
.. image:: img/ir/dice_gather_virus_VSS_release4.png
.. image:: img/ir/dice_engine_virus_VDD_release4.png
.. image:: img/ir/dice_engine_virus_VSS_release4.png

The first engine maps at virus power (``signoff-5``) were drawn on their own
scale and their tables are no longer kept.

Open
----

The release run ``release-4`` meets both shares. Its engine, which has the
grid of the engine build ``b4``, reads 1.722% on VDD and 1.767% on VSS by
the own check, and its partition reads 0.344% and 0.306% in its sign-off.
Together they take 2.07% of the 2.4% total on each rail at the virus power. The release
engine's own check reads nearly the same worst drops as ``own-11``, at the
same corner of partition 1, so the own check's maps of ``own-11`` above
stand for its own check. The command's own engine figure (2.018% and 2.403%
in ``release-4``) stays a ``tool:`` row.
