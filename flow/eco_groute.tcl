# ECO placement, repair and global route

source flow/setup.tcl
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/ivf_slice"}]
load_design $build_dir/7_1_patch.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Read the release 1.0 database beside the patched one
# Every cell, place and connection is compared with it, so that the changed cells and nets are found by content.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_dir/6_final.odb
set base_block [[$base_db getChip] getBlock]
set base_cells [dict create]
foreach inst [$base_block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Describe each net by its pins, their cells and the cells' places (flow/eco_takeup.tcl)
source flow/eco_takeup.tcl
set base_nets [eco_takeup::net_pins $base_block]
odb::dbDatabase_destroy $base_db

# Cells that are new, resized or moved since release 1.0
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

# Read the release's extracted parasitics
# Nets that the ECO creates or rewires are timed without wires until they are routed (EST-0027), so the repairs
# below keep a margin.
foreach corner {SS FF} {
    read_spef -corner $corner $base_dir/6_final_$corner.spef
}

# Report the start
proc report_slack {label} {
    foreach corner {SS FF} {
        puts [format "eco_groute: %s, %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
            $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}
report_slack "patched, before repair"

# Take out the fill around cells that need places
# Every release 1.0 cell stays locked, so a new or resized cell can only go where fill stood. The fill within 8 um
# of each such cell, in x and in y, is removed, and the rows are filled again after routing. A reach of 6 um and two
# rows (the first ECO route) left the cells of the new registers' cones no room but each other: the legalizer
# packed some 700 of them into a block of about 20 by 20 um beside the centroid memory, and the router left 356
# violations there, most of them on M2 between the new cells' pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc clear_fill {block cells} {
    global dbu row_height
    set reach_x [expr {8 * $dbu}]
    set reach_y [expr {8 * $dbu}]
    set removed 0
    set boxes {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
    }
    foreach inst [$block getInsts] {
        if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]} {
            continue
        }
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

# Move cells off the macros
# Repair puts a buffer at the pins it serves, and a macro's input pins lie inside its outline, beyond the rows that the
# legalizer searches. Such a cell goes 1 um past the nearest edge of the macro.
proc move_off_macros {block cells} {
    global dbu
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set clear [expr {1 * $dbu}]
    set moved 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        foreach box $macros {
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set choices [list \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear - $width}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear - $height}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]]]
            set core [$block getCoreArea]
            set inside {}
            foreach choice $choices {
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

# Spread the changed cells over the free area near their targets
# The cone gates aim at the mean of the cells they connect to, and the new read data bits at the middle of their
# bus, so hundreds of cells aim at a few points. The core is cut into 4 um squares; each may take changed cells up
# to 70% of its area, less the area of the unchanged cells in it (fill left out, macros counted). Each changed cell
# keeps its target if its square has room, and otherwise goes to the nearest point of the nearest square that has
# room, in rings of squares around its own.
proc spread {block cells} {
    global dbu
    set bin [expr {4 * $dbu}]
    set core [$block getCoreArea]
    set cx0 [$core xMin]
    set cy0 [$core yMin]
    set columns [expr {([$core xMax] - $cx0 + $bin - 1) / $bin}]
    set rows [expr {([$core yMax] - $cy0 + $bin - 1) / $bin}]
    set moving [dict create]
    foreach inst $cells {
        dict set moving $inst 1
    }
    array set room {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set room($i,$j) [expr {0.7 * $bin * $bin}]
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst]} continue
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match DECAP* $master]} continue
        set box [$inst getBBox]
        set i0 [expr {max(0, ([$box xMin] - $cx0) / $bin)}]
        set i1 [expr {min($columns - 1, ([$box xMax] - 1 - $cx0) / $bin)}]
        set j0 [expr {max(0, ([$box yMin] - $cy0) / $bin)}]
        set j1 [expr {min($rows - 1, ([$box yMax] - 1 - $cy0) / $bin)}]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                set x0 [expr {max([$box xMin], $cx0 + $i * $bin)}]
                set x1 [expr {min([$box xMax], $cx0 + ($i + 1) * $bin)}]
                set y0 [expr {max([$box yMin], $cy0 + $j * $bin)}]
                set y1 [expr {min([$box yMax], $cy0 + ($j + 1) * $bin)}]
                set room($i,$j) [expr {$room($i,$j) - double($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
    set moved 0
    set far 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lassign [$inst getLocation] x y
        set i [expr {min($columns - 1, max(0, ($x - $cx0) / $bin))}]
        set j [expr {min($rows - 1, max(0, ($y - $cy0) / $bin))}]
        set found {}
        for {set ring 0} {$ring < max($columns, $rows) && $found eq ""} {incr ring} {
            set best {}
            for {set a [expr {$i - $ring}]} {$a <= $i + $ring} {incr a} {
                for {set b [expr {$j - $ring}]} {$b <= $j + $ring} {incr b} {
                    if {max(abs($a - $i), abs($b - $j)) != $ring} continue
                    if {$a < 0 || $b < 0 || $a >= $columns || $b >= $rows} continue
                    if {$room($a,$b) < $area} continue
                    set d [expr {abs($a - $i) + abs($b - $j)}]
                    if {$best eq "" || $d < [lindex $best 0]} {
                        set best [list $d $a $b]
                    }
                }
            }
            set found [lrange $best 1 2]
        }
        if {$found eq ""} {
            error "eco_groute: no room near [$inst getName]"
        }
        lassign $found a b
        set room($a,$b) [expr {$room($a,$b) - $area}]
        if {$a != $i || $b != $j} {
            set new_x [expr {min(max($x, $cx0 + $a * $bin), $cx0 + ($a + 1) * $bin - [$master getWidth])}]
            set new_y [expr {min(max($y, $cy0 + $b * $bin), $cy0 + ($b + 1) * $bin - [$master getHeight])}]
            $inst setLocation $new_x $new_y
            incr moved
            set far [expr {max($far, abs($new_x - $x) + abs($new_y - $y))}]
        }
    }
    return [format "%d moved, the farthest by %.1f um" $moved [expr {$far / double($dbu)}]]
}

# Legalize the changed cells with every other cell locked
proc legalize {block base_cells} {
    set changed [changed_cells $block $base_cells]
    puts "eco_groute: [move_off_macros $block $changed] changed cells moved off macros"
    puts "eco_groute: changed cells spread: [spread $block $changed]"
    puts "eco_groute: fill cleared around [llength $changed] changed cells: [clear_fill $block $changed] removed"
    set status {}
    set keep [dict create]
    foreach inst $changed {
        dict set keep $inst 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $keep $inst]} continue
        if {[$inst getPlacementStatus] in {PLACED}} {
            lappend status $inst
            $inst setPlacementStatus LOCKED
        }
    }
    # Two sites of padding on each side of a changed cell keep its pins apart from its neighbours' pins, so that
    # the cells of a cone, which all aim at the same few loads, are legalized at about half density.
    # The legalizer's own call is used, since set_placement_padding takes the timer's cells and not the database's.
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

# Place the new bits of the read data registers with their 1.0 bits
# The new cfg_rdata and reg_rdata flops go to the middle of the existing bits of their bus and share out the clock
# leaves of those bits in turn, so that they are clocked like the bits they stand with. The cone gates then move to
# the mean of the cells they connect to.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach bus {cfg_rdata reg_rdata} {
    set old {}
    set new {}
    foreach inst [$block getInsts] {
        if {![regexp "^${bus}\\\\?\\\[(\\d+)\\\\?\\\]\$" [$inst getName] -> bit]} continue
        if {[dict exists $base_cells [$inst getName]]} {
            lappend old $inst
        } else {
            lappend new $inst
        }
    }
    if {![llength $old] || ![llength $new]} {
        error "eco_groute: $bus has [llength $old] release 1.0 bits and [llength $new] new bits"
    }
    set sum_x 0
    set sum_y 0
    set leaves {}
    foreach inst $old {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        set net [[$inst findITerm CLK] getNet]
        if {$net ni $leaves} {
            lappend leaves $net
        }
    }
    set mean_x [expr {$sum_x / [llength $old]}]
    set mean_y [expr {$sum_y / [llength $old]}]
    set turn 0
    foreach inst $new {
        $inst setLocation $mean_x $mean_y
        $inst setPlacementStatus PLACED
        set leaf [lindex $leaves [expr {$turn % [llength $leaves]}]]
        incr turn
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] ne $leaf} {
            $clock_pin disconnect
            $clock_pin connect $leaf
        }
    }
    puts "eco_groute: [llength $new] new $bus bits placed at ([expr {$mean_x / double($dbu)}],\
        [expr {$mean_y / double($dbu)}]) with [llength $old] release 1.0 bits on [llength $leaves] clock leaves"
}
foreach pass {1 2 3} {
    foreach inst [$block getInsts] {
        if {![string match eco_vectors_* [$inst getName]]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 8} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [centre [$other getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}
legalize $block $base_cells
report_slack "patched and placed"

# Repair on the release's extracted wires
# Setup keeps 10 ps for the nets that are still unrouted, and hold 9 ps at both corners, so that the routed block
# keeps the 8 ps that global route keeps for the block inside its top.
# The scan enable and test enable trees are constant under the SDC's case analysis, which repair_design skips, so the
# analysis is lifted for it as in the placement and clock tree stages.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 9

# Give each endpoint still failing hold a buffer of its own
# Hold repair buffers the driver's net, which delays the driver's other loads too. A buffer in front of the failing
# pin alone delays nothing else. Only endpoints with 200 ps of setup slack or more at SS get one, which takes in the
# scan inputs, whose setup in func mode is a whole cycle. The paths are read out before any slack query, which would
# free them.
set failing [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 9] {get_full_name [$path pin]}]
set endpoints [lmap name $failing {expr {[get_property [get_pins $name] slack_max] >= 200.0 ? $name : [continue]}}]
set isolated 0
foreach name $endpoints {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
        -buffer_name eco_hold_delay_$isolated -net_name eco_hold_delay_net_$isolated
    incr isolated
}
puts "eco_groute: gave $isolated hold endpoints a buffer of their own"
if {$isolated} {
    repair_timing -hold -hold_margin 9
}
legalize $block $base_cells
report_slack "repaired and legalized"

# Take up the wires of every net that the change touches and route them again globally
# flow/eco_takeup.tcl lists the nets (changed pins, neighbours in three rows, wires over changed cells, kept wire
# breaks on pins) and says why each is needed; it writes the list of nets to route and gives every listed net guides.
eco_takeup::route $block [changed_cells $block $base_cells] $base_nets eco_groute $reports/eco_split_pins.rpt \
    $reports/eco_routed_nets.txt $reports/congestion_eco.rpt

write_db $build_dir/7_2_groute.odb
puts "eco_groute: wrote $build_dir/7_2_groute.odb after [expr {[clock seconds] - $start}] s"
