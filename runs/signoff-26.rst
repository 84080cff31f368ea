Release bars on the partition of signoff-17
===========================================

Run ``signoff-26`` is ``signoff run signoff/dice_gather.toml --release``
with the sign-off command 1.6d at 4 jobs on the partition of ``signoff-17``
(flow of commit ``fc3c94a``), from the checkout of commit ``c839137``, in
about 17 minutes, with an output folder of its own. It judges what
``signoff-17`` judged under the release bars, where nothing may be open.
Its verdict line::

    SIGNOFF PASS dice_gather: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures are those of ``signoff-17``: setup +3.25 ps at SS, hold
+2.0 ps at FF, 53.669 mW at the virus vector, 13,132 um2 of die at a ratio
of 1.39, 363,420 um of wire. The ``record`` check (21 items) and the
project's ``faults`` entry pass. The engine is not judged under the release
bars, since its ``ir`` and ``drc`` rows stay open as faults of the command.
