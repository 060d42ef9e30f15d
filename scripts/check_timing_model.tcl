# Timing model check

# Tolerances in ps
# The setup and hold arcs are single numbers taken from the same kind of path search, so they agree closely. The
# clock-to-output table is built from the output driver's Liberty table with a lumped load, which the tool's own
# net delay on the extracted wire need not match exactly.
set check_tolerance 1.0
set output_tolerance 20.0
set output_load 10.0
set interfaces {fab_ res_ cfg_ scan_}

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ivf_slice"}]
set model_dir [expr {[info exists ::env(MODEL_DIR)] ? $::env(MODEL_DIR) : "$build_dir/handoff"}]
set odb_file $build_dir/6_final.odb
set corners {SS FF}
set failures {}

proc fail {message} {
    puts "check_timing_model: FAIL $message"
    lappend ::failures $message
}

foreach path [concat $odb_file [lmap corner $corners {string cat $build_dir/6_final_$corner.spef}] \
    [lmap corner $corners {string cat $model_dir/ivf_slice_$corner.lib}]] {
    if {![file readable $path]} {
        puts "check_timing_model: FAIL cannot read $path"
        exit 1
    }
}

# Read a timing model into {pin {direction D arcs {type {table {index I values V}}}}}
proc read_model {path} {
    set file [open $path]
    set pins {}
    set pin ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set pins $pin direction ""
            dict set pins $pin arcs {}
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            dict set pins $pin arcs $type {}
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
            set index [lmap value [split $text ,] {string trim $value}]
        } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> text]} {
            set values [lmap value [split $text ,] {string trim $value}]
            dict set pins $pin arcs $type $table [list index $index values $values]
        }
    }
    close $file
    return $pins
}

# Evaluate a table at one load, linearly between its points
proc table_at {table load} {
    set index [dict get $table index]
    set values [dict get $table values]
    if {![llength $index]} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Worst path of the database for one arc, in the model's terms
# A setup arc is the data delay from the pin less the capture clock insertion plus the library setup time, and a hold
# arc the insertion less the data delay plus the hold time. A clock-to-output arc is the arrival at the pin.
proc database_arc {port kind edge corner} {
    set name [get_full_name $port]
    switch $kind {
        setup_rising {set options [list -${edge}_from $port -path_delay max]}
        hold_rising {set options [list -${edge}_from $port -path_delay min]}
        rising_edge {set options [list -${edge}_to $port -path_delay max]}
    }
    set worst ""
    foreach path_end [find_timing_paths {*}$options -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        if {$kind eq "rising_edge"} {
            set value [ps [$path_end data_arrival_time]]
        } else {
            set start [get_property [lindex [get_property $path_end points] 0] arrival]
            set data [expr {[ps [$path_end data_arrival_time]] - $start}]
            set clock [ps [$path_end target_clk_delay]]
            set margin [ps [$path_end margin]]
            set value [expr {$kind eq "setup_rising" ? $data - $clock + $margin : $clock - $data + $margin}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Load the final database at both corners
source flow/setup.tcl
load_design $odb_file
set ::clock_tree_built 1

# Read the constraints as the models were written
# The models come from the functional constraints without set_driving_cell, and write_timing_model sets the
# derates aside, so the database is timed the same way here.
set source [open constraints/func.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
set check_sdc $build_dir/check_timing_model_func.sdc
set copy [open $check_sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $check_sdc
unset_timing_derate
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
    }
}

foreach corner $corners {
    set model_file $model_dir/ivf_slice_$corner.lib
    puts "check_timing_model: $corner: reading $model_file"
    set model [read_model $model_file]

    # Check that every timed port has its arcs
    set missing 0
    set untimed {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
        if {![dict exists $model $name]} {
            fail "$corner: port $name is not in the model"
            incr missing
            continue
        }
        set arcs [dict get $model $name arcs]
        set direction [get_property $port direction]
        set kinds [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
        foreach kind $kinds {
            if {[dict exists $arcs $kind]} continue
            set timed [expr {$direction eq "input" ? [database_arc $port $kind rise $corner] ne "" \
                || [database_arc $port $kind fall $corner] ne "" : [llength [find_timing_paths -to $port \
                -path_delay max -scenes $corner]]}]
            if {$timed} {
                fail "$corner: $name has no $kind arc in the model, but the database times it"
                incr missing
            } else {
                lappend untimed "$name ($kind)"
            }
        }
    }
    puts "check_timing_model: $corner: [llength [get_ports *]] ports, [llength $untimed] arcs absent where the\
        database has no timed path: [join [lrange $untimed 0 7] {, }][expr {[llength $untimed] > 8 ? ", ..." : ""}]"

    # Choose the ports with the largest and smallest arcs of each interface
    set chosen {}
    foreach prefix $interfaces {
        foreach kind {setup_rising hold_rising rising_edge} {
            set ranked {}
            dict for {name pin} $model {
                if {![string match $prefix* $name] || ![dict exists $pin arcs $kind]} continue
                set tables [dict get $pin arcs $kind]
                set value [tcl::mathfunc::max {*}[lmap table [dict values $tables] {table_at $table $output_load}]]
                lappend ranked [list $name $value]
            }
            if {![llength $ranked]} {
                fail "$corner: no $prefix* port has a $kind arc"
                continue
            }
            set ranked [lsort -real -index 1 $ranked]
            foreach entry [list [lindex $ranked 0] [lindex $ranked end]] {
                dict set chosen [list [lindex $entry 0] $kind] 1
            }
        }
    }

    # Compare each chosen arc with the database
    puts [format "check_timing_model: %-24s %-13s %-5s %10s %10s %8s" port arc edge "model" "database" "diff"]
    set compared 0
    set worst 0.0
    foreach key [dict keys $chosen] {
        lassign $key name kind
        set tables [dict get $model $name arcs $kind]
        set tolerance [expr {$kind eq "rising_edge" ? $output_tolerance : $check_tolerance}]
        foreach edge {rise fall} table_name [expr {$kind eq "rising_edge" ? {cell_rise cell_fall} \
            : {rise_constraint fall_constraint}}] {
            if {![dict exists $tables $table_name]} {
                fail "$corner: $name $kind has no $table_name table"
                continue
            }
            set model_value [table_at [dict get $tables $table_name] $output_load]
            set database_value [database_arc [get_ports $name] $kind $edge $corner]
            if {$database_value eq ""} {
                fail "$corner: $name $kind $edge: the database has no timed path"
                continue
            }
            set difference [expr {$model_value - $database_value}]
            set worst [expr {max($worst, abs($difference))}]
            incr compared
            set verdict [expr {abs($difference) <= $tolerance ? "" : "  over $tolerance ps"}]
            puts [format "check_timing_model: %-24s %-13s %-5s %10.2f %10.2f %8.2f%s" $name $kind $edge \
                $model_value $database_value $difference $verdict]
            if {$verdict ne ""} {
                fail [format "%s: %s %s %s is %.2f ps in the model and %.2f ps in the database" $corner $name \
                    $kind $edge $model_value $database_value]
            }
        }
    }
    puts [format "check_timing_model: %s: %d arcs compared, largest difference %.2f ps" $corner $compared $worst]
}

if {[llength $failures]} {
    puts "check_timing_model: FAIL [llength $failures] problems"
    exit 1
}
puts "check_timing_model: PASS"
