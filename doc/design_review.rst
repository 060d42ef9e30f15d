Design review
=============

The architecture was reviewed against the requirements before design work began, and each finding was shown with a
worked failing case. DR1 to DR12 come from the first review, and DR13 to DR17 from a second review of the design
with those fixes. Every fix is written into the specification or the interface document. The last column names the
test or run that covers each finding, and says so where none does yet. Run D is the whole sign-off run on commit
``9e10ee2``, which gave ``SIGNOFF PASS``, and release 1.0 passed the release run on its build (runs/third_pass.rst).
Every bench test named below passed in run D on the RTL, and on the synthesized and final netlists from three random
starts and from all ones (sign-off ``bench`` and ``gatesim``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - On a long list in sustained traffic, a busy lane leaves the fill one write a cycle. A lane that waits for all
       six words starts 7 cycles after the completing beat and inserts in cycle 20, so one more register on the list
       fan-out or the east hop breaks the 20-cycle bound.
     - serious
     - A lane starts once the first word in its read order is available, with every later word written a cycle ahead
       into the other bank or taken from the fill buffer. Merge, top-k and result buffer sit together at the east end
       of the lane tiles. Insert in cycle 16, first result sampled in cycle 21.
     - Latency monitor (tb/run_latency.sh) over ``test=workload`` and ``test=latency``, 16 cycles against 20 in run
       D's own checks
   * - DR2
     - With two query slots, query n+2 can arrive only after query n's last residual and then needs 1,536 cycles of
       ranking and the fabric latency. On 1,100-vector queries the lanes idle about 190 cycles a query, about 600 to
       630 vectors per kilocycle against 667.
     - serious
     - Three query slots and three credits, so the ranker runs back to back. Sustained operation needs 1,024 vectors
       a query.
     - ``test=workload`` (``vectors_per_kilocycle``), 666.4 in run D
   * - DR3
     - On clusters of one or two vectors the next residual needs a buffer still in use. Later vectors start late, the
       lag never clears at the channel rate, and 16 one-vector lists reach latencies of 37 and 39 cycles.
     - serious
     - No change to the datapath, because the residuals stay double-buffered as required. Such a wait is contention,
       and the bounds are held over runs without it (lists of at least eight vectors).
     - ``test=short_lists`` for results, ``test=latency`` and ``test=workload`` for the bounds (run D)
   * - DR4
     - An empty probed list forms no residual, so its query's slot never frees and no credit returns. Two such
       queries hang the slice, and ``NPROBE`` of 0 or 17 does the same.
     - serious
     - A slot frees at the end of the directory walk once the non-empty clusters' residuals are formed. Empty
       clusters take no residual buffer, and passing is judged by vector number. ``NPROBE`` is clamped to 1 to 16 and
       flagged. A query of count 0 returns the all-ones beat in query order.
     - ``test=short_lists``, ``test=nprobe`` (run D)
   * - DR5
     - A core reset clears the register acknowledge as a 2 ns pulse that ``clk_cfg`` catches about half the time. A
       ``clk_cfg`` reset clears the address and data holds while the core samples them, and a stale acknowledge
       completes the first access after it.
     - serious
     - The acknowledge falls only after the synchronized request falls, in reset too. The holds are not reset. The
       ``clk_cfg`` acknowledge synchronizer resets to 1, and a new request waits for the acknowledge to be low. The
       outcome of a write caught by each reset is specified.
     - ``test=core_reset``, ``test=cfg_reset``, each with an access in the first cycle after the reset (run D)
   * - DR6
     - A list response shorter or longer than its request shifts every later vector by whole words without an
       error, and then hangs the top-k queue, which never reaches its count.
     - serious
     - The ingress counts the beats of the oldest request and checks ``fab_in_last``. A mismatch is the fatal
       ``LENGTH`` error, cleared by a core reset, which needs no padding logic.
     - ``test=protocol`` (run D)
   * - DR7
     - M8 and M9 straps are at most 2 um wide, the feeds are points at the bump centres, and VSS has 15 bumps against
       24 for VDD, none of them in the south and west strips where the banks are. Scaling the 2.7% that the sign-off
       tool's ASAP7 notes give at 1.6 W/mm2 to 2.9 to 3.9 W/mm2 gives 5 to 6% against 3%.
     - serious
     - Dense M8 and M9 meshes of 2 um straps with vias at every crossing of one net, and extra VSS straps along the
       south and west edges. The grid is analysed at the floorplan, fed from the bumps only, at 1.25 times the
       estimated power.
     - Floorplan IR analysis (runs/ir_floorplan.rst), repeated for the 5.4 um core M5 grid at 1.53% on VDD and
       1.85% on VSS (runs/floorplan_columns.rst). Sign-off ``ir`` in run D, fed at the 59 bumps, reads 1.11% on VDD
       and 1.33% on VSS at the workload's power, against 2.4%. Both rest on the estimated macro power.
   * - DR8
     - The macro Liberty already gives about 2.7 mW a macro at 1 GHz, so adding the full macro figures counts about
       32 mW twice and overstates peak power by about 20%.
     - minor
     - Each macro adds its figure less the Liberty's power at the workload's activity, never below zero, derived in
       the IR report. The directory's clock is gated.
     - Sign-off ``power`` and ``ir`` in run D with the IR report's power assumptions (IR drop report, section Power
       at the window), 120.3 mW at TT with 48.6 mW in the macros. The floorplan IR analysis (runs/ir_floorplan.rst)
       adds the full macro figures, which errs high.
   * - DR9
     - Some 2,000 macro inputs need 50 ps of hold at every corner. Delay buffers would add about 10,000 cells that
       the size estimate leaves out.
     - minor
     - The SRAM clock pins hang from an early branch of the register tree, about 50 ps ahead of the flops, so the
       skew meets their hold.
     - Clock tree of pass 3 with hold at FF (runs/third_pass.rst). The clock report of run D's own checks puts
       every SRAM clock 44.1 to 56.2 ps ahead of its registers at SS, and sign-off ``slack`` in run D reads hold at
       +0.3 ps at FF over every endpoint, the macro inputs included.
   * - DR10
     - A 512-bit query beat on a 256-bit forward bus stalls the list stream, and a strict two in three cannot be
       measured across query boundaries.
     - minor
     - The holding register takes a whole query at the full rate. The throughput window and the even list lengths
       are specified.
     - ``test=workload`` (run D)
   * - DR11
     - A core 16% lower than the estimate breaks the two-row macro arrangement, whose floor is about 182 um.
     - minor
     - The aspect ratio may lie between 1.4 and 1.6. Below that the arrangement changes, never the utilization.
     - Floorplan on the synthesized netlist (runs/floorplan_synthesized_netlist.rst), whose core of 326.16 x 218.16
       um (aspect 1.495) stands above the 182 um floor. Run D's core is the same.
   * - DR12
     - A synchronous reset never reaches flops behind a closed clock gate. A tag read from a reused query slot is
       wrong. An odd-length request in the middle of a list ends in the middle of a vector.
     - minor
     - Clock gates are held open in reset. Tag and count travel in a query descriptor FIFO. Requests in the middle of
       a list cover an even number of vectors.
     - ``test=core_reset``, ``test=cfg_reset``, ``test=short_lists``, ``test=workload`` (run D)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR13
     - When lanes finish in the same cycle, a merge that takes whichever lane is ready can pass the first candidate
       of query n+1 ahead of the last one of query n. The top-k queue closes a query by count, so that candidate lands
       in the wrong query.
     - serious
     - The merge takes the lanes strictly in turn, so candidates arrive in vector order, one for each vector.
     - ``test=short_lists``: four query boundaries where the earlier query's last vector in lane 3 and the later
       query's first in lane 0 finish in the same cycle (shown by a probe bound to the lanes), with every candidate
       of the earlier query in its results. A copy of the merge that takes the lowest ready lane first fails the
       run at query 7 (runs/review_cases.rst). The test passes in run D.
   * - DR14
     - A query with vectors followed at once by a query with none can free both slots in one cycle, but a credit
       pulse returns one credit. The lost credit eventually stops the fabric.
     - serious
     - Slots free in query order, one a cycle, with one pulse each. A query with no vector waits for the older
       query's slot to free.
     - ``test=short_lists``: five all-empty queries right behind a query with vectors, whose walk ends while the
       older slot is held (probe), with each credit pulse matched to the oldest query and the credits counted
       exactly. The run is void below four such pairs. A copy of the slot unit that frees any walked and formed
       slot with one pulse ends the run with 1 credit of 3 (runs/review_cases.rst). The test passes in run D.
   * - DR15
     - During a long result stall a lane can overwrite its finished candidate, or stop its datapath halfway through a
       vector while the residual broadcast moves on.
     - serious
     - A lane reserves a candidate place before it starts a vector. About three places a lane keep one start every
       six cycles, and a stall then stops each lane between vectors.
     - ``test=backpressure``: one stall from the start of query n's results until query n+1 has been scanned.
       All four lanes hold three places with their starts refused for 2,398 cycles (probe). Copies of the lane with
       one candidate register or with no reservation fail the run at the ports (runs/review_cases.rst). The test
       passes in run D.
   * - DR16
     - List data requested before a core reset can arrive after it and be taken as the list of the first query
       after the reset.
     - serious
     - The interface obliges the fabric to cancel every outstanding list read at a core reset and deliver no beat
       of an earlier request after the reset is released.
     - ``test=core_reset``: the reset cancels three reads that would fall due after the first request made after
       it (the run is void with none), and the bench fails on any beat of an earlier request offered after the
       reset. A copy of the bench's fabric that does not cancel gives wrong results for the first query after the
       reset (runs/review_cases.rst). The test passes in run D.
   * - DR17
     - A ring slot is held for about F + 40 cycles and 340 slots cover 510 cycles, so at a fabric latency of 500
       cycles the rings run dry and the rate falls below two vectors in three cycles.
     - serious
     - The supported fabric latency is derived in the specification's section Throughput and fixed at 450 cycles,
       and the bench runs at 450.
     - ``test=workload`` at a fabric latency of 450 cycles: 666.4 vectors per kilocycle in run D. The port-measured
       latency in its window is 474 to 497 cycles, because responses queue behind each other at full rate. The same
       case with the latency set to 500 and 520 gave 633.3 and 609.8 (one-off runs, not among the bench's runs).

Findings of the implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR18
     - A query of fewer than about 11 vectors right behind a query with 16 results reaches its count while the
       result buffer is still sending the earlier beats, one a cycle. Its copy waits, and its first result can leave
       more than 24 cycles after its final list beat with ``res_ready`` high throughout.
     - minor
     - No change to the datapath. The east port is shared by the queries in order, so such a wait is a wait for a
       shared port like ``res_ready`` low, and the interface counts it as contention. The latency bound is held over
       queries of at least 16 vectors. A second result buffer (about 1,000 flops) would remove the wait.
     - ``test=latency``, ``test=workload``, with the first result at most 21 cycles after the final list beat in
       run D
   * - DR19
     - At power-up the register front end may hold a request from its random state. A core released before the
       ``clk_cfg`` reset has cleared it performs that request as a register write.
     - minor
     - The interface requires both resets asserted together at power-up, with ``rst_core_n`` released no earlier
       than ``rst_cfg_n``.
     - Reset sequence of every bench run. In run D every bench run passes on the synthesized and final netlists
       from three random starts and from all ones (sign-off ``gatesim``).
   * - DR20
     - Trial synthesis at ``LANES`` = 4 gives 131,044 cells against the planned 52,000, past the locked ceiling of
       104,000 cells. Storage dominates: 25,068 flops, each a ``DFFHQNx1`` with an inverter where logic cannot absorb
       it, and the read multiplexers of the fill buffers, query slots and residual buffers.
     - minor
     - No function is cut. The planned size is corrected in the specification, and the ceiling stays as the
       specification's limit states it. The sign-off size check allows 1.5 times that ceiling and passes, so the
       size is no longer an open item.
     - Trial synthesis record (runs/synth_trial.rst). Sign-off ``size`` in run D counts 124,156 logic cells
       against the 156,000 that it allows, 131,032 synthesized.
   * - DR21
     - ``scan_en`` and ``test_mode`` are constant in ``func``, so placement repair left every scan flop's SE pin and
       every clock gate's test enable on one net of 28,114 pins, with 256 ns of slew. Shift at 100 MHz would have
       failed, and the net spanned the die for the router.
     - serious
     - Placement and clock tree repair lift the case analysis of both ports for ``repair_design``, which builds
       buffer trees on them. The largest net left has 169 pins.
     - Clock tree report (runs/cts_hold.rst). In run D sign-off ``electrical`` finds no pin over its limit at any
       corner in either mode, and ``slack`` in ``shift`` reads setup at +647.9 ps at SS.
   * - DR22
     - The clock tree script created the SRAM clock tap buffers and their output nets under one name. The database
       accepts this, but the written netlist cannot be read by Yosys, which stops every netlist check of sign-off.
     - serious
     - The final stage renames every net that shares a name with an instance before it writes the netlist.
     - Sign-off ``structure``, ``equiv`` and ``gatesim`` on the final netlist (run D)
   * - DR23
     - With ``BUFx2`` as the only hold buffer, hold repair after the tree inserted 12,027 buffers and left hold 64 ps
       short at FF (TNS -20.4 ns), mostly on scan inputs. Freeing the kit's ``HB`` delay cells, which the platform
       bars, gave -35 ps, but the router then had 35,800 violations and 47 GB at a fifth of its first pass.
     - serious
     - The ``HB`` cells stay barred. After its hold repair the tree script gives each endpoint still failing, with
       200 ps of setup slack or more (the scan inputs), a buffer of its own and repairs again, so that buffers stack
       there without delaying the driver's other loads. Hold after the tree is +10.8 ps at SS and +9.2 ps at FF. The
       buffered repair round does the same but has not completed (DR30), and the round that ships swaps thresholds
       alone.
     - runs/cts_hold.rst, and the tree of pass 3 with 7,986 hold buffers and +8.8 ps at FF (runs/third_pass.rst).
       Sign-off ``slack`` in run D reads hold at +5.4 ps at SS and +0.3 ps at FF.
   * - DR24
     - The runs named for DR13 and DR15 did not reach the exact case. In ``short_lists`` the lanes finished together
       only as lanes 0 and 1, where a fixed-priority merge takes the right lane anyway, so such a merge passed every
       result. In ``backpressure`` one lane was held by a residual wait as well as by its full candidate places.
     - serious
     - Stimulus corrected: a list one vector shorter puts the boundary between lanes 3 and 0, three more such
       boundaries with short queries were added, and the stalled query's lists are longer, so only the candidate
       places hold the lanes. Each case was shown failing on a mutated copy of its unit. The longer lists then let a
       ring credit mutant survive, because the vector it overwrote fell outside the query's 16 results; two of the
       stalled query's lists now hold its nearest vectors, so every lane's head is among its results.
     - ``test=short_lists``, ``test=backpressure`` (run D). In run D's mutant check ``test=backpressure`` catches
       the ring credit mutant.
   * - DR25
     - The output registers carry their port's name with escaped brackets (``res_data\[37\]``). A SPEF reader takes
       the port net's nodes (``res_data[37]:6``) for pins of that register, so 113 output nets had no parasitics and
       sign-off could not compute power or IR drop.
     - serious
     - The final stage renames every net whose name an instance has once escapes are removed. Output ports then
       connect through ``assign`` statements in the netlist.
     - Sign-off ``parasitics``, ``power`` and ``ir`` (runs/signoff_first.rst). In run D no loaded net lacks
       parasitics at any corner, and power is annotated on every pin.
   * - DR26
     - After routing, the test enables of the clock gate copies, up to 162 on one buffer, had 624 ps of slew against
       320 ps. The placement estimate after the tree showed no violator, and the repair round ran ``repair_design``
       with the case analysis of ``scan_en`` and ``test_mode`` in force, which skips those nets.
     - serious
     - The repair round lifts that case analysis for ``repair_design``, as placement and the tree do. Its run stopped
       in detailed routing (DR30). From the third pass, global route repairs slew with the case analysis lifted and
       20% of each limit in hand, before detailed routing (runs/third_pass.rst).
     - Sign-off ``electrical`` in run D, with no pin over at any corner, the worst a clock gate copy's test enable
       at 318 ps at FF (run C: 345 pins over at SS, worst 401 ps)
   * - DR27
     - Some M9 straps lie 3 nm off the 25 um bump lattice, and the 2 um bump pins, centred on the bumps, stood 3 nm
       past their strap, which broke M9's minimum feature length at 14 places.
     - minor
     - The final stage gives each bump pin its strap's edges.
     - Sign-off ``drc`` (runs/signoff_first.rst). Run D has no marker outside the stock classes in the 157 of the
       die's 782 windows that the deck ran on.
   * - DR28
     - The shift constraints kept the 1 ns bound of the reset pins under the 2 ns shift input budget, which no layout
       can meet (-1.48 ns).
     - minor
     - The reset pins are held deasserted in shift, as the scan shift simulation drives them.
     - Sign-off ``slack`` in ``shift``, setup +647.9 ps at SS in run D
   * - DR29
     - The clock tap of lane 3's bank 0 stands beside its tree buffer and drives 167 um alone to the macro's clock
       buffer, so that SRAM clock leads its registers by 22.8 ps at SS instead of 50 +- 15.
     - minor
     - The tree script places each tap midway between its tree net and the macro's clock buffer
       (runs/cts_skew.rst, section Changes).
     - ``scripts/clock_report.tcl`` in run D's own checks passes, with lane 3 bank 0 at 53.7 ps and every SRAM at
       44.1 to 56.2 ps at SS
   * - DR30
     - The repair round's detailed route on the routed block stopped after about 100 minutes with DRT-1231 (a scan
       enable pin of an unchanged flop without access point), after the repair had reached +0.2 ps of setup and met
       hold on the extracted wires. The run writes nothing before the route, so the repairs were lost.
     - serious
     - The repairs moved onto the global route (runs/groute_repair.rst), which from the third pass also repairs
       slew with margin. The repair round that ships swaps thresholds alone and needs no routing. The cause of
       DRT-1231 was not found.
     - None yet. The buffered round with routing (``ECO_ROUND=1``) stopped with DRT-1231 twice more in pass 2
       and has not completed on any routed block (runs/signoff_first.rst, runs/eco_round.rst). Run D's block was
       repaired at global route and by 21 threshold swaps (runs/third_pass.rst).
   * - DR31
     - The own floorplan check deleted each wire decoder by hand, which SWIG freed again. It had only seen databases
       without wires, and aborted with a double free on the routed one.
     - minor
     - One decoder serves every wire.
     - ``make checks`` on the final database, whose floorplan and scan check passes all 21 items in run D's own
       checks

Review of the second implementation pass
----------------------------------------

The floorplan by unit area, the lighter M5 grid, the single clock tree with its SRAM branches, the repair at global
route and the repair round's handling of DRT-1231 were reviewed from their scripts, reports and records, without new
tool runs, by a reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR32
     - The reset pins' bound is a ``set_max_delay 1000 -ignore_clock_latency`` from a pin whose 0.5 ns input delay
       counts from the mean clock arrival, so the path starts one clock insertion late while the capture side's
       insertion is ignored. About 440 ps less the insertion is left, and the single tree raised the mean insertion
       at SS from 416.0 to 431.6 ps: global route read the reset path at -19.3 ps.
     - serious
     - The bound's form is the one sign-off asks of asynchronous inputs, and its 1 ns is the specification's longest
       ``set_max_delay``, so the insertion must come down. The repair round takes the tree's buffers and gates to
       SLVT, which share the LVT layouts, and reads the constraints again. On the routed block's own extraction,
       with the reference register chosen on it, the reset path read +23.1 ps before the swap (the -19.3 ps of
       global route came with DR33) and +80.0 ps after it, the mean insertion at SS fell from 401.8 to 348.8 ps, and
       the SRAM clocks moved 45 to 52 ps earlier, so their leads grew by 1 to 8 ps rather than shrinking. The third
       pass builds the tree in SLVT from the start, so that the leads and every repair are set on the final cells
       (runs/third_pass.rst).
     - The repair round's lines before and after the swap (runs/eco_round.rst). Sign-off ``slack`` in run D, where
       the clk_core insertion at SS is 349.7 ps. The final stage of pass 3 reads the reset pin path at +68.3 ps at
       SS.
   * - DR33
     - Global route reads the constraints before any wire estimate, so the port budgets take their reference register
       from timing without wires, and the final stage reads them before extraction.
     - serious
     - The final stage reads the constraints again after extraction, and the repair round after the swap. From the
       third pass, global route reads them again after its first estimate (runs/third_pass.rst).
     - Sign-off ``slack`` in run D (it chooses its own reference on the extracted block). Global route of pass 3
       reads setup at +11.2 ps at SS after repair (runs/third_pass.rst).
   * - DR34
     - The SRAM clock taps and repeaters share their names with their output nets (as in DR22), and the router's
       SPEF, written before the final stage renames them, leaves those nets without wires in the repair round. The
       lane 3 banks' whole branches are such nets now.
     - serious
     - The repair round renames the nets as the final stage does, extracts the block in a session of its own and
       stops on any unannotated net. From the third pass the tree script names the branch nets apart from their
       cells; the round still renames 113 nets, the output registers whose names equal their port nets.
     - ``report_parasitic_annotation`` in the repair round (runs/eco_round.rst). In run D sign-off
       ``parasitics`` finds no loaded net without parasitics at any corner.
   * - DR35
     - The directory's clock comes 10.4 ps after its registers at SS. The late-macro step keeps its last try, leaves
       the directory's clock gate out of its stage model and carries that model from one macro to the next. The tree
       report also counts 0 hold buffers where the repair inserted 10,081.
     - serious
     - The third pass measures each macro's fixed delay after the first timing (105.0 ps for the directory, its
       gate included), keeps the closest try, and counts hold buffers by instances (7,986). The directory led by
       43.4 ps at the tree stage and 48.4 ps on the routed block (runs/third_pass.rst).
     - ``scripts/clock_report.tcl`` in run D's own checks passes, with the directory at 48.4 ps at SS (run C:
       -3.7 ps). The tree stage of pass 3 counts 7,986 hold buffers (runs/third_pass.rst).
   * - DR36
     - The repair round's answer to DRT-1231 (taking up the named cell's wires) has never run, and the only
       database known to raise the error was about to be overwritten by the next route.
     - serious
     - That routed database and its SPEF were kept outside the build folder (``eco_case``) as the round's test
       case. They were lost with the machine that held them, and the round never ran on them.
     - None yet. The buffered round has not been run again since pass 2 (runs/eco_round.rst, section What
       followed).
   * - DR37
     - Global route keeps 8 ps of hold margin for the block inside its top, while the repair round, which makes the
       last changes, kept 5 ps.
     - minor
     - The buffered repair round keeps 8 ps too. The threshold-only round that ships stops once hold is met.
     - None yet. The round of pass 3 left hold at +0.2 ps at FF, not 8 ps, and sign-off reads +0.3 ps in run D
       (runs/third_pass.rst). The buffered round has not completed (DR30).
   * - DR38
     - The lane columns follow the area that the net search gives each lane, and lane 0 reads 11% above the other
       three identical lanes, so its column is 3.3 um wider. The east strip is reported as 16.20 um but built at
       16.0 um, and the specification still gives the lane logic about 63 um.
     - minor
     - None yet. The columns are to take the mean lane area, and the report the strip as built.
     - None yet. The columns of run D still follow each lane's own area, as the README's Status section says, and
       no change to the strip's report is recorded.
   * - DR39
     - The core M5 pitch was made 5.4 um for the router's memory, but the route on the new grid held 47.8 GB at the
       end of its first pass, as on the old grid, and the IR figures of the new grid were taken in a scratch folder.
     - minor
     - The route record gives both routes' memory and violations, and the build's own floorplan IR run is repeated.
       The grid script's comment, which names the memory as the stacks' doing, is to be reworded with its next change.
     - runs/route_memory.rst, which gives 47.8, 47.7 and 47.8 GB for the routes of the first block, pass 2 and
       pass 3. No rerun of ``make ir-floorplan`` in the build folder is recorded, and the grid script's comment is
       unchanged. Sign-off ``ir`` in run D covers the grid as built.
   * - DR40
     - The specification derives a usable lead of about 20 to 60 ps, while the own check accepts 35 to 65 ps, and
       lane 3 bank 1 had 10.0 ps of setup into it at a lead of 50.3 ps.
     - minor
     - The window stays the specification's 50 +- 15 ps. Setup into the macros is held by the repair at global route
       and by sign-off, not by the lead check.
     - Sign-off ``slack`` in run D. Its worst setup path at SS (+1.0 ps) ends at lane 3 bank 1 (``wd_in[39]``), a
       macro whose clock leads by 45.8 ps.
   * - DR41
     - The run table lacks the rows of this pass, and the tree stage's log of the run was overwritten by a stopped
       rerun.
     - minor
     - The rows are added.
     - runs/index.rst, with the rows of pass 2, pass 3 and run D. The tree stage's log of run C was not kept
       (runs/third_pass.rst, section Clock tree).

Review of the vector count ECO
------------------------------

The change of release 1.1 (the ``VECTORS`` register, made as a functional ECO on the release 1.0 database) was
reviewed before its patch was written, against the requirements, the 1.0 RTL and the proposed specification text.
The counter alone was synthesized and timed at SS for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The wrap test forced the counter by a hierarchical path. The sign-off bench may not reach inside the design,
       the path does not exist in the netlists, an RTL-only extra bench does not count at a release, and the wrap
       takes 6.4e9 cycles at the ports.
     - serious
     - No preset. The bench checks the count in its existing runs, and a separate simulation of ``cfg_regs`` alone
       counts through 2^32 + 16 increments. The upper bits rest on that simulation and on the equivalence proof.
     - ``scripts/vectors_wrap.sh`` in the patched tree (CI and the ECO's own checks); sign-off ``equiv`` of the ECO
   * - V2
     - The proposal said the count is 0 during a core reset. A read performed in the cycle before the synchronized
       reset rises returns the full count, acknowledged during the reset, and the outcome depends on the phase of
       the clocks. No rule tied a read's value to pin events.
     - serious
     - The interface gives the read window at the pins (one ``clk_core`` edge between the sampling of ``cfg_req`` and
       the rise of ``cfg_ack``) and allows either a count from at most 3 cycles after ``rst_core_n`` falls or one
       from after the reset.
     - ``test=core_reset`` with a read raised 3 ``clk_cfg`` cycles before the reset; ``test=workload`` with 44 reads
       checked against pin-event windows
   * - V3
     - An acknowledge can still rise, with valid data, in the first 2 ``clk_cfg`` edges after ``rst_cfg_n`` falls,
       which the proposal called abandoned.
     - minor
     - The interface states the 2-cycle window.
     - ``test=cfg_reset``, reads in flight with the pin falling 0 to 3 cycles before the acknowledge
   * - V4
     - After a ``LENGTH`` error the vectors already delivered are still scored, so the count grows without results.
     - minor
     - Stated in the interface. The count keeps no defined relation to the results until a core reset.
     - ``test=protocol``, a read in the fatal state checked for its window only
   * - V5
     - The wrap period was not stated.
     - minor
     - 4.29 s at one vector a cycle, 6.44 s at the sustained rate; read at least every 4 s and take differences
       modulo 2^32.
     - Interface text
   * - V6
     - The registers test used 0x07 as an unlisted index and passed only because no vector had been scored.
     - minor
     - Unlisted indices 0x08, 0x10, 0x80 and 0xFF; ``VECTORS`` joins the reset-value and write-ignored checks.
     - ``test=registers``
   * - V7
     - No run scores more than about 2^14 vectors, so bits 15 to 31 and the 20 rewired ports never rise in any bench
       or gate-level run.
     - minor
     - Bench coverage is not claimed for them. The wrap simulation and ``equiv`` cover them.
     - Sign-off ``equiv`` of the ECO; the mutant record
   * - V8
     - The inherited sign-off configuration allowed ``cfg_rdata[31:12]`` as constant outputs, which would hide a port
       left on its tie, and its frozen checks and record need the ECO's own entries.
     - minor
     - The ECO's configuration drops that allowance and has its own ``[frozen]`` table, targets and record rows.
     - Sign-off of the ECO's configuration
   * - V9
     - No ``clk_cfg`` leaf lies near the ``cfg_rdata[31:12]`` pins, 45 to 100 um from any ``clk_cfg`` flop.
     - minor
     - The new ``cfg_rdata`` and ``reg_rdata`` flops stand with their 12 release 1.0 bits and share those bits' clock
       leaves. The ports keep their 1.0 buffers, whose inputs move from the tie cells to the new cones.
     - Sign-off ``clocks`` and ``slack`` of the ECO
   * - V10
     - The scan chain list records each flop's inversion by its position, so splicing flops into a chain moves every
       later position.
     - minor
     - The ECO traces the chains again from ``scan_in`` in the patched database and writes the list anew.
     - ``scripts/scan_shift.sh`` on the ECO's final netlist

Review of the three-lane fill buffer
------------------------------------

The six-set fill buffer of a 3-lane block and its start rule (specification, Lanes) were reviewed against the
requirements and the specification, interface and units documents, without the RTL, by a reviewer who had no part in
them. The reviewer traced cases by hand and wrote a cycle model of the fill at 3 lanes, which gave the
specification's rates at a varying latency (489.8 and 441.2 vectors per kilocycle against about 489 and 442). Over
1,500 random beat sequences under each of five readings of the plan, and over the credit loop at constant and varying
latency, the model found no set overrun, bank conflict, read before write, deadlock or lost vector. The plan's claims
that a lane's first words arrive at least four cycles apart and that at most two arrive during a vector's six reads
were recomputed and hold. The model is not in the repository, and the block is built at 4 lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR42
     - At 3 lanes, an idle engine and one list of ten vectors at the full fabric rate: lane 0's vectors 0, 3, 6 and
       9 complete on beats 1, 5, 10 and 14, four or five cycles apart, against six cycles a vector. Vector 9 starts
       in cycle 8 after its completing beat and is inserted in cycle 21, against 20. On 16 vectors the first result
       beat comes 29 cycles after the final list beat, against 24.
     - moderate
     - The specification (Latency) states that a lane of three still reading its previous vector is a wait for a
       busy lane, so contention, and that the latency table does not hold at 3 lanes at the full fabric rate. The
       requirement's bounds are met at 4 lanes, where the latency argument holds.
     - Shown on the RTL: the 3-lane bench of ``make lanes`` (commit ``3b96609``) gives result latencies up to 209
       cycles in ``test=latency`` and 51 in ``test=workload``, against 24. No committed run checks latency at 3 lanes
       (open)
   * - DR43
     - Read literally, "starts as soon as the first word in its read order is available" lets a lane start a vector
       whose later beat is held back by a fabric pause inside the response, and read a word before it arrives.
     - minor
     - Wording. The specification now says that a lane starts once all six words are held in its fill buffer or its
       banks.
     - ``test=backpressure`` (fabric pauses within responses) at 4 lanes with the design's fill assertions; no run
       at 3 lanes pauses the fabric inside a response (open)
   * - DR44
     - The units document (Units and their connections) gives no contract for the path from the fill router to a
       lane: its signals, the set count for each ``LANES``, the start rule, when a freed set may be reused, which
       words the two writes take, and whether a first word read straight from the fill buffer is still written into
       the bank.
     - minor
     - Its section Connections between units now gives the fill words and the fill buffer's rules, written from the
       RTL. That showed two sentences of the specification (Lanes and the latency table) that the RTL does not
       follow, now corrected: the lane reads every word from its banks, the first written in its start cycle, and a
       lane of three counts the set that a vector is arriving into once more than the others.
     - The design's assertions ``set_overrun`` and ``fill_overrun`` in every bench run; the bounded property check
       to depth 52 at 3 lanes (runs/lanes.rst)
   * - DR45
     - "Both banks are written every cycle" while a lane holds back is true only while words for both banks wait,
       and the argument that the oldest set is written before the next vector arrives leaves out that the vector
       can arrive two cycles after the double writes begin. "The lanes read every cycle" at a constant latency does
       not hold while a scan fills empty rings, when the credits release many requests at once.
     - minor
     - Wording, in the specification (Lanes). The conclusion held in every case of the reviewer's model, because
       every hold-back began with exactly one free set; the argument itself was not rewritten.
     - The bounded property check to depth 52 and the 3-lane runs of ``make lanes`` (runs/lanes.rst); the unbounded
       proof is undecided (open)
