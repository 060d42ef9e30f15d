# Floorplan and scan faults

# Read the good database
# FAULT names the damage, FAULT_IN the good database and FAULT_OUT the scratch copy to write.
set fault $::env(FAULT)
set fault_in $::env(FAULT_IN)
set fault_out $::env(FAULT_OUT)
if {[file normalize $fault_in] eq [file normalize $fault_out]} {
    error "damage_floorplan: FAULT_OUT must differ from FAULT_IN"
}
read_db $fault_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "damage_floorplan: no macro matches $pattern"
}

proc bank {lane bank} {
    return [find_macro "^g_lane\\\[$lane\\\]\\.u_scan_lane\\.u_bank$bank\\."]
}

# Change a fixed macro, then fix it again
proc unfixed {inst script} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    uplevel 1 $script
    $inst setPlacementStatus $status
}

proc move {inst dx dy} {
    lassign [$inst getLocation] x y
    unfixed $inst {$inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]}
}

proc centroid {index} {
    return [find_macro "^u_centroid_store\\.(u_sram$index|g_macro\\\[$index\\\]\\.u_sram)\\."]
}

# Follow a net to the next SI pin, through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# List a chain's flops from scan_in
proc chain {index} {
    set order {}
    set flop [next_flop [[$::block findBTerm "scan_in\[$index\]"] getNet]]
    while {$flop ne ""} {
        lappend order $flop
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    return $order
}

# Input pin of the cell that drives scan_out
proc out_pin {index} {
    foreach iterm [[[$::block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "damage_floorplan: scan_out\[$index\] has no buffer driver"
}

proc qn {inst} {
    return [[$inst findITerm QN] getNet]
}

puts "damage_floorplan: applying $fault to $fault_in"
switch -- $fault {
    core_narrow {
        # Take 10% off the core width
        set core [$block getCoreArea]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - [$core dx] / 10}] [$core yMax]]
    }
    macro_r90 {
        # Turn lane 1 bank 1 on its side
        set inst [bank 1 1]
        unfixed $inst {$inst setOrient R90}
    }
    macro_overlap {
        # Move the directory onto C2
        set directory [find_macro {^u_list_prefetcher\.u_directory\.}]
        unfixed $directory {$directory setLocation {*}[[centroid 2] getLocation]}
    }
    row_in_keepout {
        # Add a short row on top of lane 0 bank 0
        set box [[bank 0 0] getBBox]
        set row [lindex [$block getRows] 0]
        set site [$row getSite]
        set height [$site getHeight]
        set origin [lindex [$row getOrigin] 1]
        set y [expr {$origin + (([$box yMax] - $origin + $height - 1) / $height) * $height}]
        odb::dbRow_create $block fault_row $site [$box xMin] $y R0 HORIZONTAL 20 [$site getWidth]
    }
    cell_in_keepout {
        # Put one logic cell beside lane 0 bank 0
        set box [[bank 0 0] getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setLocation [expr {[$box xMax] + round(0.5 * $dbu)}] [expr {[$box yMin] + round(27 * $dbu)}]
                break
            }
        }
    }
    banks_swapped {
        # Turn both banks of lane 0 to face away from their logic
        set west [bank 0 0]
        set east [bank 0 1]
        unfixed $west {$west setOrient R0}
        unfixed $east {$east setOrient MY}
    }
    tiles_swapped {
        # Swap the south tiles of lanes 0 and 1
        foreach bank_index {0 1} {
            set first [bank 0 $bank_index]
            set second [bank 1 $bank_index]
            set location [$first getLocation]
            unfixed $first {$first setLocation {*}[$second getLocation]}
            unfixed $second {$second setLocation {*}$location}
        }
    }
    row_lifted {
        # Lift lane 0 bank 0 off the south core edge by four rows
        move [bank 0 0] 0 1.08
    }
    band_narrow {
        # Lower C0 by 40 um into the middle band
        move [centroid 0] 0 -40
    }
    pin_west {
        # Move res_valid to the west edge
        set bterm [$block findBTerm res_valid]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set y [[$bpin getBBox] yMin]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer 0 $y [expr {round(0.5 * $dbu)}] [expr {$y + 32}]
        $bpin setPlacementStatus FIRM
    }
    wire_m8 {
        # Route the res_valid net with a piece of M8
        set net [[$block findBTerm res_valid] getNet]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M8] ROUTED
        $encoder addPoint 100000 100000
        $encoder addPoint 110000 100000
        $encoder end
        odb::delete_dbWireEncoder $encoder
    }
    no_m9_vss {
        # Remove the VSS straps on M9
        foreach swire [[$block findNet VSS] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
    si_open {
        # Cut chain 3 in the middle
        set order [chain 3]
        set flop [lindex $order [expr {[llength $order] / 2}]]
        [$flop findITerm SI] connect [odb::dbNet_create $block fault_open_si]
    }
    se_open {
        # Take one flop's SE off scan_en
        set flop [lindex [chain 5] 10]
        [$flop findITerm SE] connect [odb::dbNet_create $block fault_open_se]
    }
    clock_mix {
        # Clock one flop of chain 3 from clk_cfg
        set flop [lindex [chain 3] 10]
        [$flop findITerm CLK] connect [[$block findBTerm clk_cfg] getNet]
    }
    end_first_stage {
        # Move a synchronizer's first stage to the end of its chain
        set found 0
        for {set index 0} {$index < 16 && !$found} {incr index} {
            set order [chain $index]
            for {set position 0} {$position < [llength $order] - 1} {incr position} {
                set flop [lindex $order $position]
                if {![string match *first_stage* [$flop getName]]} continue
                set before [expr {$position ? [qn [lindex $order [expr {$position - 1}]]] : [[$block findBTerm "scan_in\[$index\]"] getNet]}]
                [[lindex $order [expr {$position + 1}]] findITerm SI] connect $before
                [$flop findITerm SI] connect [qn [lindex $order end]]
                [out_pin $index] connect [qn $flop]
                puts "damage_floorplan: [$flop getName] now ends chain $index"
                set found 1
                break
            }
        }
        if {!$found} {
            error "damage_floorplan: no first stage inside a chain"
        }
    }
    unbalanced {
        # Move the last 40 flops of chain 0 to the end of chain 1
        for {set moved 0} {$moved < 40} {incr moved} {
            set from [chain 0]
            set to [chain 1]
            set flop [lindex $from end]
            [out_pin 0] connect [qn [lindex $from end-1]]
            [$flop findITerm SI] connect [qn [lindex $to end]]
            [out_pin 1] connect [qn $flop]
        }
    }
    macro_clock_open {
        # Take lane 0 bank 0 off its clock
        [[bank 0 0] findITerm clk] connect [odb::dbNet_create $block fault_open_clock]
    }
    default {
        error "damage_floorplan: unknown fault $fault"
    }
}

file mkdir [file dirname $fault_out]
write_db $fault_out
puts "damage_floorplan: wrote $fault_out"
