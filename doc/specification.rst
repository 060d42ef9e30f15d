Specification of the IVF slice
==============================

The design
----------

``ivf_slice`` is the inverted-file probe-and-scan engine of the vector-search accelerator, which carries 32 of these
slices. Each slice is fed by one HBM3E channel and searches one index shard of 256 coarse clusters. For every query of
96 int8 dimensions it ranks the shard's 256 centroids by squared L2 distance, keeps the ``NPROBE`` nearest clusters (1
to 16), reads each probed cluster's inverted list from the channel, scores every vector of those lists against the
query's residual and returns the query's 16 nearest vectors on the east port. The ranking of one query overlaps the
scan of the query before it.

The core runs at 1.0 GHz on ``clk_core``, and the register port runs on its own 250 MHz ``clk_cfg``. The block is
built flat in ASAP7 with 12 SRAM macros and about 52,000 placed instances. It has no hardened partition, because that
many instances route in one run and both latency paths cross the whole block.

The ports, beat formats, registers and resets, as you see them from outside, are specified in interface.rst. The units,
the wrappers and every signal between units are specified in units.rst. This document gives the design behind them,
its timing, its layout and the derivation of its sizes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 18 10

   * - Unit
     - Function
     - Macros
     - Cells (est.)
   * - ``fabric_ingress``, ``fill_router``
     - West pin registers, beat kind decode, the length check of list responses, query and table holding register
       and 256-bit forward bus, request output register. Vector numbering and word steering to the lanes.
     -
     - 3,500
   * - ``query_buffer``
     - Three query slots (ranking, ranked, scanning), slot order, query credits
     -
     - 3,000
   * - ``centroid_store``
     - Centroid macros and their fixed access schedule
     - 3 x ``fakeram7_256x256``
     - 500
   * - ``coarse_ranker``
     - 16 dimensions a cycle, one centroid in 6 cycles, 1,536 cycles a query
     -
     - 5,000
   * - ``probe_sorter``
     - The ``NPROBE`` nearest of 256 clusters, double-buffered probe list
     -
     - 1,000
   * - ``list_prefetcher``
     - Directory walk, list requests, ring credits, run and query descriptors
     - 1 x ``fakeram_256x64``
     - 2,500
   * - ``residual_unit``
     - Query minus probed centroid into two residual buffers, chunk broadcast
     -
     - 3,500
   * - ``scan_lane`` (x4)
     - Fill buffer, ring of two banks, distance datapath, run FIFO, candidate places
     - 2 x ``fakeram_256x128`` each
     - 4 x 7,500
   * - ``candidate_merge``
     - One candidate a cycle from the lanes in turn
     -
     - 500
   * - ``topk_queue``
     - 16-entry sorted queue, one-cycle insert, query descriptor FIFO
     -
     - 2,000
   * - ``result_port``
     - Result buffer, beat pipeline and output register at the east pins
     -
     - 1,200
   * - ``cfg_bridge``, ``cfg_regs``
     - ``clk_cfg`` front end, handshake into ``clk_core``, registers
     -
     - 800
   * - ``mbist``
     - March C- controller over all 12 macros
     -
     - 600

The estimates add up to about 54,000 instances, near the first planned 52,000. Trial synthesis corrected the planned
size (below). SRAMs,
clock gates and synchronizers are used only through their wrappers (``sram_256x256``, ``sram_256x128`` and
``sram_256x64`` with the BIST multiplexer, ``clock_gate``, ``sync_2ff``, ``reset_sync``).

``LANES`` is a parameter of the top. A lane scores one vector every six cycles, so ``LANES`` lanes take ``LANES``/6
vectors a cycle, of which the channel supplies at most two in three. Three lanes give half a vector a cycle at a
constant fabric latency and less when it varies, which is below the requirement, and five lanes need 14 macros for no
gain in rate, so 4 lanes are planned. Every figure in this document is for 4 lanes unless it names another count.

Trial synthesis
~~~~~~~~~~~~~~~

Trial synthesis counted the cells at ``LANES`` = 3, 4 and 5 with the flow's own synthesis script (records:
runs/synth_trial.rst, and runs/lanes.rst for the 3- and 5-lane rows of the RTL as it stands). Cells include the
macros, and the area is the Liberty area of cells and macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
     - Area (um2)
     - Core at 53% and 1.5:1 (um)
   * - 3
     - 126,175
     - 31,259
     - 35,602
     - 318 x 212
   * - 4
     - 131,044
     - 25,068
     - 37,458
     - 326 x 217
   * - 5
     - 138,302
     - 28,333
     - 41,538
     - 343 x 229

The count at 4 lanes, 131,044, is 2.5 times the estimate of 52,000, so the planned size is corrected to it: the block
is planned at about 131,000 synthesized cells and about 141,000 placed instances, on a core of 326 x 218 um. Storage
takes most of it. There are 25,068 flip-flops, and each needs an inverter, input multiplexer or reset gate that the
kit's flop lacks. The lanes hold about 18,000 cells each, most of them in the fill buffer (1,574 flops a lane), the
run FIFO (769 flops) and the distance datapath (about 10,000 cells). The per-unit estimates above are kept as the
plan's, to show where it erred. Note that the specification's ceiling of 104,000 cells rests on the old estimate;
the size check, at 1.5 times that figure, still passes at 124,156 logic cells.

Data formats
------------

Query, list, table, request and result formats are specified in interface.rst, and the signals between units in
units.rst. Inside the slice, numbers take these forms:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Form
   * - Query, centroid or list dimension
     - -128 to 127
     - 8-bit two's complement
   * - Residual dimension, query minus centroid
     - -255 to 255
     - 9-bit two's complement
   * - Lane difference, residual minus list code
     - -382 to 383
     - 10-bit two's complement
   * - Vector distance
     - 0 to 14,082,144
     - 24 bits, exact
   * - Centroid distance
     - 0 to 6,242,400
     - 23 bits, exact
   * - Vector number
     - 0 to 2\ :sup:`20` - 1, wrapping
     - 20 bits, compared by modular difference

Dimensions ``32m`` to ``32m+31`` of centroid ``k`` are held in word ``k`` of centroid macro ``m``, and the directory
entry of cluster ``k`` in word ``k`` of the directory. A lane's ring slot holds the six 128-bit words of one vector,
its even words in bank 0 and its odd words in bank 1.

Pipeline
--------

Ranking
~~~~~~~

A query waits in one of three query slots. The ranker reads the ranking slot 16 dimensions a cycle, computes one
centroid distance in six cycles and ranks all 256 centroids in 1,536 cycles. One 256-bit centroid word holds two cycles
of dimensions, so the ranker reads each centroid macro once in every six cycles, in a fixed phase, and the residual
unit reads the macros in the other five. Table loads and BIST use the macros only while the engine is idle.

The probe sorter keeps the ``NPROBE`` nearest clusters in 16 insertion registers, and for equal distances the lower
cluster number ranks first. ``NPROBE`` is sampled when a query's ranking starts and clamped to 1 to 16, and a value
out of range sets ``NPROBE_RANGE``. The probe list is double-buffered toward the prefetcher. With the third query slot
the ranker starts the next query as soon as it finishes one, so ranking never waits for a scan to end.

Prefetch and fill
~~~~~~~~~~~~~~~~~

The prefetcher reads the directory entry of each probed cluster in rank order and skips empty lists. It splits each
list into requests of at most 16 vectors (24 beats), and every request but the last of a list covers an even number of
vectors, so that it ends on a beat boundary. It sends a request only when it holds a ring credit for every vector of
it. It keeps one credit counter a lane, which starts at 85. It keeps at most 32 requests outstanding and at most 16
runs unpassed.

For each non-empty cluster the prefetcher sends a run descriptor (first vector number, length, first vector ID,
run number) to every lane before the cluster's first request. At the end of a query's directory walk it sends the
query's tag and vector count to the top-k queue in a query descriptor, so neither is read later from the query slot,
which is reused long before the results leave.

The fill router numbers list vectors continuously across clusters and queries and deals them to the lanes strictly in
turn, by the rule in units.rst. A lane finds each vector's ID from its run descriptors, so no ID travels with the data.
Each lane's fill buffer takes up to four words a cycle from a beat.

Lanes
~~~~~

A lane's two banks form one ring of 85 six-word slots. A free-running phase ``p`` counts 0 to 5, and every cycle the
residual unit broadcasts chunk ``p`` (16 dimensions of 9 bits) of both residual buffers to every lane, 288 bits in all.
A lane reads its vector's words in rotated order ``p``, ``p+1`` and so on, one word a cycle, so it never waits for a
chunk boundary and takes exactly six cycles a vector. Consecutive words lie in alternate banks, so the fill writes the
other bank in the same cycle. An idle lane leaves the fill two writes a cycle.

A busy lane leaves the fill one write a cycle, so a lane that waited for all six words of a vector to be written into
its banks would start seven cycles after the completing beat and insert in cycle 20. Instead a lane starts once all
six words are held in its fill buffer or its banks, and every word is written into its bank by the cycle before its
read. The fill writes the vector's words in the lane's read order into the bank that the lane is not reading, the
first of them in the cycle in which the lane starts, and the lane reads every word from its banks. At four and five
lanes a lane then starts by cycle 3 after the completing beat, whether it was idle or busy.

At three lanes each lane receives 4/3 words a cycle while the fabric runs at the full rate, more than the one write a
cycle that a reading lane leaves the fill. A lane of three therefore has a fill buffer of six vectors instead of two.
At a constant fabric latency the ring credits space the responses, so once the credit loop has settled the buffer
takes up the surplus of each burst and the lanes read every cycle. While a scan fills empty rings, the credits release
many requests at once and the lanes may hold back. When the latency varies from request to request, the responses
bunch into longer stretches at the full rate, the lanes wait for free sets, and the rate falls (about 489 vectors per
kilocycle with latencies spread over 1 to 30 cycles, 442 over 1 to 450). A lane of three starts a vector only while
the number of its six sets that hold words not yet written into its banks, plus one while a vector is arriving, is at
most four, so at least two sets are free. The fill writes the oldest set first, so sets free in order. A lane's
vectors lie 18 words apart in the list data, so their first words arrive at least four cycles apart, and at most two
of them arrive during the six reads of a vector, each into a set that was free at the start. While a lane holds back,
both banks are written in every cycle in which words for both wait, and the oldest set is written within three cycles,
sooner than the next vector can arrive. No traffic on the west port can therefore overrun the buffer. At four and five
lanes a lane receives at most one word a cycle, and the fill buffer keeps two sets.

The lane forms 16 differences of 10 bits, squares and sums them, and accumulates the six partial sums into the 24-bit
distance. The residual of run ``s`` is formed into buffer ``s mod 2`` once run ``s-2`` has passed every lane, and a
lane starts a vector of run ``s`` only when that buffer holds run ``s``. Before it starts a vector, a lane reserves a
place for its candidate. Three places a lane keep one start every six cycles, since a candidate is ready ten cycles
after its start and taken about a cycle later. The lane datapath's clock is gated while the lane is idle.

Merge, top-k and results
~~~~~~~~~~~~~~~~~~~~~~~~

The candidate merge takes the lanes strictly in turn, 0 to 3, so candidates reach the top-k queue in vector order,
one a cycle and exactly one for each vector. The queue compares a candidate with all 16 entries in one cycle and
shifts the larger ones down, ordering by distance and then by vector ID. When it has taken the query's vector count,
it copies its entries to the result buffer in one cycle, clears itself and takes the next query's first candidate in
the same cycle. A query of count 0 gives the result buffer its single all-ones beat, in query order.

The result buffer sends ``min(n, 16)`` beats, one a cycle, through two pipeline registers to the output register at
the east pins, with a skid buffer because ``res_ready`` is registered at its pin. It takes the next copy at the edge
after the one at which its last beat moves on, so one idle cycle separates two queries' beats when the second query
waits for the buffer. The merge, the queue and the result buffer sit together at the east end of the lane
tiles, so the insert path is short and only about 70 wires cross the east half of the block.

Latency table
~~~~~~~~~~~~~

Cycle 0 ends with the edge that transfers the beat at the west pins, cycle ``n`` ends ``n`` edges later, and each step
below is registered at the end of its cycle. The beat is the one that completes the vector and, for the result rows,
the final list beat of the query.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - Beat captured in the west input register
   * - 1
     - Length check passed, beat handed to the fill router (``list_valid``)
   * - 2
     - Words steered into the lane's fill buffer
   * - 3
     - Lane start
   * - 4 to 9
     - Six reads in rotated order from the banks, the first word written into its bank in cycle 3
   * - 5 to 10
     - Read data registered
   * - 6 to 13
     - Difference and square, 16-term sum, accumulate
   * - 14
     - Candidate register, merge
   * - 15
     - Top-k input register
   * - 16
     - Insert
   * - 17
     - Copy to the result buffer, after the query's last insert
   * - 18, 19
     - Result pipeline registers
   * - 20
     - East output register loaded
   * - 21
     - ``res_valid`` high, first result beat sampled by the merge router at the end of the cycle

Flow control
------------

The fabric port is shared, so no beat may wait behind one that the block cannot take. List beats are never stalled,
because the prefetcher requests only as many vectors as the lane rings have free slots, counting those in flight. The
holding register takes a whole query (two beats) at the full rate, so ``fab_in_ready`` is low only during a core reset
and around table rows, as the interface's List requests section gives. Table rows are taken only while ``RUN`` is 0,
the engine is idle and BIST is not running.

The fabric holds three query credits after a core reset. A query slot frees once the prefetcher has read the query's
last directory entry, the residuals of all its non-empty clusters have been formed and its query descriptor has been
taken. Slots free strictly in query order, at most one a cycle, with one ``fab_qry_credit`` pulse each. A query with
no vector therefore waits for the older query's slot to free first.

When ``res_ready`` is low the result port holds its beat and the result buffer keeps its query. The top-k queue then
waits at its next copy, the merge stops, and each lane stops between vectors once its candidate places are full. The
fill goes on until the rings are full, and the prefetcher stops requesting as its credits run out. No candidate is
overwritten, no lane datapath stops halfway through a vector while the broadcast moves on, and no result is dropped.

A list response of the wrong length is a fatal fault of the fabric. The ingress counts the beats of the oldest
outstanding request and checks ``fab_in_last`` against the count. On a mismatch it sets ``LENGTH`` and ``FATAL``. From
then on list beats and queries are taken and dropped, and no request or result is sent, even within a query whose
results have begun, until a core reset. Beats of the response before the mismatch may already have reached the
lanes, but no result follows them, so the slice needs no padding logic. The other errors in the interface's section
Registers drop the offending beat, row or query, clamp ``NPROBE`` or refuse a BIST start, and the search goes on.

Shared resources and order
--------------------------

Wherever two users meet on one resource, the rule below fixes the outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Users
     - Rule
   * - Centroid macros
     - Ranker, residual unit, table loads, BIST
     - The ranker reads each macro in one fixed phase of six and the residual unit in the others. Table loads and
       BIST use the macros only while the engine is idle.
   * - Directory
     - Prefetcher, table loads, BIST
     - Table loads and BIST only while the engine is idle
   * - Lane banks
     - Lane reads, fill writes
     - The lane reads one bank a cycle, alternating, and the fill writes the other. Two writes a cycle only while the
       lane is idle.
   * - Residual buffers
     - Residual unit, lanes
     - Run ``s`` is written into buffer ``s mod 2`` only after run ``s-2`` has passed every lane, judged by vector
       numbers. Empty clusters take no buffer.
   * - Top-k queue
     - Four lanes
     - Strict vector order through the merge, one candidate a vector, so a query boundary is never crossed out of
       order
   * - Query credits
     - Queries finishing their walks
     - One slot a cycle, in query order
   * - Result buffer
     - Consecutive queries
     - Copies in query order. A copy waits until the cycle after the previous query's last beat moves on.

Latency
-------

Each vector's distance must enter the top-k queue at most 20 cycles after the edge that transfers its completing beat,
and each query's first result beat must be sampled at the east port at most 24 cycles after the edge that transfers
its final list beat. The insert itself takes one cycle.

Without contention every vector is inserted by cycle 16 of the latency table. A vector spans six words and a beat
holds four, so no beat completes two vectors, and completing beats come at least one cycle apart. The four vectors
after vector ``v`` hold 24 words, of which at most two share its completing beat, so the completing beats of ``v`` and
``v+4``, which go to the same lane, are at least six cycles apart. The lane then reads the last word of ``v`` by
cycle 3 of ``v+4`` and starts ``v+4`` by that cycle. Every candidate is in its candidate register by cycle 14 of its
own vector. The merge takes the candidate before it at least a cycle earlier, so it takes each candidate by cycle 15,
although lanes may finish together. The vector bound therefore has four cycles of margin.

At three lanes the completing beats of ``v`` and ``v+3``, which go to the same lane, can be only four cycles apart,
less than the six cycles of a vector. At the full fabric rate a lane of three is then still reading ``v`` when
``v+3`` completes, even on a single list of ten vectors, and later vectors fall further behind. That wait is a wait
for a busy lane, so it counts as contention, and the latency table does not hold at three lanes while the fabric
sends at its full rate.

After a query's last insert in cycle 16, the copy, two pipeline registers and the output register bring the first
result beat to the merge router in cycle 21, three cycles inside the bound, provided that the result buffer is free for
the copy. The previous query's beats leave the buffer one a cycle, at most 16 of them, and the buffer takes the next
copy one cycle after the last of them, so 17 cycles after the previous copy at the earliest. The next copy comes at
least 1.5 cycles for each vector of the next query after the previous copy, so a query of 12 or more vectors never
waits for the buffer. A shorter query right behind a query with many results can wait for the east port to
finish the earlier beats, which is a wait for a shared port like ``res_ready`` low.

A vector is in contention when it waits for a residual buffer or for a lane still busy with an earlier backlog. A
query is in contention when ``res_ready`` is low, or when its copy waits for the east port to finish an earlier
query's beats. Residual waits come only from clusters of fewer than about eight vectors, so both bounds are measured
over every vector and every query of the runs without contention: lists of at least eight vectors, queries of at
least 16 vectors, ``res_ready`` always high and the fabric at full rate, the sustained workload included.

The testbench measures the result latency at the pins. The vector latency ends at the insert, which no port shows, so
the latency monitor reads the hooks of units.rst instead. ``u_fill_router.vector_complete`` is high in cycle 2 of the
latency table and ``u_topk_queue.insert_fire`` in cycle 16. The monitor adds two cycles to the distance between them,
for the west input register and ``list_valid``, and the sum must be at most 20.

Throughput
----------

Four lanes at one vector in six cycles give exactly the channel's two vectors in three cycles. A lane therefore may
never lose a cycle in sustained operation, and a lost cycle is never made up. The rotated read order removes waits for
a chunk boundary, and the residual double buffer hides cluster changes on lists of eight vectors or more.

Ranking overlap
~~~~~~~~~~~~~~~

A query's scan cannot start until its ranking ends, 1,536 cycles after it starts. With three query slots the fabric
sends the query after next while the current one is scanned, and the ranker runs back to back. The lanes then never
wait for ranking when every query holds at least 1,536 / 1.5 = 1,024 vectors.

The ring credit loop
~~~~~~~~~~~~~~~~~~~~

The rings hold 4 x 85 = 340 vectors. At two vectors every three cycles, 340 slots cover 510 cycles, so the rate holds
as long as a slot is held for 510 cycles or less on average. The slots circulate continuously, so the number in use is
the rate times the mean time for which a slot is held. A slot is held from the credit that the prefetcher spends on it
until its credit is back at the prefetcher.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Term
     - Cycles
     - Basis
   * - Wait for the slots of a request
     - 12
     - A request of 16 vectors waits for 16 slots, which come back at two every three cycles over 24 cycles, so a
       slot waits half of that on average.
   * - Request path to the west pins
     - 2
     - The prefetcher's request register and the ingress output register
   * - Fabric latency
     - F
     - From the request's transfer to the transfer of its first beat
   * - The request's beats
     - 12.75
     - Up to 24. Vector ``k`` of the request completes on beat 1.5(``k`` + 1), 12.75 on average.
   * - Fill and six reads
     - 8
     - The last read is in cycle 8 after the completing beat.
   * - Credit return east
     - 3
     - ``lane_slot_free`` register, the wires east to the prefetcher, the credit counter
   * - Total
     - F + 38
     - About F + 40

The supported fabric latency is then at most about 510 - 40 = 470 cycles. It is fixed at 450 cycles, which leaves a
margin of 20 cycles, about 13 ring slots. At 450 cycles about (2 + 450 + 24) / 24 = 20 requests are outstanding,
against the limit of 32. At a fabric latency of 500 cycles the rings run dry and the rate falls below two vectors in
three cycles. Responses return in request order, so one late response holds back those behind it, and the bound
applies to the latency of every request, not to their mean.

The throughput window
~~~~~~~~~~~~~~~~~~~~~

The sustained rate is measured from the first list beat of the second query to the last list beat of the
second-to-last, on queries in even-length lists at a fabric latency of 450 cycles with the fabric at full rate. The
port carries one beat a cycle, a vector is 1.5 beats and each query adds its own two beats, so queries of ``V``
vectors give at most ``1000 V / (1.5 V + 2)`` vectors per kilocycle. The goal of 666 needs ``V`` of at least 1,332.
Queries of 1,500 vectors give 666.07, so a single lost port cycle per query fails the goal. Queries of 3,000 vectors
give 666.37 and allow about two lost cycles a query. An odd-length list wastes half a beat.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - Everything but the register front end
   * - ``clk_cfg``
     - 4.0 ns
     - 10 ns
     - ``cfg_bridge`` front end and scan chain 15

The clocks are asynchronous. Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets.
Setup and hold are checked at the slow corner (SS, 0.63 V, 100 C) and at the fast corner (FF), and the slow corner
sets the clock. The fakeram macros have a typical view only, so they take twice the derate and every timing figure
through a macro is an estimate.

The only crossing is the register handshake. It is a four-phase level handshake, with the request and the acknowledge
each passing a two-flop synchronizer and the address, write data and read data held stable while the request is up.
Paths between the clocks are bounded at 1.0 ns and have no hold check. The handshake stays consistent through a reset
of either side with these rules:

- The acknowledge falls only after the synchronized request has fallen, during a core reset too.
- The address and write data holds are not reset.
- The ``clk_cfg`` side's acknowledge synchronizer resets to 1, and a new request is raised only once the acknowledge
  has been seen low.

``rst_core_n`` and ``rst_cfg_n`` are asynchronous at the pins, pass a two-flop synchronizer in their own domain and are
then used as synchronous resets. Only control state is reset, never the datapath registers. Every clock gate is held
open while its domain's reset is asserted, so that the reset reaches the flops behind it. Hold each reset low for at
least 4 cycles of its clock with the clock running. The logic behind it leaves reset within 5 cycles of the pin's
rising edge. Either reset may be asserted at any time, alone or together with the other.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset alone
     - ``clk_cfg`` reset alone
   * - Search
     - Stops. Queries, requests, ring contents, candidates and results are dropped, and a BIST run stops. The
       engine stays stopped until you set ``RUN`` again.
     - Goes on
   * - Registers
     - Back to their reset values, ``FATAL`` cleared
     - Unchanged
   * - SRAM contents
     - Kept
     - Kept
   * - West port
     - ``fab_in_ready`` low, no request sent. The fabric returns to three query credits. A transfer offered in the
       first cycle after ``fab_in_ready`` rises is taken.
     - Unaffected
   * - Outstanding list reads
     - Cancelled by the fabric, which must deliver no beat of an earlier request after the reset is released
     - Unaffected
   * - East port
     - No result sent
     - Unaffected
   * - Register access
     - Waits for its acknowledge. A write still waiting when the reset ends takes effect after it, and one
       acknowledged before the reset asserted is undone.
     - ``cfg_ack`` low. A request raised during the reset or in the first cycle after it is served once the slice
       is ready. Which earlier writes take effect is given in the interface's section Resets.

A write whose request is raised only a few ``clk_cfg`` cycles before a core reset asserts may be performed just before
the reset and undone by it, although its acknowledge reaches the pin during or after the reset. You should therefore
treat such a write as either undone or in effect.

The cancelled list reads are an obligation of the fabric. Without it, data requested for a query before the reset
could arrive after it and be taken as the list of a new query.

The SRAM clock pins are taken off the tree builder's macro tree and hang from an early branch of the register tree,
50 +- 15 ps at SS ahead of the mean clock of the registers that drive each macro. The lead trades setup into a macro
against hold into it, one for one at SS and about 0.6 ps of FF lead for each ps at SS, while the read paths gain it.
The tree stage reports the worst slack on both sides of every macro. On the tree of the area-shared floorplan (commit
``f6882ec``, placement estimates), the write and address paths into the banks kept 10.0 to 38.9 ps of setup at SS, the
read paths at least 289.6 ps, and the inputs at least 18.9 ps of hold at FF after hold repair. The lead can therefore
grow by about 10 ps before the write paths need more repair and shrink by about 30 ps before the inputs need hold
delay, which puts the usable window at about 20 to 60 ps at SS. 50 +- 15 ps lies inside it at its lower end and
reaches 5 ps past it at its upper end, where the global-route repair takes up the write paths. Without the lead, the
macros' 50 ps hold requirement would cost delay buffers on their 1,976 inputs, about five cells an input. The
directory's clock is gated to its accesses and each lane's datapath clock to its activity. The tree's buffers and
clock gates are SLVT cells: the reset pins' 1 ns bound counts from the mean clock arrival, and the LVT tree left the
reset path too little of it. After routing, an SRAM pin buffer may go one threshold step slower to bring its macro's
lead back into the window, which the SLVT cells' equal layouts allow without routing.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk_core`` 1.0 ns, ``clk_cfg`` 4.0 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - Both 10 ns (100 MHz)

Full scan is inserted in the layout by the project's own odb scripts, because the stock scan replacement fails on
ASAP7. Every flip-flop is mapped to ``DFFHQNx1`` in synthesis, swapped for its ``SDFHx1`` twin of the same threshold
voltage after the floorplan, and stitched by location after global placement. ``SDFHx1`` has only the inverted output,
so every chain inverts. There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14 hold the
``clk_core`` flops, split evenly, and chain 15 holds every ``clk_cfg`` flop, so no chain mixes clocks. No chain ends
on the first stage of a synchronizer. The stitch writes a chain list, which the scan shift simulation reads. The RTL
ties ``scan_out`` low.

Clock gates take ``scan_en`` on their test enable, so every gate is open during shift. ``test_mode`` takes each reset
straight from its pin, past the synchronizer, so that scan controls the resets.

Ports and budgets
-----------------

Every port with a budget is registered at its pin. Drivers are ``BUFx4_ASAP7_75t_L`` and loads 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 26 10

   * - Edge
     - Ports
     - Clock
     - Budget in ``func``
     - Pins
   * - West
     - ``fab_in_valid``, ``fab_in_ready``, ``fab_in_data[511:0]``, ``fab_in_kind[1:0]``, ``fab_in_last``,
       ``fab_req_valid``, ``fab_req_ready``, ``fab_req_data[63:0]``, ``fab_qry_credit``
     - ``clk_core``
     - 500 ps input and output delay
     - 584
   * - East
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``, ``res_last``
     - ``clk_core``
     - 350 ps output, 500 ps input delay
     - 67
   * - North
     - ``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - ``clk_cfg``
     - 1.6 ns input and output delay
     - 75
   * - North
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - ``clk_core``, with ``rst_cfg_n`` and chain 15 on ``clk_cfg``
     - 500 ps input and output delay
     - 38

In ``shift`` every port has 2.0 ns of input and output delay.

Floorplan
---------

The core is a rectangle 1.5 times as wide as it is high, with an area of the synthesized cell area plus 20,317 um2 of
macros, over 0.53. At the first estimate this was about 280 x 185 um; the synthesized netlist of 17,507 um2 of cells
gives 326.16 x 218.16 um. The outline adds 4.32 um around the core for the pin shapes and the edge straps, so the die
is 334.80 x 226.80 um.

::

                   north: clk_*, rst_*, cfg_*, scan_*, test_mode
    +---------------------------------------------------------------------+
    | B2.0 | lane 2 | B2.1 | B3.0 | lane 3 | B3.1 | C0 | ranker   | C1 |    |
    |  MY  |        |  R0  |  MY  |        |  R0  | MY | residual | R0 |    |
   w|--in--- fill router ------------ merge, top-k, results --- sorter --> out|e
    | B0.0 | lane 0 | B0.1 | B1.0 | lane 1 | B1.1 | C2 | prefetch | DIR|    |
    |  MY  |        |  R0  |  MY  |        |  R0  | MY | mbist    | R0 |    |
    +---------------------------------------------------------------------+

Bank ``BL.B`` is bank ``B`` of lane ``L``, and ``C0`` to ``C2`` are centroid macros 0 to 2. A lane tile is two banks
facing each other across the lane logic, about 63 um wide, so that both banks' pins face their datapath. The tiles sit
west, next to the 512-bit input, and the centroid macros with the ranker, residual unit, sorter and prefetcher sit
east of them. The merge, the top-k queue and the result buffer sit in the middle band at the east end of the tiles,
and the result beats run east to the output register at the east pins.

Macros keep their pins on their west (R0) or east (MY) edge on M4 and are never rotated. Two 84 um macros stack in the
height, flush with the north and south core edges, with a middle band of at least 14 um between the rows so that its
rows get taps. The core must therefore be at least 2 x 84 + 14 = 182 um high. The aspect ratio may lie between 1.4 and
1.6. If the core would still come out lower, the macro arrangement must change, never the utilization.

The macros block M1 to M4 only. The middle band carries the list bus, the residual broadcast and the candidate path on
M4 and M6, and on M6 over the macros. Strap and via stacks may take at most about 20% of the M5 to M7 tracks in the
band. The residual broadcast and the query, table and request paths have no latency bound and are pipelined freely.

Over all but the middle band the west edge faces a bank, so the west pins come in on M6. The north edge faces the
macro row as well, and its pins are on M5 and M7. The east edge faces no macro, and its pins sit beside the band on M4
and M6. Signals route on M1 to M7, and M8 and M9 carry power only.

Power grid
----------

Supply enters only through the package bumps, on two staggered 50 um lattices registered to the outline's lower-left
corner. VSS bumps lie at (50i, 50j) um and VDD bumps at (50i + 25, 50j + 25) um. Every bump whose centre lies inside
the outline is used, and a bump on the outline's edge is not. An outline over 275 and up to 300 um wide, and over 175
and up to 200 um high, holds 24 VDD and 15 VSS bumps, and VSS has none in the south and west 50 um strips.

Every bump lands on an M9 strap of its rail, under an M8 strap of its rail. M8 and M9 straps are at most 2 um wide,
which is the technology's maximum, so each layer is a dense mesh of many straps. Neighbouring straps alternate between
the rails 25/7 = 3.57 um apart, so each rail repeats every 7.14 um. Because the two rails' bumps are 25 um apart in
both directions, 25 um must be an odd number of steps for both rails to find a strap under every bump. Vias join every
crossing of one net. VSS gets extra straps along the south and west edges, where it has no bump. M7, M6 and M5 carry
the current down to the M1 and M2 followpins and to the macros' M4 supply pins, and are denser over the bank columns.

Static IR drop must stay at or below 3% per rail at 1.25 times the peak power, which is 2.4% at the peak power, the
specification's limit. The block is flat and fed straight from the bumps, so it holds the whole budget. The
percentage is of the supply of the analysed corner. Peak power is the sustained workload, with all lanes reading, all
fill banks writing and the ranker busy.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - 8 banks at 4 mW
     - 32 mW
   * - 3 centroid macros at 5 mW
     - 15 mW
   * - Directory
     - 1 mW
   * - Logic (estimate)
     - 70 to 110 mW
   * - Peak
     - 118 to 158 mW
   * - 1.25 times peak
     - 148 to 198 mW, 2.8 to 3.8 W/mm2 over the core

The macro figures are estimates, and so is every result that rests on them. The macro Liberty already carries about
2.7 mW a macro at 1 GHz while its clock runs. The power added for each macro at sign-off is therefore its figure above
less what the Liberty gives at the workload's activity, never below zero, and the IR report derives it.

At 1.25 times peak and 0.63 V the VDD bumps carry about 13 mA each and the VSS bumps about 21 mA. Scaling the drop
that the sign-off tool's ASAP7 notes give for the same bump pitch (2.7% at 1.6 W/mm2 with one feed point a bump) gives
about 5 to 6% for this block, which is why the M8 and M9 meshes are dense and the grid is analysed with
``analyze_power_grid`` at the floorplan, fed only from the bumps at 1.25 times the estimated power, before placement
work goes on. Sign-off takes one feed point at each bump's centre on its M9 strap, because the package drawing gives
no pad size.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Quantity
     - Derivation
     - Value and margin
   * - Ring slots a lane
     - 2 banks x 256 words / 6 words
     - 85, using 510 of 512 words
   * - Ring capacity
     - 4 lanes x 85 slots
     - 340 vectors, 510 cycles at the channel rate
   * - Supported fabric latency
     - 510 - (about 40)
     - About 470, fixed at 450
   * - Outstanding requests at 450 cycles
     - (2 + 450 + 24) / 24
     - About 20 of 32
   * - Request size
     - 16 vectors x 6 words / 4 words a beat
     - 24 beats
   * - Largest vector distance
     - 96 x 383\ :sup:`2`
     - 14,082,144 < 2\ :sup:`24` = 16,777,216, so the all-ones result never occurs for a real vector
   * - Lane partial sum
     - 16 x 383\ :sup:`2`
     - 2,347,024 < 2\ :sup:`22`
   * - Largest centroid distance
     - 96 x 255\ :sup:`2`
     - 6,242,400 < 2\ :sup:`23`
   * - Ranker partial sum
     - 16 x 255\ :sup:`2`
     - 1,040,400 < 2\ :sup:`20`
   * - Vectors a query
     - 16 lists x 65,535
     - 1,048,560 < 2\ :sup:`20`, the width of the query descriptor's count
   * - Ranking time
     - 256 centroids x 6 cycles
     - 1,536 cycles
   * - Vectors a query for back-to-back ranking
     - 1,536 / 1.5
     - 1,024
   * - Vectors a query for the throughput goal
     - ``1000 V / (1.5 V + 2)`` of at least 666
     - 1,332, with 666.07 at 1,500
   * - Vector latency
     - Latency table
     - 16 cycles against 20
   * - Result latency
     - Latency table
     - 21 cycles against 24, 26 for an 8-vector query behind 16 results
   * - Residual broadcast
     - 2 buffers x 16 dimensions x 9 bits
     - 288 bits a cycle
   * - Macro area
     - 3 x 33.25 x 84 + 8 x 16.72 x 84 + 16.72 x 42 um2
     - 20,317 um2
   * - Core at the first estimate
     - (about 7,100 + 20,317) um2 / 0.53 at 1.5:1
     - About 280 x 185 um
   * - Core of the synthesized netlist
     - (17,507 + 20,317) um2 / 0.53 at 1.5:1, on the row and site grid
     - 326.16 x 218.16 um
   * - Two-row floor
     - 2 x 84 + 14 um
     - 182 um, which needs at least 6,016 um2 of cells at 1.5:1, or 4,261 um2 at 1.4:1
   * - Horizontal tracks in a 14 um band
     - 14 um / pitch
     - 291 on M4, 218 on M6
   * - M6 tracks over one macro row
     - 84 um / 0.064 um
     - 1,312
   * - Bumps
     - Lattice in an outline over 275 and up to 300 um wide, over 175 and up to 200 um high
     - 24 VDD, 15 VSS
   * - IR drop
     - 3% / 1.25
     - 2.4% at peak power
   * - Macro inputs needing 50 ps of hold
     - 3 x 266 + 8 x 138 + 74
     - 1,976
   * - BIST run
     - March C-, 10 operations x 256 words
     - About 2,600 cycles
   * - Instances
     - Sum of the unit estimates
     - About 54,000 against a ceiling of 104,000

Vector count (release 1.1)
--------------------------

Release 1.1 adds the read-only register ``VECTORS`` (interface.rst, section Registers) so that the accelerator's
driver can share queries between the slices by the vectors each has scored. It is made as a functional ECO on the
routed database of release 1.0. The 1.0 RTL and scripts are kept, and the change to the RTL and the testbench is a
patch in ``eco/`` that the build applies to a copy.

``cfg_regs`` holds a 32-bit counter in ``clk_core`` that the synchronized core reset clears and that adds one in
every cycle in which a candidate enters the top-k queue (``topk_valid`` and ``topk_ready``). The merge passes one
candidate for each scanned vector, and a query that scanned no vector passes none. The counter is written as an
addition of that one-bit increment, so synthesis infers no clock gate and the ECO adds none to the tree. A 32-bit
increment takes about 243 ps at SS, so the counter needs no pipeline.

A read takes the counter into ``reg_rdata`` in the cycle that performs the access, and ``cfg_rdata`` takes all 32
bits in one ``clk_cfg`` cycle under the synchronized acknowledge, by the existing read data crossing. A read can
therefore never return a torn count. In 1.0 bits 31:12 of ``reg_rdata`` and ``cfg_rdata`` were constant and
synthesis removed their flops, so the ECO adds 72 flops: the 32 counter bits and bits 31:12 of ``reg_rdata`` in
``clk_core``, and bits 31:12 of ``cfg_rdata`` in ``clk_cfg``. No port is added. The ``cfg_rdata`` flops stand with the
12 existing ones on the ``clk_cfg`` leaves in the north, and the output ports keep their 1.0 buffers, whose inputs
move from the tie cells to the new flops. Every new flop is a scan flop on a chain of its own clock, so chain 15
grows by 20 and the core chains nearest the counter and ``reg_rdata`` take the other 52.

The bench reads ``VECTORS`` in the workload run, in both reset runs and in the registers run. No bench run scores
more than about 2^14 vectors, and the bench cannot reach inside the design to preset the count, so the upper bits and
the wrap are seen only by a separate simulation of ``cfg_regs`` alone, which counts through 2^32 + 16 increments, and
by the sign-off equivalence proof of the final netlist against the patched RTL.

Verification
------------

The self-checking testbench is written from this specification and interface.rst, checks every result beat against
the reference model and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. You select a run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - Queries of at least 1,500 vectors in even-length lists, fabric latency 450 cycles, fabric at full rate,
       ``res_ready`` high, ranking overlapped. Prints ``FIGURE vectors_per_kilocycle`` and
       ``FIGURE result_latency_cycles``, and gives the activity for power.
   * - ``latency``
     - Lists of at least eight vectors without contention. Prints ``FIGURE result_latency_cycles``.
   * - ``backpressure``
     - Short east stalls, one long stall from the start of query n's results until query n+1 has been scanned,
       which leaves the rings full so that the ring credits bind and every lane waits on its candidate places, with
       the vectors at the lanes' heads among the stalled query's results, a second stall that fills the query
       descriptor FIFO, fabric pauses within responses, late ``fab_req_ready``
   * - ``short_lists``
     - Empty, one-vector and odd-length lists, all-empty queries, an empty last probed list, cluster and query
       boundaries, four query boundaries where lane 3 and lane 0 finish in the same cycle with every candidate of
       the earlier query in its results, credit pulses matched to queries in order, and at least four all-empty
       queries whose slot frees in the cycle after the query before them (fewer makes the run void)
   * - ``nprobe``
     - ``NPROBE`` of 0, 1, 16 and 17, each followed by a normal query, and a write during a query
   * - ``ties``
     - Equal centroid distances and equal vector distances, and seven queries with centroid tables of their own
       (32 centroids at one distance, 48 centroids a few units apart, codes at the ends of the range) so that any
       error in ranking changes the results
   * - ``registers``
     - Every register through the ``clk_cfg`` handshake; ``RUN`` cleared while a query's ranking from an idle
       engine is under way, with no list request and ``IDLE`` low until ``RUN`` is set again, and the query's first
       request less than a ranking time after that (a later one makes the run void); and ``RUN`` cleared while a
       directory walk passes empty lists, with a non-empty list after them that is requested only once ``RUN`` is set
       again (the run is void if it was requested before the write was acknowledged)
   * - ``core_reset``
     - Core reset alone in mid-traffic with list reads outstanding that would fall due after the first request
       made after the reset (fewer than one makes the run void), a check that the fabric offers no beat of an
       earlier request after the reset, then an access in the first cycle after it
   * - ``cfg_reset``
     - ``clk_cfg`` reset alone in mid-access while the search runs, a read raised during the reset, then a request
       in the first cycle after it
   * - ``protocol``
     - A table row while running, a centroid row cut short by a directory row, a list beat with no request, a
       query with no free slot, a short and a long response, then recovery by core reset
   * - ``bist``
     - A pass, then stuck bits that the macro model injects in four macros, and a coupling fault that only the last
       read of March C- finds
   * - ``bist_fault``
     - One bit stuck in the macro that ``+macro`` names (``centroid0`` to ``centroid2``, ``directory``,
       ``lane0_bank0`` to ``lane3_bank1``), at the word, bit and value given by ``+word``, ``+bit`` and ``+stuck``.
       BIST must pass before the fault is planted and after it is removed, and ``BIST_FAIL`` must hold exactly the
       bit of that macro. signoff/ivf_slice.toml lists one such run for each of the 12 macros as an extra bench,
       which runs on RTL only.
   * - ``varying_latency``
     - The ``workload`` case with each list request's fabric latency drawn at random from 1 to 450 cycles
       (``+latency_least`` and ``+latency_most`` give another range). Prints ``FIGURE vectors_per_kilocycle`` and
       ``FIGURE rate_bar`` as ``lane_rate`` below does.

The bench's ``LANES`` parameter is 4 by default. The bench instantiates the top with its own parameters, as the
sign-off command requires, so tb/run_lanes.sh (``make lanes``) builds a copy that passes ``LANES`` to the top, with
``-GLANES=3`` and ``-GLANES=5``, and runs the three runs below, which the 4-lane sign-off bench does not list, and
``varying_latency`` at 3 and at 5 lanes. Each fails unless every result beat is exact.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``lane_wrap``
     - At 3 and at 5 lanes, vector numbers wrapping through 2\ :sup:`20` at the fabric's full rate (fabric latency
       20 cycles, ``res_ready`` high). Query A (``NPROBE`` = 1) scans a list of 1,000 vectors, and query B
       (``NPROBE`` = 16) scans 16 lists of 65,535 vectors that share one base address, so its vector 1,047,576 is
       numbered 0. Twelve vectors planted around that offset of the shared list score 0 in B's 16th list and are
       among its results. The bench computes the expected results itself. ``+no_rtl_assertions`` turns the
       design's assertions off, so that a fault must show at the ports.
   * - ``lane_rate``
     - At 3 lanes, three queries back to back of ``NPROBE`` = 8 lists of 250 vectors at fabric latency 20 cycles.
       Prints ``FIGURE vectors_per_kilocycle`` over the throughput window and ``FIGURE rate_bar``.
   * - ``lane_rate_workload``
     - The same measure on the ``workload`` case at fabric latency 450 cycles.

The rate bar is the lower of the lanes' rate, ``LANES``/6 vectors a cycle, and the port's ``1000 V / (1.5 V + 2)``,
less one vector per kilocycle for the edges of the window. At 3 lanes the lanes give 500 and the port about 666, so
the bar is 499. When the latency varies, the bar stands only where the port sets it, at 4 and 5 lanes. At 3 lanes
``varying_latency`` prints a bar of 0, because the lanes' rate then falls (Lanes).

``result_latency_cycles`` is the largest result latency over every query of the run, and only the ``workload`` and
``latency`` runs print it. The latency monitor (tb/run_latency.sh) runs the same two runs with the monitor bound to the
hooks and prints the largest vector latency. Own scripts cover the scan shift through every chain, a four-state reset
simulation, the threshold-voltage mix (SLVT at most 35% of instances), the landing of every bump and the floorplan
rules.

Risks
-----

- The lanes run exactly at the channel's rate, so any lost lane cycle shows in the throughput, and the throughput
  goal leaves a quarter of a port cycle a query at 1,500 vectors.
- The vector latency rests on lanes starting before all six words are written.
- About 3 to 4 W/mm2 at 1.25 times peak is fed from point bumps 50 um apart through straps of at most 2 um, and VSS
  has fewer bumps than VDD.
- The middle band is narrow, and its buses share M5 to M7 with straps and via stacks.
- The core height leaves little room around two stacked macros.
