Partition view arcs against the earliest arrival
================================================

Run ``viewmin-2`` is ``make view-min-ratio`` on the routed partition of
``signoff-17`` at SS, TT and FF, one session a corner, after the script
was changed to divide each output's earliest arrival by the view's own
clock-to-output arc at the same 3 fF load (the larger of rise and fall),
instead of by its own latest arrival. ``viewmin-1`` divided by the latest
arrival, which runs about 4% above the view's arc, and at SS that reads
0.830, under the engine's 0.84::

    ratio: SS 148 outputs, earliest over the view's arc 0.861 to 0.904 (resp_mask[4] lowest), earliest over latest from 0.830, 8 outputs untimed
    ratio: TT 148 outputs, earliest over the view's arc 0.874 to 0.909 (resp_mask[3] lowest), earliest over latest from 0.847, 8 outputs untimed
    ratio: FF 148 outputs, earliest over the view's arc 0.877 to 0.914 (resp_mask[3] lowest), earliest over latest from 0.848, 8 outputs untimed

The engine's early derate of 0.84 on the views' arcs stays under the lowest
ratio at every corner. The eight untimed outputs are the scan outputs, held
by the functional constraints. The script stops when the view holds no
clock-to-output arc (seen with the SRAM's Liberty file given as the view).
