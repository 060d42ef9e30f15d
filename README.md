# ivf_slice

`ivf_slice` is the inverted-file probe-and-scan engine of a vector-search accelerator, one of 32 slices, each fed by
one HBM3E channel. It ranks a 96-dimension int8 query against the 256 coarse centroids of its index shard, probes the
`NPROBE` nearest clusters (1 to 16), streams their inverted lists from the fabric through four distance lanes at two
vectors every three cycles, and returns each query's 16 nearest vectors on its east port. It is implemented flat in
ASAP7 at 1.0 GHz with 12 SRAM macros and a power grid fed from the package bumps.

![Routed layout](doc/routed.png)

The routed block of the second flow pass (signal layers M2 to M7 of the final GDS of commit `b55f028`, built with
`ECO_ROUND=swap`): the lane banks in the two west columns, the centroid macros and the directory in the east, the
logic between them and in the middle band. The placed picture is `doc/placed.png`.

## Targets and results

Nothing here is signed off. The second flow pass rebuilt the block from the floorplan: logic columns shared by the
synthesized area of each unit, core M5 straps at the kit's 5.4 um pitch, a single clock tree over the clock gate
copies and delay buffers, repair on global-route parasitics, a clean detailed route, and the clock tree taken to
SLVT on the routed block. The repair round's own route stopped twice with a router error (DRT-1231) and was left
out, so one setup endpoint and the test enable slews stay as routed. Its whole sign-off run gives `SIGNOFF OPEN`:
27 checks pass, and `slack` and `electrical` fail only on listed items. Figures name their run:

- run B: `make signoff ECO_ROUND=0 RECORD=1` on commit `a594aac`, the first routed block (`SIGNOFF OPEN`);
- run C: `make signoff ECO_ROUND=swap RECORD=1` on commit `b55f028`, the second pass, the whole sign-off run with the
  own checks after it (`SIGNOFF OPEN`, runs/signoff_second.rst);
- pass 2: the stage reports of the flow run behind run C (placement, tree, global and detailed route).

| target | limit | measured | source | state |
|---|---|---|---|---|
| Throughput, sustained workload | at least 666 vectors per kilocycle | 666.4 | bench `test=workload`, fabric latency 450 cycles (run C) | met in RTL simulation |
| First result after a query's final list beat | at most 24 cycles | 21 | bench `test=workload` and `test=latency` (run C) | met in RTL simulation |
| Vector distance into the top-k after its completing beat | at most 20 cycles | 16 | `make latency` (own monitor, run C's own checks) | met in RTL simulation |
| Placed timing at SS, `func` | WNS no worse than -50 ps (about 5% of the period) | +23.6 ps, ideal clocks | `make place` (pass 2, runs/floorplan_columns.rst) | met |
| Setup at SS, `func` | slack at least 0 | -0.7 ps on 1 of 55,254 endpoints (run B: -77.4 ps on 519) | sign-off `slack` (run C) | open: the repair round's route stopped (runs/eco_round.rst) |
| Setup at TT and FF, `func`; setup in `shift` | slack at least 0 | +148.8 ps, +204.3 ps; +652.3 ps at SS | sign-off `slack` (run C) | met |
| Hold, `func` and `shift` | slack at least 0 | +17.3 ps at SS, +12.5 ps at TT, +5.5 ps at FF (run B: -6.5 ps at FF) | sign-off `slack` (run C) | met |
| Reset pin into its synchronizer | 1 ns bound under a 0.5 ns input budget | +80.0 ps at SS (run B: +23.7 ps) | final stage's timing (pass 2), sign-off `slack` passes the path (run C) | met |
| Slew | at most 320 ps | 345 pins over at SS, worst 401 ps, clock gate test enables in lane 3 (run B: 1,047, worst 624 ps) | sign-off `electrical` (run C) | open |
| Clock tree | a built tree, with port registers near the mean arrival (sign-off `clocks`) | insertion 348.8 ps at SS and 230.8 ps at FF, skew 44.9 ps (run B: 99.7), port skew 25.6 ps (run B: 30.5) | sign-off `clocks` (run C) | met |
| SRAM clock lead | 50 +- 15 ps ahead of their registers at SS | eleven macros 36.0 to 52.0 ps on the routed block, the directory 3.7 ps late | `scripts/clock_report.tcl` (run C's own checks) | open: the directory (DR35) |
| Hold buffers | reported | 10,081 after the tree and 250 at global route (17,460 in run B's block) | tree and global-route stage lines (pass 2) | reported |
| Routing | no router marker, open or short | 0 after 4,307 s (5,799 s before), peak 47.7 GB | sign-off `routing` (run C), `make route` (runs/route_memory.rst) | met; routing needs the swap file |
| DRC and LVS | no class beyond a stock block's | no marker outside the stock classes; LVS clean | sign-off `drc`, `lvs` (run C) | met |
| Equivalence, gate-level simulation | pass | pass on the final netlist | sign-off `equiv`, `gatesim` (run C) | met |
| Power at TT, workload window | reported | 120.5 mW: 48.6 mW macros, 23.9 mW clock, 2.0 mW leakage | sign-off `power` (run C) | computed |
| Static IR at the floorplan, 1.25 times the estimated peak | at most 3% per rail | VDD 1.53%, VSS 1.85% | `make ir-floorplan` (pass 2, runs/floorplan_columns.rst) | met at the floorplan |
| Static IR drop at the workload's power | at most 2.4% per rail (3% at 1.25 times that power) | 1.31% (9.2 mV), fed at the 59 bumps (run B: 1.16%) | sign-off `ir` (run C) | met |
| SLVT share | at most 35% of instances | 16.9% of 148,386 cells (no fill, decap or tap) | `scripts/check_vt_mix.tcl` (run C's own checks) | met |
| Die area | at most 76,000 um2 | 75,932.6 um2 (334.80 x 226.80 um) | sign-off `goals` (run C) | met |
| Bumps on the grid | every in-outline bump on its rail | 35 of 35 VDD, 24 of 24 VSS | `scripts/check_bumps.tcl` (run C's own checks) | met |
| Floorplan and scan targets | utilization 53%, keep-outs, pin sides, orientation, chains | all 21 items pass on the final database; 53.2% of the core by synthesized area | `scripts/check_floorplan.tcl` (run C's own checks) | met |
| Memory BIST | passes on the final netlist, covers every macro | passes; one stuck bit in each of the 12 macros sets exactly that macro's `BIST_FAIL` bit (RTL) | sign-off `gatesim` `test=bist` (run C), `test=bist_fault` runs in the coverage bench (run C) | met |
| Size | about 52,000 instances (estimate) | 131,032 synthesized, 148,386 placed with the tree and hold cells | sign-off `size` (run C) | recorded: see below |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | sign-off `coverage` (run C) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` (run C, runs/mutants.rst) | met; two survivors listed |
| Four-state reset check | no control output unknown after reset | 0 unknown samples in 578 cycles on the final netlist | `scripts/reset_xcheck.sh` (run C's own checks) | met |
| Scan shift | every chain shifts | 16 chains, 64 bits each, 0 wrong, on the final netlist | `scripts/scan_shift.sh` (run C's own checks) | met |
| Pin map and timing model | equal the built abstract; arcs within 1 ps (setup, hold) and 20 ps (clock to output) of the database | 764 pins and 59 bumps match; 44 arcs a corner, largest difference 15.4 ps at SS and 7.2 ps at FF | `scripts/pin_map.py`, `scripts/check_timing_model.tcl` (run C's own checks) | met |
| Peak power window | all lanes read, all fill banks write, the ranker ranks | 3,700 to 7,800 ns of the workload run | `make power-window` (runs/power_window.rst) | met in RTL simulation |

## Status

RTL freeze is declared at commit `f0bc8d2` (runs/rtl_freeze.rst). No RTL change followed it.

Closed in run C: setup at TT and FF and in `shift`, hold in both modes at every corner, the reset pin's bound, the
clock tree's skew and port skew, routing, DRC, LVS, equivalence, gate-level simulation, power, IR drop, the die
area, and the own checks of floorplan and scan, Vt mix, bumps, scan shift, four-state reset, vector latency, power
window, pin map and timing model. The own clock report fails on the directory alone.

Open, each listed in `signoff/pending`: one setup endpoint at SS (-0.7 ps) and 345 clock gate test enables over the
slew limit, both left by the repair round whose route stopped with DRT-1231 twice (runs/eco_round.rst, DR36); and the
directory's SRAM clock, which comes after its registers (DR35). Detailed routing still peaks at 47.7 GB and needs a
swap file on a 48 GB machine (runs/route_memory.rst, DR39). The findings of the review of this pass are DR32 to DR41
in `doc/design_review.rst`. The IR report and the integration notes give run C's figures.

The size is the trial synthesis count. The estimate of about 52,000 instances in the requirements was made before
any synthesis, and 4 lanes are the fewest that meet the throughput. The four lanes hold about half of the cells,
at about 3,300 flops each against the 7,500 cells planned for a whole lane (runs/synth_trial.rst), and the block has
25,068 registers in all.

CI (`make ci`) runs the function checks with mutants, the flow through global placement and scan stitching, the early
sign-off run and the own checks.

## Tools

The project needs the machine's sign-off command `signoff` (the project's sign-off: only `SIGNOFF PASS` is signed
off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, all used where they are installed.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/ivf_slice.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through scan stitching after
global placement, `signoff run --early` on the placed database, and the project's own floorplan, scan, bump and Vt
checks.

## Building

| command | result |
|---|---|
| `make synth` | `build/ivf_slice/1_synth.v` |
| `make ir-floorplan` | static IR at the floorplan, fed from the bumps |
| `make place` | `build/ivf_slice/3_4_place.odb` and the placed picture |
| `make trial-synth` | cell counts at `LANES` = 3, 4 and 5 |
| `make latency` | the latency monitor over the workload and latency runs |
| `make xcheck` | four-state reset check in Icarus |
| `make scan-shift` | scan shift through every chain of the placed netlist |
| `make checks` | own floorplan, scan, bump and Vt checks on a database |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, repair round, final database, netlist, SDC and SPEF |
| `make gds` | `build/ivf_slice/6_final.gds` |
| `make views` | the hand-off views in `build/ivf_slice/handoff/`: GDS, abstract, SS, FF and TT timing models, netlist, SPEF and the SDC of each mode (`doc/integration.rst`) |
| `make update-views` | copies the built abstract and models into `views/` and writes `doc/pin_map.rst` again |
| `make routed-picture` | the signal layers of the final GDS as a picture |
| `make signoff` | the whole sign-off run on the final database and GDS, then the own checks (`make own-checks`); `ECO_ROUND=0` leaves the repair round out, `RECORD=1` renews `runs/signoff.csv` |
| `make power-window` | the peak window of the workload run, which the sign-off power settings name |
| `make ir-report SIGNOFF_RUN="..."` | the IR report's figures and drop map (`doc/ir_figures.inc`, `doc/ir_drop.png`) from the last whole sign-off run and the final database |
| `make integration-figures SIGNOFF_RUN="..."` | the integration notes' figures (`doc/integration_figures.inc`) from the same run |

Every stage writes a database checkpoint under `build/ivf_slice/` and reruns only when the content of its inputs
changes. `THREADS` (default 4) pins the thread count, so runs repeat exactly. Detailed routing runs on 8 threads
and needs more memory than a 48 GB machine has: give such a machine at least 32 GB of swap before `make route`.
Every target that depends on the final database takes the same `ECO_ROUND` (`1`, `swap` or `0`), since its stamp
holds that setting: pass 2's figures come from `ECO_ROUND=swap`.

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
