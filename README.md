# ivf_slice

`ivf_slice` is the inverted-file probe-and-scan engine of a vector-search accelerator, one of 32 slices, each fed by
one HBM3E channel. It ranks a 96-dimension int8 query against the 256 coarse centroids of its index shard, probes the
`NPROBE` nearest clusters (1 to 16), streams their inverted lists from the fabric through four distance lanes at two
vectors every three cycles, and returns each query's 16 nearest vectors on its east port. It is implemented flat in
ASAP7 at 1.0 GHz with 12 SRAM macros and a power grid fed from the package bumps.

![Routed layout](doc/routed.png)

The routed block (signal layers M2 to M7 of the GDS of the first whole sign-off run, commit `9bd1526`): the lane banks
in the west columns, the centroid macros and the directory in the east, logic between and in the middle band. The
placed picture is `doc/placed.png`.

## Targets and results

Nothing here is signed off. The block is routed with no router violation and has a GDS, and `make signoff` has run
the whole sign-off on it in both modes at SS, TT and FF. In the latest run every check passes but `slack` (setup at
SS and hold by a few picoseconds) and `electrical` (slew on the clock gates' test enables), which the repair round is
to fix; that round's detailed route stopped with a router error (runs/signoff_first.rst). Figures name their run:

- run A: `make signoff ECO_ROUND=0` on commit `9bd1526`, the routed block without the repair round, the first whole
  run (`SIGNOFF FAIL`; five faults of the final stage and the constraints, fixed since);
- run B: `make signoff ECO_ROUND=0 RECORD=1` on commit `a594aac`, the same routed block with those fixes, the whole
  run with the own checks after it (`SIGNOFF OPEN`: only listed items fail).

| target | limit | measured | source | state |
|---|---|---|---|---|
| Throughput, sustained workload | at least 666 vectors per kilocycle | 666.4 | bench `test=workload`, fabric latency 450 cycles (run B) | met in RTL simulation |
| First result after a query's final list beat | at most 24 cycles | 21 | bench `test=workload` and `test=latency` (run B) | met in RTL simulation |
| Vector distance into the top-k after its completing beat | at most 20 cycles | 16 | `make latency` (own monitor, run B's own checks) | met in RTL simulation |
| Placed timing at SS, `func` | WNS no worse than -50 ps (about 5% of the period) | +10.7 ps, ideal clocks | `make place`, placement of commit `7798a8e` (runs/cts_hold.rst; +10.5 ps in runs/place.rst before the scan enable trees) | met |
| Setup at SS, `func` | slack at least 0 | -77.4 ps, 519 endpoints (-10.1 ns in all), mostly lane bank write data | sign-off `slack` (run B) | open: the repair round is the next run |
| Setup at TT and FF, `func` | slack at least 0 | +114.4 ps and +171.8 ps | sign-off `slack` (run B) | met |
| Hold, `func` and `shift` | slack at least 0 | -3.9 ps at SS (6 endpoints), -6.5 ps at FF (46), all on `fab_in_data` input registers | sign-off `slack` (run B) | open: the repair round |
| `shift` setup | slack at least 0 | +745.3 ps at SS once the reset pins are held in shift | sign-off `slack` (run B) | met |
| Reset pin into its synchronizer | 1 ns bound under a 0.5 ns input budget | +23.7 ps at SS | sign-off `slack` (run B) | met, with little margin |
| Slew | at most 320 ps | 1,047 pins over at SS, worst 624 ps, all clock gate test enables | sign-off `electrical` (run B) | open: the repair round |
| Routing | no router marker, open or short | 0 | sign-off `routing` (run B) | met |
| DRC and LVS | no class beyond a stock block's | DRC: 14 `M9.L.1` at the bump pins in run A, none in run B after the final stage's fix; LVS clean | sign-off `drc` (runs A, B), `lvs` (run B) | met |
| Equivalence, gate-level simulation | pass | pass on the final netlist | sign-off `equiv`, `gatesim` (run B) | met |
| Clock tree | SRAM clocks 50 +- 15 ps ahead of their registers at SS | insertion 387.6 ps and skew 99.7 ps at SS, port skew 30.5 ps; SRAM lead 22.8 to 63.0 ps | sign-off `clocks` (run B), `scripts/clock_report.tcl` (run B's own checks) | open: lane 3 bank 0 at 22.8 ps |
| Power at TT, workload window | reported | 119.2 mW: 48.7 mW macros, 21.5 mW clock, 1.8 mW leakage | sign-off `power` (run B) | computed |
| Static IR at the floorplan, 1.25 times the estimated peak | at most 3% per rail | VDD 1.64%, VSS 1.76% | `make ir-floorplan` (runs/ir_floorplan.rst) | met at the floorplan |
| Static IR drop at the workload's power | at most 2.4% per rail (3% at 1.25 times that power) | 1.16% (8.1 mV), fed at the 59 bumps | sign-off `ir` (run B) | met |
| SLVT share | at most 35% of instances | 12.8% of 155,962 cells (no fill, decap or tap) | `scripts/check_vt_mix.tcl` (run B's own checks) | met |
| Bumps on the grid | every in-outline bump on its rail | 35 of 35 VDD, 24 of 24 VSS on the final database | `scripts/check_bumps.tcl` (run B's own checks) | met |
| Utilization at the floorplan | 53% | 52.6% of the core by synthesized area; 60.5% placed with the tree and repair | own floorplan check (21 items pass on the final database), sign-off `placement` (run B) | met |
| Memory BIST | passes on the final netlist | passes | sign-off `gatesim`, `test=bist` (run B) | met |
| Size | about 52,000 instances (estimate) | 131,032 synthesized, 155,962 placed with the tree and hold cells | sign-off `size`, `placement` (run B) | recorded, past the plan's estimate (runs/synth_trial.rst) |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | sign-off `coverage` (run B) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` (run B, runs/mutants.rst) | met; two survivors listed |
| Four-state reset check | no control output unknown after reset | 0 unknown samples in 578 cycles on the final netlist | `scripts/reset_xcheck.sh` (run B's own checks) | met |
| Scan shift | every chain shifts | 16 chains, 64 bits each, 0 wrong, on the final netlist | `scripts/scan_shift.sh` (run B's own checks) | met |
| Peak power window | all lanes read, all fill banks write, the ranker ranks | 3,700 to 7,800 ns of the workload run | `make power-window` (runs/power_window.rst) | met in RTL simulation |

## Status

RTL freeze is declared at commit `f0bc8d2` (runs/rtl_freeze.rst). No RTL change followed it.

Closed: the RTL at full size with all 12 macros, the bench with the cases of both reviews (runs/review_cases.rst),
coverage and mutants, the floorplan and the bump-registered grid, scan chains stitched by location, placement, the
clock trees, global and detailed routing with no violation, the GDS with no DRC marker, LVS, equivalence and
gate-level simulation of the final netlist, power and IR drop on it, the constraints in both modes, and the own
checks of floorplan and scan, Vt mix, bumps, scan shift, four-state reset and vector latency on it.

Open, each listed in `signoff/pending`: setup at SS (-77.4 ps), hold at SS and FF (-3.9 and -6.5 ps) and the slew of
the clock gates' test enables, all left to the repair round, whose detailed route on the routed block stopped with a
router error (DR30 in `doc/design_review.rst`); the SRAM clock of lane 3's bank 0 (DR29); and the size, 2.5 times
the plan's estimate and past the specification's ceiling of 104,000 cells (DR20). The next pass of the flow moves
the repairs onto the global route and places the SRAM clock taps between their tree buffers and macros.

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
