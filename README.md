# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions (`dice_gather`) inside the engine top (`dice_engine`), about 102,000 instances and 41 SRAM macros.

![Engine floorplan: the four partitions, the hash and dictionary macros, the channels and the M6 fabric bands (GDS of the release engine, run release-4)](doc/img/dice_engine_floorplan.png)

## Status

**The design is not signed off.** Both levels were laid out again on the mended RTL in run `release-4` ([runs/release-4.rst](runs/release-4.rst)), from an empty build folder on the flow and RTL of commit `28fefa8`, and every figure below comes from it. The partition `dice_gather` has **SIGNOFF PASS** (29 checks passed), and passes `signoff run --release` too (30 passed, its recorded figures compared). The engine `dice_engine` is **SIGNOFF OPEN** with 27 checks passed and only ir and drc open, on the sign-off command's two `tool:` rows, where the project's own engine IR check and the partition's own sign-off stand in. Every own check passes on the final databases of both levels, and the hand-off views are written. Six defects seen at the ports were mended after release 1.0, each with a test that failed before the mend and passes after it: a partition table write lost to a reset, a dictionary cancelled during a table load, the last page when all three page registers are full, a cancelled dictionary's unrecorded count, BIST_STATUS after a TAP reset released near a TCK edge, and the fail map after a BIST request re-armed during a run ([runs/release-3.rst](runs/release-3.rst)).

- Partition: **SIGNOFF PASS**. Setup +5.72 ps at SS in `func` and `bist` and +5.08 ps in `shift`, hold +8.65 ps at FF, no pin over its slew limit, IR 0.344% VDD and 0.306% VSS against 0.6%, 53.37 mW, routing, DRC and LVS clean.
- Engine: **SIGNOFF OPEN**. Setup +3.35 ps at SS in `func` and `bist` and +26.2 ps in `shift`, hold +5.00 ps at FF, no pin over its slew or capacitance limit, and clocks, routing, LVS, levels and 23 more checks pass. The command reads an IR drop of 2.018% on VDD and 2.403% on VSS against 1.8% because it feeds each partition's current at one node, and 951 M4.W.3 markers, all on the partitions' SRAM landing pads, which it reads without the SRAMs' pins.
- Own checks on the final databases: flat timing through the hierarchy meets setup (+4.3 ps at SS, +22.1 ps in `shift`) and hold (+4.8 ps at FF), crossings +23.7 ps setup and +4.8 ps hold; the clock skew is 90.2 ps at SS and 56.0 ps at FF over the engine's own sinks, 93.3 ps and 68.2 ps through the hierarchy and 64.4 ps and 40.8 ps in the partition; scan shift through the 38 chains, BIST through the TAP with a clear fail map and its three stuck-bit cases, the four-state reset check, SLVT share, utilization and outline and the engine's own IR check (1.722% VDD, 1.767% VSS) pass.

Every miss stands in [signoff/pending](signoff/pending) with its figure and cause.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, partition, SS | slack at least 0 | +5.72 ps in `func` and `bist`, +5.08 ps in `shift` | `release-4` |
| Hold, partition | slack at least 0 | +8.65 ps at FF | `release-4` |
| Setup, engine, SS | slack at least 0 | +3.35 ps in `func` and `bist`, +26.2 ps in `shift` by the partition views; flat +4.3 ps in `func` and `bist`, +22.1 ps in `shift`; crossings +23.7 ps | `release-4` |
| Hold, engine | slack at least 0 | +5.00 ps at FF by the views; flat +4.8 ps at FF, crossings +4.8 ps | `release-4` |
| Static IR at virus power, partition | 0.6% | 0.344% VDD, 0.306% VSS (53.37 mW) | `release-4` |
| Static IR at virus power, engine | 1.8% | own check 1.722% VDD, 1.767% VSS; the command reads 2.018% and 2.403% (its `tool:` row) | `release-4` |
| Clock skew | 80 ps in a partition, 100 ps through the hierarchy | partition 64.4 ps at SS, 40.8 ps at FF; engine's own sinks 90.2 ps at SS, 56.0 ps at FF; through the hierarchy 93.3 ps at SS, 68.2 ps at FF | `release-4` |
| Slew | 320 ps | 0 pins over the limit at either level (sign-off electrical passes) | `release-4` |
| Routing and DRC, engine | no violations | router 0; sign-off routing passes; DRC only the 951 M4.W.3 markers of its `tool:` row | `release-4` |
| Partition codes per cycle, sorted / clustered / random | 8.0 / 8.0 / 6.0 | 8.0 / 8.0 / 6.352 | `release-4` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | `release-4` |
| Engine codes per cycle, dictionary entries per cycle | 32.0, 1.0 | 32.0, 1.0 | `release-4` |
| SLVT share of cells | at most 28% | 1.10% partition, 4.49% engine | `release-4` |
| Scan and BIST on the final netlists | pass | 38 chains shifted, BIST done with a clear fail map after 25,248 cycles, and stuck bits named by the fail map (every bank, the remap buffer, one bank) | `release-4` |
| Coverage, lines and branches | at least 90% each | 100% and 100% at both levels | `release-4` |
| Mutants caught | 26 of 30 | partition 30 of 30, engine 29 of 30 (the survivor changes no engine output) | `release-4` |
| Outline | partition 13,133 um2, ratio 1.3 to 1.5; engine 108,084 um2 | 135.108 x 97.20 um (1.39); 279.936 x 386.10 um | `release-4` |

Closed: the specification, the RTL (frozen, and changed since release 1.0 only by the six mends above, each named by its failing test) with its testbenches, coverage and mutants, both syntheses, both levels to GDS from an empty build folder, the partition with SIGNOFF PASS, the engine with every check of the sign-off command passing but its two `tool:` rows, flat timing and clock skew through the hierarchy, scan, BIST and the stuck-bit cases on the final netlists, the hand-off views of both levels, the IR document with its maps ([doc/power.rst](doc/power.rst)) and the integration notes ([doc/integration.rst](doc/integration.rst)).

Open, with what each needs:
- The sign-off command's engine IR and M4.W.3 checks are faulty (the `tool:` rows in the pending list); the project's own IR check and the partition's own sign-off stand in. Until the command passes them, the engine is not signed off, and `signoff run --release` fails on it on these two items alone (28 passed, its recorded figures compared).
- The engine's clock skew margin is 9.8 ps at SS and comes only from the in-place clock stage after the detailed route. On the global routes that the detailed route starts from the engine's own sinks read 125.0 ps (57.4 ps after the tree), because the global route takes some of the accumulator's gated clock nets round detours of up to three times their placed length; on `release-1` the same cause set 141.9 ps at SS. A routing fix at the global route was tried outside the flow (`egrtclock-1`): resized drivers' nets came back about half as long, but the worst nets' drivers cannot be resized and the incremental route did not see the other nets' demand.
- The engine's global route repeats only at the same thread count: at 7 threads on this machine it gave other figures than at 6 on the last (`release-3`), while the partition repeats at 6 and 12.
- The clock-branch stage's guards are weaker than its comments say (design review I1 to I3): it sums the other endpoints' setup loss, and its hold step runs after the ECO's own hold step. It moved no cell in `release-4`.
- The electrical stage routes its own edits and repair buffers globally without the kept routes' demand, because the routes load before the incremental route opens; loading them inside it stopped the first hold repair on a router fault (`eelec-5`, design review H2).

Release 1.0 (commit `f5f2ed1`) carried a clock-net stage after the engine's detailed route (`6_3_clock_nets`, run `release-2`), which was taken out of the flow again before the mends because its detailed route ended at 26 violations. The new layout does not need it. Its script stays in the tree as `flow/retired/eco_clock_nets.tcl`, outside the build and CI, and runs at commit `f8efb04`, whose flow calls it.

The other pictures are in [doc/img/](doc/img): the routed partition and engine of `release-4` and the IR maps.

## Test

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels in one lane beside the partition's flow through placement in another, `signoff run --early` on both levels, the four-state reset check, the floorplan check, the fault cases of the project's own checks and the TAP cases (`make tap-cases`: a TAP reset released near a TCK edge with skew between the status registers, and a BIST request re-armed during a run, in Icarus on `dice_tap` and `dice_mbist`). `make signoff` builds both levels to GDS from whatever the build folder holds (an empty one too), runs the whole sign-off of the partition and then of the engine, whose levels check reads the partition's run, then `make own-checks` and `make handoff`; stopped part-way, it goes on from its last finished stage when started again on the same build folder, and a checkout laid anew keeps the stages whose inputs' content is unchanged (`scripts/source_dates.py`). `make own-checks` runs scan shift, BIST through the TAP with its stuck-bit cases, utilization and outline, clock skew, flat timing, the engine's own IR check, the SLVT share and the four-state reset check on the final databases; `make handoff` writes the views of both levels and the figures of the integration notes (insertion delay, view ratios, crossing table, view comparison, IR maps, pictures); `make engine-views` and `make gather-views` write the hand-off views, and `make view-compare` times the engine's view against flat timing at its ports; `make view-min-ratio` measures the partition's earliest against latest output arrival, which sets the early derate of the partition's view in the engine's constraints; `make ir-maps` draws the IR maps of a sign-off run; `make skew-global-route` reads the clock skew of both levels on the global routes that their detailed routes start from, so that a detoured clock net is seen before detailed routing.

## Tools

| Tool | Use |
|---|---|
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, placement, clock tree, routing, views |
| Verilator | testbenches |
| OpenSTA (`sta`) | flat timing through the hierarchy |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS |
| rumur | protocol models, outside CI |
| Python 3 | reference model and scripts |
| `signoff` | the project's sign-off, in which only SIGNOFF PASS is signed off |

The documents are in [doc/](doc/index.rst) and the run records in [runs/](runs/runs.csv).
