# Floorplan of ivf_slice

source flow/setup.tcl

load_design $build_dir/1_synth.v
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Snap a length to the floorplan grid
# 2.16 um is a whole number of sites (0.054), rows (0.27) and M4 tracks (0.048), so macros on it keep their pins on track.
proc snap {value {grid 2.16}} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value {grid 0.054}} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2 in %d macros" $cell_area $macro_area [llength $macros]]
if {[llength $macros] != 12} {
    error "floorplan: expected 12 macros, found [llength $macros]"
}

# Size the core
set utilization 0.53
set aspect 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set macro_height 84.0
# Keep the north macros on the row and M4 track grids as well. 84 um is not a whole number of rows, so the core height
# is 84.24 um (312 rows) plus a multiple of 4.32 um (16 rows), and the north macros end 0.24 um, less than a row,
# below the core edge.
set macro_top_gap 0.24
set core_height [expr {$macro_height + $macro_top_gap \
    + [snap [expr {sqrt($core_area / $aspect) - $macro_height - $macro_top_gap}] 4.32]}]
set core_width [snap [expr {$core_area / $core_height}]]
set band [expr {$core_height - 2 * $macro_height - $macro_top_gap}]
set band_min 14.0
puts [format "floorplan: core %.2f x %.2f um (aspect %.3f), band %.2f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $band]
if {$band < $band_min} {
    error "floorplan: core height [format %.2f $core_height] um leaves a band below $band_min um; the macro arrangement must change"
}
if {$core_width / $core_height < 1.4 || $core_width / $core_height > 1.6} {
    error "floorplan: aspect ratio out of 1.4 to 1.6"
}

# Create die, core, rows and tracks
# The margin holds the pin shapes and the VSS edge straps, and keeps the core registered to the 2.16 um grid.
set margin 4.32
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Find the macros by master and name
proc find_macro {master pattern} {
    set found {}
    foreach inst $::macros {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $master matching $pattern found [llength $found] times"
    }
    return [lindex $found 0]
}

for {set lane 0} {$lane < 4} {incr lane} {
    foreach bank {0 1} {
        set bank_inst($lane,$bank) [find_macro fakeram_256x128 "g_lane\\\[$lane\\\]\\.u_scan_lane\\.u_bank$bank\\."]
    }
}
foreach index {0 1 2} {
    set centroid($index) [find_macro fakeram7_256x256 "u_centroid_store\\.(u_sram$index|g_macro\\\[$index\\\]\\.u_sram)\\."]
}
set directory [find_macro fakeram_256x64 "u_list_prefetcher\\.u_directory\\."]

# Share the free width by synthesized area
# Each lane column holds a south and a north lane, and the centroid column holds the rest of the logic (ranker,
# residual unit, sorter, prefetcher, BIST and centroid store). The flat netlist keeps the unit prefix on registers
# and named wires only, so each unnamed gate takes the unit of the nearest named cell through its nets, in a
# breadth-first search that skips nets of more than 64 pins (resets, enables). Each column's share then follows the
# cell area of the units that it holds. The east strip keeps rows of 14 um for the result port and its taps.
proc unit_of_name {name} {
    if {[regexp {^g_lane\\?\[([0-3])\\?\]} $name -> lane]} {
        return $lane
    }
    if {[string match _* $name]} {
        return ""
    }
    return rest
}
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        set unit_of($inst) $unit
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 64} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {![info exists unit_of($neighbour)] && ![[$neighbour getMaster] isBlock]} {
                    set unit_of($neighbour) $unit_of($inst)
                    lappend next $neighbour
                }
            }
        }
    }
    set queue $next
}
set unit_area [dict create 0 0.0 1 0.0 2 0.0 3 0.0 rest 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "rest"}]
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
dict for {unit area} $unit_area {
    puts [format "floorplan: cell area of %s %.1f um2" [expr {$unit eq "rest" ? "the centroid side" : "lane $unit"}] $area]
}
set bank_width [um [[$bank_inst(0,0) getMaster] getWidth]]
set centroid_width [um [[$centroid(0) getMaster] getWidth]]
set east_strip 16.2
set free_width [expr {$core_width - 4 * $bank_width - 2 * $centroid_width - $east_strip}]
set tile_area(0) [expr {[dict get $unit_area 0] + [dict get $unit_area 2]}]
set tile_area(1) [expr {[dict get $unit_area 1] + [dict get $unit_area 3]}]
set rest_area [dict get $unit_area rest]
set logic_area [expr {$tile_area(0) + $tile_area(1) + $rest_area}]
foreach tile {0 1} {
    set lane_column($tile) [snap_up [expr {$free_width * $tile_area($tile) / $logic_area}]]
}
set centroid_column [snap_up [expr {$free_width * $rest_area / $logic_area}]]
if {min($lane_column(0), $lane_column(1)) < 30.0 || $centroid_column < 25.0} {
    error "floorplan: logic columns too narrow (lanes $lane_column(0) and $lane_column(1) um, centroid $centroid_column um)"
}

# Place the lane tiles, south row lanes 0 and 1, north row lanes 2 and 3
# Bank 0 is mirrored and bank 1 is not, so both banks of a tile face their lane logic. Neighbouring tiles touch back to back.
set south_y $core_y0
set north_y [expr {$core_y1 - $macro_top_gap - $macro_height}]
set x $core_x0
foreach {south_lane north_lane} {0 2 1 3} tile {0 1} {
    place_macro -macro_name [$bank_inst($south_lane,0) getName] -location [list $x $south_y] -orientation MY
    place_macro -macro_name [$bank_inst($north_lane,0) getName] -location [list $x $north_y] -orientation MY
    set x [snap_up [expr {$x + $bank_width + $lane_column($tile)}]]
    place_macro -macro_name [$bank_inst($south_lane,1) getName] -location [list $x $south_y] -orientation R0
    place_macro -macro_name [$bank_inst($north_lane,1) getName] -location [list $x $north_y] -orientation R0
    set x [snap_up [expr {$x + $bank_width}]]
}

# Place the centroid column, C0 north and C2 south facing the ranker, C1 north and the directory south
place_macro -macro_name [$centroid(0) getName] -location [list $x $north_y] -orientation MY
place_macro -macro_name [$centroid(2) getName] -location [list $x $south_y] -orientation MY
set x [snap_up [expr {$x + $centroid_width + $centroid_column}]]
place_macro -macro_name [$centroid(1) getName] -location [list $x $north_y] -orientation R0
place_macro -macro_name [$directory getName] -location [list $x $south_y] -orientation R0

# Check that every macro sits on the site and row grid
set site [[lindex [$block getRows] 0] getSite]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {([$box xMin] - round($core_x0 * $dbu)) % [$site getWidth] != 0
        || ([$box yMin] - round($core_y0 * $dbu)) % [$site getHeight] != 0} {
        error "floorplan: [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) is off the site and row grid"
    }
}

# Insert tapcells with the platform's settings, rows kept 2.16 um clear of the macros
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2.16
set ::env(MACRO_ROWS_HALO_Y) 2.16
source $::env(FLOW_HOME)/platforms/asap7/openRoad/tapcell.tcl

# Spread pins evenly along one edge, alternating between the given layers
proc spread_pins {names edge layers low high} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($high - $low) / double($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set position [expr {$count > 1 ? $low + $index * $step : ($low + $high) / 2.0}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $position];           set size {0.5 0.032} }
            east  { set location [list $::die_x1 $position];   set size {0.5 0.032} }
            north { set location [list $position $::die_y1];   set size {0.032 0.5} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge (%s), %.3f um apart" $count $edge [join $layers /] $step]
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Place the west fabric pins
# West pins face the bank rows, which block M1 to M4, so they come in on M6 and cross the banks. The request and control
# pins sit in the middle, beside the band.
set west_pins [concat \
    [lrange [port_names fab_in_data*] 0 255] \
    [port_names {fab_in_valid fab_in_ready fab_in_kind* fab_in_last fab_req_valid fab_req_ready fab_qry_credit}] \
    [port_names fab_req_data*] \
    [lrange [port_names fab_in_data*] 256 511]]
spread_pins $west_pins west {M6} [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# Place the east result pins beside the band
set band_center [expr {($core_y0 + $core_y1) / 2.0}]
spread_pins [port_names res_*] east {M4 M6} [expr {$band_center - 20.0}] [expr {$band_center + 20.0}]

# Place the north pins, scan west over the lanes, clocks and resets in the middle, register port east
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_pins [concat $scan_pins \
    {rst_core_n clk_core scan_en test_mode clk_cfg rst_cfg_n} \
    [port_names {cfg_req cfg_ack cfg_write}] [port_names cfg_addr*] [port_names cfg_wdata*] [port_names cfg_rdata*]]
spread_pins $north_pins north {M5 M7} [expr {$core_x0 + 2.0}] [expr {$core_x1 - 2.0}]

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: [llength $unplaced] ports not placed: [lrange $unplaced 0 9]"
}

# Report size, utilization and macros
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.rpt w]
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set lines [list \
    [format "die         %.2f x %.2f um" $die_x1 $die_y1] \
    [format "core        %.2f x %.2f um at (%.2f, %.2f), aspect %.3f" $core_width $core_height $core_x0 $core_y0 [expr {$core_width / $core_height}]] \
    [format "band        %.2f um between the macro rows" $band] \
    [format "columns     lanes %.3f and %.3f um, centroid %.3f um, east strip %.2f um" $lane_column(0) $lane_column(1) \
        $centroid_column $east_strip] \
    [format "cells       %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area] \
    [format "utilization %.3f (cells and macros), %.3f with taps" \
        [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
        [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]] \
    "macro                                     master             orient  x (um)    y (um)"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    lappend lines [format "%-41s %-18s %-7s %-9.3f %-9.3f" [string map {\\ {}} [$inst getName]] \
        [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
foreach line $lines {
    puts "floorplan: $line"
    puts $report $line
}
close $report

write_db $build_dir/2_1_floorplan.odb
puts "floorplan: wrote $build_dir/2_1_floorplan.odb"
