# Final database, netlist, parasitics and timing

source flow/setup.tcl
load_design $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set start [clock seconds]

# Connect the supplies of every cell
global_connect

# Rename nets that share a name with an instance
# Scripts that create a cell and its output net under one name (the scan tie cell, the SRAM clock taps) are legal in
# the database, but a Verilog reader rejects a cell and a wire of the same name. Names are compared without their
# escapes too: the output registers carry their port's name with escaped brackets (res_data\[37\]), and a SPEF
# reader takes the port net's node res_data[37]:6 for a pin of that register, which leaves the net unannotated.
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
puts "final: renamed $renamed nets that shared a name with an instance"

# Fit each bump pin to the M9 strap under it
# pdngen puts some straps 3 nm off the 25 um lattice, so a pin centred on its bump stands 3 nm past the strap's edge,
# and the 3 nm steps break M9's minimum feature length. Each pin takes its strap's edges across and keeps its height.
set m9 [[ord::get_db_tech] findLayer M9]
set fitted 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set bterm [$block findBTerm $net_name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set under [lmap strap $straps {
            lassign $strap left bottom right top
            expr {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top ? $strap : [continue]}
        }]
        if {![llength $under]} {
            error "final: the $net_name bump pin at ($x, $y) has no M9 strap of its net under it"
        }
        lassign [lindex $under 0] left bottom right top
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 $left $y0 $right $y1
        $pin setPlacementStatus FIRM
        incr fitted
    }
}
puts "final: fitted $fitted bump pins to their M9 straps"

# Write the database, the DEF and the netlist
# The extraction below drops the router's patch shapes from the session, so nothing is written after it.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
puts "final: wrote 6_final.odb, .def, .v and .sdc after [expr {[clock seconds] - $start}] s"

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops any later supply analysis in this session.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract the parasitics
# The kit has one set of extraction rules, so both corners take the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
    file copy -force $build_dir/6_final.spef $build_dir/6_final_$corner.spef
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
file delete $build_dir/6_final.spef
puts "final: extracted after [expr {[clock seconds] - $start}] s"

# Read the constraints again on the extracted wires
# The port budgets take their reference register from the timing at the moment the constraints are read, which was
# before extraction.
read_sdc constraints/func.sdc

# Report timing at both corners
foreach corner {SS FF} {
    utl::teeFileBegin $reports/final_timing_$corner.rpt
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts [format "failing endpoints at either corner: %d setup, %d hold" [sta::endpoint_violation_count max] \
        [sta::endpoint_violation_count min]]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout}
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout}
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
    utl::teeFileEnd
}

# Report area and the Vt mix
utl::teeFileBegin $reports/final_area.rpt
report_design_area
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells: LVT %d, RVT %d, SLVT %d (%.1f%% of %d)" [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] $total]
report_wire_length -summary -detailed_route
utl::teeFileEnd

puts "final: done after [expr {[clock seconds] - $start}] s"
