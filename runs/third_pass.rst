Third flow pass: the tree in SLVT from the start, margins at global route, a repair round without routing
====================================================================================================

This pass rebuilds the block from synthesis with the same RTL, floorplan, grid and placement scripts as run C
(runs/signoff_second.rst), and changes the stages after placement at the causes that run C and the review of the
second pass left open:

- the clock tree is built of SLVT cells from the start (DR32), so that every repair after it times the final tree;
- each SRAM branch's fixed delay is measured after the first timing, the directory's clock gate included, and the
  late-macro step keeps its closest try (DR35);
- the SRAM branch nets are named apart from their cells (DR34), and the tree report counts hold buffers as the
  instances that hold repair adds;
- global route reads the constraints again once its wires are estimated (DR33), repairs slew and capacitance with
  20% of each limit in hand, and counts them with the test enables free;
- the repair round swaps thresholds only (``ECO_ROUND=vt``), which needs no routing.

Every stage ran on 4 threads (the router on 8), in the build folder, from ``make``.

Clock tree
----------

``make cts``, 1,085 s. The stage lines:

.. code-block:: text

   cts: added 2991 clock gate copies
   cts: delayed the ungated registers with 603 buffers
   cts: split 11 long tree nets
   cts: moved 20 of 3782 leaf stages toward the mean of 394.7 ps
   cts: u_list_prefetcher.u_directory.u_ram stage measured at 105.0 ps
   cts: u_list_prefetcher.u_directory.u_ram from clknet_2_2_0_clk_core (209.5 ps, 62 um), clock at 351.1 ps for 347.4 ps
   cts: g_lane\[2\].u_scan_lane.u_bank0.u_ram keeps clknet_3_2_0_clk_core (1 repeaters), clock at 350.9 ps for 341.2 ps
   cts: g_lane\[2\].u_scan_lane.u_bank1.u_ram keeps clknet_2_1_0_clk_core (2 repeaters), clock at 336.9 ps for 345.4 ps
   cts: 9 repeaters on late macro branches
   cts: 0 slew and 0 capacitance violations with the test enables free after repair_design
   cts: before repair, setup WNS -201.0 ps at SS, hold WNS -36.6 ps at FF
   [INFO RSZ-0032] Inserted 7986 hold buffers.

The directory's measured stage is 105.0 ps, against the 78 ps that the late-macro step of run C assumed for every
macro: its clock gate accounts for the difference. The other macros' stages read 36.9 to 71.2 ps in SLVT.

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - tree of run C (``cts_skew.rst``, LVT)
     - this pass (SLVT)
   * - clk_core mean SS / FF (ps)
     - 418.7 / 258.2
     - 377.6 / 248.5
   * - clk_core skew SS / FF (ps)
     - 78.7 / 63.1
     - 39.4 / 27.7
   * - port register skew SS / FF (ps)
     - 55.2 / 43.4
     - 36.2 / 24.6
   * - hold buffers
     - 12,398
     - 7,986
   * - setup WNS at SS, hold WNS at FF after repair (ps)
     - -15.1 / +9.3
     - +9.9 / +8.8
   * - cell area (um2)
     - 42,627
     - 42,323

The run C column is the tree record's last change on the first floorplan, the closest record of an LVT tree with the
same script; the tree of run C itself was rebuilt on the area-shared floorplan, and its stage log was not kept
(DR41).

SRAM clock lead over the registers that drive each macro, at SS and FF (placement estimates):

.. code-block:: text

   macro                                        corner clock (ps)  regs (ps)     lead
   g_lane\[0\].u_scan_lane.u_bank0.u_ram        SS          327.2      372.0     44.8
   g_lane\[0\].u_scan_lane.u_bank1.u_ram        SS          322.1      373.7     51.6
   g_lane\[1\].u_scan_lane.u_bank0.u_ram        SS          327.3      372.2     44.9
   g_lane\[1\].u_scan_lane.u_bank1.u_ram        SS          324.4      372.6     48.2
   g_lane\[2\].u_scan_lane.u_bank0.u_ram        SS          333.2      375.4     42.2
   g_lane\[2\].u_scan_lane.u_bank1.u_ram        SS          318.2      379.8     61.6
   g_lane\[3\].u_scan_lane.u_bank0.u_ram        SS          326.2      377.6     51.4
   g_lane\[3\].u_scan_lane.u_bank1.u_ram        SS          344.1      379.3     35.1
   u_centroid_store.u_sram0.u_ram               SS          337.4      376.3     38.9
   u_centroid_store.u_sram1.u_ram               SS          333.3      376.3     43.0
   u_centroid_store.u_sram2.u_ram               SS          325.9      376.3     50.3
   u_list_prefetcher.u_directory.u_ram          SS          334.6      378.0     43.4

Every lead lies in the specified 50 +- 15 ps at the tree stage; lane 3 bank 1, at 35.1 ps, is at the window's edge,
on a branch of four repeaters over 207 um from a level-one tree net.

Global route
------------

``make build/ivf_slice/5_1_groute.odb``, 660 s. The constraints were read again after the first estimate, and the
slew and capacitance counts are taken with the test enables free:

.. code-block:: text

   global_route: overflow 0 after the first route
   global_route: before repair, SS setup WNS -41.9 ps, TNS -4463.4 ps; hold WNS 4.7 ps, TNS 0.0 ps
   global_route: before repair, FF setup WNS 191.6 ps, TNS 0.0 ps; hold WNS -5.2 ps, TNS -52.4 ps
   global_route: before repair, 408 slew and 0 capacitance violations with the test enables free
   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0038] Inserted 37 buffers in 31 nets.
   [INFO RSZ-0051] Resized 197 instances: 45 up, 0 up match, 0 down, 152 VT
   [INFO RSZ-0032] Inserted 193 hold buffers.
   global_route: repair added 237 cells
   global_route: after repair, SS setup WNS 11.2 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps
   global_route: after repair, FF setup WNS 191.6 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps
   global_route: after repair, 0 slew and 0 capacitance violations with the test enables free

The 408 pins over the slew limit before repair (30 nets, as the resizer counts them) are what run C's stage report
could not show: it counted slew under the SDC's case analysis, which leaves the constant test enable nets out. The
repair of run C ran with the analysis lifted too, but without margin, and its route then put 345 pins over at SS.

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics)
     - pass 2 (run C, floorplan_columns.rst)
     - this pass
   * - setup WNS at SS before / after repair (ps)
     - -47.9 / -19.3 (the reset pin path)
     - -41.9 / +11.2
   * - hold WNS at FF before / after repair (ps)
     - -10.6 / +7.1
     - -5.2 / +8.0
   * - slew pins over the limit after repair, test enables free
     - not counted
     - 0
   * - overflow
     - 0
     - 0
   * - cells added by the repair
     - 250 hold buffers and others (the README of run C)
     - 237

The reset pin path, which read -19.3 ps in pass 2 with its reference register chosen before any wire estimate, no
longer limits: with the constraints read again on the estimated wires, the worst setup path at SS is +11.2 ps.

Detailed route
--------------

``make route``, on 8 router threads with the router's allocation settings and the 48 GB swap file:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31170.
   [INFO DRT-0199]   Number of violations = 3413.
   [INFO DRT-0199]   Number of violations = 1842.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 0.
   detail_route: routed after 4676 s, 0 violations

The route completed clean in five passes (six in pass 2) and 4,676 s (4,307 s in pass 2), with a peak of 47,835 MB
as the router reports it, 1 to 2 GB of it in swap. The memory is unchanged from pass 2 (47.7 GB): the router still
needs the swap file on a 48 GB machine.

Repair round
------------

``make eco`` with the new default ``ECO_ROUND=vt``. The round extracts the renamed block in a session of its own, as
before; the tree needed no swap, since it was built in SLVT (``0 of 4999 clock tree cells``). The block as routed:

.. code-block:: text

   eco: SS setup WNS -9.1 ps, TNS -17.7 ps; hold WNS 3.1 ps, TNS 0.0 ps
   eco: FF setup WNS 197.7 ps, TNS 0.0 ps; hold WNS -2.7 ps, TNS -3.1 ps
   eco: 6 setup and 3 hold endpoints fail, 0 slew and capacitance limits are broken

The six setup endpoints were bank 0 write data inputs of lanes 1 to 3 (worst ``g_lane[2]`` bank 0 ``wd_in[40]``, from
``bist_busy`` through the write data multiplexer), and the three hold endpoints fabric input registers at FF. No pin
broke its slew or capacitance limit, against 345 at SS in run C.

Three attempts at the round on this block:

1. ``repair_timing -setup -sequence vt_swap`` crashed (signal 11) on its first swap, in the global router's callback
   ``grt::GlobalRouter::addDirtyNet`` called from ``dbInst::swapMaster``; this session loads no global route. The
   round now makes its own threshold swaps.
2. The round's own swaps: the setup pass swapped no cell, since it took the macro that ends each path for the
   launching one and read no path; the hold pass swapped three cells. The session's timing after the swaps read
   -954.1 ps of setup at SS, where a new session on the written database read -9.1 ps: a swap drops its nets'
   parasitics in the session. The round now reads the extraction again after each pass, and skips the endpoint's
   own cell.
3. As committed: the lead step, then setup, then hold.

A probe of the routed block with ``scripts/clock_report.tcl`` before the lead step found lane 2 bank 1 leading by
66.2 ps at SS (61.6 ps at the tree stage), 1.2 ps past the window, and every other macro within it, the directory at
48.4 ps. The round's lead step, which reads late arrivals and so about 6 ps more than the clock report, swapped two
pin buffers:

.. code-block:: text

   eco: g_lane\[2\].u_scan_lane.u_bank1.u_ram leads by 72.7 ps at SS; sram_clock_buffer_5 to BUFx8_ASAP7_75t_L
   eco: g_lane\[3\].u_scan_lane.u_bank0.u_ram leads by 65.2 ps at SS; sram_clock_buffer_6 to BUFx12_ASAP7_75t_L
   eco: g_lane\[2\].u_scan_lane.u_bank1.u_ram leads by 65.9 ps at SS; sram_clock_buffer_5 to BUFx8_ASAP7_75t_R
   eco: setup threshold pass 0, 3 endpoints failing, 16 cells swapped
   eco: hold threshold pass 0, 3 endpoints failing, 3 cells swapped
   eco: 21 cells on another threshold (3 for SRAM leads, 16 for setup, 3 for hold)
   eco: after the threshold repair, SS setup WNS 1.0 ps, TNS 0.0 ps; hold WNS 5.6 ps
   eco: after the threshold repair, FF setup WNS 197.7 ps, TNS 0.0 ps; hold WNS 0.2 ps
   eco: 0 slew and 0 capacitance violations left with the test enables free

After the round every macro leads by 48.2 to 61.3 ps on late arrivals. The round took 590 s. Its margins are thin:
1.0 ps of setup at SS and 0.2 ps of hold at FF, against the 8 ps of hold that global route keeps for the block
inside its top; the views' sessions, whose constraints leave out the ports' driving cell, read hold at the fabric
inputs at -7.5 ps at FF. Both are listed as weaknesses in the README.

Sign-off (run D) and release
----------------------------

``make signoff RECORD=1`` on commit ``9e10ee2``, about 40 minutes with ``-j 8``, then the own checks (about 30):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 831 s
   PASS  slack        36 of 36 items passed, 835 s
   PASS  gatesim      22 of 22 items passed, 1325 s
   PASS  ir           2 of 2 items passed, 1377 s
   PASS  routing      6 of 6 items passed, 2154 s
   SIGNOFF PASS ivf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock_report: PASS

Setup +1.0 ps at SS, +142.6 ps at TT and +197.7 ps at FF; hold +5.4, +3.8 and +0.3 ps; no slew or capacitance miss;
clk_core insertion 349.7 ps at SS, skew 45.1 ps; 146,443 placed cells, SLVT 17.0%; power 120.3 mW at TT; static
IR drop 1.33%. Every own check passed, and every SRAM lead lay at 44.1 to 56.2 ps at SS.

``signoff run signoff/ivf_slice.toml --release -j 6 --out build/signoff/release`` on the same build, 53 minutes:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 283 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivf_slice: 31 passed; not applicable: frozen, antenna, levels

The release is recorded in the README as release 1.0.

Rebuild of release 1.0 (run D2)
-------------------------------

``make signoff-run`` on commit ``cceebb9`` from an empty build folder on a new machine of the same kind (15 cores,
47 GB and the 48 GB swap file): the flow from synthesis to the views, the whole sign-off run of
``signoff/ivf_slice.toml`` with ``-j 8``, then the own checks. The commits after run D's change the bench, its cases
and documents, and the RTL only at 3 and 5 lanes. The flow took 2 h 46 min, from synthesis to the last timing view (the
detailed route 4,825 s with 0 violations and a peak of 47,844 MB), the sign-off run 2,644 s and the own checks 41
minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 291 s
   PASS  slack        36 of 36 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 1734 s
   PASS  routing      6 of 6 items passed, 2644 s
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_rate_bar
   SIGNOFF FAIL ivf_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check but ``record`` passed, and every own check passed (floorplan and scan 21 items, Vt mix SLVT 17.0%,
four-state reset check, scan shift, vector latency 16 cycles against 20, power window 3,700 to 7,800 ns, pin map,
timing model, clock report with SRAM leads of 44.1 to 56.2 ps at SS). The 18 figures that ``record`` compared equal
run D's in ``runs/signoff.csv``: setup +0.952 ps at SS, hold +0.267 ps at FF, 131,032 synthesized cells, 21,808 um2
of cells, 1,149,110 um of wire and 120.3 mW.

``gatesim`` ran the 12 bench runs on the synthesized and the final netlist, 24 items where run D had 22: the
``varying_latency`` run and the ``registers`` cases that clear ``RUN`` during a ranking and during a walk are new
since run D. On both netlists, from the three random starts and from all ones, ``test=registers`` prints:

.. code-block:: text

   [8224] registers: query 2 taken at cycle 8093, RUN = 0 acknowledged at cycle 8216
   [11288] registers: first request of query 2 32 cycles after RUN is set again
   [13416] registers: request port released and RUN = 0 acknowledged at cycle 13408, 1538 of 1540 list beats requested
   BENCH PASS

The ``record`` miss is in the project's figures, not in the build. The bench's rate runs have printed ``FIGURE
rate_bar`` since commit ``1b3895b``, which came after run D and run E3, and ``runs/signoff.csv`` had no row for
it, so the ``record`` check of every whole run or release run since that commit fails. The release runs of both
releases came before it. ``signoff run signoff/ivf_slice.toml --only bench --record``, and the same with
``signoff/ivf_slice_eco.toml`` on the patched tree, wrote the row (665 for each) and left the other four bench
figures at the values they had. ``--only bench,record`` then passes ``record`` (6 of 6 items). The ECO of release 1.1 was
not rebuilt, so its final netlist has not run the new cases.

``signoff run signoff/ivf_slice.toml -j 8`` on commit ``7abe3d0``, which holds the renewed figures, on run D2's
build (2,475 s):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1195 s
   PASS  routing      6 of 6 items passed, 2475 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ivf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks were not run again for it, since run D2's build and its own checks' inputs did not change.
