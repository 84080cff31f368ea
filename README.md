# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions. It is planned at about 102,000 instances and 41 SRAM macros as placed.

**The design is not signed off.** The partition is routed, streamed to GDS and has had its second whole sign-off run (`signoff-3`, commit `0d1de18`): shift-mode setup went from -1.30 ns to -25.7 ps once the scan enable tree was built and timed in shift mode, shift hold passes, and the static drop fell from 2.65% to 0.71% with M6 straps at the fabric bands' edges and a denser M5 grid (`pdn-1`). The repaired ECO stage then brought func setup from -40.3 to -2.6 ps and shift setup to -2.2 ps (`signoff-4`), and the partition still misses the IR share (0.6%) and the slew limit on the scan enable tree's far ends. The engine was placed again with the channels between the partitions kept free (`eplace-6`, global route converges), and its clock tree was rebuilt for the engine alone and balanced to the partitions, with the scan chains stitched again in tree order (`ects-3`: hold buffers 9,994 against 23,171, flop arrivals within 54 ps at SS); it misses func setup by 100.2 ps at three clock gates' enables. The engine's global route was running at the end of this pass, so the engine has no routed database, no GDS and no whole sign-off run of its own beyond source checks (`signoff-2`). The figures below come from commits `6e03db9` to `0d1de18`, each from the run named (partition sign-off figures from `signoff-4` on the flow of `0d1de18`): a record in [runs/](runs/runs.csv), or a testbench run of the sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS in `func` and `bist`, partition | slack at least 0 | **-2.6 ps** on 1 endpoint after the ECO stage (`signoff-4`); -40.3 ps without it (`signoff-3`) | `signoff-4`, `signoff-3` |
| Hold in `func` and `bist`, partition | slack at least 0 | +8.3 ps | `signoff-4` |
| Setup and hold in `shift`, partition | slack at least 0 | **-2.2 ps** setup at SS on 14 bank SE pins (-25.7 ps without the ECO stage, -1,297.6 ps in `signoff-1`), hold passes (was -55.9 ps) | `signoff-4`, `signoff-3`, `signoff-1` |
| Setup at SS in `func`, engine | slack at least 0 | **-100.2 ps** after the clock tree at three clock gates' enables (`ects-3`); -26.9 ps placed with ideal clocks (`eplace-6`) | `ects-3`, `eplace-6` |
| Hold, engine | slack at least 0 | +1.4 ps after the clock tree and 9,994 hold buffers (`ects-3`) | `ects-3` |
| Partition sorted codes per cycle | at least 8.0 | 8.0 | partition bench `sorted` |
| Partition clustered codes per cycle | at least 8.0 | 8.0 | partition bench `clustered` |
| Partition random codes per cycle | at least 6.0 | 6.352 at `REORDER_DEPTH` 64 | partition bench `random` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | partition bench `latency` |
| Engine codes per cycle | at least 32.0 | 32.0 | engine bench `sorted` |
| Dictionary entries per cycle | at least 1.0 | 1.0 | engine bench `dictionary` |
| Static IR per rail | partition 0.6%, engine 1.8% at virus power | partition **0.713%** VDD and **0.670%** VSS (51.1 mW; was 2.65% and 2.41%); engine not routed | `signoff-4`, `signoff-1` |
| Clock skew | at most 80 ps in a partition, 100 ps through the hierarchy | partition 56.8 ps (sign-off), own sink spread 65.1 ps at SS and 51.7 ps at FF; engine flops 617 to 671 ps at SS (p1 to p99) after the tree, hierarchy open until flat timing runs on final netlists | `signoff-1`, `own-1`, `ects-3` |
| SLVT share of cells | at most 28% | 0.44% in the routed partition | `own-1` |
| Scan chains | 8 per partition, 6 in the engine | 8 of 576 or 577 flops in the partition, shifted through on the final netlist; 6 in the engine | `own-1`, `eplace-4` |
| Partition outline | about 1.4:1 at 54% starting utilization | 135.11 x 97.20 um (1.39:1), 55.2% at the scan swap, 63.0% routed | `own-1` |
| Partition cells | 21,000 planned | 30,152 synthesized, 37,174 placed cells routed | `synth-3`, `signoff-1` |
| Engine cells, own logic | 18,000 planned, ceiling 36,000 | 47,999 (size check allows 54,000 logic cells) | `synth-3` |
| Coverage, lines and branches | at least 90% each | partition 100% and 100%, engine 100% and 100% | `signoff-1`, `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 20 of 20, engine 27 of 30 and 20 of 20 | `signoff-1`, `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS at every level | partition OPEN in ir, slack and electrical (`signoff-4`, every miss in [signoff/pending](signoff/pending)); engine not routed | `signoff-3` |

Closed so far: the specification and interface, the reference and protocol models, the RTL of both levels with their testbenches, coverage and mutants, both syntheses and placements, the partition's clock tree, routing, GDS and hand-off views, the project's own checks on the routed partition of `own-1` (scan shift, skew, utilization, outline, SLVT share), and the RTL freeze, declared in the specification (RTL freeze) with both outlines fixed: the partition at 135.108 x 97.20 um and the engine at 279.936 x 386.10 um. Open: the partition's last 2.6 ps of setup, its IR share and slew misses and the `scan_out` port buffers, the engine's routing and everything after it, flat timing on final netlists (`make flat-timing` exists and fails as it must on development inputs), the own checks on the engine's final netlist, and the engine's clock gates, whose enables miss setup by up to 100 ps once the tree is built. The own checks of `own-1` were not run again on the partitions of `signoff-3` and `signoff-4`. Every miss stands in [signoff/pending](signoff/pending).

![Routed gather partition, from its GDS (run signoff-3)](doc/img/dice_gather_routed.png)

The partition's IR maps at the virus vector are in [doc/img/ir/](doc/img/ir): `dice_gather_virus_*_before.png` from `signoff-1` and `dice_gather_virus_*_signoff3.png` from `signoff-3`.

The placed pictures are [doc/img/dice_gather_placed.png](doc/img/dice_gather_placed.png) and [doc/img/dice_engine_placed.png](doc/img/dice_engine_placed.png).

## Test

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the sign-off command's lock, design, bench and mutant checks on both levels, the partition's flow through placement with its constraint checks, `signoff run --early` on both levels, the four-state reset check and the floorplan check, and closes with a line of passed and failed steps. `make model` runs the protocol models (rumur, outside CI). `make signoff` builds both levels to GDS and runs the whole sign-off of each, and `make own-checks` runs the project's own checks on the final netlists and databases (scan shift, BIST through the TAP, utilization and outline, clock skew, flat timing through the hierarchy). The engine does not reach a final database yet, and `make signoff` from a clean checkout has not been seen to pass the engine's routing.

## Tools

| Tool | Use |
|---|---|
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, placement, clock tree, routing |
| Verilator | testbenches |
| OpenSTA (`sta`) | flat timing through the hierarchy |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS |
| rumur | protocol models, outside CI |
| Python 3 | reference model and scripts |
| `signoff` | the project's sign-off, in which only SIGNOFF PASS is signed off |

The documents are in [doc/](doc/index.rst).
