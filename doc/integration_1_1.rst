Integration notes of release 1.1
================================

.. include:: integration_figures_1_1.inc
   :end-before: .. clock-table

Release 1.1 adds the read-only register ``VECTORS`` at index 0x07 of the register port (Interface of the IVF slice,
section Registers; Specification of the IVF slice, section Vector count (release 1.1)). It was made as a functional
ECO on the release 1.0 database, so everything that the top sees stays as the Integration notes of the IVF slice
describe it, except what this page lists.

The views in ``views/1.1`` come from the sixth build of the ECO, and the figures below from its whole sign-off run,
|run| (runs/eco_vectors.rst, section "Sixth build"), whose verdict is |verdict|. The README lists what stays open
and the weaknesses that remain although no check fails.

What stays the same
-------------------

- No pin is added, removed or moved. The outline (|die_size|), every pin's shape and layer and the order of the pins
  on each edge are those of release 1.0, and the sign-off check ``frozen`` compares them with the release 1.0
  database (``pins``, ``pin_order``, ``outline``).
- The supply bumps (|vdd_bumps| VDD and |vss_bumps| VSS), the power grid and the port budgets of the mode constraints
  are unchanged, and so is the pin map.
- The ECO's cells were legalized with all other cells locked. The repair round that follows the ECO's route then
  moved release 1.0 cells by legalization, beside the drivers that it strengthened and the hold buffers that it
  added. The ``[frozen]`` table of the ECO's sign-off configuration lists them with the ECO's own changes (52 start
  cells moved or with changed registers), and the check ``frozen`` (``placement``) fails on any other start cell
  moved or removed. The last stage only swaps threshold flavors, which moves no cell.

What changed for the top
------------------------

- The register port gives the count at index 0x07, where release 1.0 read 0. Software that shares queries out by the
  vectors each slice has scored reads it. Nothing else at the top changes.
- The 20 new read data outputs (``cfg_rdata[12]`` to ``cfg_rdata[31]``) are driven by BUFx4 cells, like every other
  output; release 1.0 drove them with BUFx2.
- The timing models and the abstract are built again from the release 1.1 database and committed in ``views/1.1``
  (``make eco-update-views``), and ``views/`` keeps release 1.0's. Use the release 1.1 models with the release 1.1
  netlist, GDS and SPEF of ``build/ivf_slice_eco/handoff/``. The tables give the run's clock insertion and worst
  slack in each mode at the slow and the fast corner.

.. include:: integration_figures_1_1.inc
   :start-after: .. clock-table
   :end-before: .. scan-table

- The ECO adds 72 scan flops, stitched into the chains nearest them. Chain 15 (``clk_cfg``) grows from 36 to 56
  flops. The 52 new ``clk_core`` flops are spread over chains 8 to 13, so that chains 0 to 14 hold 1,664 to 1,680
  flops each (|scan_flops| scan flops in all). A test program must shift every chain for the lengths of release 1.1.
  ``build/ivf_slice_eco/reports/scan_chains.txt`` lists the chains in order with the polarity of each position, and
  the scan shift simulation of the run's own checks passed on the final netlist through all 16 chains.

.. include:: integration_figures_1_1.inc
   :start-after: .. scan-table
   :end-before: .. drc-table

- DRC: the run's ``drc`` check found |drc_judged| markers outside the rule classes that a stock block of this kit
  also breaks. It ran the deck on |drc_windows| windows, drawn at random, and found |drc_stock| markers in
  |drc_rules| such classes there.

``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco SIGNOFF_DIR=build/signoff/eco_full
INTEGRATION_INCLUDE=doc/integration_figures_1_1.inc SIGNOFF_RUN="..." integration-figures`` writes the include file
of this page from a whole sign-off run of the ECO's configuration.
