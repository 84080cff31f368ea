Engine grid ECO at the south and north edges
============================================

Run ``ir-5`` takes the grid change of trial ``ir-4g`` into the flow as the
engine stage ``6_6_grid`` (``flow/dice_engine/grid_edges.tcl``, commit
``6c8f963``) and runs it on a copy of the ``signoff-12`` database: the stage
on its threshold-voltage ECO database (``6_5_vt.odb``), then the final
database and the GDS with the same partition, in a scratch build folder
(``make`` with the earlier stages taken as built). The stage moves M8 and
M9 straps near the south and north edges from VSS to VDD, adds a VDD M8
strap along the south edge and widens the outer VDD M9 straps. It adds no
M7 metal: its V7 arrays sit inside the crossings of existing M7 and M8
straps, and the engine routes no signal above M7.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-12`` database
     - with the stage
   * - ``check_power_grid``, both rails
     - connected
     - connected (``PSM-0040``)
   * - Own IR check (``scripts/ir_map/engine_ir.tcl``, partitions fed at
       their 1,008 pin vias), VDD
     - 2.233%, partition 1 (275.0, 2.0) um
     - **1.752%**, 12.27 mV, the same corner
   * - Own IR check, VSS
     - 1.347%
     - **1.743%**, 12.20 mV, partition 1 (274.7, 1.6) um
   * - Sign-off command's ``ir`` (``--only drc,ir``), VDD
     - 2.05%, partition 1's injection column (212.3, 48.2) um
     - 1.944%, partition 3's injection column (212.3, 337.9) um
   * - Sign-off command's ``ir``, VSS
     - 2.12%, partition 1's injection column (212.3, 47.8) um
     - 2.295%, the same column

The own check gives the same figures as trial ``ir-4g``, so the stage
reproduces the trial. The command, which feeds each partition's current at
the midpoints of its 18 M6 pin shapes (the fault in the pending row
``dice_engine:ir``), reads VSS 0.17 points worse, since the column of the
injection node in the south partitions lost every second VSS M8 strap
above it. The margins of the own check are thin: 0.33 mV on VDD and
0.40 mV on VSS.

Maps, on the engine's colour scale (full red at 16.8 mV, 2.4%):
``doc/img/ir/dice_engine_virus_VDD_signoff12.png`` and
``dice_engine_virus_VSS_signoff12.png`` before, ``..._ir5.png`` after, both
from the command's voltage tables.

The same run's ``drc`` check found no marker beyond the 1,011 M4.W.3
markers of the pending row ``dice_engine:drc:rule/M4.W.3`` (5,730 s at
``-j 2``)::

    OPEN  drc          3 of 4 items passed, 5730 s
            fail rule/M4.W.3: 1011 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (97.57, 351.54) in dice_engine ...
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others

The deck samples 219 of 1,092 windows, and which of them cover the widened
outer M9 straps and the 1 um end gaps of the side-edge M9 straps was not
checked, so the wide-metal and end-of-line rules of M9 at those shapes stay
unproven until a whole sign-off run on the rebuilt engine.
