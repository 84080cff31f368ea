Engine grid at the south and north edges
=========================================

Run ``ir-3`` left the engine's own IR check at 2.233% on VDD against the
1.8% share, at the south-east corner of partition 1 (275.0, 2.0) um, with
VSS at 1.347%. The edge bump rows hold two VDD bumps against three VSS
bumps, so the die corners lie about 95 um from VDD and 53 um from VSS, and
the banks along those edges draw most of each partition's current. The
trials below move M8 and M9 copper from VSS to VDD near the south and north
edges, where VSS has the margin, and add VDD copper where the layers leave
room. The bump lattice, the outline and the utilization stay as the
specification sets them (Power grid and bumps).

Method
------

Each trial edits the special wires of a copy of the final database
(``6_final.odb`` of ``signoff-12``) with odb, runs ``check_power_grid`` on
both nets, and then runs ``scripts/ir_map/engine_ir.tcl`` on the copy with
the ``vias`` feed and the ir folders of ``signoff-13`` and ``signoff-11``.
A strap that changes rail loses its V7 and V8 arrays to the old rail and
gets the grid's own arrays (``via7_8_544_1500``, ``via8_9_1500_1500``) at
every full crossing with a strap of the new rail. M7 gains no metal, so the
engine keeps every M7 signal track. The M9 straps under the bumps are not
touched.

The last trial, ``ir-4g``, runs the exact text proposed for
``flow/dice_engine/pdn.tcl`` instead of the trial script.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD worst
     - VSS worst
   * - ``ir-3``
     - none
     - 15.63 mV (2.233%), partition 1 (275.0, 2.0)
     - 9.43 mV (1.347%), partition 0 (95.8, 1.6)
   * - ``ir-4a``
     - every VSS M8 strap within 34 um of the south and north edges to
       VDD (12 straps), a VDD M8 strap at y = 1.55 to 3.05 um joined to M7
     - 13.03 mV (1.861%), partition 1 (275.0, 2.0)
     - 18.32 mV (2.617%), partition 1 (184.3, 1.6)
   * - ``ir-4b``
     - as ``ir-4a``, but every second VSS M8 strap in the bands (6 straps)
     - 14.00 mV (2.000%), partition 1 (275.0, 2.0)
     - 11.09 mV (1.584%), partition 0 (95.8, 1.6)
   * - ``ir-4c``
     - ``ir-4b``, the south strap also joined to VDD M9 run down to it, and
       the VSS M9 straps within 30 um of each side edge (6 west, 5 east) to
       VDD below y = 75 um and above 311.1 um
     - 12.87 mV (1.839%), partition 1 (275.0, 2.0)
     - 12.37 mV (1.768%), partition 0 (1.4, 1.6)
   * - ``ir-4d``
     - ``ir-4c``, but with all twelve band VSS M8 straps on VDD within 65 um
       of each side edge and none between
     - 12.84 mV (1.834%), partition 1 (275.0, 2.0)
     - 18.56 mV (2.651%), partition 0 (1.4, 1.6)
   * - ``ir-4e``
     - ``ir-4c`` with five M9 straps at each side edge, and the outermost
       VDD M9 straps widened to the die edge
     - 12.50 mV (1.786%), partition 1 (275.0, 2.0)
     - 12.20 mV (1.743%), partition 1 (274.7, 1.6)
   * - ``ir-4f``
     - ``ir-4e`` with the M9 change up to 90 um from the south and north
       edges
     - **12.27 mV (1.752%)**, partition 1 (275.0, 2.0)
     - **12.20 mV (1.743%)**, partition 1 (274.7, 1.6)
   * - ``ir-4g``
     - ``ir-4f`` built by the proposed ``pdn.tcl`` text
     - 12.27 mV (1.752%), partition 1 (275.0, 2.0)
     - 12.20 mV (1.743%), partition 1 (274.7, 1.6)

Every trial reported both nets connected (``PSM-0040``). The engine's own
cells stay below the partition feeds on both rails in every trial, at most
9.52 mV on VDD and 8.95 mV on VSS.

Lines of ``ir-4f``::

    engine_ir: VDD partition feeds, worst 12.27 mV (1.752%) at g_gather[1].u_gather (275.0160, 1.9770) um
    engine_ir: VSS partition feeds, worst 12.20 mV (1.743%) at g_gather[1].u_gather (274.7280, 1.5930) um
    PASS engine_ir: VDD worst 1.752% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.743% against 1.8% (vias feed)

What the trials show
--------------------

M8 alone does not close VDD. With every band strap on VDD (``ir-4a``) the
corner still drops 13.03 mV, because the current reaches the corners
vertically as well, from the VDD bumps at (40, 93) and (240, 93) um, and VSS
then fails by more than VDD gained. Half the band straps (``ir-4b``) costs
VSS 1.7 mV and gains VDD 1.6 mV. The VSS M9 straps at the side edges carry
no bump landing, so the lower and upper parts of them can go to VDD, and
with those parts VDD comes within 0.3 mV of the share (``ir-4c``).
Restricting the M8 change to the corners (``ir-4d``) fails VSS at the
corners themselves. In ``ir-4e`` the sixth west M9 strap stays on VSS,
which relieves the VSS worst at the south-west corner, and the outermost
VDD M9 straps are widened into the free space at the die edge. Together
the two close VDD. The two were not run apart, so the share of each is not
known. Taking the M9 change up to 90 um adds another 0.23 mV of VDD margin
and leaves VSS as it was (``ir-4f``).

The margins are thin on both rails: 0.33 mV on VDD and 0.40 mV on VSS.

The proposed text was also run on a copy of the grid-stage database
(``4_pdn.odb``), followed by the landing count of ``pdn.tcl``::

    landing: 35 bumps, 0 not on four straps of their rail
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Not checked
-----------

- DRC was not run. The new straps and arrays repeat the grid's own widths,
  spacings and via arrays, except for the widened outermost M9 straps
  (2.468 and 3.968 um wide at 1 um spacing) and the 1 um end gaps where a
  side-edge M9 strap changes rail. Both need the wide-metal and end-of-line
  rules of M9 checked.
- The flow was not rerun from the grid stage, so placement, routing and
  timing on the new grid, and the sign-off command's own IR check, are open.
- The combined drop of the two levels is not measured, as in ``ir-3``.
