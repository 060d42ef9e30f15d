Three and five lanes: the vector number wrap and the three-lane rate
====================================================================

``LANES`` is legal from 3 to 5, and the requirements accept 3 to 5 lanes at ``LANES``/6 vectors a cycle. Until this
record the bench ran only the 4-lane block. Two faults showed at 3 lanes, and the first also at 5. The 4-lane
netlist did not change with their mends.

The wrap
--------

Vector numbers are 20 bits wide and wrap at 2\ :sup:`20`, which is not a multiple of 3 or 5. At the wrap the fill
router (``next_lane``) and the candidate merge (``turn``) went back to lane 0 after vector 2\ :sup:`20` - 1, and each
lane restarted at its own number, while the prefetcher's ring credits counted on in turn. Vector 2\ :sup:`20` - 1
falls in lane 0 at both counts, so lane 0 took two vectors within three beats while its two-vector fill buffer still
held the one before. Run ``lane_wrap`` of the bench (``make lanes``) scans 1,049,560 vectors at the fabric's full
rate and plants distance-0 vectors on both sides of the wrap. On the RTL of ``f490b5e``:

.. code-block:: text

   LANES=3: query 1 (tag 5a01) result 7: expected distance 0 id 19fc26 ... seen distance 0 id 19fc28   (cycle 2,989,583)
   LANES=5: the same line                                                                              (cycle 1,579,255)
   with the design's assertions on, fill_overrun in lane 0 at 2,986,292 ns (3 lanes) and 1,577,754 ns (5 lanes)

ID ``19fc26`` belongs to the vector numbered 2\ :sup:`20` - 1. The mend keeps the lanes in turn across the wrap in
every unit: the router and the merge count the lane on without a restart, and a lane's next vector number is its last
plus ``LANES`` modulo 2\ :sup:`20` (units.rst states the rule). At 4 lanes the router and the merge keep their
laid-out logic in a generate branch, because even removing the constant wrap term changed the synthesized netlist.

The three-lane rate
-------------------

At the full fabric rate a lane of three receives 4/3 words a cycle, more than the one ring write a cycle that a
reading lane leaves its two banks. The fill throttle let a lane start a vector only once its fill buffer was empty,
so each lane waited about 2.5 cycles a vector. Run ``lane_rate`` (lists of 250 vectors, ``NPROBE`` = 8, three queries
back to back, fabric latency 20) measured the second query's 3,000 list beats over 5,653 cycles, 353.8 vectors per
kilocycle, and ``lane_rate_workload`` (the workload case at fabric latency 450) 353.2, against a bar of 499.

At 3 lanes the fill buffer now holds six vectors, written oldest first, and a lane starts a vector only while two
sets are free. A lane's vectors are 18 words apart in the list data, so at most two of them begin to arrive during a
vector's six reads, each into a set that was free at its start. While a lane holds back, both banks write every cycle.
A register points at the oldest set, and each bank writes that set or the next, which left 296.6 ps of slack into the
banks in synthesis (a search over all six sets left 127.7). The 4- and 5-lane fill path is unchanged. A new assertion,
``set_overrun``, checks that a set takes a vector's first word only once the vector before it is written.

Scratch benches at 3 lanes on the mend gave, in the throughput window of the workload case at fabric latencies 8, 20,
50, 100, 200, 300, 400 and 450 cycles, 500.5, 500.5, 500.1, 500.5, 500.5, 500.4, 500.5 and 500.4 vectors per
kilocycle, and the 250-vector case's second query 3,987 cycles. At 5 lanes the workload gave 666.4.

The three-lane rate at a varying fabric latency
-----------------------------------------------

The rate above holds at a constant fabric latency. A scratch copy of the bench, built at ``LANES`` = 3 from commit
``54140da``, drew each request's latency (from its transfer to the earliest edge its first beat may come) uniformly
from a range: the fabric model's ``response.due = cycle + fabric_latency`` became ``cycle + min +
$urandom_range(max - min)``, with the bounds as plusargs, and the responses stay in request order at one beat a
cycle. Run ``lane_rate_workload`` (the workload case: lists of 250 vectors, ``NPROBE`` = 12, six queries back to back,
``res_ready`` high) with Verilator seeds 1, 2 and 3 gave, in its throughput window:

.. list-table::
   :header-rows: 1

   * - Latency of each request (cycles)
     - Vectors per kilocycle (seeds 1, 2, 3)
   * - constant 450 (the committed run)
     - 500.4, 500.4, 500.4
   * - 400 to 450
     - 478.7, 481.1, 481.4
   * - 1 to 30
     - 489.8, 488.1, 488.4
   * - 1 to 100
     - 463.4, 463.5, 466.5
   * - 1 to 450
     - 441.7, 442.4, 441.0

Every run but the constant one fails its bar of 499. With varying latency the in-order responses bunch into stretches
at the full rate that are longer than six sets take up, while a reading lane writes one word a cycle against the 4/3
that arrive, so the lanes wait on the start rule. The requirement's throughput is that of the sustained workload at
the specification's constant latency, where three lanes give 500.4; the specification (Lanes) states the condition.
The share of cycles that the lanes wait on the start rule was not measured here. The design is unchanged.

A committed run at a varying fabric latency
-------------------------------------------

The bench's ``varying_latency`` run is the workload case with each request's latency drawn by ``$urandom_range``
from 1 to 450 cycles, the same draw as the scratch copy above, and ``+latency_least`` and ``+latency_most`` set
another range. It prints the rate and the bar of ``lane_rate``. The bar stands only where the port sets it (4 and 5
lanes), so at 3 lanes the run checks the results and prints the rate with a bar of 0. The 4-lane sign-off bench
lists it, and ``make lanes`` runs it at 3 and 5 lanes.

The same scratch copy built at ``LANES`` = 4 on commit ``ff03bd8`` gave 666.4 vectors per kilocycle with Verilator
seeds 1, 2 and 3 at every range of the table above (constant 450, 400 to 450, 1 to 30, 1 to 100 and 1 to 450). With
four lanes the lanes run at the port's rate, so what limits the rate at a varying latency is the ring credit loop
(specification, The ring credit loop). The committed run on commit ``3b96609``, with
``signoff run signoff/ivf_slice.toml --only lock,design,bench`` (16 of 16 bench items, 70 s), ``make lanes`` (its six
runs pass) and ``signoff run --only mutants -j 6`` (100% of all and 95% of control mutants caught, the known
``run_fifo`` survivor, 358 s), and further seeds and ranges from the sign-off bench's own binary:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Latency of each request (cycles)
     - Seed
     - Vectors per kilocycle
     - Bar
     - Verdict
   * - 4
     - 1 to 450 (the committed run)
     - 1, 2, 3
     - 666.4
     - 665
     - pass
   * - 4
     - 1 to 470
     - 1
     - 666.4
     - 665
     - pass
   * - 4
     - 1 to 500
     - 1
     - 653.7
     - 665
     - fail
   * - 4
     - 1 to 600
     - 1
     - 572.5
     - 665
     - fail
   * - 4
     - 400 to 500
     - 1
     - 645.4
     - 665
     - fail
   * - 4
     - 600 to 800
     - 1
     - 427.1
     - 665
     - fail
   * - 3
     - 1 to 450 (``make lanes``)
     - 1
     - 442.6
     - none
     - pass, results exact
   * - 5
     - 1 to 450 (``make lanes``)
     - 1
     - 666.4
     - 665
     - pass

The failing rows are the run's check seen failing on bad inputs, with the bench's own line:

.. code-block:: text

   BENCH FAIL: 653.7 vectors per kilocycle, below the bar of 665 (varying_latency, cycle 20574)

A mean of 250 cycles (1 to 500) fails where a constant 450 passes. Responses come back in request order, so a late
one holds back those behind it, and the ring slots are then held as long as the latest response makes them wait. The
bound of about 470 cycles in the specification's credit loop therefore applies to every request's latency, not to
their mean, and the specification, the interface and the integration notes now say so.

Sign-off ``gatesim`` has run it on release 1.0's synthesized and final netlists in run D2, a rebuild of release 1.0
(third_pass.rst, "Rebuild of release 1.0"). Run E3 came before it, so no gate-level simulation has run it on release
1.1's netlists.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make lanes`` on the merged tree
     - ``LANES PASS``: ``lane_rate`` 501.6 and ``lane_rate_workload`` 500.4 vectors per kilocycle against 499 at 3
       lanes, ``lane_wrap`` passes at 3 lanes (66 s) and at 5 lanes (56 s) with every result beat matching; the
       two bench builds took about 25 minutes on 4 threads beside a layout run. After the bench change below it
       passed again with the same figures (``lane_wrap`` 63 s at 3 lanes)
   * - ``signoff run --only lock,design,bench`` on the merged tree
     - ``design`` failed (``bench/parameters``: the bench passed its ``LANES`` to the top). The signed-off bench now
       instantiates the top as it is and tb/run_lanes.sh passes ``LANES`` in a copy of the bench. Then lock, design
       (14 of 14) and bench (15 of 15, 666.4 vectors per kilocycle, result latency 21) pass
   * - ``signoff run --only mutants -j 3`` on the merged tree
     - passes: 100% of all mutants and 95% of the control mutants caught by the design's own bench, one control
       survivor in ``run_fifo.sv``'s entry gate (625 s)
   * - ``LANES`` = 4 synthesis of the merged tree with ``flow/synth.tcl``
     - byte-identical to the layout build's ``1_synth.v`` of ``f490b5e``, for release 1.0 and for the tree patched
       with ``eco/vectors.patch`` (release 1.1), so the laid-out block and the ECO are those of the mended RTL
   * - ``eco/vectors.patch`` on the merged tree
     - applies without fuzz
   * - ``make trial-synth`` at 3 and 5 lanes
     - 3 lanes 126,175 cells, 31,259 flops, 35,602 um2 (before 105,679, 21,879, 31,566); 5 lanes 138,302 cells,
       28,333 flops, 41,538 um2 (before 139,057, 28,373, 41,614; the 40 flops were the vector counters that the
       router and the merge no longer keep)

Not done or open:

- A property check of the real fill router and fill buffer with the start rule, under any pattern of list beats and
  refused starts, proved ``fill_overrun``, ``set_overrun`` and ``bank_conflict`` unbounded (abc pdr) for the
  six-set buffer before its oldest-set pointer. For the committed version the unbounded proof did not finish, in 25
  minutes nor in a second run of 90 minutes on the merged tree, so it is undecided, and only a bounded check to depth
  52 passed. A third run on commit ``54140da``, with the lane's ring occupancy as a free input in place of the
  credit-bounded counter (more behaviours, fewer state bits), stopped undecided at its 4,000 s time-out (abc pdr at
  frame 62). With two sets and no start rule the same harness fails at
  step 29. The harness and the scratch benches are not in the repository.
- The six sets add about 3,100 flops a lane, so a 3-lane block now has more flops than the 4-lane one and saves only
  about 5% of the area. Its timing was read at synthesis only (ideal clocks, no wires), and no 3-lane layout exists.
- The six-set fill's design review (doc/design_review.rst, DR42 to DR45) found no overrun. At 3 lanes the latency
  bounds fail at the full fabric rate (DR42): the 3-lane bench of ``make lanes`` on ``3b96609`` gives result latencies
  up to 209 cycles in ``test=latency`` and 51 in ``test=workload``, against 24. No committed run checks latency at 3
  lanes.
- The two bench builds take 13 to 15 minutes each on 2 threads, which CI pays on every landing.
- At 3 lanes the rate falls below the bar of 499 when the fabric latency varies from request to request (441.0 to
  489.8 vectors per kilocycle in the scratch runs above, 442.6 in ``varying_latency``), and that run holds it to no
  bar.
