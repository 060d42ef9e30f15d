Interface of the IVF slice
==========================

The slice talks to the memory fabric on its west edge, to the merge router on its east edge and to the register
bus on its north edge. Every port with a timing budget is registered at its pin, so a signal that you drive is
sampled at the next rising edge of its clock and a signal that you receive changes only after a rising edge.

A transfer on a valid/ready port happens at a rising edge where both valid and ready are high. While valid is high
and ready is low, the sender must hold valid and the data stable. Ready may be low without a pending valid.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - Core clock, 1.0 GHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - Register port clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - Register port reset, active low
   * - ``fab_in_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - Fabric beat valid
   * - ``fab_in_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - The slice takes a beat
   * - ``fab_in_data``
     - in
     - 512
     - ``clk_core``
     - west
     - Beat data
   * - ``fab_in_kind``
     - in
     - 2
     - ``clk_core``
     - west
     - Beat kind: 0 list data, 1 query, 2 centroid row, 3 directory row
   * - ``fab_in_last``
     - in
     - 1
     - ``clk_core``
     - west
     - Last beat of a list response, a query or a table row
   * - ``fab_req_valid``
     - out
     - 1
     - ``clk_core``
     - west
     - List read request valid
   * - ``fab_req_ready``
     - in
     - 1
     - ``clk_core``
     - west
     - The fabric takes the request
   * - ``fab_req_data``
     - out
     - 64
     - ``clk_core``
     - west
     - List read request
   * - ``fab_qry_credit``
     - out
     - 1
     - ``clk_core``
     - west
     - One-cycle pulse, one query credit returned
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - The merge router takes the beat
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - east
     - Result beat
   * - ``res_last``
     - out
     - 1
     - ``clk_core``
     - east
     - Last result beat of a query
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - north
     - Register access request (level)
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - north
     - Register access acknowledge (level)
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - north
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - north
     - Register index
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - north
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - north
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - Test mode: resets come straight from the pins, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - north
     - Scan chain outputs

Fabric input beats
------------------

``fab_in_kind`` gives the kind of each beat. Dimension ``d`` of a vector is a two's complement byte. Bits that a beat
format does not list are ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Beats
     - Contents
   * - 0, list data
     - as requested
     - Bytes of the inverted list, in request order, 64 bytes a beat. ``fab_in_last`` is high on the last beat of each
       response.
   * - 1, query
     - 2
     - Beat 0: dimensions 0 to 63, dimension ``d`` in bits ``8d+7:8d``. Beat 1: dimensions 64 to 95 in bits 255:0
       (dimension ``d`` in bits ``8(d-64)+7:8(d-64)``) and the query tag in bits 271:256. ``fab_in_last`` is 0 on
       beat 0 and 1 on beat 1.
   * - 2, centroid row
     - 2
     - As a query, with the cluster number in bits 263:256 of beat 1 in place of the tag.
   * - 3, directory row
     - 1
     - The directory entry in bits 63:0 and the cluster number in bits 71:64. ``fab_in_last`` is 1.

The two beats of a query or a centroid row follow each other with no other beat between them, although
``fab_in_valid`` may be low between them. A beat 1 without its beat 0, or a beat 0 followed by any beat but its beat
1, drops the row or query and sets its error bit (``TABLE_DROP`` or ``QUERY_DROP``). The beat that follows is handled
as if it came alone. A directory row with ``fab_in_last`` low is malformed.

A directory entry holds the list of one cluster.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Base address of the list, in 64-byte units
   * - 39:24
     - List length, in vectors (0 is an empty list)
   * - 63:40
     - Vector ID of the first vector of the list

Vector ``i`` of a list has the ID ``first ID + i`` (modulo 2\ :sup:`24`) and occupies bytes ``96i`` to ``96i+95``
from the base address, byte ``d`` holding dimension ``d``. A list of odd length is padded with 32 bytes so that it
ends on a beat boundary. The padding is never scored.

List requests
-------------

The slice reads each probed list in one or more requests on ``fab_req_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Address of the first beat, in 64-byte units
   * - 39:32
     - Number of beats, 1 to 24
   * - 63:40
     - Zero

A request covers at most 16 vectors. Every request but the last of a list covers an even number of vectors, so every
request starts on a vector boundary and ends on a beat boundary. The fabric must return the beats of each request in
full, in request order, with ``fab_in_last`` on the last beat of each request. Beats of different responses are never
interleaved, but query beats may come between list beats. The slice never makes a list beat wait:
``fab_in_ready`` stays high for list data because the slice requests only as many vectors as its lane buffers can
take. ``fab_in_ready`` may be low while table rows are forwarded east, until one cycle after the last row beat is
taken, and one cycle after a query beat that is the next beat after a centroid beat 0 without its beat 1.

A core reset cancels every list read that is outstanding. The fabric must deliver no beat of a response to a request
made before the reset, after the reset has been released.

Query credits
-------------

The fabric holds three query credits after every core reset, and spends one for each query that it sends. The slice
pulses ``fab_qry_credit`` high for one cycle for each query slot that it frees, at most one a cycle and in query
order. A slot frees once the slice has read the directory entries of all probed clusters of the query and formed the
residuals of all its non-empty clusters. The results of the query leave later.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
   * - 23:0
     - Squared L2 distance between the query's residual and the vector's residual code
   * - 47:24
     - Vector ID
   * - 63:48
     - Query tag

Queries return results in the order in which they arrived. A query that scanned ``n`` vectors returns
``min(n, 16)`` beats, in ascending order of distance and, for equal distances, of vector ID. ``res_last`` is high on
its last beat. A query that scanned no vector returns one beat with distance and ID all ones (``0xFFFFFF``), which no
real result can give. While ``res_ready`` is low the slice holds the beat and stops the scan as its buffers fill;
it never drops a result.

The distance of vector ``x`` for query ``q`` probed in cluster ``c`` is the sum over the 96 dimensions of
``((q[d] - c[d]) - x[d])^2``, exact in 24 bits. Clusters are ranked by the sum of ``(q[d] - c[d])^2``; for equal
sums the lower cluster number ranks first. The query probes the ``NPROBE`` nearest clusters.

Registers
---------

A register access is a four-phase handshake on ``clk_cfg``. You raise ``cfg_req`` with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` and hold them stable. The slice raises ``cfg_ack``, with ``cfg_rdata`` valid after a read. You then
lower ``cfg_req``, and the slice lowers ``cfg_ack``. Raise the next request only once ``cfg_ack`` is low. A read of an
unlisted index returns 0 and a write to one is ignored. Bits outside the listed fields read 0 and are ignored on a
write.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: the engine ranks and scans queries
   * - 0x01
     - ``NPROBE``
     - RW
     - 8
     - [7:0] clusters probed for each query
   * - 0x02
     - ``STATUS``
     - RO
     - 1
     - [0] ``IDLE``, [1] ``BIST_BUSY``, [2] ``FATAL``
   * - 0x03
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``TABLE_DROP``, [1] ``LIST_DROP``, [2] ``QUERY_DROP``, [3] ``NPROBE_RANGE``, [4] ``LENGTH``,
       [5] ``BIST_REJECT``
   * - 0x04
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] ``START``, reads 0
   * - 0x05
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``DONE``, [1] ``FAIL``
   * - 0x06
     - ``BIST_FAIL``
     - RO
     - 0
     - One bit a macro: [0] to [2] centroid macros 0 to 2, [3] the directory, [4+2L+B] bank B of lane L
   * - 0x07
     - ``VECTORS``
     - RO
     - 0
     - [31:0] vectors scored since the end of the last core reset, modulo 2^32 (from release 1.1; release 1.0
       reads 0 here)

``VECTORS`` counts every vector whose distance entered the top-k queue, one for each vector of each list that a
query scanned. The single result beat of a query that scanned no vector counts nothing. At most one vector is
scored a cycle, so the count can wrap after 2^32 cycles of ``clk_core`` (4.29 s), or after 6.44 s at the sustained
rate. Read it at least every 4 s and take the difference of two reads modulo 2^32.

A read of ``VECTORS`` returns the count at one rising edge of ``clk_core`` that lies between the ``clk_cfg`` edge
that samples ``cfg_req`` high and the rise of ``cfg_ack``. All 32 bits come from that one edge. After a ``LENGTH``
error the vectors already delivered may still be scored, so the count may grow for a while after ``FATAL`` is set
and keeps no defined relation to the results until a core reset.

``IDLE`` is high when no query holds a slot, no list read is outstanding, the lanes are empty and no result waits.
``ERROR`` bits are set by the events below and cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Outcome
   * - ``TABLE_DROP``
     - A centroid or directory row arrives while ``RUN`` is 1, the slice is not idle or BIST runs, or a row is malformed
     - The row is dropped
   * - ``LIST_DROP``
     - A list beat arrives with no request outstanding
     - The beat is dropped
   * - ``QUERY_DROP``
     - A query arrives with no free slot, or is malformed
     - The query is dropped and no credit is returned
   * - ``NPROBE_RANGE``
     - A query's ranking starts with ``NPROBE`` outside 1 to 16
     - The value is clamped to 1 or 16 for that query
   * - ``LENGTH``
     - A response is shorter or longer than its request (``fab_in_last`` early or missing)
     - Fatal: ``FATAL`` is set, list beats and queries are taken and dropped without setting ``LIST_DROP`` or
       ``QUERY_DROP``, and no request, credit or result is issued until a core reset. A result beat that waits for
       ``res_ready`` is withdrawn; a request that waits for ``fab_req_ready`` is still transferred. ``IDLE`` reads 0
       until the core reset, so table rows are dropped with ``TABLE_DROP`` and ``START`` is refused with
       ``BIST_REJECT``.
   * - ``BIST_REJECT``
     - ``START`` is written while ``RUN`` is 1, the slice is not idle or BIST runs
     - BIST does not start, and a run under way goes on

Operation
---------

After a core reset the engine is stopped (``RUN`` = 0). Load the 256 centroid rows and the 256 directory rows, then
write ``RUN`` = 1 and send queries. Queries may be sent while ``RUN`` is 0; they wait in their slots until ``RUN`` is
set. Clearing ``RUN`` holds new rankings and list requests. A ranking under way ends, data already requested is
scored, and the search goes on where it stopped when ``RUN`` is set again. The slice is not idle until then. Tables
can only be loaded while ``RUN`` is 0, the slice is idle and BIST is not running. SRAM contents survive a core reset.

``NPROBE`` is sampled when the ranking of a query starts. A write to ``NPROBE`` applies to every query whose ranking
starts after the write's acknowledge; for a query whose ranking starts while the write is in progress, either value
may apply.

Memory BIST runs March C- over all 12 macros at once. Write ``START`` while ``RUN`` is 0 and the slice is idle.
``BIST_BUSY`` is high for about 2,600 cycles of ``clk_core``; ``BIST_STATUS`` then gives ``DONE`` and ``FAIL``, and
``BIST_FAIL`` names the failing macros. BIST overwrites the tables, so load them again afterwards. While BIST runs,
table rows are dropped and ``RUN`` has no effect.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` may be asserted at any time, each alone or together, and are synchronized inside the
slice. Hold a reset low for at least 4 cycles of its clock, with the clock running. A reset takes hold within 3
cycles of its clock after its pin falls, and the logic behind it leaves reset within 5 cycles of the rising edge of
the reset pin.

During a ``clk_cfg`` reset ``clk_core`` must run at its functional rate, because the register front end's
handshake is brought back to rest by the core within the reset's 4 cycles of ``clk_cfg``.

With ``test_mode`` = 1 and ``scan_en`` = 0 the register port works as in functional use, except that each reset
takes effect at the first rising edge of its clock that sees its pin low and ends at the first that sees it high,
because ``test_mode`` takes the resets straight from the pins.

At power-up, assert both resets together and release ``rst_core_n`` no earlier than ``rst_cfg_n``, after at least 4
cycles of ``clk_cfg``. The register front end powers up in an unknown state, and only its own reset clears a request
that it may hold, so a core released earlier could perform that request as a write.

A core reset drops every query, outstanding request, buffered vector and pending result, returns the registers to
their reset values and clears ``FATAL``, and keeps the SRAM contents. ``fab_in_ready`` is low during a core reset, no
request or result is issued, and the fabric returns to three query credits. A transfer offered in the first cycle after
``fab_in_ready`` rises is taken.

A register access waits for its acknowledge while the core is in reset. A write that is still waiting when the core
reset ends takes effect after the reset, and a write acknowledged before the core reset asserted is undone by it.

A core reset clears ``VECTORS``. A read of ``VECTORS`` whose request is up when ``rst_core_n`` falls returns either a
count from at most 3 cycles of ``clk_core`` after the fall or a count from after the reset, and you should treat it as
either. A read whose request is raised during the core reset or in the first cycle after it returns the count since
the reset, which is 0 until the first vector is scored.

A ``clk_cfg`` reset alone leaves the search running and the registers as they are, and ``VECTORS`` counts on through it.
``cfg_ack`` is low during it, apart from an acknowledge that rises within 2 cycles of ``clk_cfg`` after ``rst_cfg_n``
falls, which still delivers valid read data. A read whose acknowledge has not risen by then is abandoned, and you must
raise it again. A request raised during the reset or in the first cycle after it is served once the slice is ready. A
write whose request was raised at least four ``clk_cfg`` cycles before ``rst_cfg_n`` fell takes effect, and for a
request raised during an earlier ``clk_cfg`` reset the four cycles count from that reset's rising edge; a write raised
later may or may not take effect.

Latency and throughput
----------------------

The fabric latency is the number of cycles from the request's transfer on ``fab_req_*`` to the transfer of its first
beat. The lane buffers hold 340 vectors, which sustain two vectors every three cycles while no request's fabric
latency exceeds 450 cycles, whether the latency is constant or varies from request to request. The derivation is in the specification's section Throughput. From an idle engine, a query's first list request
leaves at most 1,560 cycles after its second beat is taken, and 3 cycles later for each empty list before its first
non-empty one.

A vector is in contention when it waits for a residual buffer or for a lane still busy with an earlier backlog. A
query is in contention when ``res_ready`` is low, or when the east port is still sending an earlier query's result
beats as the query's count is reached (16 beats and the hand-off to the next query take 17 cycles, so this happens
only to a query of fewer than about 12 vectors right behind a query with many results). Without contention, a query's
first result beat is offered at the east port (``res_valid`` sampled high) at most 24 cycles after the clock edge that
transfers the query's final list beat, and each vector's distance enters the top-k queue at most 20 cycles after the
edge that transfers the list beat that completes it.