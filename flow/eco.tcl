# Last timing repair on the routed block

source flow/setup.tcl
load_design $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set start [clock seconds]

# Rename nets that share a name with an instance
# The SRAM clock taps and repeaters share their names with their output nets, and the output registers theirs with
# port nets once escapes are removed. A SPEF reader takes such a net's nodes for the instance's pins and leaves the
# net without wires, so the round renames them as the final stage does and extracts the block again.
set instance_names {}
foreach inst [$block getInsts] {
    dict set instance_names [string map {\\ {}} [$inst getName]] 1
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names [string map {\\ {}} $name]]} continue
    set stem [regsub -all {[][\\]} $name _]
    set suffix 0
    while {[$block findNet ${stem}_net$suffix] ne "NULL" || [$block findInst ${stem}_net$suffix] ne "NULL"} {
        incr suffix
    }
    $net rename ${stem}_net$suffix
    incr renamed
}
puts "eco: renamed $renamed nets that shared a name with an instance"

# Extract the renamed block in a session of its own
# Extraction drops the router's patch shapes from its session, so it runs on a copy and this session keeps them.
write_db $build_dir/5_3_eco_input.odb
exec env EXTRACT_DB=$build_dir/5_3_eco_input.odb EXTRACT_SPEF=$build_dir/5_3_eco_input.spef \
    openroad -exit -no_init -threads $threads -log $build_dir/logs/5_3_eco_extract.log flow/extract.tcl >@ stdout 2>@ stderr
file delete $build_dir/5_3_eco_input.odb

# Read the extracted parasitics
# The kit has one set of extraction rules, so both corners take the same SPEF.
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_eco_input.spef
}
# Stop on any driver without parasitics whose net has a load
# The tree's dummy loads and the unused register port bits drive nets without loads, which have no wires.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::teeStringEnd] \n]
set listing [lsearch -regexp $annotation {Found \d+ unannotated drivers}]
set partial [lsearch -regexp $annotation {Found \d+ partially unannotated drivers}]
if {$listing < 0 || $partial < 0} {
    error "eco: the annotation report has no driver counts"
}
regexp {Found (\d+) partially} [lindex $annotation $partial] -> partially
set loaded {}
foreach line [lrange $annotation [expr {$listing + 1}] [expr {$partial - 1}]] {
    set name [string trim $line]
    if {$name eq ""} continue
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: unannotated driver $name not found"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} continue
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    if {$loads || [llength [$net getBTerms]] > ($slash < 0)} {
        lappend loaded $name
    }
}
puts "eco: [expr {$partial - $listing - 1}] lines of unannotated drivers, [llength $loaded] with loads,\
    $partially partially annotated"
if {[llength $loaded] || $partially} {
    error "eco: drivers without parasitics: [lrange $loaded 0 9]"
}

# Take the clock tree's buffers and gates to SLVT
# The reset pins' bound into their synchronizers counts from the mean clock arrival, and the single tree of the
# gate copies and delay buffers put that arrival about 40 ps later than the first block's, past what the bound leaves
# (435 ps at SS less the pin's own path). The SLVT cells have the LVT cells' layouts, so the swap needs no routing.
# The tree stage now builds the tree in SLVT, so this step finds only cells that a later repair put on a clock net,
# and its count says how many.
# Every buffer and clock gate reached from a clock port through buffers and gate clock pins is swapped, and the
# constraints are read again so that the port budgets count from the new mean arrival.
proc clock_cells {block} {
    set found [dict create]
    set nets [lmap name {clk_core clk_cfg} {$block findNet $name}]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [$inst findITerm Y]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [$inst findITerm GCLK]
                } else {
                    continue
                }
                if {[dict exists $found [$inst getName]]} continue
                dict set found [$inst getName] $inst
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}
set swapped 0
set clock_cell_count 0
foreach inst [clock_cells $block] {
    incr clock_cell_count
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast]} continue
    set fast_master [[ord::get_db] findMaster $fast]
    if {$fast_master eq "NULL"} {
        error "eco: no SLVT master $fast for [$inst getName]"
    }
    $inst swapMaster $fast_master
    incr swapped
}
puts "eco: $swapped of $clock_cell_count clock tree cells taken to SLVT"
read_sdc constraints/func.sdc

foreach corner {SS FF} {
    puts [format "eco: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set setup_failing [expr {[sta::worst_slack -max] < 0}]
set hold_failing [expr {[sta::worst_slack -min] < 0}]
# Count slew and capacitance misses with the test enables free, as sign-off counts them
unset_case_analysis [get_ports {scan_en test_mode}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail,\
    $electrical slew and capacitance limits are broken"

# Leave a clean block as it is
# ECO_SWAP_ONLY keeps the SLVT tree and changes nothing that needs routing, for a round whose route cannot complete.
if {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)} {
    puts "eco: swap only, no repair"
    write_db $build_dir/5_3_eco.odb
    puts "eco: wrote $build_dir/5_3_eco.odb with the SLVT tree after [expr {[clock seconds] - $start}] s"
    exit
}
# ECO_VT_ONLY repairs setup and hold by threshold swaps alone: an SLVT, LVT or RVT cell has its twins' layout, so
# the swap needs no routing, and the round stays clear of the incremental route that stopped twice with DRT-1231
# (runs/eco_round.rst). The resizer's own threshold repair (repair_timing -sequence vt_swap) crashed in this session
# on its first swap, in the global router's callback (no global route is loaded here), so the swaps are made here:
# each pass takes every cell on the data path of each failing endpoint one threshold step faster for setup (RVT to
# LVT, LVT to SLVT) where the cell keeps 5 ps of hold, or one step slower for hold (SLVT to LVT, LVT to RVT) where it
# keeps 30 ps of setup, for at most ten passes. Electrical misses, which need buffers, are counted and left.
proc vt_twin {master step} {
    set order {R L SL}
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return ${stem}_ASAP7_75t_[lindex $order $index]
}

# The cells of a path's data part, read from the endpoint back to the launching register, macro or input port, as a
# dictionary from each cell's database name to its timing and database objects
proc data_path_cells {path_end} {
    set cells [dict create]
    set first 1
    foreach pin [[$path_end path] pins] {
        # The first pin is the endpoint: a register or macro input, or an output port
        if {$first} {
            set first 0
            continue
        }
        if {[get_property $pin is_port]} break
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} break
        if {[get_property $pin direction] eq "output"} {
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} break
            dict set cells [$inst getName] [list $cell $inst]
        }
        if {[get_property $pin is_register_clock]} break
    }
    return $cells
}

proc vt_repair {kind} {
    if {$kind eq "setup"} {
        lassign {max SS 1 slack_min 5.0} delay scene step guard_property guard
    } else {
        lassign {min FF -1 slack_max 30.0} delay scene step guard_property guard
    }
    set total 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max 0]
        if {![llength $ends]} break
        set cells [dict create]
        foreach path_end $ends {
            set cells [dict merge $cells [data_path_cells $path_end]]
        }
        set swaps 0
        dict for {name objects} $cells {
            lassign $objects cell inst
            set twin [vt_twin [[$inst getMaster] getName] $step]
            if {$twin eq ""} continue
            set worst 1e9
            foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
                set worst [expr {min($worst, [get_property $pin $guard_property])}]
            }
            if {$worst < $guard} continue
            set master [[ord::get_db] findMaster $twin]
            if {$master eq "NULL"} {
                error "eco: no master $twin for $name"
            }
            $inst swapMaster $master
            incr swaps
        }
        puts "eco: $kind threshold pass $pass, [llength $ends] endpoints failing, $swaps cells swapped"
        incr total $swaps
        if {!$swaps} break
        # A swap drops the parasitics of the cell's nets in this session (the setup WNS read -954 ps after three
        # swaps, and -9.1 ps once the database was read again), and the nets are unchanged, so the extraction is
        # read again before the next pass.
        foreach corner {SS FF} {
            read_spef -corner $corner $::build_dir/5_3_eco_input.spef
        }
    }
    return $total
}

# Bring an SRAM clock that leads its registers by more than 62 ps back into the specified 50 +- 15 ps
# The lead is the mean clock arrival at SS of the registers that drive the macro's inputs less the macro's own clock
# arrival, as the tree stage sets it. The buffer beside the macro's pin (behind the directory's clock gate, the
# buffer in front of the gate) goes one threshold step slower, at most twice, which delays that macro's clock alone.
# On the third pass's routed block, lane 2 bank 1 led by 66.2 ps where the tree stage had set 61.6 ps.
proc sram_leads {block} {
    set leads {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set inputs [get_pins $name/* -filter "direction==input && name!=clk"]
        set arrivals {}
        foreach startpoint [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $startpoint is_register_clock]} {
                lappend arrivals [get_property $startpoint arrival_max_rise]
            }
        }
        set clock [get_property [get_pins $name/clk] arrival_max_rise]
        lappend leads [list $inst [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $clock}]]
    }
    return $leads
}

proc sram_pin_buffer {inst} {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
        set cell [[[[$cell findITerm CLK] getNet] getFirstOutput] getInst]
    }
    return $cell
}

proc repair_sram_leads {block} {
    set swaps 0
    for {set step 0} {$step < 2} {incr step} {
        set changed 0
        foreach entry [sram_leads $block] {
            lassign $entry inst lead
            if {$lead <= 62.0} continue
            set buffer [sram_pin_buffer $inst]
            set twin [vt_twin [[$buffer getMaster] getName] -1]
            if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
            puts [format "eco: %s leads by %.1f ps at SS; %s to %s" [$inst getName] $lead [$buffer getName] $twin]
            $buffer swapMaster [[ord::get_db] findMaster $twin]
            incr changed
        }
        if {!$changed} break
        incr swaps $changed
        foreach corner {SS FF} {
            read_spef -corner $corner $::build_dir/5_3_eco_input.spef
        }
    }
    foreach entry [sram_leads $block] {
        lassign $entry inst lead
        puts [format "eco: %s leads by %.1f ps at SS" [$inst getName] $lead]
    }
    return $swaps
}

if {[info exists ::env(ECO_VT_ONLY)] && $::env(ECO_VT_ONLY)} {
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    set lead_swaps [repair_sram_leads $block]
    set setup_swaps [vt_repair setup]
    set hold_swaps [vt_repair hold]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            error "eco: the threshold repair added $name"
        }
        set old_master [dict get $masters_before $name]
        set new_master [[$inst getMaster] getName]
        if {$old_master eq $new_master} continue
        if {[regsub {_ASAP7_75t_S?[LR]$} $old_master {}] ne [regsub {_ASAP7_75t_S?[LR]$} $new_master {}]} {
            error "eco: the threshold repair resized $name from $old_master to $new_master"
        }
        incr changed
    }
    if {[llength [$block getInsts]] != [dict size $masters_before]} {
        error "eco: the threshold repair removed cells"
    }
    puts "eco: $changed cells on another threshold ($lead_swaps for SRAM leads, $setup_swaps for setup,\
        $hold_swaps for hold)"
    foreach corner {SS FF} {
        puts [format "eco: after the threshold repair, %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min]]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
        violations left with the test enables free"
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    write_db $build_dir/5_3_eco.odb
    puts "eco: wrote $build_dir/5_3_eco.odb after the threshold repair after [expr {[clock seconds] - $start}] s"
    exit
}
# The buffered round (ECO_ROUND=1) writes its repaired and globally routed database, 5_3_eco_groute.odb, and the list
# of nets to route, eco_round_routed_nets.txt; the route stage (flow/eco_droute.tcl, as in the ECO) then routes
# them into 5_3_eco.odb. With nothing to repair the list is empty and the route stage passes the database on.
source flow/eco_takeup.tcl
set hold_select 9.0
set hold_target 12.0
if {!$setup_failing && [sta::worst_slack -scene FF -min] >= $hold_select && !$electrical} {
    puts "eco: nothing to repair"
    close [open $reports/eco_round_routed_nets.txt w]
    write_db $build_dir/5_3_eco_groute.odb
    puts "eco: wrote $build_dir/5_3_eco_groute.odb unchanged after [expr {[clock seconds] - $start}] s"
    exit
}

# Repair setup and the SRAM leads by threshold swaps
# The swaps need no routing, as in the default round. The resizer's own repair cannot run on this session's routed
# block: it hooks the global router's callbacks without loading any routes, so its first swap crashes the router
# (signal 11 in addDirtyNet), and with the stored guides loaded by grt::have_routes its moves find routes that reach
# only some of a net's pins (RSZ-0074, 54 of 56 pins, although every pin lies under one of the net's guides; see
# runs/eco_vectors.rst).
set lead_swaps [repair_sram_leads $block]
set setup_swaps [vt_repair setup]
puts "eco: $lead_swaps threshold swaps for SRAM leads, $setup_swaps for setup"

# Open the rows for changes
# The cells as swapped are the base of the take-up, since a swap needs no routing. The incremental global route
# starts only once every changed cell is placed (flow/eco_takeup.tcl).
remove_fillers
set before [eco_takeup::net_pins $block]
set locked {}
foreach inst [$block getInsts] {
    dict set locked [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}

# Legalize only new cells
# Untouched cells are locked, so the legalizer moves no neighbour whose wires would then have to be routed again. A
# buffer that the repair put on a macro's pin goes first to 1 um outside the macro's nearest edge, and new cells get
# two sites of padding on each side, as in the ECO's stages (flow/eco_groute.tcl).
proc legalize_new {block locked} {
    set dbu [$block getDbUnitsPerMicron]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set new_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $locked [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
            continue
        }
        lappend new_cells $inst
        lassign [$inst getLocation] x y
        foreach box $macros {
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set core [$block getCoreArea]
            set choices {}
            foreach choice [list \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu - $width}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu - $height}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]] {
                lassign $choice distance new_x new_y
                if {$new_x >= [$core xMin] && $new_y >= [$core yMin] && $new_x <= [$core xMax] - $width
                    && $new_y <= [$core yMax] - $height} {
                    lappend choices $choice
                }
            }
            $inst setLocation {*}[lrange [lindex [lsort -integer -index 0 $choices] 0] 1 2]
            break
        }
        dpl::set_padding_inst $inst 2 2
    }
    detailed_placement
    foreach inst $new_cells {
        dpl::set_padding_inst $inst 0 0
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $locked [$inst getName]] 1]
        }
    }
    check_placement -verbose
}

# Repair slew and capacitance
# The scan enable and test enable trees are constant under the SDC's case analysis, which repair_design skips, so the
# analysis is lifted for it as in the placement and clock tree stages. The routed wires put 162 clock gate test
# enables on one buffer at 0.62 ns of slew.
if {$electrical} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    legalize_new $block $locked
}

# Give each endpoint short of hold at FF buffers of its own
# Global route keeps 8 ps of hold at FF for the block inside its top, and the round aims at the same on the routed
# block: every endpoint below 9 ps is buffered until it reaches 12 ps, which allows for the new wires. A buffer in
# front of the failing pin alone delays nothing else. Only endpoints with 100 ps of setup slack at SS get one. The
# paths are read out before any slack query, which would free them.
set hold_cells 0
set hold_endpoints [dict create]
set select $hold_select
for {set pass 1} {$pass <= 3} {incr pass} {
    set found [lmap path [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $select] {get_full_name [$path pin]}]
    set select $hold_target
    if {$pass > 1} {
        set found [lmap name $found {expr {[dict exists $hold_endpoints $name] ? $name : [continue]}}]
    }
    set buffered 0
    foreach name $found {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < 100.0} {
            puts [format "eco: %s left, %.1f ps of setup slack" $name [get_property $pin slack_max]]
            continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_delay_$hold_cells \
            -net_name hold_delay_net_$hold_cells
        dict incr hold_endpoints $name
        incr hold_cells
        incr buffered
    }
    puts "eco: hold pass $pass, [llength $found] endpoints below target, $buffered buffered"
    if {!$buffered} break
    legalize_new $block $locked
}
puts "eco: $hold_cells hold buffers on [dict size $hold_endpoints] endpoints"

# Report the estimate on the extracted wires, the changed nets without wires
foreach corner {SS FF} {
    puts [format "eco: repaired, %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Take up the wires of every net that the round touches and route them again globally, as the ECO's stages do
# (flow/eco_takeup.tcl says why each net is listed). The changed cells are the new, resized and moved ones.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locked $name] && [lindex [dict get $locked $name] 0] eq [[$inst getMaster] getName] \
        && [lindex [dict get $locked $name] 2] eq [$inst getLocation]} continue
    lappend changed $inst
}
eco_takeup::route $block $changed $before eco $reports/eco_split_pins.rpt $reports/eco_round_routed_nets.txt \
    $reports/congestion_eco.rpt
write_db $build_dir/5_3_eco_groute.odb
puts "eco: wrote $build_dir/5_3_eco_groute.odb after [expr {[clock seconds] - $start}] s"
