Engine views and their timing against the engine
================================================

``make engine-views`` (working tree on commit ``6f7ea5f``, two sessions at
once at two threads each) on the final engine database of ``evt-2`` and its
extracted wires, with the partition views of ``signoff-11``. The target ran
from a copy of those files with every earlier stage taken as built
(``make -o``). It wrote every view in 4 min 13 s, and in 3 min 0 s on a
second run of the same script:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``dice_engine/views``
     - Session
   * - Abstract and Liberty at SS
     - ``dice_engine.lef``, ``dice_engine_SS.lib``
     - 77.0 s (the abstract about 11 s of it)
   * - Liberty at TT
     - ``dice_engine_TT.lib``
     - 66.5 s
   * - Liberty at FF
     - ``dice_engine_FF.lib``
     - 85.1 s
   * - Constraints of ``func``, ``shift`` and ``bist``
     - ``dice_engine_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - 54.1 s, 60.9 s, 56.5 s
   * - Netlist and parasitics
     - ``dice_engine.v``, ``dice_engine.spef``
     - copies of the final stage's own

Every session peaked at 1.58 GB. The kit's extraction rules hold a single
corner, so one SPEF serves every timing corner, as at the engine's
sign-off. The ``func`` and ``bist`` constraint files are the same byte for
byte, since the two modes' source constraints differ only in their name.
The script's own checks passed in each session::

    views: VDD pins on 17 bump landings
    views: VSS pins on 18 bump landings
    views: abstract holds 1119 signal pins and 17 VDD and 18 VSS landings
    views: case analysis taken off 40 ports
    views: every one of 1119 signal ports has an arc

The first try of the SS session ran 32 minutes and stopped on a port that
its Liberty check could not find. The check read the view with one regular
expression whose lazy quantifier Tcl made greedy, so it swallowed the file
as one pin. The check now reads the view line by line (0.1 s), and it
counts a port as timed when an arc ends at it or starts from it, since
``test_mode`` has arcs only to the ``scan_out`` pins.

Supply pins
-----------

``write_abstract_lef`` writes a supply pin only where the database has one.
The partition's grid is built with its M6 straps as pins, so its abstract
carries every M6 strap. The engine's grid is built without pins, and its
pins are the bump landings that the grid script adds on M9. The abstract
therefore gives each rail its landings as drawn (17 VDD and 18 VSS, each
four 1.5 x 20 um M9 rectangles) and no other supply shape. With
``-bloat_occupied_layers`` it blocks M1 to M9 over the whole outline, so
the landings lie inside the M9 obstruction, and the six M6 fabric bands
are closed too. The abstract without that option is 3.9 MB and does not
open the bands either, because the partitions' own abstracts block M6
whole.

Timing of the SS view
---------------------

The engine was timed at SS as at its sign-off (routed database, partitions
by their views, ``func`` constraints, extracted wires, setup WNS +3.2 ps).
Its SS view was then placed alone in a top with the engine's port
constraints: the clocks and their uncertainty, ``BUFx2`` drive on every
input, the output loads and the port budgets. The engine counts its
budgets from the clock pin of a reference register
(``u_ingress.slot_data[7]_reg``, clocked 634.3 ps late and 542.3 ps early
at SS), so the top adds that arrival to each budget. Every data port was
timed both ways, and the ten worst of each direction are listed below.
The last column is the top timed again with the engine's 5% derate.

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Engine (ps)
     - View (ps)
     - Difference (ps)
     - With derate (ps)
   * - ``out_ready``
     - clock gate ``_72637_`` (enable)
     - 42.3
     - 61.1
     - +18.7
     - +15.9
   * - ``in_data[208]``
     - ``u_ingress.config_program[172]_reg``
     - 129.0
     - 156.5
     - +27.5
     - +24.8
   * - ``in_data[204]``
     - ``u_ingress.config_program[168]_reg``
     - 132.1
     - 159.6
     - +27.6
     - +24.9
   * - ``in_data[207]``
     - ``u_ingress.config_program[171]_reg``
     - 134.0
     - 161.5
     - +27.5
     - +24.9
   * - ``in_data[206]``
     - ``u_ingress.config_program[170]_reg``
     - 134.7
     - 162.5
     - +27.8
     - +25.2
   * - ``in_valid``
     - ``u_ingress.u_port.skid_valid_reg``
     - 142.1
     - 133.7
     - -8.4
     - -13.2
   * - ``in_data[437]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[53]_reg``
     - 142.3
     - 150.3
     - +7.9
     - +3.9
   * - ``in_data[434]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[50]_reg``
     - 146.1
     - 153.6
     - +7.5
     - +3.4
   * - ``in_data[440]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[56]_reg``
     - 147.4
     - 157.4
     - +10.0
     - +6.0
   * - ``in_data[436]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[52]_reg``
     - 147.8
     - 157.2
     - +9.4
     - +5.5
   * - ``out_data[288]``
     - ``out_data[288]_reg``
     - 267.7
     - 308.2
     - +40.5
     - +0.6
   * - ``out_data[296]``
     - ``out_data[296]_reg``
     - 268.6
     - 309.1
     - +40.5
     - +0.6
   * - ``out_data[265]``
     - ``out_data[265]_reg``
     - 268.8
     - 309.3
     - +40.4
     - +0.6
   * - ``out_data[270]``
     - ``out_data[270]_reg``
     - 275.1
     - 315.3
     - +40.2
     - +0.6
   * - ``out_data[23]``
     - ``out_data[23]_reg``
     - 278.3
     - 320.0
     - +41.8
     - +2.4
   * - ``out_data[275]``
     - ``out_data[275]_reg``
     - 278.8
     - 318.8
     - +40.0
     - +0.6
   * - ``out_data[353]``
     - ``out_data[353]_reg``
     - 281.1
     - 321.0
     - +39.9
     - +0.6
   * - ``out_data[103]``
     - ``out_data[103]_reg``
     - 281.5
     - 321.3
     - +39.8
     - +0.5
   * - ``out_data[81]``
     - ``out_data[81]_reg``
     - 282.1
     - 321.9
     - +39.8
     - +0.5
   * - ``out_data[295]``
     - ``out_data[295]_reg``
     - 282.4
     - 322.3
     - +39.8
     - +0.6

Every one of the 1,039 ports timed in the engine is timed through the
view, and none is timed only there. The view reads the 519 data inputs
from 34.2 ps worse to 35.5 ps better than the engine, and the 518 outputs
from 21.1 to 44.2 ps better (from 10.5 ps worse on ``tdo`` to 6.0 ps
better with the derate).

``write_timing_model`` sets the derates of the session aside while it
builds the view, so no arc carries the engine's 5% OCV or the SRAMs' 10%.
Clock-to-output arcs are cell delays, which the accelerator's own derate
scales again, and with the 5% derate the ten worst outputs match within
2.4 ps. The setup and hold values of the inputs are scalar checks that a
derate does not reach, so they stay optimistic by the derate of the
engine's path and of its capture clock (up to 35.5 ps). The input's drive
cell works the other way, because it is counted once at the accelerator
and once inside the setup value. A view written with the drive cells of
three inputs left out has setup values 11.6 ps (``out_ready``), 60.5 ps
(``in_valid``) and 11.9 ps (``in_data[208]``) lower at the rising edge,
which is why ``in_valid`` alone of the ten reads worse through the view.
The worst input through the view::

                    1044.28 1044.28 ^ input external delay
       2.02   20.66    7.39 1051.67 ^ out_ready (in)
                     182.12 1112.73   library setup time
                              61.06   slack (MET)

The bounds on the reset inputs (``set_max_delay`` with
``-ignore_clock_latency``) become ordinary setup checks against the clock
pin, so under the same bounds at the accelerator the view reads
``core_rst_n`` 504.9 ps and ``trst_n`` 387.3 ps better than the engine.

Each written constraint file was read back on the netlist and parasitics
of the views alone, and gives the figures of the database with the source
constraints in every mode: setup +3.2 ps in ``func`` and ``bist`` and
+51.2 ps in ``shift``, hold +9.4 ps at SS.

Limitations met
---------------

* The derates are left out of every arc, as above.
* Setup and hold values are scalars, independent of the slew at the pin.
  The engine's inputs were modelled with the ``BUFx2`` drive of its
  constraints, so a slower edge at the accelerator is not seen.
* At FF the maximum clock tree path of ``core_clk`` is 182.0 ps rise and
  191.7 ps fall, below the minimum (270.7 and 279.1 ps). The latest sink
  at FF is a partition, and the arc holds only the engine's tree to its
  clock pin (211.6 ps with the drive cell) without the partition's own
  215.6 ps. At SS and TT the maximum lies above the minimum (425.2 and
  609.9 ps rise at SS, 327.3 and 470.5 ps at TT), but these were not
  checked against the registers. The FF arc must not be used for
  insertion delay.
* The supply pins are written as plain inputs (``VDD``, ``VSS``) without
  ``pg_pin`` groups, and the cell area is the sum of the cell areas
  (65,160 um2), not the outline (108,084 um2). The ``area`` line lacks its
  semicolon.
* Budgets are counted from ``u_ingress.slot_data[7]_reg``, the register
  that ``at_mean_arrival`` picks with the extracted wires loaded. The flow's
  stages source the constraints before the wires and pick
  ``u_ingress.g_feed[2].u_feed.entries[142]_reg``.

Not checked
-----------

Only the SS view was compared, on setup. Hold, the TT and FF views, the
scan arcs in ``shift`` and the ``bist`` mode through the views were not
compared with the engine, and the abstract was not placed in an
accelerator. The comparison sessions are not part of the flow.
