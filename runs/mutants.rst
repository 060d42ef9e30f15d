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


Test-mode register-port reset and the run FIFO gate
----------------------------------------------------

Survivor 25 turned out to be wider than its label. The net that the mutant names, ``u_cfg_bridge.u_ack_sync.rst``,
is the whole ``clk_cfg`` reset after synthesis, so with ``test_mode`` = 1 the mutant leaves the register front end
out of reset altogether. No run set ``test_mode``, which is why it survived. ``test=cfg_reset`` now ends its
``clk_cfg`` resets with three more in test mode (``scan_en`` = 0), in mid-traffic with query 1 still scanned and the
core reset pin high. Because ``test_mode`` takes the reset straight from the pin, the run expects ``cfg_ack`` low from
the first ``clk_cfg`` edge that sees ``rst_cfg_n`` low, with a write of ``NPROBE`` raised five cycles before the pin
fell. A read of ``CTRL`` raised during the reset and a read of ``NPROBE`` raised in the first cycle after a second
reset must both be served with ``RUN`` = 1 and ``NPROBE`` = 12. Then ``STATUS`` must show the search still running and
``ERROR`` must read 0. The mutant fails the first check:

.. code-block:: text

   [3938] ERROR: cfg_ack high 1 clk_cfg edges into the test-mode reset
   BENCH FAIL: cfg_ack high 1 clk_cfg edges into the test-mode reset (cfg_reset, cycle 3938)

Survivor 104 changes nothing at the ports, so it is left as it is. The 16 entry registers of the run FIFO
(``stored_end``, ``stored_end_id``) have no reset. A core reset clears ``valid``, and an entry becomes valid again only
at a push, which clocks the entry through its gate in that same cycle. So an entry is read into ``head_end`` and
``head_end_id`` with ``head_valid`` high only after it has been rewritten. The scan lane uses those two fields only
through ``run_pop = head_valid && head_passed``, through ``start``, which needs ``head_valid``, and through
``vector_id``, which is loaded only on ``start``. Without the reset term, entry 9 keeps its last run, or X after
power-up, until its next push. This is never observed, also in four-state simulation, because ``head_valid`` is 0
there. Note that the reset term clears no X anyway, since ``run_first_vector`` and ``run_first_id`` have no reset
either. A proof with SymbiYosys (``abc pdr``, ``multiclock on``, a latch model of the kit's ICG) on a miter of
``run_fifo`` and its mutant, with free inputs including ``rst``, ``scan_en`` and ``pop`` and a reset in the first cycle,
showed that ``head_valid`` and ``head_seq`` are always equal, and that ``head_end`` and ``head_end_id`` are equal
whenever ``head_valid`` is high (PASS in 66 s). Without the ``head_valid`` condition the miter fails within two
steps, so the proof is not vacuous. The only effect of the term is clock power during a reset.

``signoff run --only lock,design,bench,mutants -j 4`` on the working tree gave lock, design, bench (15 of 15) and
mutants PASS, with the mutants check taking 435 s:

.. list-table::
   :header-rows: 1

   * - Draw
     - Run D, release 1.0
     - With the test-mode resets
   * - All modules
     - 29 of 30 (survivor 25)
     - 30 of 30
   * - Control logic
     - 19 of 20 (survivor 104)
     - 19 of 20 (survivor 104)

Mutant 9 is still replaced as proved equivalent. The ``cfg_reset`` run takes 0.25 s. Coverage was not run again, and
the ``reset_sync`` exclusion is unchanged even though the bypass is now exercised.


The run gate of the list prefetcher
-----------------------------------

The fault ``assign go = ctrl_run || !bist_busy;`` in place of ``ctrl_run && !bist_busy`` (``rtl/list_prefetcher.sv``,
line 105) lies outside the sign-off draw. It differs from the design in two cases.

- ``RUN`` = 0 with no BIST running: the prefetcher goes on walking the directory and requesting lists. The interface
  (Operation) says that clearing ``RUN`` holds new list requests and that the search goes on where it stopped when
  ``RUN`` is set again, so this case shows at ``fab_req_*``.
- ``RUN`` = 1 while BIST runs: no output can show this case. The prefetcher leaves its idle state only for a probe
  list. The ranker starts no ranking while BIST is busy, and BIST starts only when the slice is idle, which means that
  no query holds a slot, so no probe list waits and none is formed while BIST runs. This is reasoning from the RTL;
  no proof was run.

``test=registers`` has two cases that clear ``RUN`` with a list still to request (``tests/cases/registers``, written
by ``tests/gen_cases.py``):

- Query 2, of eight 24-vector lists, goes to an idle engine, and ``RUN`` is cleared 100 cycles after the query is
  taken. The write is acknowledged 123 cycles after the query was taken, and the ranking of 1,536 cycles
  (specification, Ranking overlap) ends while ``RUN`` is 0. The run fails on a list request in the 3,000 cycles after
  the acknowledge and expects ``IDLE`` low. It then sets ``RUN`` again and is void unless the query's first request
  comes less than one ranking time after that write, since the ranking had otherwise not started before ``RUN`` fell.
  The design's first request comes 32 cycles after ``RUN`` is set again.
- Query 3 has a last one-vector list after its 12 empty lists. When ``RUN`` = 0 is acknowledged, 1,538 of the run's
  1,540 list beats have been requested. The last list's two beats are requested only after ``RUN`` is set again, and
  the run is void if every beat had been requested before the acknowledge.

Runs on the tree of commit ``5a378e8``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants -j 8``
     - PASS: bench 16 of 16, lines 100% and branches 99.6%, mutants 30 of 30 over all modules (one more proved
       equivalent) and 19 of 20 in control logic (survivor 103, the ``run_fifo`` reset term above); the 12 RTL runs
       take 4.95 s together
   * - ``signoff run --only lock,design,bench -j 4`` on a copy of the tree with the fault
     - FAIL: ``test=registers``, the other 11 runs pass (``ERROR: list request at cycle 9692, after RUN = 0 was
       acknowledged during the ranking of query 2``)
   * - The bench with the first case's checks left out, with the fault (scratch copy, Verilator)
     - FAIL at the second case: ``ERROR: list request at cycle 12990, after RUN = 0 was acknowledged``, 22 cycles
       after the acknowledge, so each case catches the fault alone
   * - ``signoff run signoff/ivf_slice_eco.toml --only lock,design,bench,coverage,mutants -j 6`` on the tree patched
       for release 1.1
     - PASS: bench 16 of 16, lines 100% and branches 99.6%, mutants 100% over all modules and 95% in control logic

Sign-off ``gatesim`` has run the new ``test=registers`` on release 1.0's synthesized and final netlists in run D2, a
rebuild of release 1.0 (third_pass.rst, "Rebuild of release 1.0"), and it passes from all four starts on both. Run E3
came before it, so no gate-level simulation has run it on release 1.1's netlists; ``make eco-signoff`` would.
