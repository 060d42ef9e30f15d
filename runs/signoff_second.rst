Whole sign-off of the second flow pass (run C)
==============================================

Run C is ``make signoff ECO_ROUND=swap RECORD=1`` on commit ``b55f028``: the area-shared floorplan with core M5 at
5.4 um, the single clock tree, repair at global route, a clean detailed route, and the repair round limited to taking
the tree to SLVT, since its own route stopped with DRT-1231 (runs/eco_round.rst). The run took 49 minutes with
``-j 8``, the routing check the longest at 2,620 s, and renewed runs/signoff.csv.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 901 s
           fail slew/func/SS: 345 pins over; worst g_lane[3].u_scan_lane.u_run_fifo.g_entry[9].u_entry_gate.u_icg_clone_5/SE 0.4011 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 906 s
           fail setup/func/SS: -0.000701 ns (at least 0), schedule_phase[0]/QN to bcast_chunk0[133]/D; 1 of 55254 endpoints miss
   PASS  clocks       16 of 16 items passed, 2499 s
   PASS  drc          3 of 3 items passed, 2434 s
   PASS  routing      6 of 6 items passed, 2620 s
   SIGNOFF OPEN ivf_slice (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

Every hold item passes in both modes at SS, TT and FF, and setup passes at TT and FF and in ``shift``. The one setup
miss is 0.7 ps on one endpoint at SS, and the slew misses are the clock gate copies' test enables in lane 3, at 345
pins at SS (242 at TT, 293 at FF) in each mode. Both are listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - run B (``a594aac``)
     - run C (``b55f028``)
   * - setup WNS at SS, ``func``
     - -77.4 ps, 519 endpoints
     - -0.7 ps, 1 endpoint
   * - setup WNS at TT / FF, ``func``
     - +114.4 / +171.8 ps
     - +148.8 / +204.3 ps
   * - hold WNS at SS / TT / FF
     - -3.9 / -4.0 / -6.5 ps
     - +17.3 / +12.5 / +5.5 ps
   * - setup WNS at SS, ``shift``
     - +745.3 ps
     - +652.3 ps
   * - slew misses at SS, worst
     - 1,047 pins, 624 ps
     - 345 pins, 401 ps
   * - clk_core mean arrival at SS / FF
     - 387.6 ps / -
     - 348.8 / 230.8 ps
   * - skew, port skew
     - 99.7 ps, 30.5 ps
     - 44.9 ps, 25.6 ps
   * - placed cells
     - 155,962
     - 148,386
   * - routed length
     - 1,198,600 um
     - 1,150,412 um
   * - power at TT (macros, clock, leakage)
     - 119.2 mW (48.7, 21.5, 1.8)
     - 120.5 mW (48.6, 23.9, 2.0)
   * - static IR drop
     - 1.16% (8.1 mV)
     - 1.31% (9.2 mV)
   * - DRC markers outside the stock classes
     - 0
     - 0

The IR drop rose by 0.15 points with the core M5 straps at twice the pitch, against the 2.4% limit. The clock power
rose by 2.4 mW with the SLVT tree and the leakage by 0.2 mW. The drc check ran its deck on 157 of the die's 782
windows, as in run B.

The own checks that ``make signoff`` runs after the sign-off are given in the README with this run's name.

Own checks
----------

``make own-checks`` after the run: the floorplan and scan check (21 items), the Vt mix (SLVT 16.9%), the bumps (35 of
35 VDD, 24 of 24 VSS), the four-state reset check (0 unknown samples in 578 cycles), the scan shift (16 chains, 0
wrong bits), the vector latency (16 cycles against 20), the power window (3,700 to 7,800 ns), the pin map (764 pins,
59 bumps) and the timing model (44 arcs a corner, largest difference 15.4 ps at SS and 7.2 ps at FF) pass. The clock
report fails on one macro:

.. code-block:: text

   clk_core  SS         25032      348.8    329.5    374.4     44.9      33.9      25.6
   clk_core  FF         25032      230.8    218.0    248.7     30.7      23.6      17.9
   u_list_prefetcher.u_directory.u_ram          SS          351.1      347.4     -3.7
   clock_report: u_list_prefetcher.u_directory.u_ram: clock leads its registers by -3.7 ps at SS, not 50 +- 15 ps
   clock_report: FAIL

The other eleven macros lead by 36.0 to 52.0 ps at SS on the routed block (19.7 to 33.7 ps at FF).
