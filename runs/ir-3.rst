Engine static drop with the partition current at its pins
==========================================================

The sign-off command's IR check draws each partition's 51.0 mW at the
midpoints of its 18 M6 supply pin shapes per rail, tied to one node, and
reports 2.05% on VDD and 2.12% on VSS against the engine's share of 1.8%
(``signoff-13``, recorded in ``ir-2``). In the layout the engine lands 882
via arrays on each rail's pins of each partition, and the partition draws
its current through its own vias from the pins to M5 over its whole width.
That injection is a fault of the command. It stays in the pending row
``dice_engine:ir``, and the own check ``scripts/ir_map/engine_ir.tcl``
gives the engine's figure in its place.

The check
---------

The check solves the engine's grid in one OpenROAD session, with the layer
and via resistances, bump landings, supply and instance powers that the
command's generated ``VDD.tcl`` and ``VSS.tcl`` set. Only their assignments
are read, in a safe interpreter. In that session the partition pin shapes
become plain M6 wires, the partitions leave the supply nets, and each
partition's power is handed to small load cells on its pins. The load
masters are written as a LEF and read in the session, and nothing is
written back to the database. The feed is chosen with ``ENGINE_IR_FEED``.

.. list-table::
   :header-rows: 1

   * - Feed
     - Loads per partition and rail
     - Use
   * - ``vias`` (default)
     - 1,008, one at each via from the pins to M5, with that via's current
       in the partition's own run (``signoff-11``)
     - the check's figure
   * - ``landings``
     - 882, one on each engine via array onto the pins, equal shares
     - comparison
   * - ``midpoints``
     - one load whose pin holds the 18 pin midpoints, as the command does
     - validation

The check fails on a missing file, an unreadable entry or row, a partition
run whose vias lie on no pin, a grid that the solver does not report
connected, a total power that differs from the powers set by more than 1%,
a load missing from the voltage table, and a drop over the ``ir_drop_pct``
of ``signoff/dice_engine.limits.toml``. It was run on the final database of
``signoff-12`` (commit ``caa8b61``) with the ir folder of ``signoff-13``::

    ENGINE_IR_ODB=build/dice_engine/6_final.odb \
    ENGINE_IR_SETUP=build/signoff/dice_engine/ir \
    ENGINE_IR_OWN=build/signoff/dice_gather/ir \
    ENGINE_IR_LIMITS=signoff/dice_engine.limits.toml ENGINE_IR_OUT=... \
    openroad -no_init -no_splash -threads 2 -exit scripts/ir_map/engine_ir.tcl

Each run takes about 3.5 minutes for both rails at 3.0 GB.

Validation
----------

With the ``midpoints`` feed the check rebuilds the command's solution
exactly. The 202,300 rows of its voltage table outside the partitions
equal the command's to the last digit (1 uV) on both rails, and each tied
load sits at the voltage that the command gives the partition.

.. list-table::
   :header-rows: 1

   * - Rail
     - Command (``signoff-13``)
     - Own check, ``midpoints``
     - Engine cells, both
   * - VDD
     - 14.4 mV, 2.05%
     - 14.36 mV, 2.052%
     - 5.33 mV at ``wire6858``
   * - VSS
     - 14.9 mV, 2.12%
     - 14.86 mV, 2.123%
     - 6.69 mV at ``wire6858``

The command prints its worst node to three digits, so the last digit is the
only difference. The partitions' tied nodes read 13.64 to 14.36 mV on VDD
and 14.30 to 14.86 mV on VSS, as in ``ir-2``. An earlier version of the
check gave each midpoint its own load with an equal share and no tie. It
read 20.24 mV on VDD (+41%), because the tie lets a partition draw less
through its outer pins. So the tie is part of the command's model, and the
validation feed keeps it.

Results
-------

The lines of the ``vias`` run::

    engine_ir: VDD engine cells, worst 9.50 mV (1.358%) at partition_clock_root_36777 (136.3500, 1.3500) um
    engine_ir: VDD partition feeds, worst 15.63 mV (2.233%) at g_gather[1].u_gather (275.0160, 1.9770) um
    engine_ir: VSS engine cells, worst 8.50 mV (1.214%) at partition_clock_root_26776 (136.3500, 1.0800) um
    engine_ir: VSS partition feeds, worst 9.43 mV (1.347%) at g_gather[0].u_gather (95.8260, 1.5930) um
    FAIL engine_ir: VDD worst 2.233% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.347% against 1.8% (vias feed)

.. list-table::
   :header-rows: 1

   * - Feed, rail
     - Engine cells
     - Partition feeds
     - Worst place (um)
     - Against 1.8%
   * - Command, VDD
     - 5.33 mV
     - 14.36 mV (2.05%)
     - partition 1, (212.3, 48.2)
     - fails
   * - Command, VSS
     - 6.69 mV
     - 14.86 mV (2.12%)
     - partition 1, (212.3, 47.8)
     - fails
   * - ``landings``, VDD
     - 8.34 mV
     - 12.65 mV (1.807%)
     - partition 1, (273.7, 2.0)
     - fails
   * - ``landings``, VSS
     - 7.46 mV
     - 7.88 mV (1.125%)
     - partition 1, (191.3, 1.6)
     - passes
   * - ``vias``, VDD
     - 9.50 mV
     - **15.63 mV (2.233%)**
     - partition 1, (275.0, 2.0)
     - **fails**
   * - ``vias``, VSS
     - 8.50 mV
     - 9.43 mV (1.347%)
     - partition 0, (95.8, 1.6)
     - passes

With the ``vias`` feed the mean drop at a partition's feeds is 5.5 to
6.4 mV on VDD and 4.3 to 4.9 mV on VSS, close to the 4.8 mV that ``ir-2``
estimated inside the bump lattice. The worst feeds of the four partitions
on VDD are 13.92, 15.63, 12.19 and 12.63 mV (partitions 0 to 3), each at
the die's west or east edge and within 11 um of its south or north edge.

Cause
-----

The hot spot of the command is gone. Around (212, 48) um the feeds of
partition 1 drop 4.3 to 6.1 mV instead of 14.4 mV, and the VSS rail passes
with 0.45% to spare. The VDD rail still fails, now at the die's corners,
for two reasons that add:

- The banks stand along each partition's far edge, which is the die's
  south edge for partitions 0 and 1 and its north edge for 2 and 3. In the
  partition's own run 63.7% of its current leaves through the half of its
  pins on the bank side (34.9% through the quarter nearest the banks),
  while that half holds 50% of the engine's landings (49 on every pin).
  This moves the VDD figure from 1.807% (``landings``) to 2.233%
  (``vias``).
- The bump lattice leaves 43 um at the south and north edges, and its row
  nearest each of them holds two VDD bumps (x = 89 and 189 um) against
  three VSS bumps (x = 42, 142 and 242 um). The die's corners are therefore
  about 95 um from the nearest VDD bump and about 53 um from the nearest
  VSS bump.

The engine's own worst cells lie at the south edge too, in the channel
between partitions 0 and 1 (``partition_clock_root_36777`` at
(136.4, 1.4) um, 9.50 mV on VDD).

A fix must lower the resistance of the VDD path from the bumps at (89, 43) and (189, 43) um
and their neighbours to the outer corners of all four partitions, for
example with local VDD straps along the south and north edges on M8 and M9.
The bump lattice, the outline and the utilization stay as the specification
sets them. No grid change was built or run here.

How the shares combine
----------------------

The drops of the two levels add. A partition cell sees the engine's drop at
the partition pin where its current leaves plus the partition's own drop
from that pin (0.695% on VDD and 0.654% on VSS in ``signoff-11``). The sum
of the two worst figures, 2.233% + 0.695% = 2.93% on VDD and
1.347% + 0.654% = 2.00% on VSS, bounds the total against the 2.4% allowed
at virus power. It is only a bound, because the partition's worst cells
lie in its middle fabric band near (100, 46) um of its own outline, while
the engine's worst feeds lie at the partitions' outer corners. The combined drop at any one
cell is not measured.

Not checked
-----------

- The partition's internal drop is not added to the engine's figure, and
  the combined figure of the two levels is not measured.
- The ``vias`` feed takes the current of each via from the partition's own
  run, in which the pins are held at the supply. With the engine's drop on
  the pins, some current would move to the better-fed pins. This shift is
  not measured.
- The ``landings`` feed leaves out the M6 pin pieces between an engine via
  array and the partition's own vias, up to 1.35 um long. The ``vias`` feed
  includes them.
- The figures rest on the command's instance powers, which use the
  estimated SRAM read powers and typical-only macro views, so every figure
  here is an estimate.
- The voltage table holds instance nodes only. The solver's own worst node
  (15.60 and 9.43 mV, three digits) agrees, and the check fails if it lies
  deeper than the worst instance.
- The fault case ``tests/faults/engine_ir.sh`` feeds the check a power that
  is not a number, a missing command report, limits without the drop share
  and a partition run moved off its pins by 2.7 um, and sees each fail. An
  unreadable row of the voltage table is not exercised, because the table
  is written by the solver in the same session.
- The pending row ``dice_engine:ir`` still holds the command's figure.
