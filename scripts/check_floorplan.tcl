# Floorplan and scan checks

# Targets of the specification's sections Floorplan and Modes and scan
# Utilization is held within one point of its 53% start.
set target_utilization 0.53
set utilization_tolerance 0.01
set aspect_low 1.4
set aspect_high 1.6
set band_min 14.0
set chain_count 16
set cfg_chain 15

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ivf_slice"}]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_2_stitch.odb"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set stat_file [expr {[info exists ::env(SYNTH_STAT)] ? $::env(SYNTH_STAT) : "$build_dir/1_synth_stat.txt"}]
set all_groups {utilization aspect macros keepout arrangement pins layers scan}
set groups [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : $all_groups}]
foreach group $groups {
    if {$group ni $all_groups} {
        puts "check_floorplan: FAIL unknown check group '$group' in CHECKS (groups: $all_groups)"
        exit 1
    }
}

set checks 0
set failures 0
set skipped 0

proc result {name pass figure} {
    incr ::checks
    if {!$pass} {
        incr ::failures
    }
    puts [format "check_floorplan: %s %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
}

proc skip {name reason} {
    incr ::skipped
    puts [format "check_floorplan: SKIP %-24s %s" $name $reason]
}

# Print the first few problems of a failed check
proc details {problems} {
    foreach problem [lrange $problems 0 9] {
        puts "check_floorplan:      $problem"
    }
    if {[llength $problems] > 10} {
        puts "check_floorplan:      ... and [expr {[llength $problems] - 10}] more"
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Find a setting in a flow script, empty when it is missing
proc flow_setting {script pattern} {
    if {![file readable $script] || ![regexp -line $pattern [read_text $script] -> value]} {
        return ""
    }
    return $value
}

# Find a string value in one table of the limits file
proc limit {table key} {
    set current ""
    foreach line [split [read_text signoff/ivf_slice.limits.toml] \n] {
        if {[regexp {^\s*\[([^\]]+)\]} $line -> current]} continue
        if {$current eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
            return $value
        }
    }
    error "check_floorplan: no $key in \[$table\] of signoff/ivf_slice.limits.toml"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc clean_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc in_zone {box zone} {
    lassign $zone name x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Read the database
if {![file readable $odb_file]} {
    puts "check_floorplan: FAIL cannot read $odb_file"
    exit 1
}
puts "check_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "check_floorplan: checks $groups"

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
puts "check_floorplan: [llength $macros] macros, [llength $cells] standard cells, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Check utilization at the floorplan
# The synthesized area is the Yosys figure for cells and macros, so the cells that the flow adds later (taps, scan
# ties, buffers) and the larger scan flops do not count. Its flop count must match the database's.
if {"utilization" in $groups} {
    set synth_area ""
    set synth_flops ""
    if {[file readable $stat_file]} {
        set stat [read_text $stat_file]
        regexp {Chip area for module '\\ivf_slice': ([0-9.]+)} $stat -> synth_area
        set synth_flops 0
        foreach {-> count} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+DFF\w*_ASAP7_75t_\w+$} $stat] {
            incr synth_flops $count
        }
    }
    set database_flops 0
    foreach inst $cells {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            incr database_flops
        }
    }
    if {$synth_area eq ""} {
        result utilization 0 "no chip area for ivf_slice in $stat_file"
    } elseif {$synth_flops != $database_flops} {
        result utilization 0 "$stat_file counts $synth_flops flops and the database $database_flops, so it belongs to another netlist"
    } else {
        set utilization [expr {$synth_area / ($core_width * $core_height)}]
        result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance + 1e-9}] \
            [format "%.1f%% (%.1f um2 synthesized over %.1f um2 of core, target %.0f%% +- %.0f)" [expr {100 * $utilization}] \
                $synth_area [expr {$core_width * $core_height}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
    }
    set setting [flow_setting $flow_dir/floorplan.tcl {^\s*set utilization\s+([0-9.]+)}]
    result "utilization setting" [expr {$setting ne "" && abs($setting - $target_utilization) < 1e-9}] \
        "$flow_dir/floorplan.tcl sizes the core at [expr {$setting eq "" ? "(not found)" : $setting}]"
}

# Check aspect ratio
if {"aspect" in $groups} {
    set aspect [expr {$core_width / $core_height}]
    result aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
        [format "%.3f (%.2f x %.2f um, range %.1f to %.1f)" $aspect $core_width $core_height $aspect_low $aspect_high]
    set setting [flow_setting $flow_dir/floorplan.tcl {^\s*set aspect\s+([0-9.]+)}]
    result "aspect setting" [expr {$setting ne "" && $setting >= $aspect_low && $setting <= $aspect_high}] \
        "$flow_dir/floorplan.tcl aims at [expr {$setting eq "" ? "(not found)" : $setting}]"
}

# Check each macro's placement
if {"macros" in $groups} {
    set grid [$tech getManufacturingGrid]
    set problems {}
    foreach inst $macros {
        set name [clean_name $inst]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "$name: placement status [$inst getPlacementStatus], not FIXED"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "$name: orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems [format "%s: (%.3f, %.3f) to (%.3f, %.3f) leaves the core" $name \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
            lappend problems "$name: off the [um $grid] um manufacturing grid"
        }
    }
    set breaking [llength [lsort -unique [lmap problem $problems {lindex [split $problem :] 0}]]]
    result "macro placement" [expr {[llength $macros] > 0 && ![llength $problems]}] \
        "$breaking of [llength $macros] macros break a rule (FIXED, R0 or MY, inside the core, on the [um $grid] um grid)"
    details $problems

    set problems {}
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set first [lindex $macros $i]
            set second [lindex $macros $j]
            if {[overlaps [$first getBBox] [$second getBBox]]} {
                lappend problems "[clean_name $first] overlaps [clean_name $second]"
            }
        }
    }
    result "macro overlap" [expr {![llength $problems]}] "overlapping pairs: [llength $problems]"
    details $problems
}

# Check the keep-out around the macros
# The flow keeps rows away from the macros by the tapcell halo that flow/floorplan.tcl sets. No row may enter it,
# and no legalized cell may. Global placement leaves cells off the rows and partly over the macros, so the cells are
# judged only once every placed cell outside the keep-out sits on a row site.
if {"keepout" in $groups} {
    set halo_x [flow_setting $flow_dir/floorplan.tcl {^\s*set ::env\(MACRO_ROWS_HALO_X\)\s+([0-9.]+)}]
    set halo_y [flow_setting $flow_dir/floorplan.tcl {^\s*set ::env\(MACRO_ROWS_HALO_Y\)\s+([0-9.]+)}]
    if {$halo_x eq "" || $halo_y eq ""} {
        result keep-out 0 "no MACRO_ROWS_HALO_X or _Y in $flow_dir/floorplan.tcl"
    } else {
        set zones {}
        foreach inst $macros {
            set box [$inst getBBox]
            lappend zones [list [clean_name $inst] \
                [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
                [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
        }
        set problems {}
        set row_y [dict create]
        foreach row [$block getRows] {
            set box [$row getBBox]
            dict set row_y [$box yMin] 1
            foreach zone $zones {
                if {[in_zone $box $zone]} {
                    lappend problems "row [$row getName] enters the keep-out of [lindex $zone 0]"
                }
            }
        }
        result "keep-out rows" [expr {![llength $problems]}] \
            "$halo_x x $halo_y um around [llength $macros] macros, rows inside: [llength $problems]"
        details $problems

        set problems {}
        set placed 0
        set off_rows 0
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        foreach inst $cells {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
            incr placed
            set box [$inst getBBox]
            set inside 0
            foreach zone $zones {
                if {[in_zone $box $zone]} {
                    set inside 1
                    lappend problems [format "%s (%s) at (%.3f, %.3f) is in the keep-out of %s" [clean_name $inst] \
                        [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [lindex $zone 0]]
                }
            }
            if {!$inside && (![dict exists $row_y [$box yMin]] || ([$box xMin] - [$core xMin]) % $site_width)} {
                incr off_rows
            }
        }
        if {$off_rows} {
            skip "keep-out cells" "$off_rows of $placed placed cells are not legalized, [llength $problems] overlap the keep-out before legalization"
        } else {
            result "keep-out cells" [expr {![llength $problems]}] "legalized cells inside: [llength $problems] of $placed"
            details $problems
        }
    }
}

# Find a macro by master and name, empty unless exactly one matches
proc find_macro {master pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [clean_name $inst]]} {
            lappend found $inst
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

proc box {name} {
    return [$::macro($name) getBBox]
}

# Edge that all of a macro's signal pins touch
proc pin_edge {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        incr count
        incr west [expr {[$pin xMin] == [$box xMin]}]
        incr east [expr {[$pin xMax] == [$box xMax]}]
    }
    if {$count && $west == $count} {
        return west
    }
    if {$count && $east == $count} {
        return east
    }
    return mixed
}

# Check the macro arrangement
# Each pair is a west macro mirrored with its pins east and an east macro upright with its pins west, facing the logic
# between them: the two banks of a lane tile, C0 and C1 around the ranker, C2 and the directory around the prefetcher.
if {"arrangement" in $groups} {
    set missing {}
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach bank {0 1} {
            set name "B$lane.$bank"
            set macro($name) [find_macro fakeram_256x128 "^g_lane\\\[$lane\\\]\\.u_scan_lane\\.u_bank$bank\\."]
        }
    }
    foreach index {0 1 2} {
        set macro(C$index) [find_macro fakeram7_256x256 "^u_centroid_store\\.(u_sram$index|g_macro\\\[$index\\\]\\.u_sram)\\."]
    }
    set macro(DIR) [find_macro fakeram_256x64 {^u_list_prefetcher\.u_directory\.}]
    foreach name [lsort [array names macro]] {
        if {$macro($name) eq ""} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        result "macro arrangement" 0 "not found exactly once by master and name: $missing"
    } else {
        # Check the facing pairs
        set problems {}
        set gaps {}
        foreach {west east} {B0.0 B0.1 B1.0 B1.1 B2.0 B2.1 B3.0 B3.1 C0 C1 C2 DIR} {
            if {[$macro($west) getOrient] ne "MY" || [pin_edge $macro($west)] ne "east"} {
                lappend problems "$west is [$macro($west) getOrient] with its pins [pin_edge $macro($west)], not MY with pins east"
            }
            if {[$macro($east) getOrient] ne "R0" || [pin_edge $macro($east)] ne "west"} {
                lappend problems "$east is [$macro($east) getOrient] with its pins [pin_edge $macro($east)], not R0 with pins west"
            }
            if {[[box $west] xMax] >= [[box $east] xMin] || [[box $west] yMin] != [[box $east] yMin]} {
                lappend problems "$west is not west of $east in the same row"
            }
            lappend gaps [um [expr {[[box $east] xMin] - [[box $west] xMax]}]]
        }
        result "facing pairs" [expr {![llength $problems]}] [format \
            "4 lane tiles and 2 centroid pairs, west macro MY facing east, east macro R0 facing west, %.2f to %.2f um between" \
            [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
        details $problems

        # Check rows, columns and west-to-east order
        set problems {}
        set south {B0.0 B0.1 B1.0 B1.1 C2 DIR}
        set north {B2.0 B2.1 B3.0 B3.1 C0 C1}
        foreach lower $south upper $north {
            if {[[box $lower] yMax] > [[box $upper] yMin]} {
                lappend problems "$lower is not in the south row under $upper"
            }
            if {[[box $lower] xMin] != [[box $upper] xMin]} {
                lappend problems "$lower and $upper are not in one column"
            }
        }
        foreach {west east} {B0.1 B1.0 B1.1 C2 C2 DIR} {
            if {[[box $west] xMax] > [[box $east] xMin]} {
                lappend problems "$west is not west of $east"
            }
        }
        result "macro columns" [expr {![llength $problems]}] \
            "lanes 0 and 1 south under lanes 2 and 3, then C2 under C0 and DIR under C1, west to east"
        details $problems

        # Check the rows against the core edges
        # 84 um is not a whole number of rows, so the north row may end short of the core edge by less than a row.
        set south_gap [tcl::mathfunc::max {*}[lmap name $south {expr {[[box $name] yMin] - [$core yMin]}}]]
        set north_gap [tcl::mathfunc::max {*}[lmap name $north {expr {[$core yMax] - [[box $name] yMax]}}]]
        result "macro rows flush" [expr {$south_gap >= 0 && $south_gap < $row_height && $north_gap >= 0 && $north_gap < $row_height}] \
            [format "south row %.3f um, north row %.3f um from the core edge (less than a %.3f um row)" \
                [um $south_gap] [um $north_gap] [um $row_height]]

        # Check the middle band
        set band_low [tcl::mathfunc::max {*}[lmap name $south {[box $name] yMax}]]
        set band_high [tcl::mathfunc::min {*}[lmap name $north {[box $name] yMin}]]
        set band [um [expr {$band_high - $band_low}]]
        result "middle band" [expr {$band >= $band_min}] [format "%.2f um between the macro rows (at least %.1f)" $band $band_min]
    }
}

# Check pin sides
if {"pins" in $groups} {
    set problems {}
    set sides [dict create west 0 east 0 north 0 south 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        switch -glob -- $name {
            fab_* {set expected west}
            res_* {set expected east}
            cfg_* - clk_* - rst_* - scan_* - test_mode {set expected north}
            default {set expected ""}
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            lappend problems "$name: no pin"
            continue
        }
        foreach bpin $bpins {
            set box [$bpin getBBox]
            if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
                set side unplaced
            } elseif {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } else {
                set side inside
            }
            if {[dict exists $sides $side]} {
                dict incr sides $side
            }
            if {$expected eq ""} {
                lappend problems "$name: no side is assigned to this port"
            } elseif {$side ne $expected} {
                lappend problems "$name: on the $side side, expected $expected"
            }
        }
    }
    result "pin sides" [expr {![llength $problems]}] \
        "west [dict get $sides west], east [dict get $sides east], north [dict get $sides north], south [dict get $sides south], [llength $problems] misplaced"
    details $problems
}

# Routing levels that a wire reaches
# One decoder serves every wire. Deleting a decoder by hand freed it twice once SWIG released it too, which crashed
# the check on a routed database.
set wire_decoder [odb::dbWireDecoder]

proc wire_levels {wire} {
    set decoder $::wire_decoder
    $decoder begin $wire
    set levels {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            lappend levels [[$decoder getLayer] getRoutingLevel]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
        }
    }
    return $levels
}

# Layer of a special wire box, the top layer of a via
proc box_layer {box} {
    if {![$box isVia]} {
        return [$box getTechLayer]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [$via getTopLayer]
}

# Check routing layers
# Signals stay at or below the limits' top layer, and every layer above it up to the top supply layer carries the
# VDD and VSS straps and nothing else.
if {"layers" in $groups} {
    set top_name [limit routing top_layer]
    set supply_name [limit routing top_supply_layer]
    set top [[$tech findLayer $top_name] getRoutingLevel]
    set supply_top [[$tech findLayer $supply_name] getRoutingLevel]

    # Check the flow's routing layer settings
    # A script that routes without set_routing_layers takes the layers stored in the database it reads, which the
    # database check below holds to the limit.
    set problems {}
    set settings {}
    set inherited {}
    foreach script [lsort [glob -nocomplain $flow_dir/*.tcl]] {
        set text [string map [list "\\\n" " "] [read_text $script]]
        set limited 0
        foreach line [split $text \n] {
            set ranges {}
            if {[regexp {^\s*set_routing_layers\s} $line]} {
                set ranges [regexp -all -inline {\-(signal|clock)\s+(\S+)} $line]
                set limited 1
            } elseif {[regexp {^\s*detailed_route\s} $line]} {
                # The router of this OpenROAD takes its layers from set_routing_layers (or the database) and
                # refuses -bottom_routing_layer (DRT-0509); an old-style -top_routing_layer is still held to the limit.
                set ranges [regexp -all -inline {\-(top_routing_layer)\s+(\S+)} $line]
                if {![llength $ranges] && !$limited} {
                    dict set inherited [file tail $script] 1
                }
            } elseif {[regexp {^\s*global_route\s} $line] && !$limited} {
                dict set inherited [file tail $script] 1
            }
            foreach {-> kind range} $ranges {
                set layer [$tech findLayer [lindex [split $range -] end]]
                if {$layer eq "NULL" || [$layer getRoutingLevel] > $top || [$layer getRoutingLevel] < 1} {
                    lappend problems "[file tail $script]: -$kind $range goes beyond $top_name"
                }
                dict set settings "$kind $range" 1
            }
        }
    }
    set database_top [$block getMaxRoutingLayer]
    if {$database_top > $top} {
        lappend problems "the database's maximum routing layer is level $database_top"
    }
    result "flow routing layers" [expr {[dict size $settings] && ![llength $problems]}] \
        "[join [dict keys $settings] {, }] in $flow_dir/*.tcl[expr {[dict size $inherited] ? ", stored layers in [join [dict keys $inherited] {, }]" : ""}], database [expr {$database_top > 0 ? "level $database_top" : "unset"}], limit $top_name"
    details $problems

    # Check signal pins and wires
    set problems {}
    set highest 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                set highest [expr {max($highest, $level)}]
                if {$level > $top} {
                    lappend problems "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getMaster] 1
    }
    foreach master [dict keys $masters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                        lappend problems "[$master getName]/[$mterm getName] has a pin on [$layer getName]"
                    }
                }
            }
        }
    }
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed
            foreach level [wire_levels $wire] {
                set highest [expr {max($highest, $level)}]
                if {$level > $top} {
                    lappend problems "net [clean_name $net] is routed on level $level"
                    break
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [box_layer $box]
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
                if {[$layer getRoutingLevel] > $top} {
                    lappend problems "net [clean_name $net] has a special wire on [$layer getName]"
                    break
                }
            }
        }
    }
    result "signal layers" [expr {![llength $problems]}] \
        "highest signal pin or wire on [[$tech findRoutingLayer $highest] getName], $routed routed nets, limit $top_name"
    details $problems

    # Check the supply straps above the signal layers
    set problems {}
    set counts {}
    for {set level [expr {$top + 1}]} {$level <= [$tech getRoutingLayerCount]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        foreach net_name {VDD VSS} {
            set straps 0
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        if {![$box isVia] && [$box getTechLayer] eq $layer} {
                            incr straps
                        }
                    }
                }
            }
            if {$level <= $supply_top} {
                lappend counts "[$layer getName] $net_name $straps"
                if {!$straps} {
                    lappend problems "no $net_name strap on [$layer getName]"
                }
            } elseif {$straps} {
                lappend problems "$straps $net_name shapes on [$layer getName], above $supply_name"
            }
        }
    }
    result "supply layers" [expr {![llength $problems]}] "straps: [join $counts {, }]"
    details $problems
}

# Find the driver of a net, passing through buffers
# Returns the kind (port, iterm or none), the object and the number of buffers passed. Results are kept, because
# every flop asks about the same scan enable net.
proc source_of {net} {
    if {[info exists ::source_of($net)]} {
        return $::source_of($net)
    }
    set ::source_of($net) [trace_source $net]
    return $::source_of($net)
}

proc trace_source {net} {
    set buffers 0
    while {$net ne "NULL"} {
        set found {none {}}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set found [list iterm $iterm]
            }
        }
        lassign $found kind object
        if {$kind eq "iterm" && [regexp {^(BUF|HB)} [[[$object getInst] getMaster] getName]]} {
            set net [[[$object getInst] findITerm A] getNet]
            incr buffers
            continue
        }
        return [list $kind $object $buffers]
    }
    return [list none {} $buffers]
}

# Trace a clock net back to its port through clock gates, buffers and inverters
proc clock_port {net} {
    if {$net eq "NULL"} {
        return ""
    }
    if {[info exists ::clock_port_of($net)]} {
        return $::clock_port_of($net)
    }
    set port ""
    lassign [source_of $net] kind object
    if {$kind eq "port"} {
        set port $object
    } elseif {$kind eq "iterm"} {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set port [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^INV} $master]} {
            set port [clock_port [[$inst findITerm A] getNet]]
        }
    }
    set ::clock_port_of($net) $port
    return $port
}

# Check the scan chains
# A link runs from a flop's QN to the next flop's SI, through buffers only. An inverter would turn the chain list's
# polarity, so it breaks the link.
if {"scan" in $groups} {
    set scan_flops {}
    set plain_flops {}
    array set is_scan {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
            lappend scan_flops $inst
            set is_scan($inst) 1
        } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            lappend plain_flops $inst
        }
    }

    # Check scan flops and their enables
    set problems {}
    foreach inst $plain_flops {
        lappend problems "[clean_name $inst] ([[$inst getMaster] getName]) is not a scan flop"
    }
    set enabled 0
    foreach inst $scan_flops {
        lassign [source_of [[$inst findITerm SE] getNet]] kind object
        if {$kind ne "port" || $object ne "scan_en"} {
            lappend problems "[clean_name $inst]: SE is not driven from scan_en"
        } else {
            incr enabled
        }
    }
    result "scan flops" [expr {[llength $scan_flops] && ![llength $problems]}] \
        "[llength $scan_flops] scan flops, [llength $plain_flops] other flops, $enabled with SE from scan_en"
    details $problems

    # Link each flop to the one that feeds its SI
    set problems {}
    set link_buffers 0
    array set next {}
    array set head {}
    foreach inst $scan_flops {
        lassign [source_of [[$inst findITerm SI] getNet]] kind object buffers
        if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $object -> chain]} {
            lappend head($chain) $inst
        } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "QN" && [info exists is_scan([$object getInst])]} {
            lappend next([$object getInst]) $inst
        } elseif {$kind eq "iterm"} {
            lappend problems "[clean_name $inst]: SI is driven by [clean_name [$object getInst]]/[[$object getMTerm] getName]"
            continue
        } else {
            lappend problems "[clean_name $inst]: SI is driven by [expr {$kind eq "port" ? $object : "nothing"}]"
            continue
        }
        incr link_buffers $buffers
    }

    # Walk each chain from scan_in to scan_out
    set chains {}
    array set chain_of {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order {}
        set port_in [$block findBTerm "scan_in\[$chain\]"]
        set port_out [$block findBTerm "scan_out\[$chain\]"]
        if {$port_in eq "NULL" || $port_out eq "NULL"} {
            lappend problems "chain $chain: no scan_in\[$chain\] or scan_out\[$chain\] port"
        } elseif {![info exists head($chain)] || [llength $head($chain)] != 1} {
            lappend problems "chain $chain: scan_in\[$chain\] feeds [expr {[info exists head($chain)] ? [llength $head($chain)] : 0}] SI pins"
        } else {
            set inst $head($chain)
            while {1} {
                if {[info exists chain_of($inst)]} {
                    lappend problems "chain $chain: [clean_name $inst] is already in chain $chain_of($inst)"
                    break
                }
                set chain_of($inst) $chain
                lappend order $inst
                if {![info exists next($inst)]} break
                if {[llength $next($inst)] > 1} {
                    lappend problems "chain $chain: QN of [clean_name $inst] feeds [llength $next($inst)] SI pins"
                }
                set inst [lindex $next($inst) 0]
            }
            lassign [source_of [$port_out getNet]] kind object buffers
            if {$kind ne "iterm" || [$object getInst] ne [lindex $order end] || [[$object getMTerm] getName] ne "QN"} {
                lappend problems "chain $chain: scan_out\[$chain\] is not driven by the QN of [clean_name [lindex $order end]], the last flop"
            }
        }
        lappend chains $order
    }
    set unchained 0
    foreach inst $scan_flops {
        if {![info exists chain_of($inst)]} {
            incr unchained
        }
    }
    if {$unchained} {
        lappend problems "$unchained scan flops are in no chain"
    }
    result "scan chains" [expr {![llength $problems]}] \
        "$chain_count chains scan_in\[i\] to scan_out\[i\], [array size chain_of] of [llength $scan_flops] flops in exactly one chain, $link_buffers buffers on QN to SI links"
    details $problems

    # Check the clock of each chain
    set problems {}
    set clock_counts [dict create]
    set chain 0
    foreach order $chains {
        set expected [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_core"}]
        set group [expr {$chain == $cfg_chain ? "chain $chain" : "chains 0 to [expr {$chain_count - 2}]"}]
        foreach inst $order {
            set port [clock_port [[$inst findITerm CLK] getNet]]
            dict incr clock_counts "$group [expr {$port eq "" ? "unknown" : $port}]"
            if {$port ne $expected} {
                lappend problems "chain $chain: [clean_name $inst] is clocked from '$port', not $expected"
            }
        }
        incr chain
    }
    result "scan clocks" [expr {![llength $problems]}] [join [lmap {key count} $clock_counts {expr {"$key $count"}}] ", "]
    details $problems

    # Check the chain ends
    # The synchronizer wrapper's first register is named first_stage.
    set problems {}
    set chain 0
    foreach order $chains {
        if {[llength $order] && [string match *first_stage* [clean_name [lindex $order end]]]} {
            lappend problems "chain $chain ends on [clean_name [lindex $order end]]"
        }
        incr chain
    }
    result "scan chain ends" [expr {![llength $problems]}] "chains ending on a synchronizer's first stage: [llength $problems]"
    details $problems

    # Check the balance of the core chains
    # The stitch ends each chain at the flop nearest its scan_out pin, which moves a few flops between chains. Shift
    # time follows the longest chain, so a spread of 1% of the mean length is allowed.
    set lengths [lmap order [lrange $chains 0 [expr {$chain_count - 2}]] {llength $order}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set mean [expr {double([tcl::mathfunc::max 1 [::tcl::mathop::+ {*}$lengths]]) / [llength $lengths]}]
    set spread [expr {max(1, int(ceil(0.01 * $mean)))}]
    result "scan balance" [expr {$longest - $shortest <= $spread && $shortest > 0}] \
        "chains 0 to [expr {$chain_count - 2}] hold $shortest to $longest flops (spread limit $spread), chain $cfg_chain holds [llength [lindex $chains $cfg_chain]]"
}

# Report the result
foreach group $all_groups {
    if {$group ni $groups} {
        skip $group "not in CHECKS"
    }
}
set skipped_note [expr {$skipped ? ", $skipped skipped" : ""}]
if {$failures} {
    puts "check_floorplan: $failures of $checks checks failed$skipped_note on $odb_file"
    exit 1
}
puts "check_floorplan: all $checks checks pass$skipped_note on $odb_file"
