Mutants and coverage
====================

The first mutant run (``signoff run --only mutants``, default draw) caught 26 of 30 mutants over all modules and 15
of 20 in control logic, which passes the bars, and left nine survivors. Each was answered with stimulus at the ports
where it changes what the ports show:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Test added
   * - ``coarse_ranker`` squarer bits, ``probe_sorter`` compare bits
     - The probed set, only when ranking distances differ in a few low bits or tie
     - ``test=ties``: seven centroid tables with one-vector lists in every cluster, 32 centroids at one distance and
       48 a few units apart
   * - ``lane_datapath`` magnitude index
     - Distances when a code difference reaches 256
     - ``test=ties``: codes at the ends of the range
   * - ``list_prefetcher`` ring credit update
     - A request into a full ring, only when lane 0 alone runs out of credit
     - ``test=backpressure``: a stall that leaves the rings full of the next query
   * - ``mbist`` drain stuck
     - The last two compares of March C-
     - ``test=bist``: a coupling fault that only the last read finds
   * - ``reset_sync`` test-mode path into the acknowledge synchronizer
     - Only with ``test_mode`` = 1, which functional use forbids
     - none; listed below
   * - ``run_fifo`` clock-gate enable during reset
     - Clock power only: the flops behind the gate have no reset and hold data that is rewritten before it is read
     - none; listed below

After the new tests the default draw catches 29 of 30 and 19 of 20 (``make ci-function`` on the commit that adds
this record), and ``--seed 2`` catches 27 of 30 and 19 of 20. Two default-draw survivors remain and are weaknesses of
the bench, not proved equivalent:

.. code-block:: text

   survivor 25 (all): rtl/reset_sync.sv:25: u_reset_cfg.rst_n stuck at 1 in '!rst_n'
   survivor 104 (control): rtl/run_fifo.sv:44: ... u_candidate_buffer.rst stuck at 0 in 'rst || (run_valid && ...)'

Coverage is 99.8% of lines and 99.3% of branches. Two points are excluded in ``signoff/ivf_slice.toml`` with their
reasons (the ``test_mode`` reset bypass, and a candidate push with both spares full, which the reservation rule makes
unreachable). Two more stay uncovered without proof that they are unreachable: ``candidate_buffer.sv:51`` and
``lane_fill_buffer.sv:129``.

With the review cases of commit ``e3f7ee4`` the backpressure run's stalled query had 32 vectors, and the ring credit
mutant of ``list_prefetcher.sv:277`` survived (29 of 30, 18 of 20): lane 0's frozen credit let an 86th vector
overwrite the vector at the head of its ring, which was not among the query's 16 results. Two of that query's lists
now hold codes near zero, so the vectors at every lane's head are its nearest. The mutant run
(``--only lock,design,bench,mutants -j 2``) then caught 29 of 30 and 19 of 20, mutant 90 by ``test=backpressure``;
coverage is 100% of lines and 99.6% of branches. The same mutant on lanes 1 to 3 alone would not be caught, because
only lane 0's credit binds alone in this run.

