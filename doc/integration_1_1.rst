Integration notes of release 1.1
================================

.. include:: integration_figures_1_1.inc
   :end-before: .. clock-table

Release 1.1 adds the read-only register ``VECTORS`` at index 0x07 of the register port (Interface of the IVF slice,
section Registers; Specification of the IVF slice, section Vector count (release 1.1)). It was made as a functional
ECO on the release 1.0 database, so everything that the top sees stays as the Integration notes of the IVF slice
describe it, except what this page lists. Figures come from |run|, whose verdict is |verdict|: release 1.1 is not
signed off. Hold at FF misses by up to 4.3 ps on five fabric input paths, 31 pins exceed the slew limit, and the
README lists these and the other open items; do not integrate these views until a run passes.

What stays the same
-------------------

- No pin is added, removed or moved: the outline (|die_size|), every pin's shape and layer and the order of the pins
  on each edge are those of release 1.0, and the sign-off check ``frozen`` compares them with the release 1.0
  database (``pins``, ``pin_order``, ``outline``).
- The supply bumps (|vdd_bumps| VDD and |vss_bumps| VSS), the power grid and the port budgets of the mode constraints
  are unchanged, and so is the pin map.
- Every release 1.0 cell keeps its place: the ECO's cells were legalized with all other cells locked, and the check
  ``frozen`` (``placement``) fails on any start cell moved or removed outside the ECO's list.

What changed for the top
------------------------

- The register port gives the count at index 0x07, where release 1.0 read 0. Software that shares queries out by the
  vectors each slice has scored reads it; nothing else at the top changes.
- The timing models and the abstract are built again from the release 1.1 database and committed in ``views/1.1``
  (``make eco-update-views``); ``views/`` keeps release 1.0's. Use the release 1.1 models with the release 1.1
  netlist, GDS and SPEF of ``build/ivf_slice_eco/handoff/``. The table gives the worst slack of the run in each mode.

.. include:: integration_figures_1_1.inc
   :start-after: .. slack-table
   :end-before: .. scan-table

- Clock insertion, as the models and the mode constraints see it:

.. include:: integration_figures_1_1.inc
   :start-after: .. clock-table
   :end-before: .. slack-table

- Two scan chains are longer, because the ECO's 72 new flops are scan flops stitched into the chain nearest them:
  chain 15 (``clk_cfg``) from 36 to 56 flops and chain 13 (``clk_core``) from 1,670 to 1,722. A test program must
  shift those chains for the new lengths. ``build/ivf_slice_eco/reports/scan_chains.txt`` lists the chains of
  release 1.1 in order with the polarity of each position.

.. include:: integration_figures_1_1.inc
   :start-after: .. scan-table
   :end-before: .. drc-table

``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco SIGNOFF_DIR=build/signoff/eco_full
INTEGRATION_INCLUDE=doc/integration_figures_1_1.inc SIGNOFF_RUN="..." integration-figures`` writes the figures of
this page from a whole sign-off run of the ECO's configuration.
