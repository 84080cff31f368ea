Engine view against flat timing at the ports
============================================

Run ``vcompare-1`` is ``make view-compare`` (``scripts/view_compare.tcl``)
on the working tree of commit ``a133854``, with the final engine of
``signoff-18`` and the final partition of ``signoff-17``. The hand-off
views were written first by ``make engine-views``, with every earlier
stage taken as built (``make -o``), in 4 min 27 s at two sessions of two
threads and 1.79 GB at the most. Their derate margins were::

    views: derate margins 11.0 to 49.0 ps on 2239 setup and hold values of 560 inputs, 0 kept at 0, 2 inputs timed path by path
    views: derate margins 6.1 to 29.7 ps on 2239 setup and hold values of 560 inputs, 0 kept at 0, 2 inputs timed path by path

Each corner is timed in two OpenSTA sessions of its own, in ``func``. The
flat session links the engine's final netlist over the partition's, reads
the engine's SPEF and the partition's SPEF into each of the four copies,
and sources the engine's constraints, as the crossing table does. The view
session links a wrapper whose only instance is ``dice_engine`` from
``dice_engine_SS.lib`` or ``dice_engine_FF.lib`` and sources the same
constraints. You read the per-port figures in
``own-checks/view_compare/{SS,FF}_func.{flat,view}.tsv`` and the tables
below in ``table.txt``.

Budgets
-------

The engine's budgets count from the register nearest the mean clock
arrival. In the flat session that is a partition register, since every
register of the hierarchy is counted::

    compare: SS, budgets of core_clk count from g_gather[3].u_gather/u_window.row_big[16]_reg/CLK at 693.358 ps late and 591.633 ps early
    compare: FF, budgets of core_clk count from g_gather[1].u_gather/g_bank[3].u_bank.entry[10]_reg/CLK at 423.669 ps late and 367.682 ps early

In the wrapper the only register that ``at_mean_arrival`` finds is the
view's own clock pin (``u_engine/core_clk``, about 46 ps at SS), so every
budget would start about 650 ps early. The script sets that reference
aside and adds the flat session's arrival instead, the late one to a
maximum delay and the early one to a minimum delay, which is what OpenSTA
does with a reference pin. Both analyses therefore see the same external
times, and the difference is the view's own. Note that an accelerator
that sources the engine's constraints around the view gets the same short
reference.

Of the 1,117 signal ports besides the two clocks, 78 are held constant in
``func`` (``scan_in``, ``scan_en`` and ``test_mode`` by case analysis,
``scan_out`` through ``test_mode``) and are left out. The view still times
the 38 ``scan_out`` pins against the 9 ns scan budget, because a Liberty
view carries no logic function.

Results
-------

SS, setup, the ten worst ports of each direction in flat timing (ps):

.. list-table::
   :header-rows: 1

   * - Port
     - Register (flat)
     - Flat
     - View
     - Difference
   * - ``out_ready``
     - clock gate ``_72637_`` (enable)
     - 1.5
     - -15.6
     - -17.1
   * - ``in_valid``
     - ``u_ingress.u_port.skid_valid_reg``
     - 12.1
     - -3.1
     - -15.2
   * - ``in_data[8]``
     - ``u_ingress.u_port.skid_data[8]_reg``
     - 94.7
     - 90.4
     - -4.3
   * - ``in_data[13]``
     - ``u_ingress.u_port.skid_data[13]_reg``
     - 102.0
     - 98.2
     - -3.8
   * - ``in_data[457]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[73]_reg``
     - 109.1
     - 99.6
     - -9.5
   * - ``in_data[22]``
     - ``u_ingress.u_port.skid_data[22]_reg``
     - 109.8
     - 106.3
     - -3.5
   * - ``in_data[435]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[51]_reg``
     - 109.8
     - 99.7
     - -10.1
   * - ``in_data[430]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[46]_reg``
     - 111.6
     - 103.1
     - -8.5
   * - ``in_data[434]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[50]_reg``
     - 111.6
     - 102.5
     - -9.1
   * - ``in_data[492]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[108]_reg``
     - 111.9
     - 101.8
     - -10.1
   * - ``in_ready``
     - ``in_ready_reg``
     - 270.9
     - 280.1
     - +9.2
   * - ``out_data[263]``
     - ``out_data[263]_reg``
     - 279.8
     - 280.8
     - +1.0
   * - ``out_data[325]``
     - ``out_data[325]_reg``
     - 294.3
     - 301.7
     - +7.4
   * - ``out_data[341]``
     - ``out_data[341]_reg``
     - 294.7
     - 302.4
     - +7.7
   * - ``out_data[329]``
     - ``out_data[329]_reg``
     - 298.3
     - 305.9
     - +7.6
   * - ``out_data[339]``
     - ``out_data[339]_reg``
     - 299.3
     - 307.0
     - +7.7
   * - ``out_valid``
     - ``out_valid_reg``
     - 302.1
     - 302.9
     - +0.8
   * - ``out_data[324]``
     - ``out_data[324]_reg``
     - 302.2
     - 309.7
     - +7.5
   * - ``out_data[363]``
     - ``out_data[363]_reg``
     - 303.7
     - 304.6
     - +0.9
   * - ``out_data[349]``
     - ``out_data[349]_reg``
     - 304.2
     - 305.1
     - +0.9

FF, hold, the ten worst ports of each direction in flat timing (ps):

.. list-table::
   :header-rows: 1

   * - Port
     - Register (flat)
     - Flat
     - View
     - Difference
   * - ``in_data[396]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[12]_reg``
     - 26.3
     - 34.7
     - +8.4
   * - ``in_data[346]``
     - ``u_ingress.config_program[283]_reg``
     - 27.1
     - 32.8
     - +5.7
   * - ``in_data[347]``
     - ``u_ingress.config_program[284]_reg``
     - 28.0
     - 34.0
     - +6.0
   * - ``in_data[511]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[127]_reg``
     - 28.2
     - 35.5
     - +7.3
   * - ``in_data[184]``
     - ``u_ingress.config_program[148]_reg``
     - 28.6
     - 35.5
     - +6.9
   * - ``in_data[444]``
     - ``u_ingress.u_port.skid_data[444]_reg``
     - 28.7
     - 38.3
     - +9.6
   * - ``in_data[477]``
     - ``u_ingress.u_port.skid_data[477]_reg``
     - 28.7
     - 36.7
     - +8.0
   * - ``in_data[509]``
     - ``u_ingress.g_feed[3].u_feed.data_chain[125]_reg``
     - 29.0
     - 36.8
     - +7.8
   * - ``in_data[187]``
     - ``u_ingress.u_port.skid_data[187]_reg``
     - 29.1
     - 35.3
     - +6.2
   * - ``in_data[221]``
     - ``u_ingress.u_port.skid_data[221]_reg``
     - 29.1
     - 35.4
     - +6.3
   * - ``out_data[252]``
     - ``out_data[252]_reg``
     - 24.9
     - 43.9
     - +19.0
   * - ``out_data[124]``
     - ``out_data[124]_reg``
     - 25.4
     - 43.2
     - +17.8
   * - ``out_data[94]``
     - ``out_data[94]_reg``
     - 25.7
     - 43.4
     - +17.7
   * - ``out_data[126]``
     - ``out_data[126]_reg``
     - 25.8
     - 43.6
     - +17.8
   * - ``out_data[250]``
     - ``out_data[250]_reg``
     - 26.3
     - 45.4
     - +19.1
   * - ``out_data[217]``
     - ``out_data[217]_reg``
     - 26.9
     - 45.5
     - +18.6
   * - ``out_data[253]``
     - ``out_data[253]_reg``
     - 26.9
     - 45.9
     - +19.0
   * - ``out_data[251]``
     - ``out_data[251]_reg``
     - 27.0
     - 45.8
     - +18.8
   * - ``out_data[496]``
     - ``out_data[496]_reg``
     - 27.0
     - 45.8
     - +18.8
   * - ``out_data[11]``
     - ``out_data[11]_reg``
     - 27.1
     - 44.6
     - +17.5

Over every compared port, the view less flat timing (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Inputs
     - Outputs
   * - SS setup
     - -27.6 to -3.4 (519), resets +378.0 and +538.3
     - -0.1 to +9.2 (518)
   * - SS hold
     - +13.8 to +31.2 (519)
     - +18.8 to +35.3 (518)
   * - FF setup
     - -12.8 to -1.0 (519), resets +237.3 and +346.6
     - -1.3 to +2.8 (518)
   * - FF hold
     - +5.1 to +12.9 (519)
     - +11.5 to +19.1 (518)

Every data input reads worse by the view at setup and better at hold.
This is the sign that ``eviews-1`` found for the input drive cell, which
the view's setup and hold values already hold and which the constraints'
``set_driving_cell`` adds again in the wrapper. The largest setup
differences are on ``tms`` (-27.6 ps), ``tdi`` (-22.5 ps),
``in_data[456]`` (-22.2 ps), ``out_ready`` and ``in_valid``. By the view
the engine misses setup on ``out_ready`` (-15.6 ps) and ``in_valid``
(-3.1 ps), which flat timing passes at +1.5 and +12.1 ps.

Output setup agrees to within 9.2 ps. Output hold reads 11.5 to 19.1 ps
better by the view at FF, because the view's clock-to-output arc holds a
single table, which follows the late path, and hold reads it too. For
``out_data[252]`` at FF the view's arc is 418.6 ps at 5.1 fF (397.7 ps
with the 0.95 early derate), while the flat early path from the clock port
takes 379.1 ps::

     1   16.5   51.5   21.9   21.9 ^ core_clk (in)
     1    5.1   16.2  397.7  419.6 ^ u_engine/out_data[252] (dice_engine)

The resets read far better by the view, as in ``eviews-1``, because the
bound of ``set_max_delay -ignore_clock_latency`` becomes an ordinary setup
check at the view's pin. The script records these differences and does
not limit them.

Run time
--------

The flat sessions of both corners run at once at two threads each, then
the two view sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - Flat, SS
     - 187 s
     - 3.58 GB
   * - Flat, FF
     - 199 s
     - 3.58 GB
   * - View, SS and FF
     - 6 s each
     - 0.32 GB
   * - Whole target
     - 3 min 42 s
     - about 7.2 GB for the two flat sessions together

``make view-compare-fault`` took 32 s and caught all ten bad inputs,
among them a view without the ``out_ready`` pin and one without
``in_data[5]``, and the good case passed.

Not checked
-----------

* Only ``func`` was compared. The ``shift`` and ``bist`` constraints and
  the TT view were not.
* Hold at SS and setup at FF are in the reports and the range table but
  were not tabled port by port.
* The causes above rest on the sign and size of the differences and on the
  two paths quoted. No other path was traced stage by stage, and the drive
  cell was not taken out of the view to confirm its share.
* The wrapper has no wires, so the accelerator's own wires and drive at
  the engine's pins are not modelled. The clock pin is driven by the
  constraints' ``BUFx2``.
* The absolute slacks count from a partition register, as in flat timing
  (``own-7``), and so differ from the engine's own analysis, which sees
  the partitions only as views and counts from an engine register. The
  differences do not depend on that choice.
