Integration notes of release 1.1
================================

Release 1.1 adds the read-only register ``VECTORS`` at index 0x07 of the register port (Interface of the IVF slice,
section Registers; Specification of the IVF slice, section Vector count (release 1.1)). It was made as a functional
ECO on the release 1.0 database, so everything that the top sees stays as the Integration notes of the IVF slice
describe it, except what this page lists.

The views in ``views/1.1`` come from the fifth build of the ECO, and the figures below from that build's whole
sign-off run, run E2 on commit ``e8d2abe`` (runs/eco_vectors.rst, sections "Fifth build"). Its verdict is
``SIGNOFF FAIL``, so release 1.1 is not signed off: setup at SS misses by 7.7 ps on one SRAM write data input, and
hold at FF misses by 0.2 ps on ``fab_in_data[509]``. Slew and capacitance pass at every corner. The README lists
these and the other open items. Do not integrate these views until a run passes.

What stays the same
-------------------

- No pin is added, removed or moved. The outline (334.80 x 226.80 um), every pin's shape and layer and the order of
  the pins on each edge are those of release 1.0, and the sign-off check ``frozen`` compares them with the release
  1.0 database (``pins``, ``pin_order``, ``outline``).
- The supply bumps (35 VDD and 24 VSS), the power grid and the port budgets of the mode constraints are unchanged,
  and so is the pin map.
- The ECO's cells were legalized with all other cells locked. The repair round that follows the ECO's route then
  moved 16 release 1.0 cells by legalization, beside the drivers that it strengthened and the hold buffers that it
  added. The ``[frozen]`` table of the ECO's sign-off configuration lists them with the ECO's own changes (40 start
  cells moved or with changed registers), and the check ``frozen`` (``placement``) fails on any other start cell
  moved or removed.

What changed for the top
------------------------

- The register port gives the count at index 0x07, where release 1.0 read 0. Software that shares queries out by the
  vectors each slice has scored reads it. Nothing else at the top changes.
- The timing models and the abstract are built again from the release 1.1 database and committed in ``views/1.1``
  (``make eco-update-views``), and ``views/`` keeps release 1.0's. Use the release 1.1 models with the release 1.1
  netlist, GDS and SPEF of ``build/ivf_slice_eco/handoff/``. The table gives run E2's worst slack where it missed.
  Every other mode and corner passes, and so do the clock checks, DRC and LVS.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Mode
     - Corner
     - Worst slack
   * - ``func``
     - SS
     - Setup -7.7 ps, ``g_lane[2].u_scan_lane.u_fill_buffer.fill_set`` to ``g_lane[2].u_scan_lane.u_bank0.u_ram``
       pin ``wd_in[36]``, 1 of 55,398 endpoints
   * - ``func``
     - FF
     - Hold -0.2 ps, ``fab_in_data[509]`` to ``u_fabric_ingress.in_data[509]``, 1 of 55,395 endpoints
   * - ``shift``
     - FF
     - Hold -0.2 ps on the same path

- The ECO adds 72 scan flops, stitched into the chains nearest them. Chain 15 (``clk_cfg``) grows from 36 to 56
  flops. The 52 new ``clk_core`` flops are spread over chains 8 to 13, so that chains 0 to 14 hold 1,664 to 1,680
  flops each (25,140 scan flops in all). A test program must shift every chain for the lengths of release 1.1.
  ``build/ivf_slice_eco/reports/scan_chains.txt`` lists the chains in order with the polarity of each position, and
  run E2's scan shift simulation passed on the final netlist through all 16 chains.

``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco SIGNOFF_DIR=build/signoff/eco_full
INTEGRATION_INCLUDE=doc/integration_figures_1_1.inc SIGNOFF_RUN="..." integration-figures`` writes the clock, slack,
scan and DRC tables of a whole sign-off run of the ECO's configuration into an include file for this page. Run E2's
run folder was not kept, so its clock insertion and DRC marker counts are not given here.
