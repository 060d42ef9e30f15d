# ECO detailed route

source flow/setup.tcl
# The ECO routes twice: the change from the global route stage (7_2_groute.odb, the nets in eco_routed_nets.txt) into
# 7_3_droute.odb, and the repair round's change (7_4_repair.odb, eco_repair_routed_nets.txt) into 5_3_eco.odb. The
# block's buffered repair round (ECO_ROUND=1) routes its change (5_3_eco_groute.odb, eco_round_routed_nets.txt) into
# 5_3_eco.odb the same way.
# ECO_DROUTE_INPUT, ECO_DROUTE_NETS and ECO_DROUTE_OUTPUT name them, and ECO_DROUTE_TAG names the route's reports
# and its resume database.
# ECO_DROUTE_START resumes from a database that an earlier session wrote (TAG_resume.odb). A detailed_route
# called a third time in one session ran its search-and-repair passes in no time and left the count of the second
# call's markers as it was (1,928), so a session calls the router at most twice.
proc env_or {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set reports $build_dir/reports
set input_db [env_or ECO_DROUTE_INPUT $build_dir/7_2_groute.odb]
set nets_file [env_or ECO_DROUTE_NETS $reports/eco_routed_nets.txt]
set output_db [env_or ECO_DROUTE_OUTPUT $build_dir/7_3_droute.odb]
set tag [env_or ECO_DROUTE_TAG eco_droute]
set start_db [env_or ECO_DROUTE_START $input_db]
load_design $start_db
set ::clock_tree_built 1
read_sdc constraints/func.sdc
file mkdir $reports
set block [ord::get_db_block]
set start [clock seconds]

# Check the guides of the nets to be routed
# The detailed router leaves a net without guides open, so every routed net must have them; the global route stage
# gives guides by script to any that the incremental global route left without.
set list_file [open $nets_file]
set names [split [string trim [read $list_file]] \n]
close $list_file
set unguided {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_droute: net $name is not in the database"
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "eco_droute: [llength $unguided] nets to be routed have no guides: $unguided"
}

# A round that changed nothing (flow/eco.tcl, ECO_ROUND=1, with nothing to repair) lists no nets and kept its fill:
# its database goes on as it is.
if {![llength $names]} {
    write_db $output_db
    puts "eco_droute: no nets to route; wrote $output_db unchanged"
    exit 0
}

# Take up a stopped route's cells
# A pin left without an access point stops the router (DRT-1231). The router raises it when it sets up a pin of a
# net that one of its workers routes and finds none of the pin's access points inside the worker's box. The stages
# that list the nets to route take up the kept wires that cause it (flow/eco_split_pins.tcl); this stays as a guard:
# the pins are listed, their cells' nets are taken up as well, and the route runs again.
proc destroy_cell_wires {block pins} {
    set nets [dict create]
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_droute: cell of $pin not found"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Route on 8 threads, as in the first routing, up to two attempts a session
# When a call stops with DRT-1231, the routing of its passes is not in the database: a new session started from a
# database written after such a stop begins again from the global route (16,605 violations in its first pass against
# 16,569 in the stopped session's). A second detailed_route in the same session runs its passes and leaves its
# routing in the database, but a third ran its passes in no time and left stale markers. So the session takes up the
# nets of the failing pins' cells and calls the router once more. If that second call completes with markers left, or
# stops with DRT-1231 again, the session writes TAG_resume.odb (with the second call's routing where it completed)
# and exits with status 3; make then starts the next session from that database, up to four.
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count 8
proc route_attempt {reports tag start_db attempt} {
    set record [open $reports/${tag}_attempts.rpt a]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
        set pin
    }]]
    set outcome [expr {$failed ? "stopped: $message" : "completed, [drt::detailed_route_num_drvs] violations"}]
    puts $record "session from $start_db, attempt $attempt: $outcome"
    foreach pin $pins {
        puts $record "  no access point: $pin"
    }
    close $record
    if {$failed} {
        puts "eco_droute: attempt $attempt stopped: $message"
        if {![llength $pins]} {
            write_db $::build_dir/${tag}_failed.odb
            error "eco_droute: detailed route failed ($message); see $reports/${tag}_attempts.rpt"
        }
    }
    return [list $failed $pins]
}
lassign [route_attempt $reports $tag $start_db 1] failed pins
set attempts 1
if {$failed} {
    puts "eco_droute: wires of [destroy_cell_wires $block $pins] more nets taken up; second attempt in this session"
    lassign [route_attempt $reports $tag $start_db 2] failed pins
    set attempts 2
    if {$failed} {
        puts "eco_droute: wires of [destroy_cell_wires $block $pins] more nets taken up"
        write_db $build_dir/${tag}_resume.odb
        exit 3
    }
}
set_thread_count $threads
set violations [drt::detailed_route_num_drvs]
puts "eco_droute: routed after [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations || ![design_is_routed -verbose]} {
    if {$attempts == 2} {
        puts "eco_droute: second attempt left $violations violations; the next session resumes from its routing"
        write_db $build_dir/${tag}_resume.odb
        exit 3
    }
    write_db $build_dir/${tag}_failed.odb
    error "eco_droute: $violations violations or open nets left; see $reports/${tag}_drc.rpt"
}

# Fill the rows again and connect the supplies
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
check_placement -verbose
global_connect

utl::teeFileBegin $reports/${tag}.rpt
puts "router violations: $violations"
report_wire_length -summary -detailed_route
report_design_area
utl::teeFileEnd

write_db $output_db
puts "eco_droute: wrote $output_db after [expr {[clock seconds] - $start}] s"
