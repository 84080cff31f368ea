Partition wire and clock ECO, fourth trial, and the in-place fix
================================================================

Run ``wire-4`` is the partition stage ``6_7_wire`` on the database of
``signoff-14`` at 6 threads in a scratch build folder, with the flow of
commit ``e410457``: as ``wire-3``, but the late leaves and gates are lifted
by the slow threshold voltage of the leaf driver, or of the gate and its
delay buffer, in place, so that no clock wire changes. Then, on the routed
stage, the in-place endpoint fix (``6_8_inplace``) and a second
threshold-voltage round (``6_9_vt``), with the flow of commit ``fc3c94a``.
These stages are the partition's final path.

The wire stage's own lines::

    eco: WNS -15.0 ps, hold WNS 9.6 ps before repair
    eco: slew violators 18 before sizing, 2 after (9 steps, 3 buffers), with estimated wires on changed nets
    eco: clock arrivals 353.7 to 425.0 ps after 9 delay cells, spread 71.3 ps
    eco: leaf clkbuf_leaf_37_core_clk_regs/A (for pending[4]_reg/D at -15.0 ps) lifted in place: clkbuf_leaf_37_core_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R
    eco: gate _53094_/CLK (for _53094_/ENA at -14.7 ps) lifted in place: _53094_ ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_R, clock_gate_delay_1_386940 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
    ... leaves 36, 35, 88 and gate _53095_ likewise
    [INFO RSZ-0032] Inserted 152 hold buffers.
    eco: 166 cells changed, 2838 nets rerouted
    [INFO DRT-0267] cpu time = 05:19:48, elapsed time = 00:58:40, memory = 14696.21 (MB), peak = 16505.47 (MB)

The detailed route ended with no violations. Read as sign-off reads it
(one corner, SPEF ahead of the constraints), the wire stage met slew (0 at
SS and FF), the sink spread (70.4 ps at SS, 56.0 ps at FF) and hold at SS,
but ``_53094_/ENA`` fell from -12.0 to -25.6 ps: the gate's slow flavour
has a longer setup time, which outweighed the later clock. ``_53095_``
read -7.8 ps, ``pending[4]`` and ``pending[2]`` -2.1 and -1.5 ps, and two
scan inputs missed hold by 1.0 ps at FF.

The in-place endpoint fix gives the cell of each endpoint under the 3 ps
margin a faster flavour, whose setup time is shorter, for up to two rounds::

    inplace: WNS -25.6 ps, hold WNS 11.2 ps before
    inplace: round 1, 5 endpoint cells one flavour faster, WNS -6.5 ps   (_53094_, _53095_ R to L; entry[23], pending[2], pending[4] L to SL)
    inplace: round 2, 1 endpoint cells one flavour faster, WNS 2.6 ps    (_53094_ L to SL)

and the second threshold-voltage round slowed 6 launching cells for hold
at FF (-1.0 to +2.0 ps) and kept setup.

.. list-table::
   :header-rows: 1

   * - Figure, read as sign-off reads it
     - ``signoff-14`` database
     - ``wire-4`` with ``6_9_vt``
   * - Setup at SS, worst
     - -12.3 ps
     - +3.2 ps (``pending[4]``)
   * - Hold at SS / FF
     - +24.0 ps / +9.6 ps
     - +17.9 ps / +2.0 ps
   * - Slew violators at SS / FF
     - 18 / 2
     - 0 / 0
   * - Own sink spread at SS / FF (``6_7_wire``)
     - 87.8 ps / 58.5 ps
     - 70.4 ps / 56.0 ps

The whole sign-off of this database is ``signoff-17``.
