Runs
====

One row a run of the flow. Setup figures are at SS (0.63 V, 100 C) in ``func``, hold at FF; a dash means the run did
not reach the stage that gives the figure. Each record named in the last column gives the tool's lines, the cause and
what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, ``LANES`` = 3, 4, 5
     - ``de4e284``
     - synthesis
     - +112.5 at 4 lanes, ideal clocks, no wires
     - 0
     - \-
     - \-
     - \-
     - 31,600 / 37,458 / 41,600 with macros
     - synth_trial.rst
   * - Floorplan and grid, IR runs 1 to 6
     - ``993883b``
     - floorplan and power grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - core 71,155
     - floorplan_synthesized_netlist.rst, floorplan_bump_landing.rst, ir_floorplan.rst
   * - Placement, chains ending near their pins
     - ``1c6f6d0``
     - detailed placement
     - +10.5, ideal clocks
     - 0
     - +4.6 before hold repair, ideal clocks
     - 0.10 (global placement target)
     - \-
     - 40,194 with macros (56%)
     - place.rst
   * - Clock tree structure and first routing, earlier placement
     - ``a94d9de``
     - global route; detailed route stopped at 70% of its first pass
     - -74.3 at global route
     - -13,086
     - -108.7
     - 0
     - \-
     - \-
     - cts_clock_structure.rst, route_first_routing.rst
   * - Scan enable trees, ``BUFx2`` hold buffers
     - ``7798a8e``
     - global route; detailed route stopped at 50% of its first pass
     - -71.0 at global route (-7.1 after the tree)
     - -12,201
     - -71.6 (-63.7 after the tree)
     - 0
     - \-
     - 42,634 with macros (60%)
     - cts_hold.rst, route_memory.rst
   * - ``HB`` hold cells freed
     - ``f5625d2``
     - global route; detailed route stopped before 20% of its first pass
     - -84.8 at global route
     - -12,805
     - -46.0 (-35.4 after the tree)
     - 0
     - \-
     - 42,868 with macros (60%)
     - cts_hold.rst, route_memory.rst
   * - Own hold buffers on failing endpoints
     - ``24b6168``
     - global route; the detailed routes stopped by hand were in fact progressing
     - -72.6 at global route (-7.1 after the tree)
     - -13,022
     - -10.3 (+9.2 after the tree)
     - 0
     - \-
     - 43,030 with macros (60%)
     - cts_hold.rst, route_memory.rst
   * - Detailed route and first whole sign-off, no repair round
     - ``24b6168`` database, ``9bd1526`` scripts
     - detailed route (0 router violations), final, GDS, whole sign-off run
     - -77.4 at SS
     - -10,080
     - -6.5 at FF
     - 0
     - 14 (M9.L.1 at bump pins)
     - 42,792 with macros (60.5%)
     - route_memory.rst, signoff_first.rst
   * - Repair round on the routed block, twice
     - ``de24749``
     - repair done (setup +10.2, hold +5.0 on the extracted wires); detailed route stopped with DRT-1231 in its third
       pass
     - \-
     - \-
     - \-
     - 0
     - 6,617 after the first pass
     - \-
     - signoff_first.rst
   * - Whole sign-off with the final stage's fixes, no repair round
     - ``a594aac``
     - final, GDS, whole sign-off run (``SIGNOFF OPEN``, 26 checks pass)
     - -77.4 at SS
     - -10,080
     - -6.5 at FF
     - 0
     - 0
     - 42,792 with macros (60.5%)
     - signoff_first.rst
   * - Clock tree: one tree for gates and delay buffers, long nets split, SRAM taps midway
     - ``949eac3`` (first placement)
     - clock tree with repairs (placement estimates)
     - -15.1
     - -15.1
     - +9.3
     - \-
     - \-
     - 42,627 with macros (60%)
     - cts_skew.rst
   * - Repair at global route, on the first block's tree database
     - ``d6c44ab``
     - global route with repair
     - -72.6 before repair, -24.8 after (the reset pin path alone)
     - -13,022 before, -24.8 after
     - -10.3 before, +6.8 after
     - 0
     - \-
     - \-
     - groute_repair.rst
   * - Floorplan by unit area, core M5 at 5.4 um, IR at the floorplan
     - ``37350e6``
     - floorplan and power grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - core 71,155
     - floorplan_columns.rst
   * - Placement of the area-shared floorplan, single tree, repair at global route
     - ``f6882ec``
     - global route with repair
     - +23.6 placed (ideal clocks), -47.9 at global route before repair, -19.3 after (the reset pin path alone)
     - -6,008 before, -19.3 after
     - -10.6 before, +7.1 after
     - 0
     - \-
     - 42,470 with the tree (60%)
     - floorplan_columns.rst, cts_skew.rst
   * - Detailed route of the area-shared floorplan (pass 2)
     - ``b55f028``
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0 router markers after 4,307 s, peak 47.7 GB
     - \-
     - route_memory.rst
   * - Repair round on the pass 2 route, three attempts
     - ``b55f028``
     - repair round, route stopped (DRT-1231)
     - -0.7 after the tree's SLVT swap (the round's own timing)
     - -0.7
     - +5.5
     - \-
     - \-
     - \-
     - eco_round.rst
   * - Run C: whole sign-off of pass 2 (``ECO_ROUND=swap``)
     - ``b55f028``
     - sign-off, ``SIGNOFF OPEN``
     - -0.7
     - -0.7
     - +5.5
     - \-
     - 0 outside the stock classes
     - 75,932.6 die
     - signoff_second.rst
   * - Pass 3: tree in SLVT from the start, measured SRAM stages
     - ``27fc64a``
     - clock tree with repairs (placement estimates)
     - +9.9
     - 0
     - +8.8
     - \-
     - \-
     - 42,323 (59%)
     - third_pass.rst
   * - Pass 3: global route, constraints read again, slew repaired with 20% in hand
     - ``27fc64a``
     - global route with repair
     - -41.9 before repair, +11.2 after
     - -4,463.4 before, 0 after
     - -5.2 before, +8.0 after
     - 0
     - \-
     - \-
     - third_pass.rst
   * - Pass 3: detailed route
     - ``27fc64a``
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0 router markers after 4,676 s, peak 47.8 GB
     - \-
     - third_pass.rst
   * - Pass 3: threshold-only repair round, three attempts (the first crashed in the resizer)
     - ``8afaed0``
     - repair round
     - -9.1 before, +1.0 after
     - -17.7 before, 0 after
     - -2.7 before, +0.2 after
     - \-
     - \-
     - \-
     - third_pass.rst
   * - Run D: whole sign-off of pass 3, then the release run
     - ``9e10ee2``
     - sign-off, ``SIGNOFF PASS``; release ``SIGNOFF PASS``
     - +1.0
     - 0
     - +0.3
     - \-
     - 0 outside the stock classes
     - 75,932.6 die
     - third_pass.rst
   * - Run D2: rebuild of release 1.0 from an empty build folder, whole sign-off, own checks
     - ``cceebb9``
     - sign-off, ``SIGNOFF FAIL`` on ``record`` alone (no ``bench_rate_bar`` row in the figures file); 29 pass;
       every figure equal to run D's; ``gatesim`` 24 of 24 with the new bench cases. Sign-off again on ``7abe3d0``
       with the row: ``SIGNOFF PASS``, 30 pass, ``record`` 20 of 20
     - +1.0
     - 0
     - +0.3
     - \-
     - 0 outside the stock classes
     - 75,932.6 die
     - third_pass.rst
   * - Router memory probe, first pass of the 1.0 route with jemalloc
     - ``a8940e3``
     - first pass of detailed route, peak 46,041 MB (glibc 47,835 MB)
     - \-
     - \-
     - \-
     - \-
     - 31,170 router violations after the pass
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO: patch, placement, repair, global route
     - working tree after ``a8940e3``
     - global route of the ECO
     - +11.8 (rewired nets without wires)
     - 0
     - +9.0 at FF
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO: detailed route
     - working tree after ``a8940e3``
     - failed: DRT-1231, then 356 violations and open nets after 7,135 s
     - \-
     - \-
     - \-
     - \-
     - 356 router violations
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, second build: placement, repair, global route
     - ``c4ba32b``
     - global route of the ECO, all 9,628 listed nets with guides
     - +11.8 (rewired nets without wires)
     - 0
     - +9.0 at FF
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, second build: detailed route, first session
     - ``c4ba32b``
     - failed: DRT-1231 twice, then a third route call that stopped working, 1,928 violations after 12,130 s, peak
       47,826 MB
     - \-
     - \-
     - \-
     - \-
     - 1,928 router violations
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, second build: detailed route, second session
     - ``200cd1b``
     - detailed route clean after 3,104 s (21 violations read at its start), peak 47,847 MB
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - eco_vectors.rst
   * - Run E1: whole sign-off of release 1.1
     - ``0ef8dad``
     - sign-off: fails hold at FF, slew and frozen (first exception list)
     - +11.3
     - 0
     - -4.3 at FF, 5 endpoints
     - \-
     - 0 router violations
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO repair round (``7_4_repair``) on the resumed route's database
     - ``5ce311c``
     - repair and its global route: 169 hold buffers, 16 slew buffers, 57 drivers strengthened; 3,755 nets to route
     - +11.3
     - 0
     - +3.9 at FF, estimate in the session (-5.1 at its start)
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, repair round's detailed route
     - ``5ce311c``
     - failed: DRT-1231 in pass 2 of session 1 (16,569 and 623 violations before it, peak 47,843 MB); session 2
       started from the global route again and was cut off when the machine stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.0 rebuilt from synthesis (``make final``) on a slower machine
     - ``5ce311c``
     - final: route clean after 10,912 s (passes 31,170, 3,413, 1,842, 38, 0; peak 47,776 MB)
     - +1.0
     - 0
     - +0.2 at FF (final stage)
     - 0
     - 0
     - \-
     - eco_vectors.rst
   * - DRT-1231 probe: pin access on the clock tree database, wires of the routed 1.0 database
     - ``8ad6b1e``
     - 179 pins on 178 nets with a wire break point on a gcell line across the pin, the three failing pins among them
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, third build: global route with the DRT-1231 take-up, then detailed route
     - ``0566f31``
     - global route: 147 nets added, 9,775 to route, 0 unguided; detailed route: pass 0 31,538 violations, peak
       47,832 MB, cut off in pass 1 when the session ended
     - +11.8 (global route)
     - 0
     - +9.0 at FF (global route)
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.0, fourth build from synthesis (empty build folder)
     - ``0a038cf``
     - final: route clean after 9,126 s (passes 31,170, 3,413, 1,842, 38, 0; peak 47,774 MB); 4 h 47 min to GDS
     - +1.0
     - 0
     - +0.2 at FF (final stage)
     - 0
     - 0
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, fourth build: patch and global route with the shared take-up
     - ``ed74b64``
     - global route: the third build's figures (147 nets added, 9,775 to route, 0 unguided), 653 s; detailed route
       not started
     - +11.8 (global route)
     - 0
     - +9.0 at FF (global route)
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Buffered repair round (``ECO_ROUND=1``) on a copy of the fourth build's routed block, three runs
     - ``ed74b64``
     - stopped in the setup repair: signal 11 in the global router's callback on the first cell swap (twice), or
       RSZ-0074 with an incremental global route open
     - -9.1 (routed, before repair)
     - -17.7
     - -2.7 at FF (routed)
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.0, fifth build, from synthesis on the EPYC machine
     - ``dd845c0``
     - final: route clean after 4,898 s (passes 31,170, 3,413, 1,842, 38, 0; peak 47,823 MB); 2 h 49 min to GDS
     - +1.0
     - 0
     - +0.2 at FF (final stage)
     - 0
     - 0
     - \-
     - eco_vectors.rst
   * - Buffered repair round (``ECO_ROUND=1``) on a copy of the fifth build's routed block
     - ``d456477``
     - global route of the repair: 398 hold buffers on 295 endpoints, 7,202 nets to route, 727 s; detailed route not
       run (the first form of this session's fix, the resizer after ``grt::have_routes``, stopped with RSZ-0074)
     - +1.0 (before the new wires)
     - 0
     - +5.6 at FF (before the new wires)
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, fifth build: patch over six chains, global and detailed route
     - ``7a2c4b1``
     - detailed route clean in its first call after 4,397 s (passes 31,338, 1,606, 686, 12, 2, 2, 0; peak 47,811 MB;
       no DRT-1231); 9,799 nets routed
     - +8.3 (routed, extracted)
     - 0
     - -2.7 at FF (routed, extracted)
     - \-
     - 0
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, fifth build: repair round on the routed ECO and its route
     - ``7a2c4b1``
     - 55 drivers strengthened, 179 hold buffers on 119 endpoints, 69 slew misses to 0; 4,370 nets routed clean in
       one call after 4,501 s (passes 21,199, 941, 393, 0; peak 47,835 MB)
     - +8.3 (before the new wires)
     - 0
     - +4.8 at FF (before the new wires)
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Run E2: whole sign-off run of the fifth build's ECO (``make eco-signoff RECORD=1``)
     - ``e8d2abe``
     - ``SIGNOFF FAIL``: 26 pass; rebuilt, frozen (both mended since, ``--only`` runs pass), electrical and record
       (pending rows left over) fail, slack open; 4,093 s
     - -7.7 (one SRAM input)
     - -7.7
     - -0.2 at FF (one fabric input)
     - \-
     - 0 (drc passes)
     - \-
     - eco_vectors.rst
   * - Release 1.0, sixth build (``make final`` from an empty folder)
     - ``f490b5e``
     - final database and GDS, route clean after 5,737 s (passes 31,170, 3,413, 1,842, 38, 0; peak 47,345 MB)
     - +1.0
     - 0
     - +0.2 at FF
     - 0
     - 0
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, sixth build: patch, global route and detailed route
     - ``b9400fd``
     - 9,799 nets routed clean in one call after 5,073 s (passes 31,338, 1,606, 686, 12, 2, 2, 0; peak 47,513 MB)
     - +11.8 (global route, before the new wires)
     - 0
     - +9.0 at FF (global route)
     - 0
     - 0
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, sixth build: repair round with BUFx4 port drivers
     - ``083377a``
     - 20 port drivers to BUFx4, 55 drivers strengthened, 179 hold buffers on 119 endpoints; 4,392 nets to route
     - +8.3 (before the new wires)
     - 0
     - +4.8 at FF (before the new wires)
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Release 1.1 ECO, sixth build: repair route, threshold swaps, final database and views (``make eco-final``)
     - ``54140da``
     - route clean in one call after 4,283 s (passes 21,275, 917, 380, 0; peak 47,802 MB); 12 threshold swaps in
       748 s (3 SRAM leads, 9 setup, 1 hold); final database, GDS and views
     - +5.4 (before the swaps: -7.7)
     - 0
     - +1.0 at FF (before the swaps: -0.4)
     - \-
     - \-
     - \-
     - eco_vectors.rst
   * - Run E3: whole sign-off run of the sixth build's ECO (``make eco-signoff RECORD=1``)
     - ``86da804``
     - ``SIGNOFF PASS``: 30 pass; antenna, levels, faults and record not applicable; routing, the last check, ended
       at 3,759 s. A first start on ``13f0174`` was stopped once ``slack`` failed on its stale pending row alone
     - +5.4 at SS
     - 0
     - +1.2 at FF
     - \-
     - 0 (drc passes)
     - 21,913.7 (cells)
     - eco_vectors.rst
   * - Release 1.1 release run (``signoff run signoff/ivf_slice_eco.toml --release``)
     - ``ef2cf7a``
     - ``SIGNOFF PASS``: 32 pass (faults 6 of 6, record 19 of 19); antenna and levels not applicable; 75 minutes
     - +5.4 at SS
     - 0
     - +1.2 at FF
     - \-
     - 0 (drc passes)
     - 21,913.7 (cells)
     - eco_vectors.rst
   * - Buffered repair round (``make round1``) on a copy of release 1.0's routed block
     - ``ff03bd8``
     - 398 hold buffers on 295 endpoints; route clean in one call after 4,161 s (passes 27,007, 1,337, 510, 8, 2, 0;
       peak 47,809 MB); final stage's extraction and timing, no sign-off run
     - -2.6 at SS (final stage)
     - -2.9
     - -3.4 at FF (final stage; +5.6 before the new wires)
     - \-
     - 0 (router)
     - 42,381 (design, macros included)
     - eco_vectors.rst
