IR drop report of the IVF slice
===============================

.. include:: ir_figures.inc
   :end-before: .. power-table

The slice takes its supply only from the package bumps inside its outline, |vdd_bumps| VDD and |vss_bumps| VSS on a
die of |die_size|. Each bump lands on an M9 strap of its rail, and the M8 and M9 meshes carry the current down through
M7, M6 and M5 to the M1 and M2 followpins of the standard cells and to the M4 supply pins of the macros. This report
gives the static drop of both rails at the peak power, the power assumptions behind it and the grid that carries it.
Every figure in it comes from |ir_run|, the last whole sign-off run, and from the final database of that run.

Peak window
-----------

The specification defines peak load as the sustained workload on long lists: all four lanes reading their banks, all
eight fill banks being written and the coarse ranker ranking the next query. The workload run of the testbench
(|workload|) reaches that state only while the three query slots keep the ranker busy. ``make power-window`` bins the
run into 100-cycle intervals, marks an interval as peak when every lane reads and the ranker is busy in at least 90% of
its cycles and every bank is written, and reports the longest stretch of peak intervals (runs/power_window.rst). That
stretch, from |window_from| to |window_to| ns, is the window that ``signoff/ivf_slice.power.toml`` gives the sign-off
power check.

The window was found on the RTL. The power check applies it to the same run on the final netlist, without cell delays,
which ends at |workload_end| ns. The peak state was not measured again on the netlist.

Power at the window
-------------------

The sign-off ``power`` check computes the power of every instance over the |window_ns| ns window in mode
|power_mode| at the |power_corner| corner (|supply_v|), from the switching activity of the netlist run and the
extracted parasitics. The total is |power_mw|, of which |macro_mw| is in the 12 macros and |logic_mw| in the standard
cells (|leakage_mw| of leakage).

.. include:: ir_figures.inc
   :start-after: .. power-table
   :end-before: .. drop-table

The macro rows are the specification's figures of 4 mW for each list bank, 5 mW for each centroid macro and 1 mW for
the directory. These are estimates, and so is every drop in this report. The fakeram Liberty already gives each macro
the power in the "Liberty" column at the workload's activity, so the sign-off settings add only the rest
(``macro_mw``, the "Added" column). ``scripts/power_config.py`` derives it as the specified figure less the smallest
Liberty power of the master's instances, never below zero, from |macro_source|. An instance whose Liberty power in
this run is above that smallest figure carries a little more than the specified figure.

The other rows are the Liberty power of the standard cells, grouped as the power check groups them. The activity comes
from a simulation without cell delays, so glitch power is not counted.

The specification's limit applies at 1.25 times the peak power, which is |power_peak_mw|, or |density| over the core.
Spread evenly over the bumps, that is |vdd_bump_ma| for each VDD bump and |vss_bump_ma| for each VSS bump.

Static drop
-----------

The sign-off ``ir`` check runs ``analyze_power_grid`` on each rail of the final database with the power of every
instance from the power check. Each rail is fed by an ideal supply at one point on M9 at the centre of each of its
bumps, since the package drawing gives no pad size, and the layer and via resistances are those of the kit. The check
holds each rail to |limit_pct| of the supply at the measured power. The solution is linear in the instance currents,
which scale with the power at a fixed supply, so the drop at 1.25 times the power is 1.25 times the measured drop, and
|limit_pct| at the measured power is the specification's 3% at 1.25 times.

.. include:: ir_figures.inc
   :start-after: .. drop-table
   :end-before: .. grid-table

The worst point of each rail is the instance supply pin with the largest drop. The last column is the drop at 1.25
times the power as a share of the specification's 3%.

.. figure:: ir_drop.png
   :width: 100%

   Static drop of VDD (left) and VSS (right) at |power_mw|, |ir_run|, on a common scale from 0 to |map_scale| in
   steps of |map_step|. Each 2 um tile shows the largest drop among the instance pins in it. White squares are the
   rail's bumps, placed on the package lattice from the die's lower-left corner, outlined boxes are the macros and
   the magenta ring marks the worst point. A dot inside a macro is that macro's own supply pin.

VSS has fewer bumps than VDD and none in the south and west 50 um strips, where the west list banks stand. The extra
VSS straps of M8 and M9 in those strips carry that current to the nearest VSS bumps.

Grid by layer
-------------

``scripts/grid_layers.tcl`` reads the supply wires of the final database and groups the straps of each rail by layer
and by the grid that made them: the core grid, and the M5 grids over the list banks, the centroid macros and the
directory. The width and the pitch are the most frequent values of the group, and the pitch is the distance between
neighbouring straps of the same rail. Straps of the two rails alternate, so on M8 and M9 a strap of the other rail
lies halfway between two straps of one rail. The M8 and M9 counts of VSS include its edge straps and the straps that
carry VSS in the south and west strips. M3 and M4 carry no straps, only the via stacks from M2 to M5.

.. include:: ir_figures.inc
   :start-after: .. grid-table
   :end-before: .. via-table

A via is one array at a crossing of two layers of one rail, and the cut count is the sum over its arrays. The M1 to
M2 vias are long arrays along the followpins.

.. include:: ir_figures.inc
   :start-after: .. via-table
   :end-before: .. end-of-tables

Share of the accelerator's budget
---------------------------------

The specification's limit is a static drop of at most 3% per rail at 1.25 times the peak power, fed only from the
in-outline bumps (Requirements of the IVF probe-and-scan slice, item 10 under Requirements, and Exit criteria). In a
hierarchy the limit is shared out between the levels, because their drops add (Requirements of the IVF
probe-and-scan slice, section Deliverable). The slice is flat and fed straight from the bumps, so the 3% is the part
of the accelerator's budget that belongs to the slice. Neither the requirements nor the reference documents (Low-Power
Cells and Their Role in the Flow; Multiple Supply Voltage & Voltage Areas) give a budget for the accelerator as a
whole.

The slice takes the share in the last column of the drop table. The drop is measured from an ideal supply at each
bump's centre, so whatever the package, the bumps and any top-level metal add above that point comes on top of it and
must fit in the rest of the accelerator's budget.

What the figures rest on
------------------------

- The macro power is the specification's estimate, and the fakeram models have a typical view only. Every drop in this
  report is therefore an estimate.
- The drop is static and at the |power_corner| corner only. Neither a dynamic (transient) analysis nor an analysis at
  SS or FF was run.
- The peak window was found on the RTL and applied to the netlist run.
- Current density is not judged, because the platform gives no limits. The per-segment currents are in
  ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the sign-off output.
- The bump currents above are averages. The current of each bump was not extracted.
- The feed at each bump is an ideal point, so the resistance of the bump and the package is not included.

Regenerating the figures
------------------------

After a whole sign-off run (``make signoff``), run::

   make ir-report SIGNOFF_RUN="run name, commit 1234abc"

It writes the grid table of the final database with ``scripts/grid_layers.tcl``, then ``scripts/ir_report.py`` reads
the sign-off output in ``build/signoff/full`` (``SIGNOFF_DIR``) and ``signoff/ivf_slice.power.toml`` and rewrites
``doc/ir_figures.inc`` and ``doc/ir_drop.png``, which you commit. The script stops with an error, and writes nothing,
when the worst drop of a voltage file differs from the ``ir`` check's, when the macro power of the settings and of
the Liberty does not add up to the run's macro power, or when the run was not fed at the bumps of the die.
