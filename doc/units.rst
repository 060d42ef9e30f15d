Units and their connections
===========================

This is the internal contract between the units of ``ivf_slice``. Every unit is a module of its own in ``rtl/``, runs
on ``clk_core`` unless noted, and takes the synchronous active-high reset ``rst`` from the top's reset synchronizer.
Signals between units are registered at the producer's output unless the table says otherwise, and a consumer may add
registers where a fixed delay is harmless (it is, wherever a signal travels with its own valid or phase field).

``LANES`` is a parameter of the top (planned 4, legal 3 to 5). Vector numbers are 20 bits wide (``VW`` = 20), count
every list vector in arrival order from 0 after a core reset, continuously across clusters and queries, and wrap.
Compare them only by modular difference: ``a`` is at or beyond ``b`` when ``(a - b) mod 2^20 < 2^19``. The lanes take
the vectors strictly in turn, lane 0 first after a core reset and on across the wrap, so a lane's next vector number is
its last plus ``LANES``, modulo 2^20.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_fabric_ingress``
     - ``fabric_ingress``
     - West pin registers for ``fab_*``, beat kind decode, request counting and the ``fab_in_last`` check, the
       query and table chunk buffer and the 256-bit forward bus east, the request output register and its skid buffer
   * - ``u_query_buffer``
     - ``query_buffer``
     - Three query slots, slot order, credits
   * - ``u_centroid_store``
     - ``centroid_store``
     - Three ``sram_256x256`` (``u_sram0`` to ``u_sram2``), centroid row writes, the fixed read schedule
   * - ``u_coarse_ranker``
     - ``coarse_ranker``
     - 16 dimensions a cycle, one centroid in six cycles
   * - ``u_probe_sorter``
     - ``probe_sorter``
     - The ``NPROBE`` nearest clusters, double-buffered probe list
   * - ``u_list_prefetcher``
     - ``list_prefetcher``
     - ``sram_256x64`` directory (``u_directory``), directory walk, requests, ring credits, run descriptors,
       query descriptors
   * - ``u_residual_unit``
     - ``residual_unit``
     - Query minus centroid into two residual buffers, chunk broadcast
   * - ``u_fill_router``
     - ``fill_router``
     - Vector numbering and word steering to the lanes
   * - ``g_lane[L].u_scan_lane``
     - ``scan_lane``
     - Fill buffer, ring of two ``sram_256x128`` (``u_bank0``, ``u_bank1``), distance datapath, run FIFO,
       candidate buffer
   * - ``u_candidate_merge``
     - ``candidate_merge``
     - One candidate a cycle, strictly in vector order
   * - ``u_topk_queue``
     - ``topk_queue``
     - 16-entry sorted queue, query descriptor FIFO, copy to the result buffer
   * - ``u_result_port``
     - ``result_port``
     - Result buffer, two pipeline registers, east output register and skid buffer
   * - ``u_cfg_bridge``
     - ``cfg_bridge``
     - ``clk_cfg`` pin registers and handshake front end, ``clk_core`` handshake back end
   * - ``u_cfg_regs``
     - ``cfg_regs``
     - Registers of the interface's section Registers
   * - ``u_mbist``
     - ``mbist``
     - March C- controller over all macros
   * - ``u_reset_core``, ``u_reset_cfg``
     - ``reset_sync``
     - Two-flop reset synchronizers with the ``test_mode`` bypass

Wrappers
--------

``sram_256x256``, ``sram_256x128`` and ``sram_256x64`` hold the macro instance ``u_ram`` and the BIST multiplexer.
Their ports are the same apart from the data width ``W``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Macro clock (``sram_256x64`` gates it to its accesses inside)
   * - ``ce``, ``we``
     - in
     - 1
     - Access and write this cycle
   * - ``addr``
     - in
     - 8
     - Word address
   * - ``wdata``
     - in
     - W
     - Write data
   * - ``rdata``
     - out
     - W
     - Read data, straight from the macro: valid only in the cycle after a read (``ce`` and not ``we``), undefined
       otherwise, so register it in that cycle
   * - ``scan_en``, ``rst``
     - in
     - 1
     - Test enable and reset for the inside clock gate (``sram_256x64`` only)
   * - ``bist_sel``
     - in
     - 1
     - BIST owns the macro
   * - ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_pattern``
     - in
     - 1, 1, 8, 1
     - BIST access; ``bist_pattern`` is replicated over the word. The wrapper registers these once.
   * - ``bist_check``
     - in
     - 1
     - Compare the macro's read data with ``bist_pattern`` in this cycle (registered with the others)
   * - ``bist_mismatch``
     - out
     - 1
     - Registered result of a compare

``clock_gate`` (``clk``, ``enable``, ``test_en``, ``gclk``) wraps the kit's ICG cell. Hold ``enable`` high while the
domain's reset is asserted. ``sync_2ff`` (``clk``, ``rst``, ``d``, ``q``, parameter ``RESET_VALUE``) holds the two
flops ``first_stage`` and ``second_stage``.

Connections between units
-------------------------

List beats, ``u_fabric_ingress`` to ``u_fill_router``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``list_valid``
     - 1
     - A list beat of an outstanding request, after the ``fab_in_last`` check
   * - ``list_data``
     - 512
     - The beat, word ``w`` in bits ``128w+127:128w``
   * - ``list_half``
     - 1
     - Only words 0 and 1 carry vector data: the final beat of a request for an odd number of vectors

``list_valid`` is the west input register delayed by one cycle (cycle 1 of the latency table). No beat of a faulty
response is passed on.

Fill words, ``u_fill_router`` to every ``g_lane[L].u_scan_lane``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fill_data``
     - 512
     - The beat from ``list_data``, the same for all lanes
   * - ``fill_words``
     - 6 a lane
     - Bit ``w`` is high when word ``w`` of a vector for this lane is in the beat. Lane ``L`` has bits ``6L+5:6L``
       of the router's port, and all bits are low while ``list_valid`` is low.
   * - ``fill_align``
     - 1 a lane
     - Word ``w`` of the vector is beat word ``w mod 4`` when low and beat word ``(w+2) mod 4`` when high

The router drives these signals combinationally from ``list_valid``, ``list_data`` and its position and lane
registers, so the fill buffer captures the words at the end of the cycle in which the router takes the beat.

The fill buffer of a lane (``u_fill_buffer``) holds ``FILL_SETS`` vectors, six at 3 lanes and two at 4 and 5 lanes. Its
sets are filled in turn, and the next set is used after word 5, which is always the last word of a vector to arrive.
Word 0 records in its set the vector's ring slot, and slots are assigned in order from 0 after a core reset. Words 0
and 1 of slot ``k`` are written at address ``3k`` of banks 0 and 1, words 2 and 3 at ``3k+1`` and words 4 and 5 at
``3k+2``. Each bank takes at most one word a cycle, and none in a cycle in which the lane reads that bank. The word is
taken from the oldest set that holds an unwritten word for the bank, and within that set it is the first such word in
the read order that starts at the phase the lane reads in the next cycle.

A set is taken while it holds a word not yet written into the ring (``set_pending``). It can take word 0 of a new
vector from the cycle in which its last word is written, and a stored word can be replaced from the cycle in which it
is written. The beats are not held back, so the ring credits and the hold-back at 3 lanes must keep the fill within
these limits, which the assertions ``set_overrun`` and ``fill_overrun`` check.

A lane starts its next vector only once that vector's word 5 has reached the fill buffer (at the earliest in the
following cycle), and only while it is not reading or is in the last of its six reads. A lane of three also needs the
number of high ``set_pending`` bits, plus one while part of a vector has arrived (``fill_started``), to be at most four.
A partly filled set that still holds unwritten words is thus counted twice. The fill buffer has no read path to the
datapath, so the first word of a vector is written into its bank in the cycle of the start and read from there in the
next cycle, and each later word is written no later than the cycle before its read.

Requests, ``u_list_prefetcher`` to ``u_fabric_ingress``: ``req_valid``, ``req_addr`` (32), ``req_beats`` (5),
``req_vectors`` (5), and ``req_credit`` back (a pulse when the ingress has taken the last beat of a request). The
prefetcher keeps at most 32 requests outstanding, so the ingress needs no backpressure on this path.

Run descriptors, ``u_list_prefetcher`` to every ``g_lane[L].u_scan_lane`` (broadcast, no backpressure):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``run_valid``
     - 1
     - One non-empty probed cluster of a query, in the order in which its vectors are requested
   * - ``run_first_vector``
     - 20
     - Vector number of the cluster's first vector
   * - ``run_length``
     - 16
     - Vectors in the cluster, 1 or more
   * - ``run_first_id``
     - 24
     - Vector ID of the cluster's first vector
   * - ``run_seq``
     - 4
     - Run number modulo 16; the run's residual is in buffer ``run_seq[0]``

A lane keeps the runs in a FIFO of 16 and drops each run whose end (first vector plus length) its next vector number
has reached. The prefetcher keeps at most 16 runs unpassed, where run ``r`` has passed when every lane's
``lane_done_vector`` is at or beyond its end. A run's descriptor is sent before the request for its first vector.

Lane status, every ``g_lane[L].u_scan_lane`` to ``u_list_prefetcher`` and ``u_residual_unit``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_slot_free``
     - 1
     - Pulse: one ring slot freed, after the last read of its vector
   * - ``lane_done_vector``
     - 20
     - The lane's next vector whose six reads are not all complete; every vector of this lane below it has been read
       and no longer needs its residual chunks
   * - ``lane_idle``
     - 1
     - No word, vector or candidate held in the lane

Each lane has 85 ring slots. The prefetcher holds one credit counter a lane, starting at 85, spends one for each
vector that it requests for that lane, and gets one back on each ``lane_slot_free``.

Residual broadcast, ``u_residual_unit`` to every lane (all fields travel together through any pipeline register):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bcast_phase``
     - 3
     - Chunk index ``p``, counting 0 to 5 and advancing every cycle from reset
   * - ``bcast_chunk0``, ``bcast_chunk1``
     - 144 each
     - Dimensions ``16p`` to ``16p+15`` of residual buffers 0 and 1, dimension ``16p+i`` in bits ``9i+8:9i``,
       two's complement
   * - ``bcast_valid``
     - 2
     - Buffer ``b`` holds a complete residual
   * - ``bcast_seq0``, ``bcast_seq1``
     - 4 each
     - ``run_seq`` of the run whose residual each buffer holds

A lane starts a vector of run ``s`` only when ``bcast_valid[s[0]]`` is high and the buffer's sequence number equals
``s``. The residual unit forms the residual of run ``s`` into buffer ``s[0]`` only after run ``s-2`` has passed.

Query descriptors, ``u_list_prefetcher`` to ``u_topk_queue``: ``qdesc_valid``, ``qdesc_ready``, ``qdesc_tag`` (16),
``qdesc_count`` (20, vectors of the query, 0 for none). One descriptor a query, in query order, sent at the end of its
directory walk. The query's slot frees only after its descriptor has been taken.

Candidates, each lane to ``u_candidate_merge``: ``cand_valid``, ``cand_ready``, ``cand_distance`` (24),
``cand_id`` (24). A lane starts a vector only when it has a free place for its
candidate. The merge takes the lanes strictly in turn, 0 to ``LANES-1``, so candidates reach the top-k in vector
order. The merge passes ``topk_valid``, ``topk_distance``, ``topk_id`` to ``u_topk_queue``, with ``topk_ready`` back.

Latency hooks, read by the project's own latency monitor in simulation: ``u_fill_router.vector_complete`` is high in
the cycle in which the fill router takes (``list_valid`` high) the beat that completes a vector, and
``u_topk_queue.insert_fire`` is high in the cycle in which the queue inserts a candidate. Both happen once a vector
and in vector order. Sampled at rising edges, ``vector_complete`` is seen two edges after the edge that transfers
the completing beat at the pins, so the vector latency is the number of edges from the sample of
``vector_complete`` to the sample of the vector's ``insert_fire``, plus 2.

Results, ``u_topk_queue`` to ``u_result_port``: the 16 entries copied in one cycle with the count of valid entries, the
tag and a free flag back from the result buffer.

Control, ``u_cfg_regs`` to the core: ``ctrl_run``, ``nprobe`` (8), ``bist_start`` (pulse). Status to ``u_cfg_regs``:
``engine_idle``, ``fatal``, ``bist_busy``, ``bist_done``, ``bist_fail``, ``bist_fail_map`` (``4 + 2 LANES``), and
the error pulses ``err_table_drop``, ``err_list_drop``, ``err_query_drop``, ``err_nprobe_range``, ``err_length``,
``err_bist_reject``. The engine starts a ranking or a list request only while ``ctrl_run`` is high and BIST is not
busy. A ranking under way when ``ctrl_run`` falls ends, and data already requested is scored.
