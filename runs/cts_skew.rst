Clock skew and hold cost of the tree
====================================

``flow/cts.tcl`` of commit ``dd31afa`` gave ``clk_core`` 86.8 ps of skew at SS and 74.3 ps at FF, port registers up
to 44 ps off the mean, and 17,460 hold buffers (11% of the instances). This record reads where the spread came from,
the changes made to the script, and one whole run of the changed script on ``3_4_place.odb`` of the current
placement, in a build folder of its own with 4 threads:

.. code-block:: text

   BUILD_DIR=<build folder> THREADS=4 openroad -exit -no_init -threads 4 flow/cts.tcl

Figures are register clock latencies at the active edge, midway between early and late, with clock wires estimated
on M5 (``set_wire_rc -clock -layer M5``), as ``reports/cts.rpt`` gives them.

Where the spread came from
--------------------------

Each register's clock path in the ``4_cts.odb`` of ``dd31afa`` was traced back to the port, recording the buffer
levels, the leaf stage (gate copy or ``clock_delay`` buffer), its load and the nets on the way.

Two trees, one for the gates and one for the registers.
   The tree builder takes a clock gate's pin for a macro pin, so it built the gate copies a tree of their own and the
   ungated registers another one, forked off through ``clkbuf_regs_0_``, then balanced the two as a whole with 433
   dummy loads:

   .. code-block:: text

      [INFO CTS-0011]  Clock net "clk_core" for macros has 3043 sinks.
      [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 4060 sinks.
      [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

   The ``clock_delay`` buffers, added after the tree, each hung from a leaf buffer of the register tree 1 um away, one
   buffer level more than the gates had. The 20,972 gated registers averaged 412.9 ps (387.0 to 473.0) and the 4,060
   ungated ones 431.7 ps (407.1 to 473.8). A gated register and its ungated neighbour met only near the root.

Long nets one level above the leaves.
   The latest registers (473 to 474 ps) sit in lane 3's datapath under ``clkbuf_6_31__f_clk_core``, which drives 14
   leaf buffers over 106 um (half perimeter), and in lane 0 under ``clkbuf_5_18__f_clk_core_regs`` (19 loads, 74 um).

Gates straight on a branch.
   The earliest (387 ps) are gate copies with one or two registers. In the one-tree trials below, a few copies
   hung straight from a net one level above the leaves, 50 ps ahead of the mean.

Port registers.
   ``res_data`` output registers averaged 438.5 ps, 22 ps after the mean, while ``result_id`` and
   ``result_distance`` sat at 397 to 399 ps and the ``fab_in_data`` registers spread from 398 to 433 ps.

SRAM taps.
   Registers below one tree net that carries a tap averaged 419.9 ps, below two 429.3 ps and below none 413.6 ps.
   Part of that is place, since the taps cluster in the lane tiles.

Hold buffers and scan links
---------------------------

Each hold buffer of ``dd31afa`` was followed through any further hold buffers to the pins that it finally feeds:

.. list-table::
   :header-rows: 1

   * - hold buffers feeding
     - count
   * - scan inputs (``SI``) only
     - 13,137
   * - functional pins only
     - 2,914
   * - both
     - 1,409
   * - all
     - 17,460

Three quarters of the hold buffers therefore sit on scan links. Before any repair, 11,060 endpoints had less than
10 ps of hold slack at FF, 9,860 of them ``SI`` pins. The chains are stitched by location before the tree, so a link
between two neighbours on different leaf stages sees the whole difference of their branches.

Trials
------

Each trial ran the script up to the macros and stopped before any repair. The hold columns count endpoints under
10 ps at FF and sum their shortfall.

.. list-table::
   :header-rows: 1

   * - trial
     - skew SS / FF (ps)
     - port skew SS (ps)
     - hold endpoints (SI)
     - hold TNS FF (ns)
   * - ``dd31afa`` as committed
     - 86.8 / 74.3
     - 60.3
     - 11,060 (9,860)
     - -55.6
   * - one tree: delay buffers before the tree
     - 109.8 / 89.2
     - 72.3
     - 10,011 (9,350)
     - -22.2
   * - one tree, taps midway, no limit on distance
     - 128.1 / 95.4
     - 117.4
     - 9,982 (9,252)
     - -26.5
   * - two trees, every stage over 8 ps (port 3 ps) moved within 25 um, twice
     - 68.0 / 60.0
     - 61.6
     - 14,708 (13,573)
     - -81.8
   * - two trees, stages over 12 ps (port 4 ps) moved within 15 um, taps midway
     - 88.6 / 75.0
     - 64.7
     - 12,592 (11,429)
     - -64.5
   * - one tree, long nets split, stages over 20 ps (port 4 ps) moved, taps midway
     - 75.8 / 62.9
     - 62.4
     - 9,792 (9,113)
     - -27.0

One tree halves the hold shortfall even where its total skew is larger, because neighbours share more of their
path. Moving many stages toward the mean narrows the total spread but separates neighbours, and the shortfall rose
by half. Taps placed midway with no limit on distance hung 80 to 90 um of branch on nets two and three levels down
and delayed everything below them.

Changes
-------

- The ``clock_delay`` buffers are inserted on the root nets before ``clock_tree_synthesis``, so gate copies and delay
  buffers are sinks of one tree (3,636 sinks, one buffer level fewer for the ungated registers).
- Tree nets longer than 60 um with four loads or more get a second ``BUFx12`` on the same input, which takes the half
  of the loads furthest along the net (19 nets).
- A gate copy or delay buffer whose registers are more than 20 ps from the mean, or 4 ps for port registers, moves to
  a leaf net within 15 um that brings it at least 5 ps closer, at most two moves a net (266 moves).
- The SRAM tap stands midway between its tree net's nearest pin and the macro's clock buffer, and is legalized there.
  Leaf nets carry no tap, each tree net carries one tap at most, and nets further than 60 um cost steeply. The buffer
  beside the macro pin is then sized one step at a time (``BUFx2`` to ``BUFx24``) until the macro is within 8 ps of
  its target.
- ``reports/cts.rpt`` ends with each macro's worst setup slack in and out at SS and hold slack in at FF.

Whole run
---------

The changed script ran once end to end on the copy of ``3_4_place.odb``, repairs included, and took 645 s. The
``dd31afa`` column is the ``4_cts.odb`` of the current database, whose tree the same script rebuilds exactly (the
first trial above gave the same table).

.. code-block:: text

   cts: delayed the ungated registers with 598 buffers
   cts: split 19 long tree nets
   cts: moved 266 of 3636 leaf stages toward the mean of 443.0 ps
   [INFO RSZ-0046] Found 9831 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12203 hold buffers.
   cts: gave 110 of 115 hold endpoints a buffer of their own
   [INFO RSZ-0032] Inserted 85 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - ``dd31afa``
     - this change
   * - clk_core skew SS / FF (ps)
     - 86.8 / 74.3
     - 78.7 / 63.1
   * - clk_core mean SS / FF (ps)
     - 416.0 / 259.1
     - 418.7 / 258.2
   * - port register skew SS / FF (ps)
     - 60.3 / 56.1
     - 55.2 / 43.4
   * - port registers furthest from the mean SS / FF (ps)
     - 44.2 / 44.4
     - 39.3 / 34.0
   * - hold buffers
     - 17,460
     - 12,398
   * - setup WNS / TNS at SS (ps)
     - -7.1 / -26.9
     - -15.1 / -15.1
   * - hold WNS at SS / FF (ps)
     - +10.8 / +9.2
     - +12.4 / +9.3
   * - instances
     - 164,146
     - 159,071
   * - cell area (um2)
     - 43,030
     - 42,627
   * - run time, 4 threads (s)
     - 859
     - 645

SRAM clock lead over the registers that drive each macro (ps):

.. list-table::
   :header-rows: 1

   * - macro
     - ``dd31afa`` SS / FF
     - this change SS / FF
   * - lane 0 bank 0
     - 43.7 / 24.1
     - 50.7 / 28.5
   * - lane 0 bank 1
     - 43.3 / 25.0
     - 51.2 / 29.4
   * - lane 1 bank 0
     - 46.1 / 27.9
     - 49.3 / 30.6
   * - lane 1 bank 1
     - 45.9 / 25.8
     - 46.1 / 25.4
   * - lane 2 bank 0
     - 45.9 / 23.1
     - 39.2 / 18.6
   * - lane 2 bank 1
     - 45.0 / 20.1
     - 34.1 / 16.2
   * - lane 3 bank 0
     - 33.7 / 7.3
     - 10.2 / -10.3
   * - lane 3 bank 1
     - 42.1 / 16.9
     - -11.0 / -15.5
   * - centroid 0
     - 48.2 / 29.7
     - 38.9 / 18.8
   * - centroid 1
     - 49.3 / 31.0
     - 43.0 / 22.4
   * - centroid 2
     - 47.5 / 31.6
     - 39.7 / 22.6
   * - directory
     - 42.2 / 9.7
     - 43.8 / 16.0

Three macros miss the 50 +- 15 ps window at SS: both banks of lane 3 and bank 1 of lane 2. No tree net ahead of
the mean lies within 60 um of the lane 3 banks. The nearest such nets are level-3 nets 100 to 120 um away, and the
search gives up on them because of the branch that they would carry. The clock buffers of those banks went to
``BUFx24`` and were still 46 and 65 ps late against their targets.

A second whole run with the steep cost moved out to 120 um (not committed) brought lane 3 bank 0 to 52.7 ps but left
lane 3 bank 1 at 11.9 ps and lane 2 bank 1 at 31.0 ps. Its longer branches raised the skew to 91.0 ps at SS (65.9 at
FF), the port registers to 50.8 ps off the mean, and setup WNS to -19.2 ps, with 12,382 hold buffers.

The setup miss of -15.1 ps is one endpoint (TNS equals WNS). The hold buffers fell by 5,062 (29%), most of them on
scan links, because the repair starts from 9,831 failing endpoints in place of 11,070 and from a hold TNS at FF of
-27 ns in place of -56 ns.

Lead of the SRAM clocks
-----------------------

``reports/cts.rpt`` now ends with the worst slack on both sides of each macro. For the run above (ps):

.. list-table::
   :header-rows: 1

   * - macro
     - lead SS
     - setup in, SS
     - setup out, SS
     - hold in, FF
   * - lane 0 bank 0
     - 50.7
     - 9.9
     - 325.2
     - 32.0
   * - lane 0 bank 1
     - 51.2
     - 12.2
     - 352.6
     - 35.4
   * - lane 1 bank 0
     - 49.3
     - 13.2
     - 394.3
     - 49.8
   * - lane 1 bank 1
     - 46.1
     - 10.1
     - 386.3
     - 59.5
   * - lane 2 bank 0
     - 39.2
     - 19.0
     - 328.7
     - 28.0
   * - lane 2 bank 1
     - 34.1
     - 15.1
     - 365.7
     - 11.9
   * - lane 3 bank 0
     - 10.2
     - 22.3
     - 384.3
     - 11.3
   * - lane 3 bank 1
     - -11.0
     - 19.6
     - 404.7
     - 11.4
   * - centroid 0
     - 38.9
     - 73.1
     - 366.2
     - 59.4
   * - centroid 1
     - 43.0
     - 75.1
     - 310.6
     - 68.9
   * - centroid 2
     - 39.7
     - 101.7
     - 93.8
     - 38.5
   * - directory
     - 43.8
     - 134.1
     - 481.1
     - 45.4

The same figures on the ``4_cts.odb`` of ``dd31afa`` were 10.8 to 19.4 ps of setup in for the banks (46 to 107 ps for
the centroid macros and the directory), 80 to 498 ps of setup out, and 10.2 to 49.9 ps of hold in at FF.

A lead larger by d ps at SS takes d ps from the setup slack into the macro and gives d ps to the setup slack out of
it. At FF the same change of branch moves the lead by about 0.6 d, the ratio of the mean latencies (258 / 419 ps),
and that goes to the hold slack into the macro. For each macro the lead can therefore move from -H / 0.6 to +S, with
S the setup slack in at SS and H the hold slack in at FF, and the out side limits nothing (93.8 ps at least). For
the banks S is 10 to 22 ps, so the lead at SS cannot rise more than 10 ps above its present value on lane 0 and
lane 1 without failing setup into the banks. The hold side is not a clean bound, because hold repair has already
added buffers on the inputs where the lead was short (lane 3), so H there is what is left after the buffers. A
figure for the hold side alone needs the slack before hold repair, which this run does not report.

Not done
--------

- The lead of lane 3 (both banks) and of lane 2 bank 1 is outside 50 +- 15 ps at SS, so the own clock report will
  fail on this database. The next attempt is a third buffer midway on branches longer than 60 um, so that a lane 3
  bank can take a level-3 net without loading it with a long branch, or a tree net built for the macros.
- The scan chains were not reordered. A chain order that follows the leaf stages after the tree would remove most
  of the remaining hold buffers, which still sit mostly on ``SI`` pins.
- Setup at SS misses by 15.1 ps on one endpoint after repair, against -7.1 ps before. It was not read.
- Only placement estimates were used. The block was not routed with this tree, so the routed skew, the routed leads
  and the hold after routing are not known.
- The hold slack into the macros before hold repair was not reported.

On the area-shared floorplan
----------------------------

The flow's next run (commit ``1946b50`` placement, tree script of commit ``f6882ec``) took the changed script onto
the placement of the area-shared floorplan, with one more step: a macro still more than 15 ps late after its tap takes
its clock from any tree net early enough and a branch of ``BUFx12`` repeaters, one every 50 um or less, so that no
stage drives a long wire alone. Lane 3's banks took branches of 2 and 4 repeaters from nets 111 and 205 um away. The
directory's three tries stayed 60 to 70 ps late, because the stage model of that step (30 ps a repeater, measured
again after each try) did not allow for the directory's clock gate, and its last try was kept rather than its best.

.. code-block:: text

   cts: delayed the ungated registers with 603 buffers
   cts: split 10 long tree nets
   cts: moved 36 of 3782 leaf stages toward the mean of 452.4 ps
   cts: 6 repeaters on late macro branches
   [INFO RSZ-0032] Inserted 10081 hold buffers.
   cts: wrote build/ivf_slice/4_cts.odb after 798 s

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - first routed block's tree
     - area-shared floorplan
   * - clk_core skew SS / FF (ps)
     - 86.8 / 74.3
     - 59.1 / 37.2
   * - port register skew SS / FF (ps)
     - 60.3 / 56.1
     - 45.5 / 28.9
   * - port registers furthest from the mean SS / FF (ps)
     - 44.2 / 44.4
     - 35.3 / 23.9
   * - hold buffers
     - 17,460
     - 10,081
   * - setup WNS at SS (ps)
     - -7.1
     - -10.1 (one endpoint)
   * - hold WNS at SS / FF (ps)
     - +10.8 / +9.2
     - +11.7 / +9.3
   * - cell area (um2)
     - 43,030
     - 42,470

Eleven SRAM clocks lead their registers by 37.8 to 58.2 ps at SS (18.5 to 34.6 ps at FF). The directory's clock comes
10.4 ps after its registers at SS, so the own clock report fails on it. The report's hold buffer count read 0 on this
run, because ``get_cells hold*`` found none of the repair's cells; the count above is the tool's own line. A later
version of the step (the fixed part measured per macro at 0.65 ps a um, the closest try kept) was tried up to the
macros and brought the directory to 19 ps late; it is not in the flow.
