Repair on global-route parasitics
==================================

The first routed block lost 65 ps of setup between the tree stage and global route: -7.1 ps at SS after the tree's
repair, on placement estimates, and -72.6 ps on the global routes of the same database. Sign-off then read -77.4 ps on
the extracted wires. This record finds where the estimate and the routes part, and gives the repair that now runs at
global route, tried on that same tree database (``4_cts.odb`` of commit ``24b6168``) with the scripts of commit
``d6c44ab``.

Where the estimate and the routes part
--------------------------------------

The same global-routed database was timed twice in one session, with the tree stage's clock estimate (M5), once with
``estimate_parasitics -placement`` and once with ``-global_routing``. The worst slack at SS moved from -7.9 to -72.6
ps, and the stages that moved are the select nets of large fanout:

.. code-block:: text

   stage                                      placement   global route
   place10412/Y  BUFx3, 31 loads                103.9 ps      141.0 ps
   place11252/Y  BUFx6f, 46 loads                88.5 ps      133.2 ps
   _182081_/Y    AO21x1 after it (input slew)    60.3 ps       85.5 ps
   place9671 -> bank wd_in[69], wire             36.0 ps       40.0 ps
   fill_set/CLK, clock arrival                  447.7 ps      459.5 ps

The per-layer wire resistance and capacitance are not the cause. Weighted by the layers that global route used (M2
18%, M3 27%, M4 23%, M5 14%, M6 12%, M7 2%), the platform's layer values give 28 ohm and 0.173 fF per um, against
the estimate's 32 ohm and 0.173 fF. The difference is in the wires themselves: the global routes total 1,462,782 um
against 1,061,704 um of placed half-perimeter, and the nets that spread a slot or bank select over 128 write data
bits (fanout 27 to 68) detour the most. The wire into a bank's edge pin reads about the same both
ways. Repair at placement and after the tree fixed those paths on estimates that were up to half a stage too short. The clock estimate also differs: the
platform's clock value (51 ohm/um) makes the tree's leaf wires slower than routed, which is why ``flow/cts.tcl`` times
the tree with the M5 values.

Fix
---

``flow/global_route.tcl`` repairs on the global routes themselves, before detailed routing: ``repair_design`` with
the case analysis of ``scan_en`` and ``test_mode`` lifted, then ``repair_timing`` for setup with 15 ps to spare at SS
and for hold with 8 ps at FF, each followed by legalization and an incremental route. The 15 ps cover the 5 ps by which
global routes read better than the extracted wires on the first block's worst path, and the legalization of the
repair's cells. The 8 ps cover the 4 to 6 ps by which hold reads worse once the block sits in its top. The stage fails
on any overflow. The placement estimate was left as it is: scaling every wire up by the detour of a few select nets
would repair the whole netlist on a guess.

Result on the first block's tree database
-----------------------------------------

.. code-block:: text

   global_route: before repair, SS setup WNS -72.6 ps, TNS -13021.7 ps; hold WNS -6.4 ps, TNS -69.6 ps
   global_route: before repair, FF setup WNS 177.6 ps, TNS 0.0 ps; hold WNS -10.3 ps, TNS -290.7 ps
   global_route: before repair, 668 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 24 buffers in 16 nets.
   [INFO RSZ-0051] Resized 354 instances: 98 up, 0 up match, 0 down, 256 VT
   [INFO RSZ-0032] Inserted 481 hold buffers.
   global_route: repair added 556 cells
   global_route: after repair, SS setup WNS -24.8 ps, TNS -24.8 ps; hold WNS 14.1 ps, TNS 0.0 ps
   global_route: after repair, FF setup WNS 177.6 ps, TNS 0.0 ps; hold WNS 6.8 ps, TNS 0.0 ps
   global_route: after repair, 0 slew and 0 capacitance violations
   global_route: done after 672 s

.. list-table::
   :header-rows: 1

   * - figure at global route
     - before repair
     - after repair
   * - setup WNS at SS
     - -72.6 ps (1,329 endpoints)
     - -24.8 ps (1 endpoint)
   * - hold WNS at SS / FF
     - -6.4 / -10.3 ps
     - +14.1 / +6.8 ps
   * - slew misses
     - 668 (16 nets, clock gate copies' test enables)
     - 0
   * - cells added
     - \-
     - 556

The one endpoint left is the reset pin's path into its synchronizer's first stage, whose bound counts from the mean
clock arrival. The global-route estimate reads it at -24.8 ps, while sign-off read +23.7 ps on the extracted block of
the same tree. The difference was not traced here. Hold at FF ended 1.2 ps inside the 8 ps margin. This database was
not routed in detail; the flow's next run applies the stage to the new floorplan.
