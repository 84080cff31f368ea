Partition current in the engine's static drop
=============================================

The engine misses its 1.8% share of the static drop at the virus vector by
the partitions alone. The IR folder of ``signoff-13`` (the database of
``signoff-12``, commit ``caa8b61``, 268.6 mW) reports::

    drop/VDD  2.0519 % (at most 1.8), 14.4 mV at g_gather[1].u_gather (212.286, 48.182)
    drop/VSS  2.1226 % (at most 1.8), 14.9 mV at g_gather[1].u_gather (212.274, 47.798)

The four worst instances of the voltage table are the four partitions
(13.6 to 14.9 mV). The engine's own worst cells are ``wire6858`` at 5.33 mV
on VDD and 6.69 mV on VSS, at (65.8, 97.7 to 98.0) um, just outside
partition 0 beside the point where its current is injected (see below).
This record finds where that drop is taken and what the layout can do about
it. It was made with ``scripts/ir_map/ir_entry.py`` on that folder, the
engine's final DEF and the partition's abstract::

    python3 scripts/ir_map/ir_entry.py build/signoff/dice_engine/ir \
        --def build/dice_engine/6_final.def \
        --lef build/dice_gather/views/dice_gather.lef \
        --own build/signoff/dice_gather/ir

Where the partition's current enters
------------------------------------

Each partition draws 51.0 mW, 72.84 mA per rail. In the layout it draws
this current through 18 M6 pin shapes per rail, each 133 um long. The
engine lands on them with 882 via arrays of 28 cuts per rail and partition,
one on every pin shape every 2.7 um. In the partition's own sign-off run
(``signoff-11``) the current leaves the pins through 1,008 vias to M5 spread
over the whole width. The engine's run puts it somewhere else::

    g_gather\[1\].u_gather VDD draws 72.84 mA through 18 pin shapes on M6, x 145.80 to 278.80 um
      layout has 882 via arrays of 28 cuts onto them
      current enters at 18 nodes of at least 1% (72.84 mA), x 212.27 to 212.30 um, y 1.98 to 93.78 um
      top node 8.8%, top 5 35.0% of the partition's current
      170 of 882 via arrays onto the pins carry 90% of their current, the hottest 3.469 mA
    own run VDD: 72.84 mA leaves the pins through 1008 vias to M5, top via 0.40%, top ten 3.5%
      share by tenth of the width: 10.0% 8.8% 12.6% 8.8% 9.8% 10.3% 8.4% 12.1% 10.0% 9.2%

.. list-table::
   :header-rows: 1

   * - Where the current enters the partition (per rail)
     - Layout (partition's own run)
     - Engine's sign-off run
   * - Nodes or vias
     - 1,008 vias along 18 pin shapes
     - 18 nodes, one at the midpoint of each pin shape
   * - Extent across the width
     - 8.4% to 12.6% of the current in each tenth
     - all at x = 67.55 to 67.58 um of 135.1 um
   * - Largest single share
     - 0.40% (VDD), 0.41% (VSS)
     - 7.3% to 10.1%
   * - Five largest shares
     - under 2.5%
     - 32.4% to 39.4%

The same pattern holds at all four partitions and on both rails. The check
puts a block's current where the layout does not: it gives each pin shape a
single node at its midpoint, ties the 18 nodes to one instance node (the
voltage table lists the partition at M1 at the mean of the midpoints) and
draws the whole 51.0 mW there. This is a fault of the command, which
belongs in the pending row ``dice_engine:ir`` with its figure and cause. The
flow does not work round it.

Where the drop is taken
-----------------------

The voltage table holds instances only, so the script rebuilds each grid
node's drop from the currents. How it does that, and how it is checked, is
given under Method. The drop on each layer at the entry column, taken at the
least-drop node within 2.7 um of the main entry node, is:

.. list-table::
   :header-rows: 1

   * - Partition, rail
     - M9
     - M8
     - M7
     - M6 via node
     - Entry node
     - Last M6 step
   * - 0, VDD
     - 7.69
     - 7.67
     - 7.99
     - 8.98
     - 14.17
     - 5.19
   * - 1, VDD
     - 7.77
     - 7.49
     - 7.73
     - 8.71
     - 14.37
     - 5.66
   * - 2, VDD
     - 6.69
     - 6.65
     - 6.85
     - 8.84
     - 13.65
     - 4.81
   * - 3, VDD
     - 6.94
     - 6.64
     - 7.19
     - 8.77
     - 13.98
     - 5.21
   * - 0, VSS
     - 6.09
     - 7.84
     - 8.19
     - 9.02
     - 14.49
     - 5.47
   * - 1, VSS
     - 6.23
     - 7.08
     - 7.39
     - 8.18
     - 14.86
     - 6.68
   * - 2, VSS
     - 7.51
     - 7.57
     - 8.05
     - 8.84
     - 14.30
     - 5.46
   * - 3, VSS
     - 6.53
     - 6.91
     - 7.13
     - 7.82
     - 14.46
     - 6.64

All figures are in mV. The drop splits into three parts:

- From the bumps over M9 and M8 to the entry column, 6.1 to 7.8 mV (about
  half). All of a partition's current must travel across the M8/M9 mesh to
  one column, 22 to 28 um from the nearest bump columns of its own rail.
- From M8 down to the M6 via nodes beside the column, 1.2 to 2.9 mV, mostly
  on M7 and in the M6 pieces between vias. The via arrays themselves lose
  at most 0.11 mV on any least-loss path.
- The last step along M6 into the single entry node, 4.8 to 6.7 mV (35% to
  45%). Each pin shape brings about 4 mA into one point over a 0.288 um
  strap (1.32 ohm/um with the check's sheet resistance).

The least-loss paths say the same: from the bump landing to the entry node
they lose 11.1 to 13.8 mV on M6 alone, running 34 to 61 um along a pin shape
towards its midpoint, while their V6, V7 and V8 cuts lose 0.01 to 0.11 mV
together. The M6 pin shapes act as collectors to the midpoint, which they
are not in the layout. There, each via array onto a pin carries about
72.84 mA / 882 = 0.083 mA, so V6 loses about 0.02 mV and the M6 piece
between two arrays, loaded along its 2.7 um, about 0.04 mV.

Fixes and what they would remove
---------------------------------

The estimates below take the measured breakdown for the check's own figure
and a per-via or per-strap reckoning for the layout.

.. list-table::
   :header-rows: 1

   * - Change
     - Removed from the check's figure
     - Removed in the layout
   * - More cuts or arrays onto the partition pins (``add_pdn_connect
       -grid partition -layers {M6 M7}``)
     - under 0.1 mV, since the V6 arrays on every least-loss path lose 0.02 mV
       or less. The 4 x 7 arrays already fill the 0.288 x 0.544 um overlap,
       so more cuts need wider pins
     - about 0.02 mV
   * - Twice the M7 copper over the partitions, if the spacing rules allow it
     - up to 0.9 mV where a path runs 40 um on M7 (partitions 0 and 2 on
       VSS), under 0.1 mV elsewhere
     - under 0.1 mV, M7 carries current down only. It also takes M7 tracks
       from the engine's own routing over the partitions
   * - More M8 and M9 copper over the partitions
     - about 1.3 mV for 20% more copper, but 1.5 um straps with 1 um spacing
       at 5 um per pair of rails already fill the layers
     - about 1 mV for 20% more copper. Not possible at this strap pitch
   * - A local strap or denser mesh at the hot spot (212, 48) um
     - a large part of the 6 to 8 mV on M8/M9
     - nothing, since no current is drawn at that point in the layout.
       Building it would only serve the check's model
   * - Clock-buffer spreading
     - nothing, as no engine cell stands at the hot spot
     - nothing
   * - Partition M6 pins twice as wide (0.576 um, in the partition's grid)
     - at least 2.4 to 3.3 mV, half the last M6 step, which would bring the
       figure to about 1.65%
     - about 0.02 mV. It also costs M6 tracks in a layer that gives a third
       of its tracks to the fabric bands

None of these changes is justified by the figures. The only ones that move
the check's figure act on the single-node injection, not on the layout. No
change is proposed to ``flow/dice_engine/pdn.tcl`` or
``flow/dice_gather/pdn.tcl`` on this evidence, and the outline and
utilization stay as they are.

Estimate for the layout
-----------------------

With the current drawn as the layout draws it, the drop at a partition's
pins comes almost entirely from spreading across the M8/M9 mesh. Each layer
gives 0.401 x 5.0 / 1.5 = 1.34 ohm per square along its own direction. The
partition's density is 72.84 mA over 13,132 um2 (5.55 uA/um2). Each VDD bump
serves a cell of 5,000 um2 (an equivalent radius of 39.9 um) from a landing
of 20 x 20 um (an equivalent radius of 11.3 um). A uniformly loaded disc fed
at its centre then gives (J R / 2) (b^2 ln(b/a) - (b^2 - a^2) / 2) = 4.8 mV,
or 0.68%, inside the bump lattice. The lattice leaves 40 um at the west and
east edges and 43 um at the south and north edges. So a partition's outer
corner is about 100 um from the nearest bump of each rail, twice the 50 um
of a point inside the lattice. The drop there is not estimated here, and it
must be measured first once the check spreads a block's current. All these
figures are estimates. Each rests on the check's sheet resistances and the
partition's power at the virus vector.

Method
------

Each node's drop is rebuilt as the least sum of current times resistance
over the grid paths from a bump landing. No path loses less than the node's
drop, and the path that follows the current back to its bump loses exactly
that. Wires get the check's sheet resistance and their strap width (from the
DEF, and the pin width from the abstract). The check splits each via array
between several node pairs, so every via resistor gets the resistance of one
cut, which bounds its voltage from above. So the rebuilt drops can only be
high. At the entry nodes they equal the check's own figure: the 18 nodes of
each partition span at most 0.04 mV, and their mean is within 0.01 mV of
the voltage table (gap +0.0% to +0.1%, against the script's 2% limit). That
closure makes the least-loss paths and the breakdown above exact, within
those 0.04 mV. An earlier version of the script lumped each via array over
all of its cuts. It fell 14.5% to 16.4% short of the check and spread 0.5 to
0.9 mV over the entry nodes. That failed closure showed that lumping understates the loss
on the node pairs that carry the most current. The fault case
``tests/faults/ir_entry.sh`` feeds the script a current that is not a number
and then a missing voltage table, and sees each fail.

Not done
--------

- No grid change was built or run, and no new sign-off run was made.
- The drop that the layout would give at the partitions' outer corners is
  not measured or bounded. Measuring it needs the check to spread a block's
  current over its pins.
- The same rebuild on the partition's own run is not exact (its one-cut
  bound overshoots the worst cell by about 9%). So the partition's own miss
  (0.695% and 0.654% against 0.6%, ``signoff-11``) is not broken down by
  layer here.
