Own checks on the engine of signoff-21
======================================

Run ``own-10`` is the project's own checks on the partition of
``signoff-17`` and the engine ``b3`` of ``signoff-21`` (``eelec-1``), at
two threads: scan shift, BIST through the TAP, layout, skew, flat timing,
the insertion delay and the engine's own IR check. The stuck-bit BIST cases
did not run.

::

    PASS scan_shift: dice_engine, every chain returns its pattern at its length (692 s)
    PASS bist_tap: done 1 after 23 status reads and 25248 cycles, fail map 00000000000 (163 s)
    FAIL clock skew: SS spread 102.1 ps over 17507 sinks, limit 100 ps
    PASS clock skew: FF spread 69.7 ps over 17507 sinks, limit 100 ps
    flat: SS func setup 3.8 ps (0 failing), hold 10.2 ps (0 failing), crossings setup 15.0 ps, hold 10.5 ps, skew 102.1 ps
    flat: FF func setup 206.7 ps (0 failing), hold 2.1 ps (0 failing), crossings setup 372.7 ps, hold 2.1 ps, skew 93.9 ps
    FAIL flat timing: SS func skew 102.1 ps through the hierarchy, limit 100 ps, ...
    PASS engine_ir: VDD worst 1.725% against 1.8% (vias feed)
    PASS engine_ir: VSS worst 1.767% against 1.8% (vias feed)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``own-9`` (``signoff-20``)
     - ``own-10`` (``signoff-21``)
   * - Flat setup at SS, ``func`` / ``shift``
     - +4.5 ps / +13.6 ps
     - +3.8 ps / +17.1 ps
   * - Flat hold at FF
     - +0.2 ps
     - +2.1 ps
   * - Skew through the hierarchy, SS / FF
     - 98.3 ps / 94.5 ps
     - **102.1 ps** / 93.9 ps
   * - Engine's own sinks, SS (skew script)
     - 76.7 ps
     - **102.1 ps** (hash way 0 code SRAM at 650.4 ps to ``u_remap.accumulator[53]`` at 752.4 ps)
   * - Engine's own IR, VDD / VSS
     - 1.835% / 1.767%
     - 1.725% / 1.767%

The insertion delay at the engine's flip-flops (``make insertion-delay``)
has a mean of 642.3 ps at SS, 482.4 ps at TT and 393.0 ps at FF, which
matches sign-off's clock arrival of 642.3 ps at SS. The cause of the skew
is in ``eelec-1``.
