# ivf_slice

`ivf_slice` is the inverted-file probe-and-scan engine of a vector-search accelerator, one of 32 slices, each fed by
one HBM3E channel. It ranks a 96-dimension int8 query against the 256 coarse centroids of its index shard, probes the
`NPROBE` nearest clusters (1 to 16), streams their inverted lists from the fabric through four distance lanes at two
vectors every three cycles, and returns each query's 16 nearest vectors on its east port. It is implemented flat in
ASAP7 at 1.0 GHz with 12 SRAM macros and a power grid fed from the package bumps.

![Routed layout](doc/routed.png)

The routed block of the third flow pass (signal layers M2 to M7 of the final GDS of run D, commit `9e10ee2`): the lane
banks in the two west columns, the centroid macros and the directory in the east, the logic between them and in the
middle band. The placed picture is `doc/placed.png`.

## Targets and results

Release 1.0 (commit `4c28b6e`, below; release 1.1 is under Status). Run D, `make signoff RECORD=1` on commit `9e10ee2` from a build folder that
began empty, gives `SIGNOFF PASS` for `ivf_slice`: 29 checks pass, and `frozen`, `antenna`, `levels`, `faults` and `record` have nothing to judge. The
sign-off took about 40 minutes with `-j 8` (the routing check, the last to end, at 2,154 s), the own checks after it about 30.
The third flow pass that built it rebuilt the block from synthesis with the floorplan, grid and placement of pass 2,
a clock tree of SLVT cells from the start with measured SRAM branch stages, repair at global route with the
constraints read on the estimated wires and slew repaired with 20% in hand, a clean detailed route, and a repair
round of threshold swaps alone, which needs no routing (runs/third_pass.rst). Figures name their run:

- run D: `make signoff RECORD=1` on commit `9e10ee2`, the whole sign-off run with the own checks after it
  (`SIGNOFF PASS`, runs/third_pass.rst);
- pass 3: the stage reports of the flow run behind run D (placement, tree, global and detailed route, repair round);
- run D2: `make signoff-run` on commit `cceebb9` from an empty build folder, a rebuild of release 1.0 whose figures
  all equal run D's (`SIGNOFF FAIL` on `record` alone, then `SIGNOFF PASS` on commit `7abe3d0` once the figures file
  held the bench's rate bar; below, and runs/third_pass.rst);
- run C: `make signoff ECO_ROUND=swap RECORD=1` on commit `b55f028`, pass 2 (`SIGNOFF OPEN`, runs/signoff_second.rst),
  given where a figure is compared.

| target | limit | measured | source | state |
|---|---|---|---|---|
| Throughput, sustained workload | at least 666 vectors per kilocycle | 666.4 | bench `test=workload`, fabric latency 450 cycles (run D) | met in RTL simulation |
| First result after a query's final list beat | at most 24 cycles | 21 | bench `test=workload` and `test=latency` (run D) | met in RTL simulation |
| Vector distance into the top-k after its completing beat | at most 20 cycles | 16 | `make latency` (own monitor, run D's own checks) | met in RTL simulation |
| Placed timing at SS, `func` | WNS no worse than -50 ps (about 5% of the period) | +23.6 ps, ideal clocks | `make place` (pass 3, place_timing.rpt; pass 2 read the same, runs/floorplan_columns.rst) | met |
| Setup at SS, `func` | slack at least 0 | +1.0 ps (run C: -0.7 ps) | sign-off `slack` (run D) | met, with 1.0 ps to spare |
| Setup at TT and FF, `func`; setup in `shift` | slack at least 0 | +142.6 ps, +197.7 ps; +647.9 ps at SS | sign-off `slack` (run D) | met |
| Hold, `func` and `shift` | slack at least 0 | +5.4 ps at SS, +3.8 ps at TT, +0.3 ps at FF (run C: +5.5 ps at FF) | sign-off `slack` (run D) | met, with 0.3 ps to spare at FF |
| Reset pin into its synchronizer | 1 ns bound under a 0.5 ns input budget | +68.3 ps at SS (run C: +80.0 ps) | final stage's timing (pass 3); sign-off `slack` passes the path (run D) | met |
| Slew and capacitance | at most 320 ps | 0 pins over at any corner (run C: 345 pins at SS, worst 401 ps) | sign-off `electrical` (run D) | met |
| Clock tree | a built tree, with port registers near the mean arrival (sign-off `clocks`) | insertion 349.7 ps at SS, 273.2 ps at TT and 231.5 ps at FF, skew 45.1 ps, port registers within 23.7 ps of the mean (sign-off's port skew; run C: 25.6 ps), clock slew 25.3 ps | sign-off `clocks` (run D) | met |
| SRAM clock lead | 50 +- 15 ps ahead of their registers at SS | 44.1 to 56.2 ps on the routed block, the directory 48.4 ps (run C: the directory -3.7 ps) | `scripts/clock_report.tcl` (run D's own checks) | met |
| Hold buffers | reported | 7,986 after the tree and 193 at global route (pass 2: 10,081 and 250) | tree and global-route stage lines (pass 3) | reported |
| Routing | no router marker, open or short | 0 after 4,676 s, peak 47.8 GB | sign-off `routing` (run D), `make route` (pass 3) | met; routing needs the swap file |
| DRC and LVS | no class beyond a stock block's | no marker outside the stock classes; LVS clean | sign-off `drc`, `lvs` (run D) | met |
| Equivalence, gate-level simulation | pass | pass on the final netlist | sign-off `equiv`, `gatesim` (run D) | met |
| Power at TT, workload window | reported | 120.3 mW: 48.6 mW macros, 23.8 mW clock, 2.0 mW leakage | sign-off `power` (run D) | computed |
| Static IR at the floorplan, 1.25 times the estimated peak | at most 3% per rail | VDD 1.53%, VSS 1.85% | `make ir-floorplan` (pass 2, runs/floorplan_columns.rst; not rerun in pass 3, whose grid is the same) | met at the floorplan |
| Static IR drop at the workload's power | at most 2.4% per rail (3% at 1.25 times that power) | 1.33% (9.3 mV), fed at the 59 bumps | sign-off `ir` (run D) | met |
| SLVT share | at most 35% of instances | 17.0% of 146,443 cells (no fill, decap or tap) | `scripts/check_vt_mix.tcl` (run D's own checks) | met |
| Die area | at most 76,000 um2 | 75,932.6 um2 (334.80 x 226.80 um) | sign-off `goals` (run D) | met |
| Bumps on the grid | every in-outline bump on its rail | 35 of 35 VDD, 24 of 24 VSS | `scripts/check_bumps.tcl` (run D's own checks) | met |
| Floorplan and scan targets | utilization 53%, keep-outs, pin sides, orientation, chains | all 21 items pass on the final database | `scripts/check_floorplan.tcl` (run D's own checks) | met |
| Memory BIST | passes on the final netlist, covers every macro | passes; one stuck bit in each of the 12 macros sets exactly that macro's `BIST_FAIL` bit (RTL) | sign-off `gatesim` `test=bist` (run D), `test=bist_fault` runs in the coverage bench (run D) | met |
| Size | about 52,000 instances (estimate) | 131,032 synthesized, 146,443 placed with the tree and hold cells | sign-off `size` (run D) | recorded: see below |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | sign-off `coverage` (run D) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` (run D, runs/mutants.rst) | met; two survivors listed |
| Four-state reset check | no control output unknown after reset | 0 unknown samples in 578 cycles on the final netlist | `scripts/reset_xcheck.sh` (run D's own checks) | met |
| Scan shift | every chain shifts | 16 chains, 64 bits each, 0 wrong, on the final netlist | `scripts/scan_shift.sh` (run D's own checks) | met |
| Pin map and timing model | equal the built abstract; arcs within 1 ps (setup, hold) and 20 ps (clock to output) of the database | 764 pins and 59 bumps match; 44 arcs a corner, largest difference 15.6 ps at SS and 7.2 ps at FF | `scripts/pin_map.py`, `scripts/check_timing_model.tcl` (run D's own checks) | met |
| Peak power window | all lanes read, all fill banks write, the ranker ranks | 3,700 to 7,800 ns of the workload run | `make power-window` (runs/power_window.rst) | met in RTL simulation |

The own checks of run D (`make own-checks`, after the sign-off): the floorplan and scan check (21 items), the Vt mix
(SLVT 17.0%), the bumps (35 of 35 VDD, 24 of 24 VSS), the four-state reset check (0 unknown samples in 578 cycles),
the scan shift (16 chains, 64 bits each, 0 wrong), the vector latency (16 cycles against 20), the power window (3,700
to 7,800 ns), the pin map (764 pins, 59 bumps), the timing model (44 arcs a corner) and the clock report pass. The
clock report gives every SRAM's lead at SS within 50 +- 15 ps on the final database:

```
clk_core  SS  25032 registers, mean 349.7 ps, skew 45.1 ps, port registers 33.8 ps apart, at most 23.7 ps from the mean
lane banks 0/1:  lane 0 45.6 / 52.1, lane 1 46.4 / 48.2, lane 2 47.5 / 48.8, lane 3 53.7 / 45.8 ps
centroid 0/1/2:  44.1 / 53.8 / 56.2 ps; directory 48.4 ps (run C: -3.7 ps)
clock_report: PASS
```

## Status

RTL freeze is declared at commit `f0bc8d2` (runs/rtl_freeze.rst). The only RTL change after it mends two faults at
`LANES` = 3 and 5 (runs/lanes.rst): the lanes now take vectors in turn across the vector number wrap, and at 3 lanes a
six-vector fill buffer keeps every lane reading at the full fabric rate at a constant fabric latency (500.4 vectors per
kilocycle at 450 cycles, was 353.2); when the latency varies from request to request the rate falls (specification,
Lanes). `make lanes` runs both at 3 and 5 lanes and passes. The bench's `varying_latency` run draws each list request's
fabric latency from 1 to 450 cycles: the 4-lane block keeps 666.4 vectors per kilocycle (bar 665), as does a 5-lane one,
and a 3-lane one gives 442.6 with exact results (bench runs on commit `3b96609`, runs/lanes.rst). Run D2 ran it on
release 1.0's synthesized and final netlists; on the tree patched for release 1.1 it has run on the RTL only. A request
of more than about 470 cycles slows the responses behind it, so the bound is on every request's latency. The 4-lane
netlist is unchanged: `LANES` = 4 synthesis of the mended RTL is byte-identical to that of the laid-out RTL, for release
1.0 and for the tree patched with `eco/vectors.patch`, so the layout, sign-off and figures below stand for the mended
RTL.

`test=registers` clears `RUN` during a ranking and during a directory walk with a list after its empty lists, and fails
in both cases on the prefetcher's run gate fault (`ctrl_run || !bist_busy` for `ctrl_run && !bist_busy` in
`rtl/list_prefetcher.sv`); the half of that fault that acts only while BIST runs changes no output (runs/mutants.rst, by
reasoning, not by proof). The function checks pass with these cases on the RTL, and `gatesim` passes them on release
1.0's synthesized and final netlists in run D2 (24 of 24 items); no gate-level simulation of release 1.1's netlists has
run them.

Closed in run D: setup and hold in both modes at SS, TT and FF, slew and capacitance, the reset pin's bound, the
clock tree's skew and port skew, routing, DRC, LVS, equivalence, gate-level simulation with BIST, power, IR drop and
the die area, by the sign-off command; and the own checks listed above.

`signoff/pending` holds no row: no check of either release's sign-off and no own check fails.

Run D2 rebuilt release 1.0 and failed only `record`: the bench has printed the figure `bench_rate_bar` since after run D
and run E3, and `runs/signoff.csv` had no row for it, so `record` could not pass in a whole run. Both releases' release
runs came before it. `--only bench --record` for both configurations wrote the row (665 each, the other bench figures
unchanged), and `--only bench,record` then passes. The whole sign-off run on run D2's build with the renewed file
(commit `7abe3d0`) gives `SIGNOFF PASS ivf_slice: 30 passed; not applicable: frozen, antenna, levels, faults`, with
`record` 20 of 20. No whole run of release 1.1's configuration has compared its new row, since the ECO was not rebuilt.
Every other check of run D2 and every own check passed, with setup +1.0 ps at SS and hold +0.3 ps at FF as in run D
(runs/third_pass.rst, "Rebuild of release 1.0").

**Release 1.0 is commit `4c28b6e`.** `signoff run signoff/ivf_slice.toml --release` on run D's build gives
`SIGNOFF PASS ivf_slice: 31 passed; not applicable: frozen, antenna, levels`, with `faults` (the six own checks seen
failing on their bad inputs) and `record` (19 figures against `runs/signoff.csv`) passing; it took 53 minutes with
`-j 6`. The release run started on the tree of `9e10ee2`, whose build run D signed off, and ended on `4c28b6e`; the
two differ only in documents and in `signoff/pending`, whose last row, the project's own clock report row, was
removed once that check passed. The views, the final database and every flow input are those of run D.

Release 1.1 (the `VECTORS` register by functional ECO on the release 1.0 database) is signed off by run E3:
`make eco-signoff RECORD=1` on commit `86da804` gives `SIGNOFF PASS ivf_slice_eco: 30 passed; not applicable:
antenna, levels, faults, record`, in about 63 minutes with `-j 8` (routing, the last check, at 3,759 s). Its figures,
written to `runs/signoff.csv` by that run: setup +5.4 ps at SS and hold +1.2 ps at FF (sign-off `slack`, both modes),
clock skew 45.8 ps, port skew 24.5 ps and clock slew 31.7 ps (`clocks`), slew and capacitance within limits at every
corner (`electrical`), routing, DRC and LVS clean, 120.4 mW at TT and 1.33% static drop (`power`, `ir`), 100% of
all and 95% of control mutants caught, and the frozen release 1.0 cells, pins and outline kept (`frozen`, 52 start
cells listed as the ECO's). The own checks after it pass: the floorplan and scan check (21 items, chains 0 to 14 at
1,664 to 1,680 flops), the bumps, the Vt mix (SLVT 16.9% of 147,441 cells), the four-state reset check (0 unknown
samples in 578 cycles), the scan shift (16 chains, 0 wrong), the vector latency (16 cycles against 20), the pin map
(764 pins, 59 bumps) and the timing model (largest difference 15.3 ps at SS and 7.2 ps at FF, limit 20), the power window (3,700 to
7,800 ns), the `VECTORS` wrap simulation and the clock report, whose SRAM leads at SS are 43.2 to 56.4 ps.
The integration notes of release 1.1 (doc/integration_1_1.rst) take their tables from run E3.

`make eco-final` applies `eco/vectors.patch` to a copy of the tree, synthesizes it with the 1.0 settings, copies the
changed cones into the 1.0 database (`flow/eco_patch.tcl`: 568 cells added, 120 removed, the 52 new `clk_core` scan
flops spread over six chains), places, repairs and routes the change globally (`flow/eco_groute.tcl`) and in detail
(`flow/eco_droute.tcl`), repairs slew and hold on the extracted wires and routes that change (`flow/eco_repair.tcl`,
which also gives the 20 new read data outputs the BUFx4 port driver of every other output), swaps threshold flavors
on the routed database without routing (stage `5_3_eco`: 12 cells, 3 of them SRAM clock buffers, took setup at SS
from -7.7 to +5.4 ps and hold at FF from -0.4 to +1.0 ps), then builds the final database and the views
(`views/1.1`). In the sixth build (runs/eco_vectors.rst) both detailed routes were clean in their first router call
(5,073 s and 4,283 s, peak 47.8 GB). The router still routes the whole block again from the guides, so each ECO route
takes as long and as much memory as the block's own. The earlier builds' history (the DRT-1231 stops, runs E1 and
E2 and their misses) is in runs/eco_vectors.rst. The register is specified in the interface document; release 1.0
reads 0 at its index. `make signoff` runs release 1.0 and then the ECO. CI also runs the ECO's function checks and
the wrap simulation, and `make lanes`, whose two bench builds take about 25 minutes on 4 threads, which takes it
further past its 20-minute aim.

**Release 1.1 is commit `ad59d93`** (tagged `release-1.1`), the commit that records its release run. `signoff run
signoff/ivf_slice_eco.toml --release` on run E3's build gives `SIGNOFF PASS ivf_slice_eco: 32 passed; not
applicable: antenna, levels`, with `faults` (the six own checks seen failing on their bad inputs) and `record` (19
figures against `runs/signoff.csv`) passing; it took 75 minutes with `-j 8`. It ran on the tree of `ef2cf7a`, which
holds run E3's figures; the release commit differs from it only in documents and in `signoff/pending`, whose last
row, the own timing model row, was removed once that check passed in run E3's own checks. The views, the final
database and every flow input are those of run E3.

Weaknesses that stay open although nothing fails:

- The margins are thin: +1.0 ps of setup at SS and +0.3 ps of hold at FF in run D, and +5.4 ps and +1.2 ps in run
  E3 (release 1.1). Global route keeps 8 ps of hold for the block inside its top, and the repair rounds and the
  ECO's threshold swaps stop at 0 ps, so neither release keeps the 8 ps aimed at. What was measured is the block alone: the FF
  timing model asks the fabric inputs to hold up to 182.4 ps after `clk_core` at the block's pin (`fab_in_data[502]`,
  the clock insertion included), and the views' session, whose constraints leave out the ports' driving cell, reads
  hold at the fabric inputs at -7.5 ps at FF where sign-off, with the driving cell, reads +0.3 ps (release 1.1: -3.3
  ps against +1.2 ps). No flat timing of
  the block inside a top was run, so how much hold the top loses is not known.
- Detailed routing peaks at 47.8 GB and completes only with the swap file on a 48 GB machine
  (runs/route_memory.rst); its cause was not found.
- The repair round with buffers and routing (`ECO_ROUND=1`) routes clean but does not close timing. On a routed
  database in a fresh session the resizer's own repair crashes in the global router's callback (signal 11), and with
  the stored guides loaded it stops with RSZ-0074, its routes reaching fewer pins than the guides cover
  (runs/eco_vectors.rst). The round therefore repairs setup by threshold swaps and hold by its own buffers, as the
  ECO's repair round does. `make round1` on `ff03bd8` put 398 hold buffers on 295 endpoints (FF hold +5.6 ps before
  the new wires) and routed them clean in one call (4,161 s, peak 47.8 GB), but its final stage reads SS setup
  -2.6 ps, FF hold -3.4 ps at two fabric inputs and 5 clock gate test enables up to 324 ps of slew, all worse than
  the default round. A miss that only buffers can mend therefore has no working round yet.
- The lane columns still follow each lane's own synthesized area, and lane 0 reads 11% above the others (DR38).
- The six-vector fill buffer of a 3-lane block was checked by simulation and a bounded proof to depth 52 only (its
  unbounded proof did not finish), its timing was read at synthesis only, and no 3-lane block was laid out. It makes a
  3-lane block hold more flops than the 4-lane one (runs/lanes.rst). Its design review (DR42 to DR45) found no
  overrun, but showed that at 3 lanes the latency bounds fail at the full fabric rate, because a lane of three is
  still busy when its next vector completes, and that the units document lacked a contract for the fill buffer, now
  written.

The size is the trial synthesis count. The estimate of about 52,000 instances in the requirements was made before
any synthesis, and 4 lanes are the fewest that meet the throughput. The four lanes hold about half of the cells,
at about 3,300 flops each against the 7,500 cells planned for a whole lane (runs/synth_trial.rst), and the block has
25,068 registers in all.

CI (`make ci`) runs the function checks with mutants beside the flow through global placement and scan stitching,
then the early sign-off run and the own checks. Global placement alone takes about 41 minutes on a 15-core machine of
this kind, so CI stays well past its 20-minute aim (runs/eco_vectors.rst, "CI").

## Tools

The project needs the machine's sign-off command `signoff` (the project's sign-off: only `SIGNOFF PASS` is signed
off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, all used where they are installed.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/ivf_slice.toml --only lock,design,bench,coverage,mutants`, the four-state reset check,
the runs at 3 and 5 lanes, the flow through scan stitching after global placement, `signoff run --early` on the placed
database, and the project's own floorplan, scan, bump and Vt checks.

## Building

| command | result |
|---|---|
| `make synth` | `build/ivf_slice/1_synth.v` |
| `make ir-floorplan` | static IR at the floorplan, fed from the bumps |
| `make place` | `build/ivf_slice/3_4_place.odb` and the placed picture |
| `make trial-synth` | cell counts at `LANES` = 3, 4 and 5 |
| `make latency` | the latency monitor over the workload and latency runs |
| `make lanes` | the wrap and rate runs of the bench built at `LANES` = 3 and 5 |
| `make xcheck` | four-state reset check in Icarus |
| `make scan-shift` | scan shift through every chain of the placed netlist |
| `make checks` | own floorplan, scan, bump and Vt checks on a database |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, repair round, final database, netlist, SDC and SPEF |
| `make gds` | `build/ivf_slice/6_final.gds` |
| `make views` | the hand-off views in `build/ivf_slice/handoff/`: GDS, abstract, SS, FF and TT timing models, netlist, SPEF and the SDC of each mode (`doc/integration.rst`) |
| `make update-views` | copies the built abstract and models into `views/` and writes `doc/pin_map.rst` again |
| `make routed-picture` | the signal layers of the final GDS as a picture |
| `make eco-final` | release 1.1: the ECO's final database, GDS and views in `build/ivf_slice_eco/` |
| `make eco-signoff` | release 1.1: the ECO's whole sign-off run, then the own checks on its database |
| `make eco-update-views` | copies the ECO's abstract and models into `views/1.1/` |
| `make signoff` | the whole sign-off run on the final database and GDS, then the own checks (`make own-checks`); `ECO_ROUND` chooses the repair round (`vt` by default), `RECORD=1` renews `runs/signoff.csv` |
| `make power-window` | the peak window of the workload run, which the sign-off power settings name |
| `make ir-report SIGNOFF_RUN="..."` | the IR report's figures and drop map (`doc/ir_figures.inc`, `doc/ir_drop.png`) from the last whole sign-off run and the final database |
| `make integration-figures SIGNOFF_RUN="..."` | the integration notes' figures (`doc/integration_figures.inc`) from the same run |

Every stage writes a database checkpoint under `build/ivf_slice/` and reruns only when the content of its inputs
changes. `THREADS` (default 4) pins the thread count, so runs repeat exactly. Detailed routing runs on 8 threads
and needs more memory than a 48 GB machine has: give such a machine at least 32 GB of swap before `make route`.
Every target that depends on the final database takes the same `ECO_ROUND` (`vt`, the default, or `1`, `swap` or
`0`), since its stamp holds that setting: run D's figures come from the default, run C's from `ECO_ROUND=swap`.

`signoff/ivf_slice.power.toml` is written by `scripts/power_config.py` from the die size: one feed point on each
in-outline bump, the peak window of the workload run, and the power added for each macro. That is the
specification's figure less the Liberty power that sign-off's power run gives the macro at that activity
(`--instances` with that run's `power/instances.tsv`), here from the power run of run A (runs/signoff_first.rst).

## Documents

- `doc/specification.rst`: the design, pipeline, latency and throughput derivations, clocking, floorplan and grid
- `doc/interface.rst`: ports, formats, registers, resets, and the outcome where requests meet
- `doc/units.rst`: the units and the signals between them
- `doc/design_review.rst`: the review findings with their fixes and covering runs
- `doc/ir_report.rst`: the peak power window, power by group, static drop of each rail with its map, and the grid
- `doc/integration.rst`: for the top-level owner, the hand-off views, abstract, timing models, pin map, clocks and
  port budgets, resets, scan, supply and DRC
- `runs/`: the table of runs and a record of each run that decided something
