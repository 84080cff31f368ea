# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions (`dice_gather`) inside the engine top (`dice_engine`), about 102,000 instances and 41 SRAM macros.

![Engine floorplan: the four partitions, the hash and dictionary macros, the channels and the M6 fabric bands (GDS of the release engine, run release-1)](doc/img/dice_engine_floorplan.png)

## Status

**The RTL has changed since its last layout, so the engine is not signed off on the current RTL.** Six defects seen at the ports were mended after release 1.0, each with a test that failed before the mend and passes after it: a partition table write lost to a reset, a dictionary cancelled during a table load, the last page when all three page registers are full, a cancelled dictionary's unrecorded count, BIST_STATUS after a TAP reset released near a TCK edge, and the fail map after a BIST request re-armed during a run ([runs/release-3.rst](runs/release-3.rst)). The layout of both levels on the mended RTL is run `release-4` ([runs/release-4.rst](runs/release-4.rst)), from an empty build folder on the flow of commit `28fefa8` (the run `release-3` before it was lost with its machine during the engine's detailed route). **The partition on the mended RTL has SIGNOFF PASS** (29 passed; setup +5.72 ps in `func` and +5.08 ps in `shift` at SS, hold +8.65 ps at FF, IR 0.344%, 53.37 mW; `release-4`, the same figures as `release-3`). The engine reached its final database and GDS with 0 router violations, setup +3.3 ps at SS and hold +5.0 ps at FF in the flow's own sessions, and its sign-off was running when this was written. On the final databases of both levels, flat timing through the hierarchy passes (setup +4.3 ps at SS, hold +4.8 ps at FF) and **the engine's clock meets the skew limit** (own sinks 90.2 ps at SS and 56.0 ps at FF, 93.3 ps and 68.2 ps through the hierarchy, against 141.9 ps at SS in `release-1`); the other own checks and the hand-off views have not run on the mended RTL. The skew and flat-timing rows of the pending list describe `release-1`. The figures below are `release-1`'s, on the RTL before the mends.

**Release 1.0, on the RTL before the mends. The design is not signed off.** The release run `release-1` ([runs/release-1.rst](runs/release-1.rst)) is `make signoff` from an empty build folder, run in four starts over commits `3562430`, `d700792` and `7f37c4e`; every figure below comes from it unless a row names another run. The partition `dice_gather` has SIGNOFF PASS. The engine `dice_engine` is SIGNOFF OPEN on the sign-off command's two `tool:` rows only, and the project's own checks fail on the engine's clock skew at SS.

- Partition: **SIGNOFF PASS** with 29 checks passed. Setup +2.42 ps at SS (`resp_ready` into `pending[4]`), hold +2.46 ps at FF, no slew pin over the limit, IR 0.567% VDD and 0.541% VSS against 0.6%, routing, DRC and LVS clean.
- Engine: **SIGNOFF OPEN** with 27 checks passed and only ir and drc open, the command's `tool:` rows. Setup +3.16 ps at SS, hold +5.05 ps at FF, no pin over its slew or capacitance limit, and clocks, routing, LVS and levels pass. Its first sign-off in the run failed setup on two endpoints (-11.52 ps); the clock-branch stage of `7f37c4e` moved five clock cells to another threshold voltage and closed both.
- Own checks on the release databases: flat timing through the hierarchy meets setup (+3.2 ps at SS) and hold (+3.5 ps at FF), crossings +19.3 ps setup and +18.7 ps hold; scan shift through the 38 chains, BIST with a clear fail map and its three stuck-bit cases, SLVT share, utilization and outline and the engine's own IR check pass. **The engine's own clock sinks spread 141.9 ps at SS against 100 ps** (100.0 ps at FF), so the skew check and the skew through the hierarchy fail at SS.

Every miss stands in [signoff/pending](signoff/pending) with its figure and cause.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, partition, SS | slack at least 0 | +2.42 ps in `func` and `bist`, +8.77 ps in `shift` | `release-1` |
| Hold, partition | slack at least 0 | +2.46 ps at FF | `release-1` |
| Setup, engine, SS | slack at least 0 | +3.16 ps in `func` and `bist`, +26.7 ps in `shift` by the partition views; flat +3.2 ps in `func` and `bist`, +24.0 ps in `shift`; crossings +19.3 ps | `release-1` |
| Hold, engine | slack at least 0 | +5.05 ps at FF by the views; flat +3.5 ps at FF, crossings +18.7 ps | `release-1` |
| Static IR at virus power, partition | 0.6% | 0.567% VDD, 0.541% VSS (53.65 mW) | `release-1` |
| Static IR at virus power, engine | 1.8% | own check 1.725% VDD, 1.767% VSS; the command reads 2.03% and 2.414% (its `tool:` row) | `release-1` |
| Clock skew | 80 ps in a partition, 100 ps through the hierarchy | partition 69.8 ps at SS, 54.3 ps at FF; **engine's own sinks 141.9 ps at SS (miss)**, 100.0 ps at FF; through the hierarchy 141.9 ps at SS (miss), 100.0 ps at FF | `release-1` |
| Slew | 320 ps | partition 0 pins (worst 272.1 ps); engine 0 pins (sign-off electrical passes) | `release-1` |
| Routing and DRC, engine | no violations | router 0; sign-off routing passes; DRC only the 1,011 M4.W.3 markers of its `tool:` row | `release-1` |
| Partition codes per cycle, sorted / clustered / random | 8.0 / 8.0 / 6.0 | 8.0 / 8.0 / 6.352 | `release-1` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | `release-1` |
| Engine codes per cycle, dictionary entries per cycle | 32.0, 1.0 | 32.0, 1.0 | `release-1` |
| SLVT share of cells | at most 28% | 1.66% partition, 4.78% engine | `release-1` |
| Scan and BIST on the final netlists | pass | 38 chains shifted, BIST done with a clear fail map, and stuck bits named by the fail map (every bank, the remap buffer, one bank) | `release-1` |
| Coverage, lines and branches | at least 90% each | 100% and 100% at both levels | `release-1` |
| Mutants caught | 26 of 30 | partition 30 of 30, engine 29 of 30 (the survivor changes no engine output) | `release-1` |
| Outline | partition 13,133 um2, ratio 1.3 to 1.5; engine 108,084 um2 | 135.108 x 97.20 um (1.39); 279.936 x 386.10 um | `release-1` |

Closed: the specification, the RTL (frozen, and changed since only by the six mends above, each named by its failing test) with its testbenches, coverage and mutants (on the mended RTL, in CI on `b0529a9`: lines and branches 100% at both levels, mutants 30 of 30 in the partition and 29 of 30 in the engine, the same survivor as before), both syntheses, both levels to GDS from an empty build folder in one `make signoff`, the partition with SIGNOFF PASS, the engine with every check of the sign-off command passing but its two `tool:` rows, flat timing through the hierarchy, scan, BIST and the stuck-bit cases on the final netlists, the hand-off views of both levels, the IR document with its maps ([doc/power.rst](doc/power.rst)) and the integration notes ([doc/integration.rst](doc/integration.rst)). The earlier engine build `b8` met the skew limit (77.6 ps, `own-14`) on an older global route.

Open, with what each needs:
- The engine's layout on the mended RTL (`release-4`): the rest of `make signoff` on its build folder, that is, the engine to GDS, its sign-off, the own checks and the hand-off views. Until then no engine figure in this file describes the current RTL.
- The engine's clock skew margin. On `release-4` the engine's own sinks spread 90.2 ps at SS against 100 ps only after the in-place clock stage: on the global routes that the detailed route starts from they read 125.0 ps (57.4 ps after the tree), because the global route takes some of the accumulator's gated clock nets round detours of up to three times their placed length. On `release-1` the same cause set 141.9 ps at SS. A routing fix at the global route was tried outside the flow (`egrtclock-1`): resized drivers' nets came back about half as long, but the worst nets' drivers cannot be resized and the incremental route did not see the other nets' demand. The release-2 clock-net ECO after detailed routing is not part of the flow.
- The sign-off command's engine IR and M4.W.3 checks are faulty (the `tool:` rows in the pending list); the project's own IR check and the partition's own DRC run stand in. Until the command passes them, the engine is not signed off, and `signoff run --release` was not run.
- The clock-branch stage's guards are weaker than its comments say (design review I1 to I3): it sums the other endpoints' setup loss, and its hold step runs after the ECO's own hold step.
- The electrical stage routes its own edits and repair buffers globally without the kept routes' demand, because the routes load before the incremental route opens; loading them inside it stopped the first hold repair on a router fault (`eelec-5`, design review H2).

The other pictures are in [doc/img/](doc/img): the routed partition and engine of `release-1` and the IR maps.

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
