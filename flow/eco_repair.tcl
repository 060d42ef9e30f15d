# ECO repair round on the routed ECO database: slew and hold, then placement and global route of the change
#
# The ECO's first detailed route (7_3_droute.odb) left hold at FF short at the fabric inputs (run E1: -4.3 ps at
# u_fabric_ingress.in_data[55]/D) and the scan enable and test enable nets over the slew limit at SS (31 pins, up to
# 354 ps against 320). This round extracts the routed block, buffers those nets and endpoints on the extracted wires,
# legalizes the new cells with every other cell locked, and routes the changed nets globally as the ECO's global route
# stage does (flow/eco_groute.tcl, whose reasons are given there). The next stage routes them in detail.

source flow/setup.tcl
set input_db [expr {[info exists ::env(ECO_REPAIR_INPUT)] ? $::env(ECO_REPAIR_INPUT) : "$build_dir/7_3_droute.odb"}]
load_design $input_db
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Hold target at FF, in ps
# Every endpoint below hold_select is buffered until it reaches hold_target. The 8 ps that global route keeps for the
# block inside its top is the aim for the routed block; the 1 ps above it in the choice takes in endpoints whose nets
# the route may change, and the 4 ps above it in the target the difference between the buffer's unrouted and routed
# wires. Only endpoints with setup_guard ps of setup slack at SS get a buffer.
set hold_select 9.0
set hold_target 12.0
set setup_guard 100.0
set hold_buffer BUFx2_ASAP7_75t_L

# Rename nets that share a name with an instance
# A SPEF reader takes such a net's nodes for the instance's pins and leaves the net without wires (flow/eco.tcl).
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
puts "eco_repair: renamed $renamed nets that shared a name with an instance"

# Extract the routed block in a session of its own
# Extraction drops the router's patch shapes from its session, so it runs on a copy and this session keeps them.
write_db $build_dir/7_4_repair_input.odb
exec env EXTRACT_DB=$build_dir/7_4_repair_input.odb EXTRACT_SPEF=$build_dir/7_4_repair_input.spef \
    openroad -exit -no_init -threads $threads -log $build_dir/logs/7_4_repair_extract.log flow/extract.tcl \
    >@ stdout 2>@ stderr
file delete $build_dir/7_4_repair_input.odb
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/7_4_repair_input.spef
}

# Stop on any driver with loads and without parasitics
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::teeStringEnd] \n]
set listing [lsearch -regexp $annotation {Found \d+ unannotated drivers}]
set partial [lsearch -regexp $annotation {Found \d+ partially unannotated drivers}]
if {$listing < 0 || $partial < 0} {
    error "eco_repair: the annotation report has no driver counts"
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
            error "eco_repair: unannotated driver $name not found"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} continue
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    if {$loads || [llength [$net getBTerms]] > ($slash < 0)} {
        lappend loaded $name
    }
}
if {[llength $loaded] || $partially} {
    error "eco_repair: drivers without parasitics: [lrange $loaded 0 9], $partially partially annotated"
}

proc report_slack {label} {
    foreach corner {SS FF} {
        puts [format "eco_repair: %s, %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
            $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    puts "eco_repair: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
        capacitance violations with the test enables free"
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
report_slack "routed"

# Describe each cell and each net as routed (flow/eco_takeup.tcl)
source flow/eco_takeup.tcl
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_nets [eco_takeup::net_pins $block]

proc changed_cells {block base_cells} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name]
            && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        lappend changed $inst
    }
    return $changed
}

# Take out the fill within 8 um of each changed cell (flow/eco_groute.tcl)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc clear_fill {block cells} {
    global dbu
    set reach [expr {8 * $dbu}]
    set removed 0
    set boxes {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Move a changed cell that repair put on a macro's pin 1 um past the macro's nearest edge (flow/eco_groute.tcl)
proc move_off_macros {block cells} {
    global dbu
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set clear [expr {1 * $dbu}]
    set core [$block getCoreArea]
    set moved 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        foreach box $macros {
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set inside {}
            foreach choice [list \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear - $width}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear - $height}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]]] {
                lassign $choice distance new_x new_y
                if {$new_x >= [$core xMin] && $new_y >= [$core yMin] && $new_x <= [$core xMax] - $width
                    && $new_y <= [$core yMax] - $height} {
                    lappend inside $choice
                }
            }
            lassign [lindex [lsort -integer -index 0 $inside] 0] distance new_x new_y
            $inst setLocation $new_x $new_y
            incr moved
            break
        }
    }
    return $moved
}

# Legalize the changed cells with every other cell locked, two sites of padding on each side (flow/eco_groute.tcl)
proc legalize {block base_cells} {
    set changed [changed_cells $block $base_cells]
    puts "eco_repair: [move_off_macros $block $changed] changed cells moved off macros"
    puts "eco_repair: fill cleared around [llength $changed] changed cells: [clear_fill $block $changed] removed"
    set keep [dict create]
    foreach inst $changed {
        dict set keep $inst 1
    }
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $keep $inst]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend status $inst
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $changed {
        dpl::set_padding_inst $inst 2 2
    }
    detailed_placement
    foreach inst $changed {
        dpl::set_padding_inst $inst 0 0
    }
    foreach inst $status {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Strengthen slow drivers on the paths to the output ports
# The ECO's new read data registers stand at the middle of their bus, and the inverter after each drives the wire to
# its port's output buffer: cfg_rdata[25]'s INVx1 drove 14.5 fF at 233 ps of slew at SS (run E1), and the timing
# model's clock-to-output, built from the output driver's table with a lumped load, read 24 ps above the database's.
# A cell between the launching register and the port, on the worst path to an output port, whose output slew passes
# output_slew ps is taken to the x4 inverter or buffer of its threshold; another kind of cell is reported and left.
set output_slew 100.0
set sized {}
set left_slow {}
set slow [dict create]
foreach port [get_ports -filter "direction==output"] {
    foreach path_end [find_timing_paths -path_delay max -scenes SS -to $port] {
        set first 1
        foreach pin [[$path_end path] pins] {
            if {$first} {
                set first 0
                continue
            }
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock] || [string match *DFF* [[$inst getMaster] getName]]
                || [string match SDF* [[$inst getMaster] getName]]} continue
            dict set slow [$inst getName] [get_full_name $pin]
        }
    }
}
dict for {name pin} $slow {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew <= $output_slew} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
        lappend left_slow [format "%s (%s, %.0f ps)" $name $master $slew]
        continue
    }
    set twin ${kind}x4_ASAP7_75t_$vt
    if {$kind eq "BUF"} {
        set twin BUFx4f_ASAP7_75t_$vt
    }
    if {$twin eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $twin]
    lappend sized [format "%s %s to %s (%.0f ps)" $name $master $twin $slew]
}
puts "eco_repair: [llength $sized] slow drivers on output port paths strengthened: $sized"
if {[llength $left_slow]} {
    puts "eco_repair: slow cells on output port paths left: $left_slow"
}

# Give the ECO's ports the block's output buffer
# The read data bits that the ECO drives kept release 1.0's BUFx2 at their pins, where every other output has the
# BUFx4 of the placement stage's port buffering. Behind a BUFx2 the timing model's clock-to-output read 24 and 26 ps
# above the database's (cfg_rdata[25] in run E1, cfg_rdata[27] in run E2), behind a BUFx4 at most 15.6 ps (run D).
# Constant outputs have no arc and keep theirs.
set port_buffers {}
foreach port [get_ports -filter "direction==output"] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} continue
    if {![llength [find_timing_paths -path_delay max -scenes SS -to $port]]} continue
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
    lappend port_buffers "[$inst getName] ([get_full_name $port])"
}
puts "eco_repair: [llength $port_buffers] port drivers taken from BUFx2 to BUFx4: $port_buffers"
# A swap drops its cell's nets' parasitics in the session (flow/eco.tcl), and the nets are unchanged, so the
# extraction is read again.
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/7_4_repair_input.spef
}

# Repair slew and capacitance on the extracted wires
# The scan enable and test enable trees are constant under the SDC's case analysis, which repair_design skips, so the
# analysis is lifted for it as in the placement and clock tree stages. The 20% margin is the global route stage's.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

legalize $block $base_cells
report_slack "slew repaired and legalized"

# Give each endpoint short of hold at FF buffers of its own
# A buffer in front of the failing pin alone delays nothing else. Each pass buffers every endpoint still below the
# target that has the setup guard, and the new cells are legalized before the next pass reads the slack. The paths are
# read out before any slack query, which would free them.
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
        set setup [get_property $pin slack_max]
        if {$setup < $setup_guard} {
            puts [format "eco_repair: %s left, %.1f ps of setup slack" $name $setup]
            continue
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_repair_hold_$hold_cells \
            -net_name eco_repair_hold_net_$hold_cells
        dict incr hold_endpoints $name
        incr hold_cells
        incr buffered
    }
    puts "eco_repair: hold pass $pass, [llength $found] endpoints below target, $buffered buffered"
    if {!$buffered} break
    legalize $block $base_cells
}
report_slack "hold repaired and legalized"
set short [lmap path [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target] {get_full_name [$path pin]}]
set short [lmap name $short {expr {[dict exists $hold_endpoints $name] ? $name : [continue]}}]

# Report the repair
set changed [changed_cells $block $base_cells]
set added 0
set resized 0
set moved 0
foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
    } elseif {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        incr moved
    }
}
utl::teeFileBegin $reports/eco_repair.rpt
puts "eco_repair: from $input_db"
puts "eco_repair: $added cells added, $resized resized, $moved moved; $hold_cells hold buffers on\
    [dict size $hold_endpoints] endpoints, [llength $short] of them still below $hold_target ps: $short"
report_slack "repaired"
utl::teeFileEnd

# Take up the wires of every net that the repair touches and route them again globally, as the ECO's global route
# stage does (flow/eco_takeup.tcl says why each net is listed)
set line [eco_takeup::route $block $changed $base_nets eco_repair $reports/eco_repair_split_pins.rpt \
    $reports/eco_repair_routed_nets.txt $reports/congestion_eco_repair.rpt]
set report [open $reports/eco_repair.rpt a]
puts $report $line
close $report

write_db $build_dir/7_4_repair.odb
puts "eco_repair: wrote $build_dir/7_4_repair.odb after [expr {[clock seconds] - $start}] s"
