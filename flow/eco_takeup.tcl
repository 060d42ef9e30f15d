# Take-up and incremental global route of a change on a routed database
#
# Shared by the ECO's global route stage (flow/eco_groute.tcl), the ECO's repair round (flow/eco_repair.tcl) and the
# block's buffered repair round (flow/eco.tcl with ECO_ROUND=1), so that every change made on a routed database is
# routed again the same way. The reasons for each part were found on the ECO's routes (runs/eco_vectors.rst):
#
# - every net whose pins changed is routed again, since its old wire no longer matches its pins;
# - so are the nets of every cell within 1 um of a changed cell, in its row and in the rows above and below it: the
#   router computes pin access again for the changed cells, while an unchanged neighbour keeps access points that the
#   new cell's shapes may now block, and the router's first passes, which leave every net that still has wires alone,
#   then route the nets around a changed cell together (the first ECO route took the row alone);
# - so is every net with an M1 or M2 wire, or a V1 or V2 via, over a changed cell (its outline grown by 0.1 um): the
#   first ECO route left 356 violations, most of them shorts and end-of-line spacing on M2 between the pins or M2
#   shapes of new cells (scan flops and XOR gates have M2 pins and obstructions) and wires of other nets that passed
#   over the places where the new cells stand;
# - so is every net whose kept wire has a break point on a gcell line lying on a pin that reaches across the line
#   (flow/eco_split_pins.tcl), which otherwise stops the detailed route with DRT-1231;
# - the global router starts only once every cell stands in its final place, so that its capacities take in the new
#   cells' obstructions (in the first ECO route it started before the new cells were placed);
# - the incremental global router routes again only the nets whose pins have moved to another gcell since it
#   started: touching a pin does not mark a net (a one-net test on the patched database: a net whose pin was
#   disconnected and connected again got no guides, and one whose cell moved by 0.54 um got 11), which is why three
#   new nets of the first ECO route had no guides. So one placed cell of each listed net (for a net with a changed
#   cell, that cell) is set two gcells aside while the router starts and is then put back, which moves the net's pins
#   for the router; that cell's other nets are routed again globally too, and keep their wires. Only cells that are
#   placed, not fixed, are set aside (edge and tap cells are fixed);
# - a listed net that the global router still leaves without guides gets the guides of a route in the box of its
#   pins' gcells: M1 at each pin's gcell and M2 and M3 over the whole box, the layers that the global router gives
#   local nets. In the first ECO route three new two-pin nets got no guide, and the detailed router left them open
#   (ODB-0232); routing them again globally in the next session gave none either, and the cause was not found.

source flow/eco_split_pins.tcl

namespace eval eco_takeup {
    variable bucket 0
    variable boxes {}
    variable buckets
    array set buckets {}
}

# Describe each net by its pins, their cells and the cells' places
proc eco_takeup::net_pins {block} {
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

# Whether a shape overlaps a changed cell's grown outline
proc eco_takeup::over_changed {x0 y0 x1 y1} {
    variable bucket
    variable boxes
    variable buckets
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

# The gcell box that holds a box
proc eco_takeup::gcell_box {grid_x grid_y box} {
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

# Take up the changed nets' wires and route them again globally
# block: the database block, placed and legalized; changed: the new, resized and moved cells; base_nets: net_pins of
# the database before the change; label: the prefix of the log lines; split_report, list_file and congestion_file:
# the files written. Every listed net's wire is destroyed, the list is written to list_file, one name a line, and the
# guides are in the database when the procedure returns. Returns the summary line, which it also prints.
proc eco_takeup::route {block changed base_nets label split_report list_file congestion_file} {
    variable bucket
    variable boxes
    variable buckets
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Nets whose pins changed
    set nets [dict create]
    dict for {name pins} [net_pins $block] {
        if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq $pins} continue
        dict set nets $name [$block findNet $name]
    }
    set changed_count [dict size $nets]

    # Nets of the changed cells' neighbours within 1 um, in their row and the rows above and below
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

    # Nets with an M1 or M2 wire, or a V1 or V2 via, over a changed cell grown by 0.1 um
    set grow [expr {$dbu / 10}]
    set bucket [expr {2 * $dbu}]
    set boxes {}
    array unset buckets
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

    # Kept wires that would stop the detailed route with DRT-1231
    set split_nets [split_pin_nets $block $nets $split_report]
    dict for {name net} $split_nets {
        dict set nets $name $net
    }
    puts "$label: [dict size $split_nets] nets with a wire break point on a pin across a gcell line added to the route"

    # Set one placed cell of each listed net two gcells aside while the global router starts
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
        puts "$label: [llength $unanchored] listed nets have no placed cell to set aside: $unanchored"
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

    # Take up the listed nets' wires and route them again globally
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    set line "$label: [llength $changed] changed cells, $changed_count nets with changed pins,\
        [dict size $neighbours] neighbour cells, $passing nets passing over changed cells ($passing_clock clock nets),\
        wires of $destroyed nets taken up, [dict size $nets] nets to route, [dict size $anchors] cells set aside"
    puts $line
    set list [open $list_file w]
    foreach name [lsort [dict keys $nets]] {
        puts $list $name
    }
    close $list
    global_route -end_incremental -congestion_report_file $congestion_file

    # Give guides to listed nets that the global router left without
    set tech [[ord::get_db] getTech]
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set unguided {}
    dict for {name net} $nets {
        if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getBTerms]]} {
            error "$label: net $name has a port and no guides"
        }
        lappend unguided $name
        set pin_boxes {}
        foreach iterm [$net getITerms] {
            lappend pin_boxes [gcell_box $grid_x $grid_y [[$iterm getInst] getBBox]]
        }
        foreach pin_box $pin_boxes {
            odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] [odb::new_Rect {*}$pin_box] 0
        }
        set all [list [tcl::mathfunc::min {*}[lmap b $pin_boxes {lindex $b 0}]] \
            [tcl::mathfunc::min {*}[lmap b $pin_boxes {lindex $b 1}]] \
            [tcl::mathfunc::max {*}[lmap b $pin_boxes {lindex $b 2}]] \
            [tcl::mathfunc::max {*}[lmap b $pin_boxes {lindex $b 3}]]]
        odb::dbGuide_create $net [$tech findLayer M2] [$tech findLayer M3] [odb::new_Rect {*}$all] 0
        odb::dbGuide_create $net [$tech findLayer M3] [$tech findLayer M2] [odb::new_Rect {*}$all] 0
    }
    puts "$label: [llength $unguided] routed nets had no guides and got them by script: $unguided"
    return $line
}
