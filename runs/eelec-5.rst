Electrical stage with the kept routes loaded inside the window
==============================================================

Run ``eelec-5`` is the electrical stage of a build ``b9`` from the ``b2``
stage in, at 12 threads, with one change to ``flow/scripts/grt_electrical.tcl``
of commit ``636733a`` (working tree, not kept): the incremental route opens
before the kept routes load, and the placer runs inside it. A session on the
stage in had shown that routes loaded ahead of the window leave the router
a grid with no demand (``Total 5374375 resource, 0 demand``), while routes
loaded inside it count (``1573474`` demand, 29.25%, 473 overflowed tracks).
So in ``b7`` and ``b8`` the stage's edits and its repair buffers were routed
globally without the kept routes' congestion, and their detailed routes
still ended with 0 violations.

With the change the edits routed on the full grid, and the first hold
repair stopped on a router fault::

    Total          5378594       1576277           29.31%             7 / 12 / 494
    grt: WNS -29.8 ps, hold WNS -18.8 ps before repair
    electrical: after first: 0 slew violators in func, 0 with test_mode and scan_en live, 0 capacitance
    [INFO RSZ-0046] Found 413 endpoints with hold violations.
    [ERROR GRT-0183] Net u_egress.g_response\[2\].u_channel.data_chain\[68\]: heap underflow during 3D maze routing.

The stage was put back as it was (``e160263``), and ``b8`` stays the
engine of record. Design review rows H2 and H3 stay open.
