Partition wire and clock ECO, second trial
==========================================

Run ``wire-2`` repeats the partition stage ``6_7_wire`` of ``wire-1`` on
the final database of ``signoff-14`` (``6_6_vt`` with the SPEF of
``6_4_eco``), at 8 threads in a scratch build folder, with three changes:

* flip-flops are never sized for slew; a flip-flop's net, or any net that
  sizing does not clear, gets a buffer (wire-1 sized a scan flip-flop from
  x1 to x4 without clearing its slew, and its clock leaf net came back from
  the reroute with a 57 ps detour);
* a clock gate whose enable misses the setup margin gets a delay cell at
  its clock pin (``flow/scripts/eco_skew.tcl``): ``_53094_`` and ``_53095_``;
* setup repair by sizing gates, with flip-flops and clock gates held at
  their size.

The stage's own lines::

    eco: slew violators 18 before sizing, 2 after (9 steps, 3 buffers), with estimated wires on changed nets
    eco: resp_ready at -54.0 ps, net net4834 (53.9 um) split by eco_port_buf_1
    eco: clock arrivals 353.7 to 425.0 ps after 9 delay cells, spread 71.3 ps
    eco: gate _53094_ at -16.6 ps lifted by eco_gate_delay_1 (136 registers, setup from them 575.3 ps, hold into them 10.1 ps before)
    eco: gate _53095_ at -6.0 ps lifted by eco_gate_delay_2 (142 registers, setup from them 141.2 ps, hold into them 9.9 ps before)
    eco: 237 cells changed, 3861 nets rerouted
    [INFO DRT-0267] cpu time = 05:46:12, elapsed time = 00:48:30, memory = 17173.95 (MB), peak = 20132.22 (MB)

Reading the stage as sign-off reads it
--------------------------------------

The flow's sessions read the constraints before the extracted wires, so
the port budgets' reference register (the register nearest the mean clock
arrival, which the constraints pick when they are read) is chosen from
arrivals without wires. Sign-off reads the wires first. A session of one
corner that reads the SPEF before the constraints gives the figures of
``signoff-14`` on its database exactly (-12.3 ps on ``pending[4]``, the
same five endpoints, reference ``g_bank[4].u_bank.entry[79]``); the flow's
own session read -23.6 ps there and -75.1 ps on ``wire-2``.

.. list-table::
   :header-rows: 1

   * - Figure, read as sign-off reads it
     - ``signoff-14`` database
     - ``wire-2``
   * - Setup at SS, worst
     - -12.3 ps (``pending[4]``)
     - -36.0 ps (``pending[4]``)
   * - ``_53094_/ENA`` at SS
     - -12.0 ps
     - -8.8 ps
   * - Hold at SS / FF
     - +24.0 ps / +9.6 ps
     - +13.3 ps / +1.0 ps
   * - Slew violators at SS
     - 18
     - 0 (0 at FF)
   * - Own sink spread, SS / FF
     - 87.8 ps / 58.5 ps
     - 70.8 ps / 54.4 ps (pass)

The repeater on ``resp_ready``'s first net made the path slower: from the
port to ``_46362_`` it took 98.7 ps without it and 116.6 ps with it
(20.0 + 33.8 + 62.8 ps), since both halves still route past the congested
tiles along the north edge. The reference register also changed
(``g_bank[7].u_bank.u_sram.wdata[12]``, 378.8 ps late arrival against
376.3 ps).

Not taken
---------

Slew, hold and the sink spread are met, but setup on ``resp_ready`` is
24 ps worse. The next trial (``wire-3``) leaves the repeater out and lifts
``pending[4:0]``'s leaf (two delay cells ahead of the leaf driver, so the
leaf net keeps its wires) and the two gates by two delay cells each.
