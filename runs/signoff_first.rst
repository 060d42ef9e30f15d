First whole sign-off run
========================

``make signoff ECO_ROUND=0`` on commit ``9bd1526``: the routed block of route_memory.rst went to the final stage
without the repair round, then to the GDS, the timing views, the whole sign-off run in both modes at SS, TT and FF
(``signoff run signoff/ivf_slice.toml -j 8``, 58 minutes with the repair round running beside it) and the own checks.
The verdict was ``SIGNOFF FAIL``. Most of the failures were rows of ``signoff/pending`` under which nothing failed any
more, which the run counts as a failure. The checks that found a fault in the block are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - ``parasitics``, ``power``, ``ir``
     - 113 of 157,940 nets without parasitics; power and IR not computed
     - The output registers carry their port's name with escaped brackets (``res_data\[37\]``). The SPEF readers take
       the port net's node ``res_data[37]:6`` for a pin of that register.
     - The final stage also renames a net whose name an instance has once escapes are removed (``de24749``)
   * - ``drc``
     - 14 markers of ``M9.L.1`` (minimum feature length), all at bumps of the 125 um row
     - Some M9 straps lie 3 nm off the 25 um lattice, and the 2 um bump pins, centred on the bumps, stood 3 nm past
       their strap's edge.
     - The final stage gives each bump pin its strap's edges (``bb9799f``)
   * - ``slack``, ``shift``
     - Setup -1.476 ns at SS on ``rst_core_n`` into its synchronizer
     - The shift constraints kept the func mode's 1 ns reset bound under the 2 ns shift input budget.
     - The reset pins are held deasserted in shift (``de24749``)
   * - ``exceptions``
     - 3 of 16 exceptions without a reason, all in the shift constraints
     - Not found by reading: the same text passes in the func constraints.
     - Each shift exception has a reason line of its own directly above it (``bb9799f``)
   * - ``electrical``
     - 1,047 pins over the 320 ps slew limit at SS, worst 624 ps
     - Clock gate copies' test enables, up to 162 on one buffer: the placement estimate at the tree showed no
       violator, and the repair round ran ``repair_design`` with the case analysis of ``scan_en`` and ``test_mode``
       in force, which skips those nets.
     - The repair round lifts that case analysis for ``repair_design`` (``de24749``)
   * - ``slack``, ``func``
     - Setup -77.4 ps at SS (519 endpoints, -10.1 ns in all); hold -3.9 ps at SS (6 endpoints) and -6.5 ps at FF
       (46 endpoints), all hold misses on ``fab_in_data`` input registers
     - No repair round on the routed wires
     - The repair round (``make eco``)
   * - ``record``
     - ``runs/signoff.csv`` missing
     - The file is written by a run with ``--record``
     - ``make signoff RECORD=1``

Passed, among others: ``routing`` (no router marker, open or short), ``antenna``, ``lvs``, ``equiv``, ``structure``,
``gatesim`` on the final netlist, ``crossings``, ``grid``, ``macros``, ``placement``, ``clocks``, ``corners``,
``sdc``, ``constrained``, ``bench``, ``coverage``, ``mutants`` and ``goals``.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 3488 s
           fail pending/*: nothing fails under the pending row ivf_slice:routing: remove the row
   OPEN  drc          3 of 4 items passed, 2093 s
           fail rule/M9.L.1: 14 of 'Minimum feature length of M9 : 40nm' at (26.00, 126.00) in ivf_slice, ...
   OPEN  slack        26 of 36 items passed, 1145 s
           fail setup/func/SS: -0.077449 ns (at least 0), g_lane[0].u_scan_lane.u_fill_buffer.fill_set/QN to
           g_lane[0].u_scan_lane.u_bank0.u_ram/wd_in[2]; 519 of 55108 endpoints miss, by 10.08 ns in all
   figures: ... placed_cells=155962 utilisation_pct=60.47 wire_length_um=1.1986e+06 router_violations=0
            drc_violations=14 setup_slack_func_SS_ns=-0.077449 hold_slack_func_FF_ns=-0.006507
            clock_latency_ns=0.3876 clock_skew_ns=0.0997 port_skew_ns=0.0645

The power run's instance table gave each macro's Liberty power at TT over the workload window: 2.877 mW for
``fakeram7_256x256``, 2.866 mW for ``fakeram_256x128`` and 0.144 mW for ``fakeram_256x64``. The power settings add
the rest of the specified 5, 4 and 1 mW (``0654d3b``).

The mutant figures of this run (29 of 30, 18 of 20) are those of the bench before ``359a7c6``, which answers the ring
credit survivor.

Own checks on the final database
--------------------------------

``make own-checks`` ran after the sign-off run, on a final database rebuilt with the fixed final stage. The clock
report failed: the clock of lane 3's bank 0 leads its registers by 22.8 ps at SS against 50 +- 15 ps. Its tap buffer
stands beside its tree buffer and drives 167 um to the macro's clock buffer alone, while the other banks' taps drive 4
to 147 um. The tree script should place each tap between its tree buffer and its macro; the repair round does not
move it, because the SPEF that it reads cannot be mapped onto the tap nets (the name clash of DR22), so it cannot
measure the lead.

Check of the fixes
------------------

``signoff run --only power,ir,drc,parasitics,exceptions,sdc,constrained,slack,electrical -j 4`` on the routed block
with the final stage and constraints of ``0654d3b`` passed every group but ``slack`` and ``electrical``. Power is
119.2 mW at TT over the workload window (48.7 mW in the macros, 21.5 mW in the clock, 1.8 mW leakage), the static IR
drop 1.16% (8.1 mV) from the 59 bumps against 2.4%, and DRC has no marker outside the classes that stock blocks
break. The reset pin reaches its synchronizer with +23.7 ps at SS, and shift setup is +745.3 ps.

Repair round
------------

``flow/eco.tcl`` ran twice on the routed block beside the sign-off runs. It reads the router's SPEF, in which the tap
nets of DR22 and the output nets of DR25 are only partly mapped, and starts from setup -114.1 ps at SS and hold
-11.5 ps at FF. The first run, without margins, reached +0.2 ps of setup with 378 resized cells and 10 copies and met
hold with 57 buffers; it was stopped by hand when the sign-off run showed that its ``repair_design`` had skipped the
test enables. The second, with the case analysis lifted (39 buffers in 34 nets), a 10 ps setup margin and a 5 ps hold
margin, reached +10.2 ps with 479 resized cells and 12 copies and +5.0 ps of hold with 333 buffers. It changed 1,643
nets, and its detailed route stopped in the third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6617.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_lane\[2\].u_scan_lane.u_fill_buffer.g_set\[1\].g_slot\[1\].slot_data\[100\]/SE does not
   have access point
   Error: eco.tcl, 133 DRT-1231

The pin belongs to a flop that the repair left in place, on a scan enable net that it rebuffered. The script writes
its database only after the route, so nothing of the round was kept. The repairs are to move onto the global route,
before detailed routing, in the next pass of the flow (DR30).

Whole run with the fixes
------------------------

``make signoff ECO_ROUND=0 RECORD=1`` on commit ``a594aac`` ran the whole sign-off again on the same routed block,
with the final stage, constraints and power settings fixed. The verdict was ``SIGNOFF OPEN``: 26 checks pass, and
only ``slack`` and ``electrical`` fail, as listed in ``signoff/pending``. The run wrote runs/signoff.csv.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1652 s
   PASS  routing      6 of 6 items passed, 2991 s
   OPEN  slack        29 of 36 items passed, 1025 s
   OPEN  electrical   7 of 13 items passed, 1016 s
   SIGNOFF OPEN ivf_slice (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its own checks on the final database and netlist: the floorplan and scan check passes all 21 items, the Vt mix is
12.8% SLVT of 155,962 cells, all 59 bumps land on straps of their rail, the four-state reset check finds no unknown
sample in 578 cycles, every chain shifts with no wrong bit, the largest vector latency is 16 cycles, and the clock
report fails as above (22.8 ps for lane 3's bank 0).

