# Kept wires that stop the ECO's detailed route (DRT-1231)
#
# A detailed-router worker takes the pins of a net that already has wires from the wires themselves: a wire's end
# point or via inside the worker's route box that touches a pin shape of the same net makes that pin one of the
# worker's pins, and of that pin's access points the worker keeps those inside its box. With none inside, it stops
# with DRT-1231. The routed database stores each wire broken at the worker edges of the route that made it, which lie
# on the gcell grid. Where such a break point lies on a pin shape that reaches across that grid line, a later worker
# whose edge is on the line holds the break point but, when the pin's access points all lie on the other side, none
# of them. Nets whose wires the ECO keeps take this path in the first passes of every worker across the die, so such
# a pin stops the route however far it is from the change. All three pins that stopped the ECO's routes
# (u_list_prefetcher.credit[1][1]/SI, u_residual_unit.g_buffer[1].g_part[2].part_q[203]/SI and
# u_result_port.buffer_distance[258]/D) are of this kind.
#
# split_pin_nets returns the nets, other than those in the dict skip, with a wire break point on a gcell line that
# crosses a pin shape of the same net on the point's layer, as a dict of name to net, and writes the pins to report.
# Taking up their wires removes the case; the access points are not read, so the list is a superset of the pins that
# would stop the router.

proc split_pin_box {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    lassign [$inst getLocation] lx ly
    switch [$inst getOrient] {
        R0 { return [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
        MX { return [list [expr {$lx + $x0}] [expr {$ly + $h - $y1}] [expr {$lx + $x1}] [expr {$ly + $h - $y0}]] }
        MY { return [list [expr {$lx + $w - $x1}] [expr {$ly + $y0}] [expr {$lx + $w - $x0}] [expr {$ly + $y1}]] }
        R180 {
            return [list [expr {$lx + $w - $x1}] [expr {$ly + $h - $y1}] [expr {$lx + $w - $x0}] [expr {$ly + $h - $y0}]]
        }
        default { error "eco_split_pins: [$inst getName] has orientation [$inst getOrient], not handled" }
    }
}

proc split_pin_nets {block skip report} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "eco_split_pins: the database has no gcell grid"
    }
    foreach x [$grid getGridX] { set on_x($x) 1 }
    foreach y [$grid getGridY] { set on_y($y) 1 }
    set decoder [odb::dbWireDecoder]
    set end $::odb::dbWireDecoder_END_DECODE
    set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
    set point $::odb::dbWireDecoder_POINT
    set point_ext $::odb::dbWireDecoder_POINT_EXT
    set tech_via $::odb::dbWireDecoder_TECH_VIA
    set block_via $::odb::dbWireDecoder_VIA
    set found [dict create]
    set lines {}
    set decoded 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr decoded
        $decoder begin $wire
        set layer ""
        set candidates {}
        while {[set op [$decoder next]] != $end} {
            if {$op in $path_ops} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op == $point || $op == $point_ext} {
                lassign [expr {$op == $point ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
                if {[info exists on_x($x)] || [info exists on_y($y)]} {
                    lappend candidates [list $layer $x $y]
                }
            } elseif {$op == $tech_via || $op == $block_via} {
                set via [expr {$op == $tech_via ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            }
        }
        if {![llength $candidates]} continue
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set near {}
            foreach candidate $candidates {
                lassign $candidate layer x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    lappend near $candidate
                }
            }
            if {![llength $near]} continue
            set inst [$iterm getInst]
            set hit ""
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set shape_layer [$shape getTechLayer]
                    if {$shape_layer eq "NULL" || [$shape_layer getType] ne "ROUTING"} continue
                    lassign [split_pin_box $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                    foreach candidate $near {
                        lassign $candidate layer x y
                        if {$layer ne [$shape_layer getName] || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
                        if {([info exists on_x($x)] && $x > $x0 && $x < $x1)
                                || ([info exists on_y($y)] && $y > $y0 && $y < $y1)} {
                            set hit "$layer $x $y"
                        }
                    }
                }
            }
            if {$hit ne ""} {
                dict set found [$net getName] $net
                lappend lines "[$inst getName]/[[$iterm getMTerm] getName] [$net getName] $hit"
            }
        }
    }
    set file [open $report w]
    puts $file "# pins with a wire break point of their own net on a gcell line across the pin: pin, net, layer, x, y"
    puts $file "# $decoded routed nets read, [dict size $skip] nets left out as taken up already"
    foreach line [lsort $lines] {
        puts $file $line
    }
    close $file
    return $found
}
