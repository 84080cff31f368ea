Dahlgren-DICE
=============

These documents describe the Dahlgren-DICE dictionary re-encode engine and
its gather partition.

* `Specification <specification.rst>`_ gives the design, its pipelines,
  resets, test, floorplan, clocking and budgets.
* `Interface <interface.rst>`_ gives the ports, beat formats, stream rules
  and registers of the engine and the partition.
* `Integration <integration.rst>`_ gives the outline, pins, fabric bands,
  clocks, budgets, resets, test, power and views that you need to place the
  engine.
* `Static IR drop <power.rst>`_ gives the maps of the virus vector at both
  levels, before and after each grid change, and the worst drop of each
  rail.
* `Models <models.rst>`_ gives the protocol models, the cycle model and
  their results.
* `Design review <design_review.rst>`_ lists the faults found in the plan,
  their fixes and the runs that cover them.
