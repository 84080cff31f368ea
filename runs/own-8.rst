Partition clock pins by threshold voltage: a trial
==================================================

Run ``own-8`` is flat timing on a scratch engine build that adds one option
to the in-place clock stage (``ECO_CLOCK_VT_PARTITION_PS=3`` in
``flow/scripts/eco_clock_vt.tcl``): each partition's own clock delay chain
takes the fast flavour, a cell at a time from the pin upward, until the pin
comes within 3 ps of the earliest partition pin. Everything else as
``own-7``::

    eco: partition clock pin g_gather[0].u_gather/core_clk 405.1 to 384.2 ps (target 384.7 ps), 7 of 13 chain cells faster
    eco: partition clock pin g_gather[1].u_gather/core_clk 390.5 to 383.9 ps (target 384.7 ps), 2 of 14 chain cells faster
    eco: partition clock pin g_gather[2].u_gather/core_clk 388.5 to 381.9 ps (target 384.7 ps), 2 of 11 chain cells faster
    eco: partition clock pin g_gather[3].u_gather/core_clk 381.7 to 381.7 ps (target 384.7 ps), 0 of 12 chain cells faster

Flat timing: setup at SS +4.5 ps (``func``, ``bist``) and +3.8 ps
(``shift``), skew through the hierarchy 95.4 ps at SS and 93.8 ps at FF
(pass), hold at FF **-0.4 ps** on 2 crossings out of the partitions.
The view-based reading of the same engine, which sign-off uses, misses
setup by **6.5 ps** on a crossing into partition 0
(``g_gather[0].table_word[94]_reg`` into ``tbl_data[94]``, about 450 ps
of buffered wire), which flat timing reads at +8.6 ps.

Not taken: the option is left off in the engine's flow, since sign-off
would fail setup. Taking it needs the table crossings into partition 0
shortened first (the ``table_word`` registers sit about 100 um from the
partition's table pins).
