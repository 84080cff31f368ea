Integration
===========

Dahlgren-DICE is delivered as one hard block, ``dice_engine``, of
279.936 x 386.10 um, which you place eight times on the accelerator. Each
copy holds its four gather partitions and its 41 SRAM macros, its own clock
trees for ``core_clk`` and ``tck``, its own TAP and its own supply bumps.
The ports, beat formats and registers are specified in the Interface
document. This document gives what you need to place, connect, time and
power the block.

Figures that will change with the next build name the run that made them.
The engine's and the partition's figures come from the release run
``release-4``, which built both levels from an empty build folder and ran
their sign-off, the own checks and the hand-off. The free M6 heights were
measured in ``eintegration-1`` and read again from the GDS of ``release-4``
with the same result.

.. image:: img/dice_engine_floorplan.png
   :width: 800
   :alt: Engine floorplan from its GDS, with cell density, SRAMs, channels and M6 bands

The picture is drawn from the GDS of the release engine (``release-4``) by
``make engine-floorplan-image``. The M6 bands in it are the heights at
which the GDS holds no M6 shape anywhere between the west and east edges.

Outline and pins
----------------

The outline is fixed (Specification, RTL freeze). Its origin is the
south-west corner, and no pin stands on the north edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 279.936 x 386.10 um, a rectangle
   * - Partitions
     - south row R0 at x = 0 and 144.72 um, north row MX at y = 288.90 um,
       each 135.108 x 97.20 um
   * - Channel between the partitions of a row
     - 9.612 um (x = 135.108 to 144.72 um)
   * - Spine of engine logic and SRAMs
     - y = 106.92 to 279.18 um
   * - Signal routing
     - M2 to M7
   * - Supply routing
     - M1 to M9, with M8 and M9 carrying supply only

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
     - Span (um)
     - Pins
   * - Ingress
     - ``in_valid``, ``in_ready``, ``in_data[511:0]``, ``in_kind[1:0]``,
       ``in_last``
     - west, x = 0
     - M4
     - y = 100.51 to 286.78
     - 517
   * - Egress
     - ``out_valid``, ``out_ready``, ``out_data[511:0]``,
       ``out_kind[1:0]``, ``out_last``
     - east, x = 279.936
     - M4
     - y = 112.99 to 286.10
     - 517
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south, y = 0
     - M5
     - x = 137.47 to 139.42
     - 5
   * - Clock and reset
     - ``core_clk`` (M3), ``core_rst_n`` (M5)
     - south
     - M3, M5
     - x = 136.15 and 139.68
     - 2
   * - Scan
     - ``scan_in[37:0]``, ``scan_out[37:0]``, ``scan_en``, ``test_mode``
     - south
     - M3 (chains 0 to 5, 14 to 21, 30 to 37, ``scan_en``,
       ``test_mode``), M5 (chains 6 to 13, 22 to 29)
     - x = 136.13 to 143.66
     - 78

The spans are those of the abstract written in ``release-4``. The ingress
and egress pins are confined to the height between the partition rows (97.20
to 288.90 um), and every south pin to the channel between the south
partitions. Within those regions the pin placer orders the pins by their
connections, not by bit index, so you take each pin's position from the
abstract. M4 pins are 0.084 x 0.024 um, M3 pins 0.018 x 0.037 um and M5 pins
0.024 x 0.084 um. The fabric router abuts the west edge, and the egress
router sits across a channel from the east edge, as the port budgets assume.

Fabric bands on M6
------------------

Links of the fabric that cross the engine from west to east may use M6 in
six bands, three in each partition row. A band is one ninth of the partition
height and is centred at one sixth, one half and five sixths of it, so the
same heights serve the mirrored north row. Each partition keeps its bands
clear, and the engine keeps them clear in the channel between the
partitions. Across the spine the engine uses M6 itself, so no fabric link
can cross there.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - M6 tracks
   * - South row, low
     - 10.80 to 21.60
     - 169
   * - South row, middle
     - 43.20 to 54.00
     - 169
   * - South row, high
     - 75.60 to 86.40
     - 168
   * - North row, low
     - 299.70 to 310.50
     - 169
   * - North row, middle
     - 332.10 to 342.90
     - 168
   * - North row, high
     - 364.50 to 375.30
     - 168

The tracks are those of the engine's M6 grid (64 nm pitch, first track at
y = 0.016 um) whose whole 32 nm wire lies inside the band, 1,011 in all, or
about a third of the 1,519 M6 tracks of a row. The engine's GDS holds no M6
shape at these heights over the full width of the die, and the free heights
run 0.1 um beyond each band edge, up to the partition's straps
(``eintegration-1``, and the GDS of ``release-4``).

Note that the engine's abstract blocks every layer that the engine uses over
the whole outline, M6 included (see Views). Your router therefore sees no
band until you open the bands in the abstract's M6 obstruction.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Where
     - Layers
   * - Whole outline
     - 0 to 279.936 um by 0 to 386.10 um
     - M1 to M9, except the M6 bands
   * - Bump landings
     - 35 landings of 20 x 20 um (see Power)
     - your bump connections land on M9 here
   * - Pin edges
     - the west, east and south edges at the spans given above
     - your wires reach the pins on the pin's own layer

The engine's cell rows stop one row short of its south and north edges, so
you can abut those edges as well.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
     - Uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 909 ps (1.1 GHz)
     - ``func``, ``bist``
     - 27 ps setup, 8 ps hold
   * - ``core_clk``
     - ``core_clk``
     - 10 ns (100 MHz)
     - ``shift``
     - 27 ps setup, 8 ps hold
   * - ``tck``
     - ``tck``
     - 20 ns (50 MHz)
     - every mode, asynchronous to ``core_clk``
     - 27 ps setup, 8 ps hold

No clock is divided or generated inside the engine. The crossings between
``tck`` and ``core_clk`` are inside the engine and bounded there
(Specification, Clocks and modes), so you need no exception for them.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is measured on the final database with its extracted
wires, in one STA session per corner, with the functional constraints and
their derates and with propagated clocks (``make insertion-delay`` in
``release-4``). The mean is taken midway between the early and late arrival
at each of the engine's 17,498 ``core_clk`` flip-flops. It is the point from
which the port budgets count, and release-4's sign-off of the engine reports
the same mean. The range runs from the earliest early arrival to the latest
late arrival. The partitions' registers are timed through their Liberty
views, which add a clock tree path of 257.6 to 326.7 ps at SS, 194.5 to
245.9 ps at TT and 158.4 to 202.1 ps at FF to the arrival at the partition's
pin.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``core_clk`` mean at the engine's flip-flops
     - 636.7
     - 477.0
     - 387.5
   * - ``core_clk`` range at the engine's flip-flops
     - 560.1 to 734.8
     - 419.1 to 548.7
     - 339.9 to 447.0
   * - ``core_clk`` at the partitions' clock pins
     - 337.8 to 393.2
     - 253.1 to 297.7
     - 205.6 to 246.0
   * - ``core_clk`` at the partitions' registers, through their views
     - 595.4 to 719.8
     - 447.7 to 543.7
     - 364.0 to 448.1
   * - ``core_clk`` at the nine engine SRAMs
     - 557.7 to 671.6
     - 418.0 to 500.2
     - 340.3 to 407.1
   * - ``tck`` mean at the 112 TCK-side registers
     - 377.7
     - 283.5
     - 230.3
   * - ``tck`` range
     - 237.8 to 442.8
     - 180.9 to 331.2
     - 149.8 to 268.0

Six of the TCK-side registers sit behind a clock inverter and take the
falling edge of ``tck``. Their delay counts from that edge. The late end of
the engine's range is set by a stash register of the hash
(``u_hash.u_stash.values[912]``).

Because the budgets count from the mean arrival, the fabric router's
registers must be clocked at the same time as the engine's mean register.
Your clock tree must therefore reach the engine's ``core_clk`` pin earlier
than the router's registers by the mean insertion delay of the corner.
The engine's Liberty views are written by the same command as the
partition's, which records the insertion delay as minimum and maximum clock
tree path arcs. Compare those arcs with this table when you take a view
from a later build.

Port budgets
~~~~~~~~~~~~

The engine meets its timing with the budgets below outside its ports. The
minimum delays are the hold side, so the engine relies on data at its inputs
changing no earlier than the mean clock arrival, and on your receiving
registers needing no hold time beyond that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Maximum delay outside
     - Minimum delay outside
     - Clock
   * - ``in_valid``, ``in_data``, ``in_kind``, ``in_last``
     - input
     - 360 ps
     - 0
     - ``core_clk``
   * - ``in_ready``
     - output
     - 360 ps
     - 0
     - ``core_clk``
   * - ``out_ready``
     - input
     - 410 ps
     - 0
     - ``core_clk``
   * - ``out_valid``, ``out_data``, ``out_kind``, ``out_last``
     - output
     - 410 ps
     - 0
     - ``core_clk``
   * - ``tms``, ``tdi``
     - input
     - 9 ns (45% of the period)
     - 0
     - ``tck``
   * - ``tdo``
     - output, launched on the falling edge
     - 9 ns before the next rising edge
     - 0
     - ``tck``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - input
     - 9 ns in ``shift``
     - 0
     - ``core_clk``
   * - ``scan_out``
     - output
     - 9 ns in ``shift``
     - 0
     - ``core_clk``
   * - ``core_rst_n``
     - input
     - 909 ps to the reset synchroniser, no hold check
     - 
     - none
   * - ``trst_n``
     - input
     - 10 ns to the TAP registers, no hold check
     - 
     - none

The inputs are timed as driven by ``BUFx2_ASAP7_75t_R``. The outputs are
timed into 2 fF on ``in_ready``, 4 fF on the egress outputs and 10 fF on
``tdo`` and ``scan_out``. Every port has its register at the pins, gated by
the reset on ``in_ready`` and ``out_valid`` and by ``test_mode`` on
``scan_out``. In ``func`` and ``bist`` you hold ``test_mode``, ``scan_en``
and ``scan_in`` at 0, which is how the constraints time those modes. At the
ports, release-4's sign-off of the engine measures +269.7 ps of output
setup slack at SS and +25.3 ps of output hold slack at FF.

Resets
------

``core_rst_n`` asserts asynchronously and is released through the engine's
own synchroniser. ``trst_n`` resets the TAP and the other TCK-side registers
asynchronously. Neither reset touches the other domain, and the minimum
lengths count cycles of a running clock (Specification, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Condition
   * - ``core_rst_n``
     - 8 cycles of ``core_clk``
     - ``core_clk`` running throughout
   * - ``trst_n``
     - 2 periods of ``tck``
     - ``tck`` running, and ``tms`` at 1 while ``trst_n`` rises and for the
       following ``tck`` edge

You bring an engine up as follows.

#. Start ``core_clk`` and ``tck``, with ``test_mode`` and ``scan_en`` at 0.
#. Assert ``core_rst_n`` and ``trst_n``, and hold each for its minimum
   length. They may be released in either order.
#. Wait for ``in_ready``, which is 1 at the seventh rising edge after
   ``core_rst_n`` rises, or the eighth when the synchroniser resolves late.
#. Send a configuration packet. The ingress discards every other beat until
   then, and the first dictionary waits until the hash has cleared its value
   array (2,048 cycles).

``in_ready`` and ``out_valid`` fall within three cycles of the fall of
``core_rst_n`` and stay 0 during the reset, so beats offered in those cycles
are lost with the chunk in progress. A core reset alone aborts a BIST run,
and a TAP reset alone leaves the traffic and a running BIST alone.

Test access port
----------------

Each engine has its own IEEE 1149.1 TAP. The instruction register is 4 bits
wide and captures ``4'b0001``, every register shifts bit 0 first, and
``tdo`` changes on the falling edge of ``tck``. The eight engines carry the
same IDCODE, whose manufacturer field is 0, so you chain or select their
TAPs at the accelerator's own TAP. The register layouts are in the Interface
document (Test access port).

.. list-table::
   :header-rows: 1

   * - Instruction
     - Register
     - Bits
     - Use
   * - ``4'b0010``
     - IDCODE
     - 32
     - ``32'h0D1CE001``, selected in Test-Logic-Reset
   * - ``4'b1000``
     - BIST_CTRL
     - 1
     - the BIST request level
   * - ``4'b1001``
     - BIST_STATUS
     - 42
     - bit 0 done, bits 1 to 32 the partitions' banks, 33 to 40 the hash
       ways, 41 the remap buffer
   * - every other code
     - BYPASS
     - 1
     - 

A BIST run tests all 41 macros in parallel with March C- at 1.1 GHz. You
stop the traffic, write 0 and then 1 to BIST_CTRL, and read BIST_STATUS
until done is 1, about 20.5 us after the core sees the request. The fail map
read in that capture is valid only if no core reset was asserted after the
request. You write 0 to BIST_CTRL and send a configuration packet to resume.
On the final netlists a run through the TAP was done after 25,248 core cycles
with a clear fail map, and with one bit stuck in every bank, in the remap
buffer or in bank 5 of partition 2 alone the fail map named exactly those
macros (``release-4``).

Scan
----

The engine has 38 scan chains, shifted at 100 MHz with ``test_mode`` at 1,
``core_rst_n`` at 1 and ``trst_n`` at 0. ``scan_en`` at 1 shifts and at 0
captures, and capture is timed in ``shift`` too. ``scan_out`` is 0 whenever
``test_mode`` is 0. The TCK-side registers, the reset synchroniser's two
asynchronously cleared flip-flops and the SRAMs are not on the chains, and
after a scan test you apply both resets at their minimum lengths.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flip-flops per chain
   * - 0 to 5
     - engine logic
     - 2,915 or 2,916
   * - ``6 + 8p`` to ``13 + 8p``
     - partition ``p`` (0 to 3)
     - 576 or 577

The partitions' chains reach the partition from ``scan_in`` and leave it
through the gate that forces ``scan_out`` to 0, with buffers but no engine
flip-flop between. A full load takes 2,916 shift cycles (29.2 us). All 38
chains shifted through on the final netlists (``release-4``).

Power
-----

Supply bumps stand on a 50 um lattice centred on the engine, at x = 39.968 +
50i um (i = 0 to 4) and y = 43.05 + 50j um (j = 0 to 6). A bump is VDD where
i + j is odd and VSS elsewhere, which gives 17 VDD and 18 VSS bumps, with
the centre bump (i = 2, j = 3) on VDD. Each bump lands on the M9 straps as a
20 x 20 um square covering four 1.5 um straps of its rail, and the abstract
gives each landing as one port of ``VDD`` or ``VSS`` with those four shapes.
The landings are the engine's only supply pins. Because the lattice is
symmetric about the centre, it lands on the same sites whether you place the
engine R0, MX, MY or R180, provided its centre falls on a VDD site of your
lattice.

The specification's limit is 3% static drop per rail at 1.25 times the
virus vector's power, which is 2.4% at the virus power itself. The engine's
grid (bumps to the partitions' pins and to every engine cell) takes 1.8% and
a partition's grid takes 0.6%, so the engine and its partitions together use
the whole 3%. The drop from your supply to the landings is outside this
budget, and the engine's analysis holds the landings at the ideal supply.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the virus vector, TT
     - 282.0 mW, of which 53.37 mW in each partition and 68.49 mW in the
       engine's own cells
     - ``release-4``
   * - Current per rail at 0.7 V
     - 403 mA (504 mA at 1.25 times the power)
     - ``release-4``
   * - Mean current per bump at the virus vector
     - 23.7 mA per VDD bump, 22.4 mA per VSS bump
     - ``release-4``
   * - Power density
     - 2.6 W/mm2
     - ``release-4``
   * - Static drop of the engine's grid, limit 1.8%
     - 1.722% VDD, 1.767% VSS by the project's own check, worst at
       partition 1's south-east corner (275.0, 2.0) um; the command reads
       2.018% and 2.403% (a fault of the command)
     - ``release-4``
   * - Static drop of a partition's grid, limit 0.6%
     - 0.344% VDD, 0.306% VSS
     - ``release-4``

Both drops are within their shares, so their sum at the virus power (2.07%
on each rail) stays within the specification's limit.

Views and make targets
----------------------

Every target takes ``BUILD`` (default ``build``) and writes below it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, partitions merged
     - ``dice_engine/6_final.gds``
     - ``engine-final``
   * - Abstract
     - ``dice_engine/views/dice_engine.lef``
     - ``engine-views``
   * - Liberty at SS, TT and FF
     - ``dice_engine/views/dice_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``engine-views``
   * - Netlist
     - ``dice_engine/views/dice_engine.v``
     - ``engine-views``
   * - Parasitics
     - ``dice_engine/views/dice_engine.spef``
     - ``engine-views``
   * - Constraints per mode
     - ``dice_engine/views/dice_engine_func.sdc``, ``_shift.sdc``,
       ``_bist.sdc``
     - ``engine-views``
   * - Partition views, for hierarchical timing
     - ``dice_gather/views/dice_gather.lef`` and ``dice_gather_*.lib``,
       ``dice_gather/6_final.v`` and ``.spef``
     - ``gather-views``, ``gather-final``
   * - Pictures
     - ``dice_engine/reports/routed.png``, ``floorplan.png``
     - ``engine-image``, ``engine-floorplan-image``

The Liberty view was timed against flat timing of the whole hierarchy at
the engine's ports, with the engine's own ``func`` constraints around both
(``make view-compare`` in ``release-4``). At SS the view reads every input
but the two resets up to 21.3 ps worse for setup, and the outputs 0.0 to
9.3 ps better. The two inputs with the least setup slack keep positive
slack in the view as well:

.. list-table::
   :header-rows: 1

   * - Port
     - Flat setup slack (ps)
     - View setup slack (ps)
   * - ``out_ready``
     - +28.5
     - +8.8
   * - ``in_data[63]``
     - +96.9
     - +90.8

At FF the view reads hold 5.4 to 12.0 ps better at the inputs and 10.1 to
19.1 ps better at the outputs, because its clock-to-output arc follows the
late path with the late derate, so keep that much hold margin on paths out
of the engine. The engine reads its own partitions' views the same way and
gives their arcs an early derate of 0.84 for hold (Specification, Clock
trees). The same factor on the engine view's arcs covers the outputs'
19.1 ps. When you source the engine's constraints around the view, note
that they take the view's own clock pin (about 46 ps at SS in
``vcompare-1``) as their reference register, so every budget starts several
hundred ps early. Count the budgets from the mean arrival in the table above
instead.

The abstract blocks every layer that the engine uses over the whole outline
and gives the signal pins and the bump landings. The Liberty views are
written from the routed engine with the partitions' own views, one session a
corner, and keep the scan arcs that you time in ``shift``. The constraints
are the engine's own, written per mode from the routed database. The
netlist instantiates ``dice_gather`` and the SRAMs as cells and leaves out
the taps, fill and decap cells, so a netlist simulation also needs the
partition's netlist and the SRAM models in ``tb/models``. The parasitics hold
the engine's own nets, from the kit's one extraction corner, which serves
every timing corner. The GDS holds the SRAMs as empty cells named after their
masters, because the kit's SRAMs have no layout.

Estimates and open items
------------------------

The following rest on estimates.

* The SRAMs have typical-only Liberty views. Every path through an SRAM is
  timed from that view at SS and FF, with a 10% derate in place of 5%, so
  the slack of those paths and the macros' clock-to-output (about 240 ps)
  are estimates.
* SRAM power comes from the same typical views. The eight banks of a
  partition draw 25.0 mW at the virus vector (``release-4``), about 3.1 mW
  a bank against the 2 mW of a bank read every cycle in the Specification
  (Memories). The power, the currents and the drops above are therefore
  estimates.
* Switching activity comes from a simulation without cell delays, so glitch
  power is left out.
* The SRAMs have no layout, so DRC and LVS take them as their LEF pins.

The engine is not signed off. In ``release-4`` the partition has SIGNOFF
PASS. On the engine every check of the sign-off command passes, with setup
+3.35 ps at SS and hold +5.00 ps at FF, except ir and drc, whose figures are
faults of the command. The project's own IR check reads 1.722% of VDD and
1.767% of VSS, within the engine's 1.8% share, and the partition's own
sign-off judges the SRAM pads that the engine's drc check misreads. Flat
timing through the hierarchy meets setup and hold in every mode, with setup
of +4.3 ps at SS, hold of +4.8 ps at FF, and +23.7 ps of setup and +4.8 ps
of hold at the crossings. The clock skew through the hierarchy is 93.3 ps
at SS and 68.2 ps at FF against 100 ps. Scan, BIST and the stuck-bit cases
pass.
