Integration notes
=================

You receive ``ivf_slice`` as a hard macro. Every view is built by ``make views`` from the final database of the block
and nothing else, and lands in ``build/ivf_slice/handoff/``. The abstract and the three timing models are also
committed in ``views/``, and the sign-off check ``rebuilt`` fails when the committed files differ from the ones just
built. After a change to the block, ``make update-views`` copies the built abstract and models into ``views/`` and
writes the pin map below again.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File
     - Contents
     - Source
   * - ``ivf_slice.gds``
     - Layout
     - The final stage's GDS, streamed from ``6_final.def``
   * - ``ivf_slice.lef``
     - Abstract
     - ``write_abstract_lef`` on the final database, with the supply straps and bump pins added (committed)
   * - ``ivf_slice_SS.lib``, ``ivf_slice_FF.lib``, ``ivf_slice_TT.lib``
     - Timing models at SS (0.63 V, 100 C), FF and TT
     - ``write_timing_model``, one corner in each session (committed)
   * - ``ivf_slice.v``
     - Netlist
     - The final stage's netlist, without fill, decap and tap cells
   * - ``ivf_slice.spef``
     - Parasitics of every corner
     - The final stage's extraction
   * - ``ivf_slice_func.sdc``, ``ivf_slice_shift.sdc``
     - Constraints of the two modes
     - Copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``

The kit has one set of extraction rules, so a single SPEF serves SS, FF and TT. It is the final stage's own
extraction. On the final database of run B (commit ``a594aac``), it was equal line for line, apart from its date, to
the SPEF that sign-off extracted for that run.

The mode constraints set their port delays against the mean clock arrival of the block's registers, through
``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``, so they can be read only where that tool is installed. They
name internal register pins and serve flat timing of the top with the block's netlist and SPEF.

Abstract
--------

The abstract gives the outline, every signal pin as one rectangle on its layer at the block edge, and the supplies.
``clk_core`` and ``clk_cfg`` are marked ``USE CLOCK``. M1 to M7 and the threshold-voltage implant layers are
obstructed over the whole outline, so you must route no signal across the block. Signals inside the block stay on M7
and below, so M8 and M9 hold only the supply straps. These straps are given as shapes of the ``VDD`` and ``VSS`` pins
rather than as an obstruction, and you can connect to them anywhere along their length.

Each package bump that lands on the block is a port of ``CLASS BUMP`` on M9, the width of the strap under it and 2 um
long. The bumps lie on the 50 um staggered lattices of the specification's section Power grid, and every bump whose
centre is inside the outline is used. No other supply connection exists.

Timing models
-------------

Each model is written with one corner loaded, from the final database with the final SPEF, in functional mode.
With two corners in one session, ``write_timing_model`` gave the fast model the slow corner's clock-to-output, which
hides hold misses at the top. The constraints are read without ``set_driving_cell``, because the tool folds the input
driver into every arc (about 25 ps), so hold at the top would look that much better than flat timing.

An input has a scalar setup and hold value against the rising edge of its clock, and an output has a clock-to-output
table against its load. The arcs are measured from the block's clock pin, so they contain the block's clock insertion.
The models carry no derate, because ``write_timing_model`` sets the constraints' derates aside, so you must apply the
same OCV to the model as to the rest of the top. A clock-to-output table holds the late arrival only, and a hold check
at a receiver next to the block therefore also needs flat timing with the netlist and SPEF.

These ports have no arc, and the database has no timed path through them in functional mode:

- ``clk_core`` and ``clk_cfg``, which carry their insertion as clock tree path values;
- ``scan_en`` and ``test_mode``, which are held at 0 by case analysis;
- the hold side of ``rst_core_n`` and ``rst_cfg_n``, which enter two-flop synchronizers and have a delay bound only;
- the register port bits that no register reads or drives, listed under ``[[allow]]`` in
  ``signoff/ivf_slice.toml``.

``scripts/check_timing_model.tcl`` (part of ``make own-checks``) checks the SS and FF models against a timing session
on the final database with the final SPEF, read under the same constraints and with the derates taken off as the
model writer does. It fails when an input lacks setup or hold, or an output lacks clock-to-output, while the database
times that port. For each interface (``fab_*``, ``res_*``, ``cfg_*``, ``scan_*``) it then compares the inputs with
the largest and smallest setup and hold values and the outputs with the largest and smallest clock-to-output of the
model, rise and fall, with the worst path of the database. Setup and hold must agree within 1 ps, and
clock-to-output at the specification's 10 fF load within 20 ps. The output table is built from the output driver's
Liberty table with a lumped load, and on the final database of run B it read 12 to 16 ps above the database at SS and
about 7 ps above it at FF, while setup and hold agreed to 0.01 ps.

Pin map
-------

.. include:: pin_map.rst
