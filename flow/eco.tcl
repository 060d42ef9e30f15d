# Last timing repair on the routed block

source flow/setup.tcl
load_design $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set start [clock seconds]

# Describe each net by its pins, their cells and the cells' places
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Read the extracted parasitics of the routed block
# The kit has one set of extraction rules, so both corners take the same SPEF.
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}
foreach corner {SS FF} {
    puts [format "eco: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set setup_failing [expr {[sta::worst_slack -max] < 0}]
set hold_failing [expr {[sta::worst_slack -min] < 0}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail,\
    $electrical slew and capacitance limits are broken"

# Leave a clean block as it is
if {!$setup_failing && !$hold_failing && !$electrical} {
    puts "eco: nothing to repair"
    write_db $build_dir/5_3_eco.odb
    puts "eco: wrote $build_dir/5_3_eco.odb unchanged after [expr {[clock seconds] - $start}] s"
    exit
}

# Open the routing for changes
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
set before [net_pins $block]
set locked {}
foreach inst [$block getInsts] {
    dict set locked [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Repair on extracted wires
# The changed nets are timed without wires until they are routed again (EST-0027), so setup is repaired with 10 ps
# and hold with 5 ps to spare.
# The scan enable and test enable trees are constant under the SDC's case analysis, which repair_design skips, so the
# analysis is lifted for it as in the placement and clock tree stages. The routed wires put 162 clock gate test
# enables on one buffer at 0.62 ns of slew.
if {$electrical} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$setup_failing} {
    repair_timing -setup -repair_tns 100 -setup_margin 10
}
if {$hold_failing} {
    repair_timing -hold -hold_margin 5

    # Give each endpoint still failing hold a buffer of its own
    # Hold repair buffers the driver's net, which delays the driver's other loads too. A buffer in front of the
    # failing pin alone delays nothing else, and the repair after it can add more on that net. Only endpoints with
    # 200 ps of setup slack or more at SS get one, which takes in the scan inputs, whose setup in func mode is a
    # whole cycle.
    # The paths are read out before any slack query, which would free them.
    set failing [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0] {get_full_name [$path pin]}]
    set endpoints [lmap name $failing {expr {[get_property [get_pins $name] slack_max] >= 200.0 ? $name : [continue]}}]
    set isolated 0
    foreach name $endpoints {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
            -buffer_name hold_delay_$isolated -net_name hold_delay_net_$isolated
        incr isolated
    }
    puts "eco: gave $isolated hold endpoints a buffer of their own"
    if {$isolated} {
        repair_timing -hold -hold_margin 5
    }
}

# Legalize only new and resized cells
# Untouched cells are locked, so the legalizer moves no neighbour whose wires would then have to be routed again.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locked $name] && [lindex [dict get $locked $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $locked [$inst getName]] 1]
    }
}
check_placement -verbose

# Take up the wires of every net whose pins changed
set after [net_pins $block]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Route the changes on 8 threads, as in the first routing
set_thread_count 8
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set_thread_count $threads
puts "eco: routed after [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
}

# Fill and connect the supplies
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
check_placement -verbose
global_connect

write_db $build_dir/5_3_eco.odb
puts "eco: wrote $build_dir/5_3_eco.odb after [expr {[clock seconds] - $start}] s"
