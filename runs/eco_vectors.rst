Release 1.1 vector count ECO
============================

First build
-----------

The ``VECTORS`` register (Interface of the IVF slice, section Registers) is built as a functional ECO on the release
1.0 database (``make eco-final``, working tree after commit ``a8940e3``). The RTL and bench change is
``eco/vectors.patch``, applied by make to a copy under ``build/ivf_slice_eco/src``. The ECO did not reach a routed
database in this build, so release 1.1 is not built or signed off.

Function
~~~~~~~~

``signoff run signoff/ivf_slice_eco.toml --only lock,design,bench,coverage,mutants -j 4`` on the patched tree:
lock, design, bench (15 of 15), coverage (100% lines, 99.6% branches by the design's own bench) and mutants
(30 of 30 over all modules, 19 of 20 in control logic) pass. The survivor is mutant 104 of runs/mutants.rst, shown
equivalent there. ``scripts/vectors_wrap.sh`` of the patched tree counts ``cfg_regs`` through 2^32 + 16 increments in
about 75 s and fails on a copy that saturates at 2^32 - 1.

Patch, placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   eco_cones: 96 changed registers (72 new), 20 ports, 496 cone gates, 189 boundary nets, 198 gates in the 1.0 cones
   eco_patch: removed 120 gates and 120 nets of the 1.0 cones
   eco_patch: clocked 72 new registers on 21 leaf nets
     chain 15 (clk_cfg): 20 new registers after cfg_rdata[3], 36 -> 56
     chain 13 (clk_core): 52 new registers after probe_clusters[56], 1670 -> 1722
   eco_groute: 20 new cfg_rdata bits placed at (229.189, 220.365) with 12 release 1.0 bits on 2 clock leaves
   [INFO RSZ-0038] Inserted 33 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 326 hold buffers.
   eco_groute: repaired and legalized, SS setup WNS 11.8 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
   eco_groute: repaired and legalized, FF setup WNS 198.4 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
   eco_groute: 934 changed cells, 1454 nets with changed pins, 1855 neighbour cells, wires of 3994 nets taken up

These figures time the rewired nets without wires (1.0 parasitics elsewhere). Two failures were fixed on the way:
the first legalization stopped (DPL-0036) on 33 hold buffers that repair had put at SRAM input pins inside the macro
outlines, beyond the legalizer's search, so changed cells are now moved 1 um past the nearest macro edge first; and
the read-data bits could not all find a clock leaf with a limit of four new sinks a leaf, so they now share the
leaves of their 1.0 bits in turn.

Detailed route
~~~~~~~~~~~~~~

``flow/eco_droute.tcl`` on ``7_2_groute.odb``, 8 router threads, ``ROUTER_MALLOC``. The router ran a whole first pass
over the block although only 4,921 nets had lost their wires, and held as much memory as the block's own route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13292.
   [INFO DRT-0267] cpu time = 02:49:30, elapsed time = 00:23:46, memory = 43689.20 (MB), peak = 47830.97 (MB)
   [INFO DRT-0199]   Number of violations = 746.
   [ERROR DRT-1231] Pin u_residual_unit.g_buffer\[1\].g_part\[2\].part_q\[203\]/SI does not have access point
   ...
   [INFO DRT-0199]   Number of violations = 356.
   eco_droute: routed after 7135 s, 356 violations
   Error: eco_droute.tcl, 106 eco_droute: some nets are not routed

DRT-1231 is reproduced: in the third pass, on the scan input of a flop that the ECO did not change, that is not in
the list of 4,921 rerouted nets and not a row neighbour of a changed cell. Taking up its cell's 4 nets and running the
router again in the same session gave a new first pass (13,643 violations) and then passes that stayed at 356
violations with nets left open. What took the access away was not found in this build. Not yet examined: whether the
flop's access point lies under a new cell placed in a neighbouring row (the neighbour rule looks only along the row),
and whether a second ``detailed_route`` in one session starts from a stale pin access. No database of the failed
route was written, because the script stops before it writes.

Router memory
~~~~~~~~~~~~~

The first pass of the 1.0 route (``make route-memory-probe``, ``flow/route_memory_probe.tcl``) was run with jemalloc
preloaded (``ROUTER_ALLOC=jemalloc``): its peak was 46,041 MB against 47,835 MB with glibc, and its memory fell to
4.8 GB at the end of the pass against 45 GB. The peak is therefore live memory, not the heap's. The router's source
gives the cause: each batch of the first pass holds up to 1,024 finished workers of 7 x 7 GCells until the batch is
written back, about 30 to 40 MB each, and neither the batch size nor the workers' 2 um halo can be set from Tcl. The
only bound reachable in this build is the worker size, through the router's single-step mode
(``detailed_route -single_step_dr`` then ``drt::step_dr 4 0 3 8 0 8 0.95 1 1``), estimated at about 25 GB for size 4.
That run was not made. The README's note on swap stays.

What was not run
~~~~~~~~~~~~~~~~

The ECO's final stage, views, sign-off, own checks and release run; the buffered repair round ``ECO_ROUND=1`` on the
1.0 database; the router probe with the smaller worker size.

Second build: what stopped the route
------------------------------------

Commit ``c4ba32b`` and the records below come from reading the first route's marker file, the router's and global
router's source where they raise the messages, and short probes on the ECO's databases.

Markers. The first route's 356 markers (111 end-of-line keep-out, 90 spacing, 76 shorts, 40 recheck, 26 end-of-line,
13 cut spacing) lay mostly in x 200 to 240 um, y 160 to 222 um, right of the centroid memory ``u_sram0``, where the
new read data bits and the counter's cone had been legalized. Most were on M2 and named a new net, and the shorts
were between 1.0 nets and the M2 shapes of new cells, for example:

.. code-block:: text

   Short  srcs: net:net12598 inst:u_cfg_regs.vectors\[16\]                    on Layer M2
   Short  srcs: net:u_centroid_store.u_sram0.ram_wdata\[80\] inst:u_cfg_regs.vectors\[27\]   on Layer M2
   Short  srcs: net:u_centroid_store.u_sram0.ram_wdata\[81\] net:eco_vectors_net_1   on Layer M2

``SDFHx1`` has its ``D`` and ``SE`` pins and obstructions on M2 (as have the XOR gates and clock gates of the
library), so a new flop placed under a 1.0 M2 wire shorts it. The stage now takes up the wires of every net with an M1
or M2 wire or a V1 or V2 via over a changed cell (its outline grown by 0.1 um), and of every net of the cells within
1 um of a changed cell in its row and the rows above and below. The spread and padding added in the same commit (each
4 um square takes changed cells up to 70% of its free area; two sites of padding each side) moved only 43 and 68
cells: the packing was not the cause.

Guides. The incremental global router routes again only the nets whose pins moved to another gcell after
``global_route -start_incremental``. A probe on ``7_1_patch.odb`` (one net whose pin was disconnected and connected
again, one whose cell moved by 0.54 um) gave the first no guides and the second 11. The three unguided nets of the
first build were nets whose cells did not leave their gcells after the router started. In the stage now, the global
router starts after the last legalization, so that its capacities see the new cells, and one cell of each listed net
is set two gcells aside while it starts and put back after: all 9,628 listed nets got guides from the global router,
and the script that gives guides to a net left without (kept as a guard) gave none.

DRT-1231. The router raises it while it sets up a pin of a net that one of its workers routes, when none of the pin's
access points lies inside the worker's box; pin access itself had found points for every cell pin (``#stdCellPinNoAp
= 0`` in the log). It came each time in the third pass, the last of the three in which the router leaves every net
that still has wires alone, and each time on the scan input of an unchanged ``SDFHx1`` whose scan input net kept its
1.0 wires while its scan enable net (and its data or clock net) had been taken up:
``u_residual_unit.g_buffer[1].g_part[2].part_q[203]/SI`` (first build, and the second attempt here) and
``u_list_prefetcher.credit[1][1]/SI`` (first attempt here). About 12,400 flops are in that state in this build, so
the state alone does not explain which pins fail, and the cause was not found further. The script's answer stays:
take up the failing cell's nets and route again, which costs a whole new run of the router's first passes each time.

Second build: global route and the first route session
------------------------------------------------------

``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco eco`` on commit ``c4ba32b`` (the patch stage of the first build
reused, its inputs unchanged). Global route, 495 s:

.. code-block:: text

   eco_groute: changed cells spread: 43 moved, the farthest by 16.3 um
   eco_groute: repaired and legalized, SS setup WNS 11.8 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
   eco_groute: repaired and legalized, FF setup WNS 198.4 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
   eco_groute: 934 changed cells, 1454 nets with changed pins, 4506 neighbour cells, 217 nets passing over changed
     cells (19 clock nets), wires of 8701 nets taken up, 9628 nets to route, 4901 cells set aside
   eco_groute: 0 routed nets had no guides and got them by script

Detailed route, one session with three attempts, 12,130 s, peak 47,826 MB (8 threads, glibc with its
default thresholds, see "Router settings of the ECO's routes" below):

.. code-block:: text

   attempt 1: pass 0 29,049 violations, pass 1 1,409; DRT-1231 in pass 2 on u_list_prefetcher.credit\[1\]\[1\]/SI
   attempt 2: pass 0 30,458, pass 1 2,821; DRT-1231 in pass 2 on u_residual_unit...part_q\[203\]/SI
   attempt 3: pass 0 30,983, pass 1 3,325, pass 2 2,495, pass 3 1,939, pass 4 1,928; passes 5 to 63 took 0 s each
              and left 1,928
   eco_droute: routed after 12130 s, 1928 violations

The third ``detailed_route`` of the session stopped working after its fifth pass: each later pass took no time and
left the count as it was. The 1,928 markers lie all over the middle band (y 80 to 160 um), not only near the ECO's
cells, and are mostly M2 (969) and M3 (520). The stage wrote ``7_3_droute_failed.odb``. A second ``detailed_route``
in one session had run its passes in the first build, so the stale state is the third call's; the script now takes a
start database (``ECO_DROUTE_START``) so that a route that stopped is taken up in a new session.

Second build: the route resumed in a new session
------------------------------------------------

``ECO_DROUTE_START=build/ivf_slice_eco/7_3_droute_attempt3.odb`` (a copy of the first session's
``7_3_droute_failed.odb``) with ``flow/eco_droute.tcl`` of commit ``200cd1b``, started by hand with the stage's
settings (4 threads for the session, 8 for the router; glibc's thresholds as the ECO's make gave them, see
"Router settings of the ECO's routes" below). Its first pass read the first
session's routing with 21 violations, not 1,928:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0267] cpu time = 02:36:00, elapsed time = 00:21:25, memory = 45585.47 (MB), peak = 47832.64 (MB)

So the third call's 1,928 markers were stale, and its routing was nearly clean. The session then routed clean:

.. code-block:: text

   violations by pass: 21, 21, 21, 8, 8, 0
   eco_droute: routed after 3095 s, 0 violations
   eco_droute: wrote build/ivf_slice_eco/5_3_eco.odb after 3104 s
   peak = 47847.22 (MB)

The ECO's detailed route therefore took two sessions, 12,130 s and 3,104 s, with a peak of 47.8 GB in each, as the
block's own route. Its stamp was then brought up to date by hand (``make ... 5_3_eco.sha256`` and a touch of the
database), so that make goes on from this database. After it, the stage was changed to make one attempt a session:
on DRT-1231 the session takes up the pins' cells' nets, writes ``7_3_droute_resume.odb`` and exits with status 3, and
make starts the next session from it, up to four. That recipe was not run end to end; a clean build is the first to
run it.

Second build: final stage, views and sign-off
---------------------------------------------

``make eco-final`` on the resumed route's database (commit ``0ef8dad``), then ``make eco-update-views``; the whole
sign-off run ``signoff run signoff/ivf_slice_eco.toml -j 8 --out build/signoff/eco_full`` (run E1) and
``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco own-checks`` beside it. Final stage:

.. code-block:: text

   SS: setup WNS 11.3 ps, TNS 0.0 ps; hold WNS 3.5 ps, TNS 0.0 ps
   FF: setup WNS 216.7 ps, TNS 0.0 ps; hold WNS -4.4 ps, TNS -13.3 ps

Run E1 read the same (its configuration had the first exception list, see below):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  frozen       5 of 7 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 31 pins over; worst load_slew16939/A 0.3544 ns (at most 0.32), reg_addr[3]/SE 0.3544 ns
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.00428 ns (at least 0), fab_in_data[55] to u_fabric_ingress.in_data[55]/D;
                5 of 55395 endpoints miss, by 0.01269 ns in all

``equiv`` proves the ECO's final netlist against the resynthesized patched netlist. The ECO cost hold at FF its 1.0
margin and more: run D read +0.3 ps there, and five fabric input paths now miss by up to 4.3 ps, although the
repair before routing had kept +9.0 ps on estimated wires. The slew misses sit on a scan enable net of the new flops
and on ``load_slew16939``, a buffer that ``repair_design`` added before routing: the routed wires are longer than its
estimate. Both need a repair round on the routed database and another incremental route, which was not run.

``frozen`` first failed on its exception list: sign-off names changes by register, by start cell moved or removed
and by clock sink, and fails on an exception that matches no change (856 added gates and buffers), and it read the
logic of 13 release 1.0 registers as changed (``reg_rdata`` bits 0 to 11, whose read multiplexer takes the new
register, and ``u_fabric_ingress.in_data[471]``, after the 52 new scan flops of chain 13). The generator now lists
those registers, the added registers and the start cells moved or removed, and
``signoff run ... --only frozen --out build/signoff/eco_frozen`` on that list passes 7 of 7 (85 logic changes, 126
placement changes and 72 clock sinks allowed).

The own checks on the ECO's final database, netlist and views (``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco
own-checks``) pass except two. ``scripts/check_timing_model.tcl`` fails at SS on ``cfg_rdata[25]``, a new output
bit: its clock-to-output reads 415.4 ps (rise) and 393.9 ps (fall) in the model against 391.4 ps and 373.7 ps in the
database, more than the check's 20 ps apart. ``check_floorplan`` fails its scan balance, because chain 13 now holds 1,722 flops
against 1,664 to 1,670 in chains 0 to 14 (the check allows a spread of 17). The ECO put its 52 new ``clk_core`` flops
on the chain nearest them, as the requirements allow, and did not share them out; the miss stays listed. The scan
shift simulation passes on all 16 chains with the new lengths, as do the reset X check, the latency and power window
benches, the wrap simulation (84 s), the pin map check and the clock report.

Run E1 ended after 3,588 s (the routing check last) with ``SIGNOFF FAIL``: 27 checks pass; ``frozen`` (first
exception list), ``slack`` and ``electrical`` fail as above, and ``record`` has no row for ``ivf_slice_eco`` in
``runs/signoff.csv`` (a run with ``--record`` was not made, since the run fails). ``routing`` and ``drc`` pass. The
ECO's goals pass 8 of 8: 927 cells added (at most 1,500), 120 removed (300), 7 resized (500), 6 moved (500) and 9,046
nets rerouted (15,000), against 146,443 cells and 149,077 nets. ``signoff run --release`` was not run.

Repair round on the routed ECO
------------------------------

Commit ``5ce311c`` added the stage ``7_4_repair`` (``flow/eco_repair.tcl``) between the ECO's first detailed route
(``7_3_droute.odb``) and the final stage, and a second detailed route of its changes into ``5_3_eco.odb``. It was run
on the resumed route's database of the second build (copied to ``7_3_droute.odb``, its stamp written by hand). The
stage extracts the routed wires in a session of its own and reads them back, then:

.. code-block:: text

   start (routed, extracted): SS setup WNS +11.3 ps; FF hold WNS -5.1 ps, TNS -17.7 ps; 39 slew misses at SS
   output-path drivers over 100 ps of slew strengthened (same threshold voltage): 57
   repair_design on the extracted wires: 16 buffers on 13 nets, 0 slew misses left
   hold passes at FF (endpoints under 9 ps buffered towards 12 ps): 101, 41 and 27 buffers, 169 on 101 endpoints
   estimate at the end of the session: SS setup WNS +11.3 ps, FF hold WNS +3.9 ps
   185 cells added, 57 resized, 0 moved; 242 changed cells, 412 nets with changed pins, 1,586 neighbour cells,
     82 nets passing over changed cells (4 clock nets); 3,755 nets to route

The stage took 622 s after loading. Its hold estimate is pessimistic: a buffer's input net loses its extracted wire
in the session, so the wire's delay falls out of the hold path. On ``fab_in_data[2]`` one buffer took the estimate from
-3.1 ps to -7.4 ps, because the net's 14 ps of wire delay vanished and the flop's hold time rose from 2.1 ps to 5.5 ps
with the sharper slew. Only the final stage's extraction tells the margin after the route.

The repair round's route (``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco build/ivf_slice_eco/5_3_eco.odb``, 8 router
threads, glibc's default thresholds):

.. code-block:: text

   session 1: pass 0 16,569 violations (24 min, peak 47,843 MB), pass 1 623,
              pass 2 DRT-1231 on u_result_port.buffer_distance[258]/D; 5 nets taken up, exit status 3
   session 2 (from eco_repair_droute_resume.odb): pass 0 16,605 violations

DRT-1231 came again in the third pass, this time on the data input of a flop none of whose nets was in the list of
routed nets: not a changed cell, not a neighbour. Session 2 began from the global route again (16,605 violations
against 16,569), so a session that stops with DRT-1231 on its first router call leaves none of that call's routing in
the database, whereas in the first ECO route a later call in the same session had left its routing there (the resumed
session then read 21 violations). Session 2 was cut off in its first pass when the machine stopped, and the build
folder did not survive. The route stage now makes up to two attempts a session: on DRT-1231 it takes up the pin's cell's
nets and calls the router again in the same session; if that call stops too, or completes with markers left, the
session writes ``TAG_resume.odb`` and make starts the next session from it.

Third build: release 1.0 again from synthesis
---------------------------------------------

The build folder did not survive the stop, so ``make final`` rebuilt release 1.0 from synthesis on commit ``5ce311c``
(the default ``ECO_ROUND=vt``, 4 threads a stage, 8 for the router), and the ECO's patched RTL was synthesized beside
it (130,646 cells, as the release settings give). Stage ends, from the files' times:

.. code-block:: text

   synthesis 5 min, floorplan, scan and grid 6 min, global placement 42 min, stitch, repair and detailed placement
   8 min, clock tree 30 min, global route 19 min (overflow 0)
   detailed route: pin access 13 min 33 s; pass 0 31,170 violations after 63 min 58 s (peak 46,057 MB);
   pass 1 3,413 after 67 min 55 s (peak 47,776 MB); passes 2 to 4: 1,842, 38, 0 violations
   detail_route: wrote build/ivf_slice/5_2_route.odb after 10912 s
   eco: after the threshold repair, SS setup WNS 1.0 ps, TNS 0.0 ps; hold WNS 5.6 ps
   eco: after the threshold repair, FF setup WNS 197.7 ps, TNS 0.0 ps; hold WNS 0.2 ps

The router's passes took about three times as long as on the machine of the earlier builds (pass 0 21 to 24 min):
pass 0 used 7 h 31 min of processor time against 2 h 36 min there, with no paging while it ran (``vmstat``: no swap in
or out; 2 to 3 GB of the router's memory in the swap file). This machine's cores are slower; the thread count and the
scripts are those of release 1.0.

DRT-1231 in the router's source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read in the router's worker set-up (``FlexDRWorker::initNets_searchRepair`` and ``initNet_term_helper``). A worker takes the pins of a net that already has wires from the wires themselves: each wire end or
via inside the worker's route box that touches a pin shape of the same net makes that pin one of the worker's pins.
For each such pin the worker keeps only the pin's access points that lie inside its route box, and raises DRT-1231
when none does. A net with wires kept from release 1.0 takes this path from the first pass on (the incremental mode of
the first passes sets up nets that have initial routing this way), in every worker across the die, whether or not the
ECO changed anything near it. So a pin fails when a worker's edge crosses it with a wire or via of its net touching the pin on the inside and all
its access points on the outside. The three pins that failed (``SI`` twice and ``D`` of ``SDFHx1`` flops) are
horizontal M2 shapes 123 to 152 nm long with their access points spread along them. Pin access alone on the clock
tree database (``pin_access``, 14 min 27 s, 1.1 GB, 591 unique cells and no pin without access) gave for
``u_list_prefetcher.credit[1][1]/SI`` an M2 shape from x = 196.541 to 196.664 um with M2 access points at 196.569,
196.605 and 196.641 um on its track (preferred 196.569 um); the list read from the database also holds the points
of the same pin in other placements of the cell. The routed database was then read (a probe script run by hand,
``openroad -python``, not part of the flow).

DRT-1231: the cause
~~~~~~~~~~~~~~~~~~~

The routed release 1.0 database stores each net's wire broken where the route that made it had its worker edges,
which lie on the gcell grid (570 nm pitch here). At all three pins that stopped the ECO's routes, a gcell line crosses
the pin's M2 shape and the net's M2 wire is broken exactly on that line, on the pin:

.. code-block:: text

   u_list_prefetcher.credit[1][1]/SI   pin M2 x 196.541-196.664 um, gcell line x = 196.650
     wire M2 (196.641, 92.997) -> (196.650, 92.997) -> (196.929, 92.997)   access points x = 196.569 to 196.641
   u_residual_unit.g_buffer[1].g_part[2].part_q[203]/SI   pin M2 x 192.545-192.668, gcell line x = 192.660
     wire M2 (192.645, 116.217) -> (192.660, 116.217) -> (192.933, 116.217)
   u_result_port.buffer_distance[258]/D   pin M2 x 312.350-312.502, gcell line x = 312.360
     wire M2 (312.129, 86.517) -> (312.360, 86.517) -> (312.381, 86.517)   access points x = 312.363 to 312.471

A worker whose edge lies on that line and that holds the break point (196.650 um) holds none of the pin's access
points (all at 196.641 um or less), which is the condition under which the router raises DRT-1231. The ECO's passes
shift the worker grid by whole gcells from pass to pass, so the failure came when a pass put a worker edge on such a
line, the third pass in every case seen. Nets whose wires the ECO keeps are set up this way in every worker across the
die, which is why unchanged flops far from the change stopped the route. No route of the whole block met this. Why
the later passes of a fresh route, whose nets also have wires, escape it was not read. The flow's earlier guesses (cells at new site offsets, pin access not
recomputed for moved neighbours, the order of legalization and global route) do not apply: pin access found points
for every pin, and the failing pins' cells had not moved.

``flow/eco_split_pins.tcl`` lists every such net: a break point of the net's wire on a gcell line, on a pin shape of
the same net on the point's layer, where the shape reaches across the line. It does not read the access points, so it
lists a superset of the pins that would stop the router. On the routed release 1.0 database it reads 148,246 routed
nets in 32 s and lists 179 pins on 178 nets, among them the three above:

.. code-block:: text

   SDFHx1 SI 79, SE 31, D 29 (M2 pins); SRAM data pins 40 (M4)

The ECO's global route stage, its repair round and the buffered repair round ``ECO_ROUND=1`` (``flow/eco.tcl``) now
take up the wires of the listed nets that they would otherwise keep and route them again (in ``flow/eco.tcl`` on the
guides of the block's own global route, which the routed database keeps, since none of their pins moved). The
router's stop on DRT-1231 and the second attempt in the same session stay in the route stage as a guard. Whether the
ECO then routes in one attempt is decided by the next ECO route, which was started on this commit.

Third build: the ECO's global route with the take-up
----------------------------------------------------

``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco build/ivf_slice_eco/7_3_droute.odb`` on commit ``0566f31`` (its detailed route on the scripts of ``143cdab``, whose changes after it are comments)
(the release 1.0 repair round ran again, since ``flow/eco.tcl`` changed, and gave the same database, so the final
stage did not run again). The patch and global route stages gave the second build's figures, and the take-up added
147 nets (the other 31 of the 178 were among the nets to route already), the three failing pins' nets among them
(``reports/eco_split_pins.rpt``):

.. code-block:: text

   eco_groute: repaired and legalized, SS setup WNS 11.8 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
   eco_groute: repaired and legalized, FF setup WNS 198.4 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
   eco_groute: 147 nets with a wire break point on a pin across a gcell line added to the route
   eco_groute: 934 changed cells, 1454 nets with changed pins, 4506 neighbour cells, 217 nets passing over changed
     cells (19 clock nets), wires of 8848 nets taken up, 9775 nets to route, 5045 cells set aside
   eco_groute: 0 routed nets had no guides and got them by script
   eco_groute: wrote build/ivf_slice_eco/7_2_groute.odb after 841 s

The ECO's detailed route started at once (8 router threads, glibc's default thresholds). Its first pass ended with
31,538 violations after 56 min 8 s (peak 47,832 MB; the second build's first attempt read 29,049 with 147 fewer nets).
The session then ended while the second pass ran, so whether the route now passes its third pass without DRT-1231
is not known, and no ECO database of this build exists beyond ``7_2_groute.odb``.

Fourth build: one take-up for every route of a change
------------------------------------------------------

The build folder did not survive the stop again, so release 1.0 is rebuilt from synthesis (below). Before the ECO's
stages ran again, the take-up of the ECO's global route stage (nets with changed pins, neighbours in three rows,
wires over changed cells, kept wire breaks on pins, cells set aside for the incremental global router, guides by
script) moved into one procedure, ``flow/eco_takeup.tcl``, which the ECO's global route stage, its repair round and the
block's buffered repair round (``ECO_ROUND=1``, ``flow/eco.tcl``) now share. ``ECO_ROUND=1`` had kept an older form:
neighbours in the cell's row only, no wires over changed cells, the incremental global route started before the
repair (so that nets whose pins stayed in their gcells got no new guides), and three ``detailed_route`` calls in one
session, of which the third does no work. It now stops after its global route (``5_3_eco_groute.odb`` and
``reports/eco_round_routed_nets.txt``) and make routes the change with ``flow/eco_droute.tcl``, as the ECO does. A round
with nothing to repair lists no nets, and the route stage then passes its database on.

A smoke test of the procedure (a probe script, not part of the flow) on the block's global route database of this
build, with five flops moved by one site, ran it to the end: 25 nets with changed pins, 51 neighbour cells, 148 nets to
route, 56 cells set aside, none without guides (that database has no wires, so the wire scans found nothing).

Fourth build: release 1.0 again from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final`` on commit ``0a038cf`` (the default ``ECO_ROUND=vt``, 4 threads a stage, 8 for the router), on a machine
of the same kind as the third build's, from an empty build folder. Stage ends, from the files' times (start 11:24):

.. code-block:: text

   synthesis 11:27, floorplan, scan and grid 11:32, global placement 12:13 (41 min), stitch, repair and detailed
   placement 12:21, clock tree 12:52 (31 min), global route 13:10 (18 min; overflow 0)
   detailed route: pin access 12 min 48 s; pass 0 31,170 violations after 50 min 32 s; pass 1 3,413 after
   54 min 23 s; pass 2 1,842 after 23 min 39 s; pass 3 38 after 8 min 48 s; pass 4 0 after 18 s
   [INFO DRT-0267] cpu time = 17:08:25, elapsed time = 02:17:47, memory = 42058.08 (MB), peak = 47774.10 (MB)
   detail_route: routed after 9126 s, 0 violations
   eco: after the threshold repair, SS setup WNS 1.0 ps, TNS 0.0 ps; hold WNS 5.6 ps
   eco: after the threshold repair, FF setup WNS 197.7 ps, TNS 0.0 ps; hold WNS 0.2 ps
   final: done after 353 s; GDS at 16:10, 4 h 47 min from the start

The route's violations after each pass, and the repair round's figures, equal the third build's, so the release
rebuilds the same on this machine; the route took 9,126 s against 10,912 s there, with a peak of 47,774 MB against
47,776 MB.

Fourth build: the ECO's patch and global route with the shared take-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco build/ivf_slice_eco/7_2_groute.odb`` on commit ``ed74b64`` (the take-up
in ``flow/eco_takeup.tcl``) on the rebuilt release 1.0 database gave the third build's figures, count for count, so the
move into the shared procedure changed nothing in the ECO's global route:

.. code-block:: text

   eco_groute: repaired and legalized, SS setup WNS 11.8 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
   eco_groute: repaired and legalized, FF setup WNS 198.4 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
   eco_groute: 147 nets with a wire break point on a pin across a gcell line added to the route
   eco_groute: 934 changed cells, 1454 nets with changed pins, 4506 neighbour cells, 217 nets passing over changed
     cells (19 clock nets), wires of 8848 nets taken up, 9775 nets to route, 5045 cells set aside
   eco_groute: 0 routed nets had no guides and got them by script:
   eco_groute: wrote build/ivf_slice_eco/7_2_groute.odb after 653 s

The ECO's detailed route was not started in this session: on this machine it needs about as long as the block's own
route (its first pass alone took 56 min in the third build), which would have run past the session's end.

Fourth build: the buffered repair round on a copy of the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_ROUND=1``'s script (``flow/eco.tcl`` without ``ECO_VT_ONLY``) was run by hand, as ``make round1-groute`` runs it,
on a copy of this build's routed database and its parasitics in ``build/ivf_slice_round1``, three times. Each run read
the routed block as the default round does (SS setup WNS -9.1 ps, 37 failing endpoints; FF hold WNS -2.7 ps) and
stopped in its setup repair, before any change:

.. code-block:: text

   commit ed74b64 (no incremental global route open during the repair):
     Signal 11 received ... grt::GlobalRouter::addDirtyNet(odb::dbNet*) <- grt::GRouteDbCbk::instItermsDirty
     <- odb::dbInst::swapMaster <- rsz::BaseMove::replaceCell <- rsz::VTSwapSpeedMove::doMove
   the earlier order (global_route -start_incremental before the repair, closed after legalization):
     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15149/Y' and net 'net15149' at grid
     (33345, 93765): found route to 1 pins, expected 24
   no incremental route open, repair_timing -setup with -skip_vt_swap -skip_crit_vt_swap:
     the same signal 11, from rsz::SizeUpMove::doMove

So on this machine's OpenROAD the round cannot resize a cell in that session: with an incremental global route open,
the resizer times the routed nets from global routes that the routed database does not hold, and without one, the
global router's database callback is registered but holds no routing, and the first cell swap crashes in it. The ECO's
global route stage, whose repair resized 2 cells in ``repair_design`` without a crash, and its repair round, which
swaps 57 drivers by ``dbInst::swapMaster`` directly, did not meet it; what registers the callback in this session was
not found. A probe script (not part of the flow) reduced it further: loading the routed database
``5_2_route.odb``, reading the constraints and its parasitics and calling ``repair_timing -setup -repair_tns 100
-setup_margin 10`` crashes the same way on its first move (signal 11, ``VTSwapSpeedMove``), and so it does with the
guides of all 148,246 nets cleared first (on a later move). So the crash needs no step of the round's own script. The
script is left in the form of commit ``ed74b64`` (the first of the three), so ``ECO_ROUND=1`` stays
open: it does not get through its repair, and its route, the aim of the change above, was not reached. The default
round (threshold swaps by the script's own ``swapMaster`` calls) ran clean in the same build.

Router settings of the ECO's routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Makefile defined the router's glibc thresholds (``ROUTER_MALLOC``) in the part that the ECO's make
(``ECO_MODE=1``) leaves out, so every ECO route so far ran with glibc's default thresholds, not with the flow's, as
the records above first said (they are corrected). Their peaks (47,826 to 47,843 MB) equal the block's route with the
thresholds (47,776 to 47,835 MB), which agrees with the earlier finding that the thresholds do not move the peak
(runs/route_memory.rst). The definition now stands where both parts read it, so from this build on every route takes
the same settings.

CI
~~

The function checks alone took 1,096 s on this machine (``make ci-function``, beside the flow's synthesis and
placement), and the flow to scan stitching 49 min at 4 threads (synthesis 3 min, floorplan, scan and grid 4 min,
global placement 41 min). At 6 threads, beside the block's clock tree and global route, the same part took 3,197 s, so
more threads do not shorten it here. ``make ci`` now runs the function checks and the flow side by side, then the
early sign-off run and the own checks side by side; the global placement still keeps CI well past its 20-minute aim.

Fifth build: the ECO and the buffered round get through
-------------------------------------------------------

Fifth build: release 1.0 on a faster machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder did not survive the stop again, and the machine came back as another of the same kind with AMD EPYC
cores in place of the 2.0 GHz Xeon ones (15 cores, 47 GB, the same OpenROAD 26Q2). ``make final`` on commit
``dd845c0`` (its repair round read ``flow/eco.tcl`` of ``28ab1e2``, which differs only in ``ECO_ROUND=1``'s part; the default ``ECO_ROUND=vt``, 4 threads a stage, 8 for the router), from an empty build folder. Stage
ends, from the files' times (start 23:54):

.. code-block:: text

   synthesis 23:56, floorplan, scan and grid 23:59, global placement 00:25 (25 min), stitch, repair and detailed
   placement 00:30, clock tree 00:48 (18 min), global route 01:00 (12 min; overflow 0)
   detailed route: pin access 6 min 36 s; pass 0 31,170 violations after 25 min 44 s; pass 1 3,413 after
   29 min 46 s; pass 2 1,842 after 13 min 2 s; pass 3 38 after 5 min 4 s; pass 4 0 after 15 s
   [INFO DRT-0267] cpu time = 09:01:31, elapsed time = 01:13:57, memory = 41237.04 (MB), peak = 47822.79 (MB)
   detail_route: routed after 4898 s, 0 violations
   eco: after the threshold repair, SS setup WNS 1.0 ps, TNS 0.0 ps; hold WNS 5.6 ps
   eco: after the threshold repair, FF setup WNS 197.7 ps, TNS 0.0 ps; hold WNS 0.2 ps
   final: done after 251 s; GDS at 02:43, 2 h 49 min from the start

The violations after each pass and the repair figures equal the third and fourth builds', so the release rebuilds
the same on this machine too. The route took 4,898 s against 9,126 s on the Xeon machine, with the same peak
(47,823 MB against 47,774 MB), and the swap file held up to 2 GB of it.

Fifth build: the new registers over six chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run E1's own checks failed the scan balance: the patch spliced all 52 new ``clk_core`` registers into chain 13, the
chain with the cheapest link, which then held 1,722 flops against 1,664 to 1,670 in the others (limit 17, 1% of the
mean length). ``flow/eco_patch.tcl`` now lets a chain take new registers only up to one less than that allowance
above the shortest chain of its clock, and splits the run in its placement order over the chains whose links cost
least. It lists the release 1.0 register after each run (``reports/eco_scan_next.txt``), whose scan input source
changes, and ``scripts/eco_frozen_list.tcl`` now takes the ``clk_core`` ones from that list for the frozen table in
place of the one name it held. On this build's database (``make ECO_MODE=1 ...``, commit ``7a2c4b1``):

.. code-block:: text

   chain 15 (clk_cfg): 20 new registers between cfg_rdata[3] and cfg_rdata[4], 36 -> 56
   chain 13 (clk_core): 10 new registers between probe_clusters[56] and u_fabric_ingress.in_data[471], 1670 -> 1680
   chain 11 (clk_core): 10 new registers between u_coarse_ranker.quad_sum[3][8] and u_fabric_ingress.in_data[472], 1670 -> 1680
   chain 12 (clk_core): 10 new registers between u_coarse_ranker.accumulator[4] and u_fabric_ingress.in_data[474], 1670 -> 1680
   chain 10 (clk_core): 11 new registers between u_coarse_ranker.square[1][71] and u_fabric_ingress.in_data[476], 1669 -> 1680
   chain  9 (clk_core): 10 new registers between u_coarse_ranker.g_square[14].diagonal[12] and u_fabric_ingress.in_data[473], 1670 -> 1680
   chain  8 (clk_core): 1 new registers between bist_start and u_cfg_regs.error[1], 1670 -> 1671

The core chains now hold 1,664 to 1,680 flops (spread 16). The global route stage gave nearly the fourth build's
figures, with 24 more nets to route for the five more splices:

.. code-block:: text

   eco_groute: repaired and legalized, SS setup WNS 11.8 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
   eco_groute: repaired and legalized, FF setup WNS 198.4 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
   eco_groute: 147 nets with a wire break point on a pin across a gcell line added to the route
   eco_groute: 933 changed cells, 1458 nets with changed pins, 4529 neighbour cells, 217 nets passing over changed
     cells (19 clock nets), wires of 8873 nets taken up, 9799 nets to route, 5068 cells set aside
   eco_groute: wrote build/ivf_slice_eco/7_2_groute.odb after 526 s

Fifth build: the ECO's detailed route, clean in one call
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco build/ivf_slice_eco/7_3_droute.odb`` (commit ``7a2c4b1`` for the
ECO's stages) routed the 9,799 nets of the global route stage in one router call, with no DRT-1231 in any pass, on
8 threads:

.. code-block:: text

   pass 0 31,338 violations after 29 min 26 s (peak 47,719 MB); pass 1 1,606 after 25 min 37 s; pass 2 686 after
   6 min 47 s; pass 3 12 after 2 min 35 s; passes 4 to 6 2, 2, 0 after 39 s
   [INFO DRT-0267] cpu time = 07:51:14, elapsed time = 01:05:09, memory = 43455.34 (MB), peak = 47811.30 (MB)
   session from build/ivf_slice_eco/7_2_groute.odb, attempt 1: completed, 0 violations
   eco_droute: routed after 4397 s, 0 violations

This is the first ECO route that completes in its first call: the first build's took two sessions and the third
build's stopped in its second pass. The take-up of the 147 nets whose stored wires break on a pin across a gcell
line (``flow/eco_split_pins.tcl``) removed the cause that the earlier records traced, and no other pin lost its access.
The router still routes the whole block again from the guides: its first pass has as many violations as the block's
own first route (31,170), it takes as long on this machine (1 h 5 min against 1 h 14 min) and it needs the same
memory (peak 47,811 MB, up to 7 GB of it in the swap file).

Fifth build: the repair round on the routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair round (``flow/eco_repair.tcl``, stage ``7_4_repair``) ran on the routed ECO for the first time with the
shared take-up. On the extracted wires the route had left setup at SS at +8.3 ps and hold at FF at -2.7 ps, with 69
slew misses with the test enables free:

.. code-block:: text

   eco_repair: routed, SS setup WNS 8.3 ps, TNS 0.0 ps; hold WNS 1.5 ps, TNS 0.0 ps
   eco_repair: routed, FF setup WNS 216.6 ps, TNS 0.0 ps; hold WNS -2.7 ps, TNS -14.0 ps
   eco_repair: routed, 69 slew and 0 capacitance violations with the test enables free
   eco_repair: 55 slow drivers on output port paths strengthened: ...
   eco_repair: hold pass 1, 119 endpoints below target, 119 buffered
   eco_repair: hold pass 2, 35 endpoints below target, 35 buffered
   eco_repair: hold pass 3, 25 endpoints below target, 25 buffered
   eco_repair: 192 cells added, 55 resized, 0 moved; 179 hold buffers on 119 endpoints, 7 of them still below 12.0 ps
   eco_repair: repaired, FF setup WNS 216.6 ps, TNS 0.0 ps; hold WNS 4.8 ps, TNS 0.0 ps
   eco_repair: repaired, 0 slew and 0 capacitance violations with the test enables free
   eco_repair: 247 changed cells, 430 nets with changed pins, 1754 neighbour cells, 92 nets passing over changed cells
     (4 clock nets), wires of 4178 nets taken up, 4370 nets to route, 2054 cells set aside
   eco_repair: wrote build/ivf_slice_eco/7_4_repair.odb after 721 s

The figures after the repair time the new nets without wires. The seven endpoints left below 12 ps are six fabric
inputs and a register address scan input, which three buffers each did not lift that far.

The repair round's route (stage ``5_3_eco``) was clean in its first call as well:

.. code-block:: text

   pass 0 21,199 violations after 29 min 0 s; pass 1 941 after 29 min 24 s; pass 2 393 after 5 min 29 s;
   pass 3 0 after 2 min 14 s
   [INFO DRT-0267] cpu time = 07:51:44, elapsed time = 01:06:10, memory = 43684.54 (MB), peak = 47835.17 (MB)
   session from build/ivf_slice_eco/7_4_repair.odb, attempt 1: completed, 0 violations
   eco_droute: routed after 4501 s, 0 violations

So both routes of a change on the routed block now complete, each in one router call of about 75 minutes on this
machine, and the ECO's database is built through its repair round for the first time.

Fifth build: why the buffered round crashed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crash was reproduced on a small block, the flow scripts' ``gcd`` example on the same kit, routed by the stock
flow with two thresholds and a 250 ps clock, in probe scripts that are not part of the project. A fresh session that
reads the routed database, the constraints and both corners' parasitics and calls ``repair_timing -setup`` stops on
the first move that changes a net:

.. code-block:: text

   [INFO RSZ-0094] Found 52 endpoints with setup violations.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)
   (gdb) => <addDirtyNet+296>: movb $0x1,0x79(%rax)    rax = 0x0

The cause, from the installed ``repair_timing`` procedure and the OpenROAD sources of the estimator and the global
router:

- ``repair_timing`` sets the parasitics source to ``detailed_routing`` whenever ``design_is_routed`` holds, whatever
  ``estimate_parasitics`` chose before; ``read_spef`` sets none.
- For that source, the guard that the resizer's setup and hold repair build (``IncrementalParasiticsGuard``) creates
  an incremental global route, which hooks the global router's database callbacks to the block.
- Nothing loads the router in a session that starts from a database, so its table of nets is empty. The first
  callback (a cell swap, a pin swap or a buffer) looks a net up in that table, gets a null pointer and writes to it.
- ``global_route -start_incremental`` before the repair fills the table but loads no routes, so the resizer's buffer
  move finds no route for its net (RSZ-0074, as in the block's round). A full ``global_route`` on a routed database
  routes no net and leaves the same state.

``grt::have_routes`` loads the guides stored in the database into the router. With it before the repair, and the
incremental global route opened only after the repair, the probe block's round ran through: 13 setup buffers, 12 hold
buffers and 111 resized cells, then the incremental global route, the legalization and a detailed route that ended
with 0 violations (hold at the fast corner from -19.8 ps to +0.01 ps after extraction). It works only if every net
has guides; with an incremental global route open during the repair and propagated clocks, the router stopped with
GRT-0228 (an edge usage of 65,534). ``flow/eco.tcl`` now calls ``grt::have_routes`` after the routing layers are set
and before the repair, and stops when it returns 0; the take-up (``flow/eco_takeup.tcl``) already opens the
incremental global route after the legalization.

On this build's routed block the round then got past the crash but stopped on the next move, with and without the
resizer's buffering moves (``-skip_buffering -skip_gate_cloning``):

.. code-block:: text

   [WARNING EST-0026] Missing route to pin _169214_/B in net net15165.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12364/Y' and net 'net12364' at grid
   (76665, 117705): found route to 54 pins, expected 56

Every pin of every net with guides lies under one of its guides (a probe script over all 148,246 nets found none
outside), so the routes that ``have_routes`` builds from the guides reach fewer pins than the guides cover; why was
not found. The round therefore does without the resizer's timing repair: setup and the SRAM leads are repaired by the
default round's threshold swaps, which need no routing, and hold by a buffer in front of each endpoint below 9 ps at
FF (``insert_buffer``, up to 12 ps, three passes, endpoints with 100 ps of setup slack at SS), as in the ECO's repair
round. New cells are legalized with every other cell locked, then the take-up routes the change globally. On a copy
of this build's routed block (``make round1-groute``, run by hand with the same commands) it ran through for the first
time:

.. code-block:: text

   eco: 3 threshold swaps for SRAM leads, 16 for setup
   eco: hold pass 1, 295 endpoints below target, 295 buffered
   eco: hold pass 2, 58 endpoints below target, 58 buffered
   eco: hold pass 3, 45 endpoints below target, 45 buffered
   eco: 398 hold buffers on 295 endpoints
   eco: repaired, SS setup WNS 1.0 ps, TNS 0.0 ps; hold WNS 16.2 ps, TNS 0.0 ps
   eco: repaired, FF setup WNS 197.7 ps, TNS 0.0 ps; hold WNS 5.6 ps, TNS 0.0 ps
   eco: 398 changed cells, 692 nets with changed pins, 2974 neighbour cells, 126 nets passing over changed cells
     (12 clock nets), wires of 6804 nets taken up, 7202 nets to route, 3435 cells set aside
   eco: wrote build/ivf_slice_round1/5_3_eco_groute.odb after 727 s

The new wires are not in these figures: the buffered nets are timed without them. Three passes left FF hold at
+5.6 ps, short of the 8 ps aimed at. The round's detailed route (``make round1``) was not run in this session, since
the ECO's routes needed the machine's memory, so ``ECO_ROUND=1`` is not yet shown to route clean.
