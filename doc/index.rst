IVF slice documents
===================

These documents describe ``ivf_slice``, the inverted-file probe-and-scan engine of the vector-search accelerator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Specification <specification.rst>`_
     - The design, its units and pipeline, latency and throughput, clocks and resets, modes and scan, floorplan,
       power grid, and the derivation of the main sizes and margins
   * - `Interface <interface.rst>`_
     - Ports, beat formats, list requests, query credits, results, registers, resets, and the latency and
       throughput seen at the ports
   * - `Units <units.rst>`_
     - The units, the SRAM and clock wrappers, and every signal between units
   * - `Integration notes <integration.rst>`_
     - The hand-off views, the abstract and its pin map, and the timing models
   * - `Design review <design_review.rst>`_
     - Each review finding with its failing case, severity, fix and the run that covers it
   * - `IR drop report <ir_report.rst>`_
     - Peak power window and power by group, static drop of each rail with its map, the grid by layer and the
       share of the accelerator's budget, regenerated from the last whole sign-off run
   * - `Integration notes <integration.rst>`_
     - Views and pins, clock insertion and the meaning of the port budgets, resets, scan chains and test pins, the
       fabric latency behind the throughput, the supply bumps and the DRC classes of a stock block
   * - `Integration notes of release 1.1 <integration_1_1.rst>`_
     - What the vector count ECO changed for the top: the new register, the renewed views and timing, the longer
       scan chains, and what stays as in release 1.0
