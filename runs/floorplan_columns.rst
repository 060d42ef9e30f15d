Logic columns by synthesized area, and a lighter M5 grid
=========================================================

The first floorplan shared the free width between the logic columns by the planned cell counts: 7,500 cells a lane
and 13,100 on the centroid side, so each lane column took 34.8% of it and the centroid column 30.4%. The placed
picture of the first routed block showed the north-west and south-west corners of the west lane column empty and the
middle band dense. Its grid carried core M5 straps every 2.7 um, each with a V2 to V4 stack at every rail crossing,
and the detailed router needed 47.8 GB with 35,885 violations after its first pass (runs/route_memory.rst). This
record gives both changes of commit ``37350e6`` and the stages that followed, with the outline unchanged at
334.80 x 226.80 um.

Columns
-------

The flat netlist keeps the unit prefix only on registers and named wires, so ``flow/floorplan.tcl`` gives every
unnamed gate the unit of the nearest named cell through its nets (a breadth-first search that skips nets of more
than 64 pins) and sums the cell area of each unit:

.. code-block:: text

   floorplan: cell area of lane 0 2693.2 um2
   floorplan: cell area of lane 1 2385.6 um2
   floorplan: cell area of lane 2 2425.4 um2
   floorplan: cell area of lane 3 2410.3 um2
   floorplan: cell area of the centroid side 7592.6 um2
   floorplan: columns     lanes 51.678 and 48.384 um, centroid 76.626 um, east strip 16.20 um

The lanes hold 57% of the logic area, not the 70% of the plan's counts. The lane columns narrow from 61.5 um to 51.7
and 48.4 um, and the centroid column widens from 53.7 um to 76.6 um. Lane 0 reads 11% above the other lanes, which
is more likely the search taking in shared gates at the fabric side than a larger lane.

Grid
----

The core M5 straps return to the kit's 5.4 um pitch over the logic. The banks keep their own M5 grid at 2.16 um, and
M6 to M9 are unchanged. The floorplan IR run (``make ir-floorplan``, 1.25 times the estimated peak) judged two
candidates, each on the new floorplan:

.. list-table::
   :header-rows: 1

   * - grid
     - M5 to M7 tracks taken in the band
     - VDD worst
     - VSS worst
   * - first block's grid (M5 2.7 um, M6 and M7 5.4 um), first floorplan
     - 14.3%
     - 10.33 mV, 1.64%
     - 11.08 mV, 1.76%
   * - M5 5.4 um, M6 and M7 5.4 um (kept)
     - 10.5%
     - 9.65 mV, 1.53%
     - 11.66 mV, 1.85%
   * - M5 5.4 um, M6 and M7 10.8 um
     - 7.3%
     - 14.57 mV, 2.31%
     - 14.73 mV, 2.34%

The second candidate keeps most of the margin against 3%. The third leaves 0.7 points and was not taken.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed block (``24b6168``)
     - area-shared floorplan (``37350e6``, tree of ``f6882ec``)
   * - setup WNS after placement, ideal clocks (ps)
     - +10.7
     - +23.6
   * - cells after placement (no fill or tap), SLVT share
     - 141,072, 13.9%
     - 139,957, 14.0%
   * - global-route setup WNS before and after its repair (ps)
     - -72.6, no repair then
     - -47.9, -19.3 (one endpoint)
   * - global-route hold WNS at FF before and after repair (ps)
     - -10.3
     - -10.6, +7.1
   * - global-route overflow
     - 0
     - 0
   * - routed length at global route (M2 to M7)
     - 1,181,520 um
     - 1,136,255 um
   * - M7 share of the global routes
     - 2.8%
     - 1.7%

The placed picture (``doc/placed.png``) still shows the two western corners of the west lane column nearly empty: the
placer, at a target density of 0.60 on a 57% core, keeps the lane logic beside the band, where its fabric inputs and
its links to the centroid side run. The band stays the densest region, and the congestion picture of global route
has its warmest bins at the west edge of the centroid column, beside centroid macro 0, with no overflow.

The detailed route of this database is recorded in runs/route_memory.rst.
