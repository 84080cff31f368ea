Engine synthesis by unit
========================

The engine's own logic synthesized to 47,925 cells in ``synth-2`` against an
estimate of 18,000, and its flip-flop count was never read out. This run
splits the count by unit. Commit ``6f7ea5f``, in a scratch build folder:

* ``make engine-synth gather-synth`` with the flow's own script. The engine's
  netlist is identical, byte for byte, to the one that ``signoff-13`` read.
* The same Yosys steps with one change: before ``synth -flatten`` the eight
  units (``dice_ingress``, ``dice_expr``, ``dice_hash``, ``dice_remap``,
  ``dice_egress``, ``dice_mbist``, ``dice_tap``, ``dice_reset_sync``) get the
  ``keep_hierarchy`` attribute, and ``stat`` reports the hierarchy. The
  spine's ``dice_pipe`` stages are flattened into ``dice_engine``.

Flat synthesis, from ``synth_stat.txt``::

       48050  8.1E+03 cells
         112   42.457   DFFASRHQNx1_ASAP7_75t_L
       17498  5.1E+03   DFFHQNx1_ASAP7_75t_L
         170   44.615   ICGx1_ASAP7_75t_L
    Chip area for module '\dice_engine': 8104.263840

The 48,050 include the 4 partitions and 9 macros, so the engine has 48,037
cells and 17,610 flip-flops of its own. The sign-off command's size check of
``signoff-13`` reads the same netlist as ``45336 cells (at most 54000),
buffers and ties aside`` with 17,610 registers.

.. list-table:: Units kept as modules (cells without the macros)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
     - Buffers
     - Area (um2)
   * - ``dice_ingress``
     - 13,345
     - 5,513
     - 22
     - 709
     - 2,282.7
   * - ``dice_expr``
     - 5,592
     - 401
     - 0
     - 400
     - 684.8
   * - ``dice_hash``
     - 11,836
     - 4,331
     - 59
     - 660
     - 2,077.8
   * - ``dice_remap``
     - 2,890
     - 849
     - 18
     - 162
     - 414.8
   * - ``dice_egress``
     - 12,566
     - 5,701
     - 68
     - 729
     - 2,352.6
   * - ``dice_mbist``
     - 262
     - 51
     - 0
     - 56
     - 32.0
   * - ``dice_tap``
     - 369
     - 112
     - 3
     - 46
     - 62.6
   * - ``dice_reset_sync``
     - 9
     - 4
     - 0
     - 1
     - 1.6
   * - ``dice_engine`` (spine stages)
     - 1,597
     - 742
     - 0
     - 19
     - 259.9
   * - Sum
     - 48,466
     - 17,704
     - 170
     - 2,782
     - 8,168.8
   * - Flat (the flow's netlist)
     - 48,037
     - 17,610
     - 170
     - 2,699
     - 8,104.3

The sum is 429 cells (0.9%) and 94 flip-flops above the flat count, since
the flat run optimizes across the unit boundaries. The split was not traced
back to single registers. The flat count is the engine's size, and the
Specification (Units) now gives both tables. Grouping the flip-flop names of
the kept netlist shows where the registers are: in the ingress the code
distribution queues and their stages (3,194), the dictionary buffer (1,024),
the two copies of the expression program (578) and the port skid register
(515); in the egress the response queues and their stages (2,816), the page
buffer (1,536) and the port and skid registers (1,027); in the hash the stash
(1,408), the March C- read capture (668), the hash queue (544) and the code
word (512).

The partition's flat synthesis in the same folder gives 30,152 cells with its
8 bank macros, 30,144 without, 4,612 flip-flops and 86 clock gates, as in
``synth-3``.

Port logic of the partition
---------------------------

The partition's constraints say that every port is registered, which
``req_valid`` and ``resp_ready`` are not. OpenSTA on this synthesized
partition netlist (SS, ideal clock, the partition's ``func`` constraints)
lists every endpoint that the two inputs reach and the cells in front of it:

.. list-table::
   :header-rows: 1

   * - Input
     - Endpoints
     - Cells on the longest path
   * - ``req_valid``
     - ``port_valid``, ``skid_valid``, ``req_ready``, ``idle`` (3 cells
       each), ``pending[4:0]`` (4 to 6 cells)
     - NAND2, AND3, AND3, AO22, XNOR2, AND2 into ``pending[4]``
   * - ``resp_ready``
     - ``out_skid_valid`` (2), ``resp_valid``, ``out_skid_free``, ``idle``
       (3 each), ``pending[4:0]`` (4 to 6), and the enables of the two clock
       gates in front of ``resp_code`` and ``resp_mask`` and of
       ``out_skid_code`` and ``out_skid_mask`` (136 flip-flops each, 2 cells)
     - AND2, AND3, AND3, AO22, XNOR2, AND2 into ``pending[4]``

The same analysis on the partition's final database of ``signoff-11``, with
its extracted parasitics and propagated clocks, adds an input buffer and a
hold buffer on each input. From the pin to ``pending[4]`` it reads 249.0 ps
for ``req_valid`` and 255.7 ps for ``resp_ready`` (one more buffer), with
setup slack of +26.4 ps and +13.2 ps at SS, since ``pending[4]`` is clocked
45 ps before the mean arrival from which the budget counts. The inside
budget is 364 ps, less 27 ps of uncertainty and the flip-flop's setup. The
clock-gate enables take 115.0 ps (``resp_code``) and 117.7 ps
(``out_skid_code``) from the pin, with +24.3 ps and +23.5 ps of slack. Hold
from both inputs is met with +109.7 ps and +69.5 ps.

Not checked here: the size check itself (signoff's ``size`` ran in
``signoff-13`` on the same netlist), and the port logic at FF.
