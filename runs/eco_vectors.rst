Release 1.1 vector count ECO, first build
=========================================

The ``VECTORS`` register (Interface of the IVF slice, section Registers) is built as a functional ECO on the release
1.0 database (``make eco-final``, working tree after commit ``a8940e3``). The RTL and bench change is
``eco/vectors.patch``, applied by make to a copy under ``build/ivf_slice_eco/src``. The ECO did not reach a routed
database in this build, so release 1.1 is not built or signed off.

Function
--------

``signoff run signoff/ivf_slice_eco.toml --only lock,design,bench,coverage,mutants -j 4`` on the patched tree:
lock, design, bench (15 of 15), coverage (100% lines, 99.6% branches by the design's own bench) and mutants
(30 of 30 over all modules, 19 of 20 in control logic) pass. The survivor is mutant 104 of runs/mutants.rst, shown
equivalent there. ``scripts/vectors_wrap.sh`` of the patched tree counts ``cfg_regs`` through 2^32 + 16 increments in
about 75 s and fails on a copy that saturates at 2^32 - 1.

Patch, placement and global route
---------------------------------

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
--------------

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
-------------

The first pass of the 1.0 route (``make route-memory-probe``, ``flow/route_memory_probe.tcl``) was run with jemalloc
preloaded (``ROUTER_ALLOC=jemalloc``): its peak was 46,041 MB against 47,835 MB with glibc, and its memory fell to
4.8 GB at the end of the pass against 45 GB. The peak is therefore live memory, not the heap's. The router's source
gives the cause: each batch of the first pass holds up to 1,024 finished workers of 7 x 7 GCells until the batch is
written back, about 30 to 40 MB each, and neither the batch size nor the workers' 2 um halo can be set from Tcl. The
only bound reachable in this build is the worker size, through the router's single-step mode
(``detailed_route -single_step_dr`` then ``drt::step_dr 4 0 3 8 0 8 0.95 1 1``), estimated at about 25 GB for size 4.
That run was not made. The README's note on swap stays.

What was not run
----------------

The ECO's final stage, views, sign-off, own checks and release run; the buffered repair round ``ECO_ROUND=1`` on the
1.0 database; the router probe with the smaller worker size.
