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

# Describe each cell and each net as routed
proc net_pins {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_nets [net_pins $block]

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

# Take up the wires of every net whose pins changed, of the changed cells' neighbours within 1 um in their row and
# the rows above and below, and of every net with an M1 or M2 wire or a V1 or V2 via over a changed cell
# (flow/eco_groute.tcl says why each is needed)
set nets [dict create]
dict for {name pins} [net_pins $block] {
    if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq $pins} continue
    dict set nets $name [$block findNet $name]
}
set changed_count [dict size $nets]
set reach [expr {1 * $dbu}]
set by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend by_row [expr {[$box yMin] / $row_height}] [list $inst [$box xMin] [$box xMax]]
}
set neighbours [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $by_row $near]} continue
        foreach other [dict get $by_row $near] {
            lassign $other neighbour x0 x1
            if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach && $neighbour ne $inst} {
                dict set neighbours [$neighbour getName] $neighbour
            }
        }
    }
}
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set grow [expr {$dbu / 10}]
set bucket [expr {2 * $dbu}]
set boxes {}
array set buckets {}
foreach inst $changed {
    set box [$inst getBBox]
    set index [llength $boxes]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
        [expr {[$box yMax] + $grow}]]
    for {set i [expr {([$box xMin] - $grow) / $bucket}]} {$i <= ([$box xMax] + $grow) / $bucket} {incr i} {
        for {set j [expr {([$box yMin] - $grow) / $bucket}]} {$j <= ([$box yMax] + $grow) / $bucket} {incr j} {
            lappend buckets($i,$j) $index
        }
    }
}
proc over_changed {x0 y0 x1 y1} {
    global bucket boxes buckets
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
            if {![info exists buckets($i,$j)]} continue
            foreach index $buckets($i,$j) {
                lassign [lindex $boxes $index] cx0 cy0 cx1 cy1
                if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                    return 1
                }
            }
        }
    }
    return 0
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set passing 0
set passing_clock 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $path_itr begin $wire
    while {!$hit && [$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
            } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            if {[over_changed [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        dict set nets [$net getName] $net
        incr passing
        if {[$net getSigType] eq "CLOCK"} {
            incr passing_clock
        }
    }
}

# Take up as well the kept wires that would stop the detailed route with DRT-1231 (flow/eco_split_pins.tcl)
source flow/eco_split_pins.tcl
set split_nets [split_pin_nets $block $nets $reports/eco_repair_split_pins.rpt]
dict for {name net} $split_nets {
    dict set nets $name $net
}
puts "eco_repair: [dict size $split_nets] nets with a wire break point on a pin across a gcell line added to the route"

# Route every listed net again globally
# The incremental global router routes again only nets whose pins have moved to another gcell since it started, so
# one placed cell of each listed net is set two gcells aside while it starts and is then put back
# (flow/eco_groute.tcl).
set anchors [dict create]
foreach inst [concat $changed [dict values $neighbours]] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
            dict set anchors [$inst getName] $inst
            break
        }
    }
}
set unanchored {}
dict for {name net} $nets {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $anchors [$inst getName]]} {
            set found $inst
            break
        }
        if {$found eq "" && [$inst getPlacementStatus] eq "PLACED"} {
            set found $inst
        }
    }
    if {$found eq ""} {
        lappend unanchored $name
    } else {
        dict set anchors [$found getName] $found
    }
}
if {[llength $unanchored]} {
    puts "eco_repair: [llength $unanchored] listed nets have no placed cell to set aside: $unanchored"
}
set aside [expr {2 * [lindex [[$block getGCellGrid] getGridX] 1]}]
set core [$block getCoreArea]
set places [dict create]
dict for {name inst} $anchors {
    lassign [$inst getLocation] x y
    dict set places $name [list $x $y]
    set step [expr {$x + $aside + [[$inst getMaster] getWidth] <= [$core xMax] ? $aside : -$aside}]
    $inst setLocation [expr {$x + $step}] $y
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
dict for {name inst} $anchors {
    $inst setLocation {*}[dict get $places $name]
}
set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set line "eco_repair: [llength $changed] changed cells, $changed_count nets with changed pins,\
    [dict size $neighbours] neighbour cells, $passing nets passing over changed cells ($passing_clock clock nets),\
    wires of $destroyed nets taken up, [dict size $nets] nets to route, [dict size $anchors] cells set aside"
puts $line
set report [open $reports/eco_repair.rpt a]
puts $report $line
close $report
set list_file [open $reports/eco_repair_routed_nets.txt w]
foreach name [lsort [dict keys $nets]] {
    puts $list_file $name
}
close $list_file
global_route -end_incremental -congestion_report_file $reports/congestion_eco_repair.rpt

# Give guides to routed nets that the global router left without (flow/eco_groute.tcl)
proc gcell_box {grid_x grid_y box} {
    set x0 [lindex $grid_x 0]
    set y0 [lindex $grid_y 0]
    foreach x $grid_x { if {$x <= [$box xMin]} { set x0 $x } }
    foreach y $grid_y { if {$y <= [$box yMin]} { set y0 $y } }
    set x1 [lindex $grid_x end]
    set y1 [lindex $grid_y end]
    foreach x [lreverse $grid_x] { if {$x >= [$box xMax]} { set x1 $x } }
    foreach y [lreverse $grid_y] { if {$y >= [$box yMax]} { set y1 $y } }
    return [list $x0 $y0 $x1 $y1]
}
set tech [[ord::get_db] getTech]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set unguided {}
dict for {name net} $nets {
    if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getBTerms]]} {
        error "eco_repair: net $name has a port and no guides"
    }
    lappend unguided $name
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [gcell_box $grid_x $grid_y [[$iterm getInst] getBBox]]
    }
    foreach pin_box $boxes {
        odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] [odb::new_Rect {*}$pin_box] 0
    }
    set all [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] \
        [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] \
        [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
    odb::dbGuide_create $net [$tech findLayer M2] [$tech findLayer M3] [odb::new_Rect {*}$all] 0
    odb::dbGuide_create $net [$tech findLayer M3] [$tech findLayer M2] [odb::new_Rect {*}$all] 0
}
puts "eco_repair: [llength $unguided] routed nets had no guides and got them by script: $unguided"

write_db $build_dir/7_4_repair.odb
puts "eco_repair: wrote $build_dir/7_4_repair.odb after [expr {[clock seconds] - $start}] s"
