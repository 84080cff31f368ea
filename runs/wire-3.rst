Partition wire and clock ECO, third trial
=========================================

Run ``wire-3`` is the partition stage ``6_7_wire`` on the database of
``signoff-14`` at 6 threads in a scratch build folder, with the flow of
commit ``371213f``: every ECO session now reads the SPEF ahead of the
constraints, as sign-off does; the ``resp_ready`` repeater of ``wire-1``
and ``wire-2`` is left out; flip-flops are never sized; each late clock gate
and the leaf driver of each late flip-flop get two ``BUFx2_ASAP7_75t_R``
delay cells ahead of them (planned: about 26 ps at SS); no setup sizing.

The stage's own lines::

    eco: WNS -15.0 ps, hold WNS 9.6 ps before repair
    eco: leaf clkbuf_leaf_37_core_clk_regs/A (for pending[4]_reg/D at -15.0 ps) lifted by 2 delay cells (20 registers, setup from them 610.0 ps, hold into them 12.6 ps before)
    eco: gate _53094_/CLK (for _53094_/ENA at -14.7 ps) lifted by 2 delay cells (136 registers, setup from them 575.3 ps, hold into them 10.1 ps before)
    ... leaves 36, 35 and 88 and gate _53095_ likewise: 12 lift delay cells
    [INFO RSZ-0032] Inserted 358 hold buffers.
    eco: 384 cells changed, 4875 nets rerouted
    [INFO DRT-0267] cpu time = 05:21:19, elapsed time = 00:57:59, memory = 14025.68 (MB), peak = 16914.40 (MB)

The detailed route ended with no violations.

Results, in sessions of one corner that read the SPEF before the
constraints (the reading that gives ``signoff-14``'s figures on its own
database exactly), and the own skew script:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-14`` database
     - ``wire-3``
   * - Setup at SS, worst
     - -12.3 ps
     - +4.0 ps (``g_bank[7].u_bank.entry[23]``)
   * - Hold at SS / FF
     - +24.0 ps / +9.6 ps
     - **-36.0 ps / -19.1 ps**
   * - Slew violators at SS / FF
     - 18 / 2
     - 2 / 0
   * - Own sink spread at SS / FF
     - 87.8 ps / 58.5 ps
     - **118.6 ps** / 56.9 ps

Once routed, each pair of delay cells lifted its leaf by far more than
planned: ``clkbuf_leaf_36``'s input came 93 ps later at SS (42.3 and
51.5 ps in the two ``BUFx2`` cells, the second driving 8.76 fF at a 73 ps
slew after legalization moved it from the leaf driver), so the
registers on the lifted leaves missed hold on their short paths and the
spread rose to 118.6 ps.

Not taken. The next trial (``wire-4``) lifts the same leaves and gates by
the slow threshold voltage of the leaf driver, or of the gate and its delay
buffer, in place, so that no clock wire changes.
