Bench: cases of the second review
=================================

Commit ``e3f7ee4``. The five serious cases of the second review (DR13 to DR17) were checked against the runs that the
review table named for them. For each, a probe bound to the lanes and the query slots in a scratch copy of the bench
showed whether the run reached the case, and a mutated copy of the one unit showed whether the run's checks catch it.
Neither the probe nor the mutated units are part of the repository. No case failed on the design, and the RTL is
unchanged.

Two runs had not reached their case. In ``short_lists`` the lanes finished together across a query boundary only as
lanes 0 and 1, where a merge that takes the lowest ready lane first picks the right candidate anyway, and such a merge
passed every result. In ``backpressure`` lane 3 waited for a residual as well as for its candidate places. The
stimulus was corrected (DR24) and the checks below were added.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Reached
     - Mutated copy and its failure
   * - DR13 merge order
     - ``short_lists``
     - 4 boundaries with lane 3 and lane 0 finishing together (probe)
     - Lowest ready lane first: ``query 7 (tag 0407) result 2: expected distance 541226 id 08b50a ..., seen distance
       541001 id 08bb0f``
   * - DR14 slot freeing
     - ``short_lists``
     - 5 empty queries freed in the cycle after the query before them (ports and probe); void below 4
     - Any walked and formed slot frees with one pulse: ``the fabric holds 1 query credits at the end, expected 3``
   * - DR15 result stall
     - ``backpressure``
     - All four lanes refused a start for 2,398 cycles with three places held (probe)
     - No reservation: ``query 4 was scanned during the east stall, the rings never filled``. One candidate
       register: ``query 3 (tag 0303) result 0: expected distance 418005 ..., seen distance 21262``
   * - DR16 stale list beats
     - ``core_reset``
     - 3 of 3 cancelled reads due after the first new request (cycle 6982); void with none
     - Fabric that keeps its reads: ``list beat of a request made before core reset 2 offered after it``, and with
       that check off, wrong distances for query 4
   * - DR17 ring depth
     - ``workload``
     - Latency 450 gives 666.4 vectors per kilocycle
     - Latency 500 and 520 (one-off runs): 633.3 and 609.8

In the workload window the latency measured at the port is 474 to 497 cycles (mean 475.8) for a setting of 450,
because at full rate each response waits behind the one before it. The rate is met at that measured latency.

The committed bench then passed in sign-off (``--only lock,design,bench``): bench 15 of 15 items, 666.4 vectors per
kilocycle, result latency 21 cycles. The 11 runs take 7.3 s together. Coverage and mutants were not rerun with this
commit.
