# Router memory probe: the first pass of the block's detailed route
# Loads the global-routed database and runs the router's first pass only (iteration 0), with the settings of
# flow/detail_route.tcl (M2 to M7 signals, M4 to M7 clocks, 8 threads). It writes nothing but its log: the peak that
# the router reports at the end of the pass is the figure compared between allocators (runs/route_memory.rst).
# The allocator is chosen by the caller's environment (make route-memory-probe ROUTER_ALLOC=...).

source flow/setup.tcl
load_design $build_dir/5_1_groute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set start [clock seconds]
if {![grt::have_routes]} {
    error "route_memory_probe: $build_dir/5_1_groute.odb holds no global routes"
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count 8
detailed_route -droute_end_iter 1 -verbose 1
puts "route_memory_probe: first pass done after [expr {[clock seconds] - $start}] s,\
    [drt::detailed_route_num_drvs] violations"
