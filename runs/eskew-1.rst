Partition clock pins and launch flip-flops by threshold voltage
===============================================================

Run ``eskew-1`` takes the skew through the hierarchy (116.4 ps at SS in
``own-7``) into the engine's flow, in place on its detailed route. Partition
0's clock pin came 23.5 ps after partition 3's, and its latest sink
(``u_window.row_code[442]``, 762.1 ps) set the figure against the engine's
earliest (a hash code SRAM, 645.7 ps). The in-place clock stage
``6_4_clock`` now also brings each partition pin to within a few ps of the
earliest one, its own delay chain taking the fast flavour from the pin up.
The first build took 5 ps::

    eco: partition clock pin g_gather[0].u_gather/core_clk 405.1 to 384.2 ps (target 386.7 ps), 7 of 13 chain cells faster
    eco: partition clock pin g_gather[1].u_gather/core_clk 390.5 to 383.9 ps (target 386.7 ps), 2 of 14 chain cells faster
    eco: partition clock pin g_gather[2].u_gather/core_clk 388.5 to 384.8 ps (target 386.7 ps), 1 of 11 chain cells faster
    eco: partition clock pin g_gather[3].u_gather/core_clk 381.7 to 381.7 ps (target 386.7 ps), 0 of 12 chain cells faster

As in ``own-8``, the partition view then read the table crossings into
partition 0 late. The threshold-voltage ECO's gate rounds cleared all but
one::

    eco_vt: setup WNS -41.9 ps, TNS -718.4 ps before the swaps
    eco_vt: round 1, 67 paths under 3.0 ps, 758 cells swapped, WNS -6.6 ps
    eco_vt: round 2, 1 paths under 3.0 ps, 0 cells swapped, WNS -6.6 ps

The path left runs from ``g_gather[0].table_word[94]_reg``, on a leaf 716.4
ps late, through 14 repeaters that were all of the fast flavour already,
into ``tbl_data[94]`` (1,255.6 ps arrival against 1,249.1 ps required). The
first build of the stage stopped there. The setup step now gives the
launching flip-flop of a path still under the margin its faster flavour,
whose clock-to-output is shorter, and the hold step undoes such a swap like
any other where hold would suffer::

    eco_vt: launch round, 1 paths under 3.0 ps, 1 cells swapped, WNS 3.6 ps
    eco_vt: shift round 1, 7 port paths under 20.0 ps, 22 cells swapped, WNS 23.1 ps
    eco_vt: func hold WNS 2.5 ps after 0 swaps undone, 0 of 0 capture registers slower
    eco_vt: func setup WNS 3.6 ps, TNS 0.0 ps after the check

The shift round is the new 20 ps margin on the input ports' paths in shift
(the scan enable tree), which flat timing read 13.1 ps worse than the
engine's session in ``own-7``.

Flat timing on that build met setup at SS in every mode and the skew
through the hierarchy (95.8 ps at SS), but missed hold at FF by 0.4 ps on
two crossings out of partition 1 (``resp_code[125]_reg`` into
``u_egress.g_response[1].u_channel.data_chain[253]_reg`` behind a hold
buffer of the slow flavour already), whose pin had moved two cells, 6.6 ps.
Partition 1 needed one cell for the skew, so the target became 6 ps, which
moved partition 0 by six cells and partitions 1 and 2 by one::

    eco: partition clock pin g_gather[0].u_gather/core_clk 405.1 to 387.0 ps (target 387.7 ps), 6 of 13 chain cells faster
    eco: partition clock pin g_gather[1].u_gather/core_clk 390.5 to 386.8 ps (target 387.7 ps), 1 of 14 chain cells faster
    eco: partition clock pin g_gather[2].u_gather/core_clk 388.5 to 384.8 ps (target 387.7 ps), 1 of 11 chain cells faster
    eco: partition clock pin g_gather[3].u_gather/core_clk 381.7 to 381.7 ps (target 387.7 ps), 0 of 12 chain cells faster
    eco_vt: launch round, 1 paths under 3.0 ps, 1 cells swapped, WNS 3.2 ps
    eco_vt: setup WNS 3.2 ps, TNS 0.0 ps after 724 cells swapped

Both builds ran in a scratch build folder and the second was taken into the
engine's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-18`` database
     - 5 ps, no launch round
     - 5 ps
     - 6 ps (taken)
   * - Setup, ``func``, engine's session at SS
     - +4.5 ps
     - -6.6 ps
     - +3.6 ps
     - +3.2 ps
   * - Setup, ``shift``, engine's session at SS
     - +8.3 ps
     - +23.1 ps
     - +23.1 ps
     - +23.1 ps
   * - Hold, engine's session at FF
     - +2.5 ps
     - +2.5 ps
     - +2.5 ps
     - +2.5 ps
   * - Cells swapped by the threshold-voltage ECO
     - 467
     - 780
     - 781
     - 724
   * - Flat setup at SS, ``func`` / ``shift``
     - +1.5 / -4.8 ps
     - not run
     - +4.5 / +17.7 ps
     - +4.5 / +13.6 ps
   * - Flat hold at FF
     - +1.2 ps
     - not run
     - -0.4 ps
     - +0.2 ps
   * - Skew through the hierarchy, SS / FF
     - 116.4 / 99.1 ps
     - not run
     - 95.8 / 93.8 ps
     - 98.3 / 94.5 ps

The ``signoff-18`` column's flat figures are ``own-7``'s. Sign-off of the
5 ps build is ``signoff-19``, and of the taken one ``signoff-20``.
