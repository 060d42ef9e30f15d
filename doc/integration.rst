Integration notes of the IVF slice
==================================

.. include:: integration_figures.inc
   :end-before: .. clock-table

The slice is a flat hard block of |die_size| with 12 fakeram macros. Its fabric ports are on the west edge, its result
port on the east edge, and the register port, clocks, resets and test pins on the north edge. Signals route on M1 to
M7, and M8 and M9 carry only the supply, which enters through |vdd_bumps| VDD and |vss_bumps| VSS bumps inside the
outline. These notes give what you need to place and connect the slice in the accelerator. Figures come from |run|,
whose verdict is |verdict|. What stays open, and the weaknesses that remain although no check fails, are listed in
the README. The table gives the worst slack of the run in each mode at the slow and the fast corner.

.. include:: integration_figures.inc
   :start-after: .. slack-table
   :end-before: .. scan-table

Views
-----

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

The fakeram macros come with an abstract and a model only, so they are empty cells in the GDS, and your merge must
supply their layout. Arcs through a macro rest on its typical-only view and are estimates.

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
about 7 ps above it at FF, while setup and hold agreed to 0.01 ps. On run C's database (commit ``b55f028``) the
largest differences were 15.4 ps at SS and 7.2 ps at FF, and on run D's (commit ``9e10ee2``) 15.6 ps and 7.2 ps.

Pins
----

Every port that has a timing budget is registered at its pin, so an input is sampled at the next rising edge of its
clock and an output changes only after a rising edge. The budgets assume a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF
load on every port. The table below gives each pin and bump with its place, measured from the lower-left corner of
the outline.

.. include:: pin_map.rst

Clocks and port budgets
-----------------------

``clk_core`` runs the whole search at 1.0 GHz. ``clk_cfg`` runs the register front end at 250 MHz and is
asynchronous to it. The only crossing is the register handshake inside the slice, so you need no relation between
the two clocks. In ``shift`` both clocks run at 100 MHz.

.. include:: integration_figures.inc
   :start-after: .. clock-table
   :end-before: .. slack-table

The insertion delay is the mean arrival of the clock edge at the slice's registers, measured from the clock pin. The
port budgets of the specification (section Ports and budgets) count from that mean arrival, not from the clock pin.
``constraints/func.sdc`` sets them so: it takes the mean arrival with ``at_mean_arrival`` and places every input and
output delay relative to it. An input budget of 500 ps therefore means that the data may reach the pin up to 500 ps
after the clock edge reaches the slice's registers, and an output budget of 350 ps leaves 350 ps for the path outside
to the capturing register, both with the outside registers clocked at that same mean arrival. To keep the budgets,
you balance your tree so that the registers of the fabric adapter, the merge router and the register bus are clocked
together with the slice's registers, which means that the slice's clock pin gets its edge earlier by the insertion
delay in the table. The insertion changes between SS and FF, so whatever your own tree does not track is skew that
your budgets must absorb. The last column gives how far the slice's port registers lie from the mean.

The Liberty models carry the insertion delay in their arcs, so a top-level timing run with them sees the same
relation. ``constraints/func.sdc`` sources the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, so at the top
level you read the slice through its Liberty models and your own constraints, not through this SDC.

Resets
------

``rst_core_n`` resets the core and ``rst_cfg_n`` the register front end. Both are asynchronous at the pins and active
low, and each passes a two-flop synchronizer in its own clock domain. At power-up, assert both together with both
clocks running, and release ``rst_core_n`` no earlier than ``rst_cfg_n`` and after at least 4 cycles of ``clk_cfg``.
Later, either reset may be asserted at any time, alone or with the other, and must be held low for at least 4 cycles
of its clock. The logic behind it leaves reset within 5 cycles of the pin's rising edge. The full rules are in the
interface (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - ``rst_core_n`` alone
     - ``rst_cfg_n`` alone
   * - West, fabric input
     - ``fab_in_ready`` low. A beat offered in the first cycle after it rises is taken.
     - Unaffected
   * - West, list requests and credits
     - No request is issued. The fabric must drop every outstanding list read and deliver no beat of it after the
       reset, and it holds three query credits again.
     - Unaffected
   * - East, results
     - No result beat is sent. Pending results are dropped.
     - Unaffected
   * - North, register port
     - An access waits for ``cfg_ack``. A write still waiting when the reset ends takes effect after it. Registers
       return to their reset values.
     - ``cfg_ack`` low. A request raised during the reset or in the first cycle after it is served once the slice is
       ready. The search goes on and the registers keep their values.

A core reset keeps the SRAM contents, so the centroid and directory tables need no reload after it. The engine stays
stopped until ``RUN`` is written again.

Scan and test pins
------------------

Full scan uses ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``. In functional mode tie
``scan_en`` and ``test_mode`` to 0. For scan shift, set both to 1 and hold ``rst_core_n`` and ``rst_cfg_n`` high,
because ``test_mode`` takes the resets straight from the pins. Every clock gate is then open. The chains were
stitched by location, and each ends at the flop nearest its ``scan_out`` pin on the north edge.

.. include:: integration_figures.inc
   :start-after: .. scan-table
   :end-before: .. drc-table

No chain mixes clocks, so shift each chain on its own clock. Every scan flop passes its inverted output to the next,
so a bit changes polarity at every stage. ``build/ivf_slice/reports/scan_chains.txt`` lists each chain in order from
``scan_in`` with the polarity of every position, and ``make scan-shift`` shifts patterns through every chain of a
netlist in simulation.

The 12 macros are tested by the memory BIST (March C-) through the register port: write ``BIST_CTRL.START`` while
``RUN`` is 0 and the slice is idle, then read ``BIST_STATUS`` and ``BIST_FAIL`` (interface, section Registers).

Fabric latency and throughput
-----------------------------

The slice issues list reads of at most 16 vectors (24 beats of 64 bytes). Every request but the last of a list
covers an even number of vectors, and at most 32 are outstanding. The lane buffers hold 340 vectors, which sustain
two vectors every three cycles up to a fabric latency of about 470 cycles (specification, section The ring credit
loop). The bound applies to every request's latency and not to their mean, because responses return in request
order and a late one holds back those behind it. The design point is 450 cycles, where about 20 requests are
outstanding. The fabric latency counts from the
request's transfer to the transfer of its first beat. The fabric must return the beats of each request in full and
in request order (interface, section List requests).

The workload run of the testbench measures |throughput| vectors per kilocycle against the specification's 666, at
a fabric latency of 450 cycles on queries in even-length lists with the fabric sending a beat every cycle, and a
first result beat at most |result_latency|
cycles after a query's final list beat, against 24 (RTL simulation). At a longer fabric latency, with an odd-length
list or a pause of the fabric, the rate falls below two vectors every three cycles.

Supply
------

VSS bumps lie at (50i, 50j) um and VDD bumps at (50i + 25, 50j + 25) um from the outline's lower-left corner, on the
package's 50 um staggered lattice. Every bump whose centre lies inside the outline lands on an M9 strap of its rail,
and the slice has no other supply connection. Place the slice on the lattice so that its lower-left corner falls on a
VSS bump position. The IR drop, the power at the peak window and the grid are in the `IR drop report
<ir_report.rst>`_.

DRC
---

The sign-off ``drc`` check found |drc_judged| markers outside the rule classes that a stock block of this kit also
breaks. It ran the deck on |drc_windows| windows, drawn at random. In those windows it found |drc_stock| markers in
|drc_rules| such classes, which you will see again when you check the merged layout.

.. include:: integration_figures.inc
   :start-after: .. drc-table
   :end-before: .. end-of-tables

The macros are black boxes in this check, taken as their LEF pins. LVS traced the metal and vias of the GDS to the
cells' pins, since the kit has no LVS deck, and extracted no devices.

What rests on estimates or was not run
--------------------------------------

- The fakeram macros have a typical-only timing view. Every timing figure through a macro, at SS and FF as well, is an
  estimate, and sign-off derates those arcs twice as much as the cells.
- The macro power is the specification's estimate (4 mW for each list bank, 5 mW for each centroid macro, 1 mW for the
  directory), so the power and the IR drop are estimates.
- The throughput and the latencies are measured in RTL simulation. The gate-level runs of sign-off check function
  and BIST on the final netlist.
- The DRC deck ran on a sample of windows, not on the whole die.
- The IR drop is static and at TT only.
- The block's own hold margin is small: +0.3 ps at FF in |run|. The block was not timed flat inside the accelerator.
  What was measured is the block alone: the FF model asks the fabric inputs to hold up to 182.4 ps after
  ``clk_core`` at the block's pin (``fab_in_data[502]``, clock insertion included), and a session with the views'
  constraints, which leave out the ports' driving cell, reads hold at the fabric inputs at -7.5 ps at FF. Check the
  block's inputs against the models' hold values at the top, and time the fabric inputs flat.

Regenerating the figures
------------------------

After a whole sign-off run, run::

   make integration-figures SIGNOFF_RUN="run name, commit 1234abc"

``scripts/integration_figures.py`` reads ``build/signoff/full/report.json``, the DRC markers of that run and the scan
chain list, and rewrites ``doc/integration_figures.inc``, which you commit.
