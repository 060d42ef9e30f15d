# Functional ECO patch

source flow/setup.tcl

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Stop with a message and a non-zero exit
proc fail {message} {
    puts stderr "eco_patch: ERROR: $message"
    exit 1
}

# Name inputs, outputs and the change
set old_netlist [setting ECO_OLD_NETLIST build/ivf_slice/1_synth.v]
set new_netlist [setting ECO_NEW_NETLIST build/ivf_slice_eco/1_synth.v]
set start_db [setting ECO_START_DB build/ivf_slice/6_final.odb]
set out_db [setting ECO_OUT_DB build/ivf_slice_eco/7_1_patch.odb]
set prefix [setting ECO_PREFIX eco_vectors_]
set register_patterns [setting ECO_REGISTERS {u_cfg_regs.vectors* reg_rdata[*] cfg_rdata[*]}]
set default_ports {}
for {set bit 12} {$bit < 32} {incr bit} {
    lappend default_ports "cfg_rdata\[$bit\]"
}
set port_names [setting ECO_PORTS $default_ports]
set out_dir [file dirname $out_db]
set reports $out_dir/reports
foreach path [list $old_netlist $new_netlist $start_db] {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}
if {[file normalize $out_dir] eq [file normalize [file dirname $start_db]]} {
    fail "the patched database must go to a build folder of its own, not beside $start_db"
}
file mkdir $reports
set start [clock seconds]
puts "eco_patch: $old_netlist -> $new_netlist on $start_db"

# Extract the changed cones from the netlists
set lefs [list $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef]
set cone_file $out_dir/eco_cones.tcl
if {[catch {exec python3 flow/eco_cones.py --old $old_netlist --new $new_netlist --registers {*}$register_patterns \
        --ports {*}$port_names --lef {*}$lefs --out $cone_file >@ stdout 2>@ stderr}]} {
    fail "flow/eco_cones.py failed"
}
source $cone_file

# Read the released database
load_design $start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Classify cells by master
proc is_register {inst} {
    return [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_signal {iterm} {
    return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc has_input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "changed register $name is not in the database"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        fail "changed register $name is a [[$inst getMaster] getName], not an SDFH flop"
    }
    return $inst
}

# Collect the gates of the 1.0 cones in the database
# Each cone is walked from a kept register's D or a changed port's driver back to registers, macros and ports.
proc fanin_gates {nets} {
    set gates [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net] || [has_input_port $net]} continue
        dict set seen $net 1
        set iterm [driver_of $net]
        if {$iterm eq ""} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
        dict set gates $inst 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
    return $gates
}

# Find the 1.0 cones of kept registers and changed ports
set kept_registers {}
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master state clock d_key qn_key
    if {$state eq "kept"} {
        lappend kept_registers $entry
    } else {
        lappend new_registers $entry
    }
}
set old_nets {}
foreach entry $kept_registers {
    lappend old_nets [[[find_register [lindex $entry 0]] findITerm D] getNet]
}
set port_drivers [dict create]
foreach entry $eco_ports {
    set port [lindex $entry 0]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $port is not in the database"
    }
    set iterm [driver_of [$bterm getNet]]
    dict set port_drivers $port $iterm
    if {$iterm ne ""} {
        set driver [$iterm getInst]
        if {[is_buffer $driver] && [$driver findITerm A] ne "NULL"} {
            lappend old_nets [[$driver findITerm A] getNet]
        } else {
            lappend old_nets [$bterm getNet]
        }
    }
}
set old_gates [fanin_gates $old_nets]
puts "eco_patch: [dict size $old_gates] gates in the 1.0 cones of the database"

# Create ECO nets under the prefix
set net_count 0
proc new_net {} {
    global block prefix net_count
    set net [odb::dbNet_create $block ${prefix}net_$net_count]
    incr net_count
    return $net
}

# Map the boundary of the cones to database nets
# An input port is read after its input buffer, so the port keeps one load.
set net_of [dict create]
set boundary_nets [dict create]
set new_names [lmap entry $new_registers {lindex $entry 0}]
foreach entry $eco_boundary {
    lassign $entry key kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "boundary port $name is not in the database"
        }
        set net [$bterm getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
            set output [[[lindex $loads 0] getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set net [$output getNet]
            }
        }
    } elseif {$name in $new_names} {
        continue
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "boundary $kind $name is not in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "boundary $kind $name has no pin $pin in the database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [new_net]
            $iterm connect $net
        }
    }
    dict set net_of $key $net
    dict set boundary_nets $net 1
}
puts "eco_patch: [dict size $net_of] boundary nets mapped"

# Create the new registers
set added {}
foreach entry $new_registers {
    lassign $entry name master state clock d_key qn_key
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        fail "new register $name is a $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        fail "new register $name is already in the database"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        fail "no master SDFHx${drive}_ASAP7_75t_$vt"
    }
    set inst [odb::dbInst_create $block $scan_master $name]
    lappend added $inst
    if {$qn_key ne ""} {
        set net [new_net]
        dict set net_of $qn_key $net
        [$inst findITerm QN] connect $net
    }
}

# Create the cone gates and their output nets
set gate_count 0
set gate_pins [dict create]
foreach entry $eco_gates {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}$gate_count]
    incr gate_count
    lappend added $inst
    dict set gate_pins $inst $pins
    foreach {pin key} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master_name has no pin $pin"
        }
        if {[$iterm isOutputSignal]} {
            if {[dict exists $net_of $key]} {
                fail "net $key has two drivers in the patch"
            }
            dict set net_of $key [new_net]
        }
    }
}

# Tie any constant pins
foreach key $eco_constants {
    set master [$db findMaster [expr {[string index $key end] eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set inst [odb::dbInst_create $block $master ${prefix}$gate_count]
    incr gate_count
    lappend added $inst
    set net [new_net]
    [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    dict set net_of $key $net
}

# Connect the cone gates
proc mapped_net {key context} {
    global net_of
    if {![dict exists $net_of $key]} {
        fail "net $key of $context has no database net"
    }
    return [dict get $net_of $key]
}
dict for {inst pins} $gate_pins {
    foreach {pin key} $pins {
        [$inst findITerm $pin] connect [mapped_net $key [$inst getName]/$pin]
    }
}

# Move the D pins of the changed registers
set rewired [dict create]
foreach entry $eco_registers {
    lassign $entry name master state clock d_key qn_key
    set inst [find_register $name]
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} {
        dict set rewired [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect [mapped_net $d_key $name/D]
}

# Reconnect the changed ports
# The port's own driver stays as its output buffer and takes the new cone at its input. A driver that is not a
# buffer is cut off the port, and a new buffer drives it.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach entry $eco_ports {
    lassign $entry port key
    set cone_net [mapped_net $key $port]
    set port_net [[$block findBTerm $port] getNet]
    set iterm [dict get $port_drivers $port]
    if {$iterm ne "" && [is_buffer [$iterm getInst]] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set input [[$iterm getInst] findITerm A]
        dict set rewired [[$input getNet] getName] 1
        $input disconnect
        $input connect $cone_net
        continue
    }
    if {$iterm ne ""} {
        dict set rewired [$port_net getName] 1
        $iterm disconnect
        dict set old_gates [$iterm getInst] 1
    }
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}$gate_count]
    incr gate_count
    lappend added $buffer
    [$buffer findITerm A] connect $cone_net
    [$buffer findITerm Y] connect $port_net
}

# Sweep the 1.0 gates left without load
set removed 0
set touched [dict create]
set changed 1
while {$changed} {
    set changed 0
    foreach inst [dict keys $old_gates] {
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
                set loaded 1
            }
        }
        if {$loaded} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [is_signal $iterm]} {
                dict set touched [$iterm getNet] 1
                dict set rewired [[$iterm getNet] getName] 1
            }
        }
        dict unset old_gates $inst
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
    }
}
set nets_removed 0
foreach net [dict keys $touched] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
puts "eco_patch: removed $removed gates and $nets_removed nets of the 1.0 cones"

# Place each new cell at the mean of its placed neighbours
# A net with more than 8 other pins counts only by its driver, so that a wide net does not pull cells to its middle.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# List the placed points around a cell
proc pin_points {inst positions} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![is_signal $iterm] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set others [lmap other [$net getITerms] {expr {[$other getInst] ne $inst ? $other : [continue]}}]
        set wide [expr {[llength $others] > 8}]
        set driver [driver_of $net]
        if {$wide && $driver ne "" && [$driver getInst] ne $inst} {
            set others [list $driver]
        }
        set net_points {}
        foreach other $others {
            set neighbour [$other getInst]
            if {[dict exists $positions $neighbour]} {
                lappend net_points [dict get $positions $neighbour]
            } elseif {![dict exists $::added_set $neighbour] && [$neighbour isPlaced]} {
                lappend net_points [centre $neighbour]
            }
        }
        if {$wide && [llength $net_points] > 1} {
            set net_points [list [mean $net_points]]
        }
        lappend points {*}$net_points
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    return $points
}

# Average a list of points
proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place cells in rounds, then relax them
set added_set [dict create]
foreach inst $added {
    dict set added_set $inst 1
}
set positions [dict create]
for {set round 0} {[dict size $positions] < [llength $added]} {incr round} {
    set found [dict create]
    foreach inst $added {
        if {[dict exists $positions $inst]} continue
        set points [pin_points $inst $positions]
        if {[llength $points]} {
            dict set found $inst [mean $points]
        }
    }
    if {![dict size $found]} {
        fail "[expr {[llength $added] - [dict size $positions]}] new cells connect to no placed cell"
    }
    set positions [dict merge $positions $found]
}
for {set round 0} {$round < 5} {incr round} {
    foreach inst $added {
        dict set positions $inst [mean [pin_points $inst $positions]]
    }
}

# Keep new cells off the macros
# A cell between loads on both sides of a macro would land on it and leave the legalizer a long move, so it goes
# to the nearest free side, 1 um clear of the macro.
set core [$block getCoreArea]
set margin [expr {round(1.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# Test a spot against the core edge and the macros
proc blocked {x y width height} {
    global core obstacles
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
        return 1
    }
    foreach box $obstacles {
        lassign $box left bottom right top
        if {$x < $right && $x + $width > $left && $y < $top && $y + $height > $bottom} {
            return 1
        }
    }
    return 0
}

# Set each cell at its point or the nearest free side of a macro
set moved_off 0
foreach inst $added {
    lassign [dict get $positions $inst] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {round($x - $width / 2.0)}]
    set y [expr {round($y - $height / 2.0)}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    if {[blocked $x $y $width $height]} {
        set options {}
        foreach box $obstacles {
            lassign $box left bottom right top
            foreach spot [list [list [expr {$left - $width}] $y] [list $right $y] \
                    [list $x [expr {$bottom - $height}]] [list $x $top]] {
                lassign $spot spot_x spot_y
                if {![blocked $spot_x $spot_y $width $height]} {
                    lappend options [list [expr {abs($spot_x - $x) + abs($spot_y - $y)}] $spot_x $spot_y]
                }
            }
        }
        if {![llength $options]} {
            fail "no free place near the macros for [$inst getName]"
        }
        lassign [lindex [lsort -integer -index 0 $options] 0] shift x y
        incr moved_off
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco_patch: placed [llength $added] new cells, $moved_off of them moved off macros"

# Trace a clock net up to its port
# Buffers and inverters are passed, and a clock gate ends the trace, so gated leaves are never chosen.
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} {
        return $clock_root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$root eq "" && $driver ne ""} {
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            set root "gated"
        }
    }
    set clock_root_of($net) $root
    return $root
}

# Hang each new register on the leaf of its nearest ungated neighbour
# A leaf takes at most 4 new registers, so the tree's balance moves little.
set neighbours [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $added_set $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set root [clock_root $clock_net]
    if {$root in {"" gated}} continue
    dict lappend neighbours $root [list $inst {*}[centre $inst] $clock_net]
}
set leaf_load [dict create]
set clock_report {}
set domain_of [dict create]
foreach entry $new_registers {
    lassign $entry name master state clock
    set inst [$block findInst $name]
    if {![dict exists $neighbours $clock]} {
        fail "new register $name is clocked by $clock, which clocks no ungated register"
    }
    lassign [centre $inst] x y
    set ranked [lsort -real -index 0 [lmap candidate [dict get $neighbours $clock] {
        list [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}] {*}$candidate
    }]]
    set chosen ""
    foreach candidate $ranked {
        set leaf [lindex $candidate 4]
        if {![dict exists $leaf_load $leaf] || [dict get $leaf_load $leaf] < 4} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        fail "no clock leaf of $clock is left for $name"
    }
    lassign $chosen distance neighbour nx ny leaf
    dict incr leaf_load $leaf
    [$inst findITerm CLK] connect $leaf
    set se_net [[$neighbour findITerm SE] getNet]
    if {$se_net eq "NULL"} {
        fail "neighbour [$neighbour getName] of $name has no scan enable"
    }
    [$inst findITerm SE] connect $se_net
    dict set domain_of $inst [clock_root $leaf]
    lappend clock_report [format "%-36s %-8s %-28s %6.1f um from %s" [string map {\\ {}} $name] $clock \
        [$leaf getName] [expr {$distance / $dbu}] [string map {\\ {}} [$neighbour getName]]]
}
puts "eco_patch: clocked [llength $new_registers] new registers on [dict size $leaf_load] leaf nets"

# Trace each scan input back to the register or port that feeds it
# Hold buffers on the shift path are passed. The first pin on the source net is kept, as that is the pin a splice
# moves.
set next_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $added_set $inst]} continue
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "scan input of [$inst getName] is unconnected"
    }
    while {![has_input_port $net]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "scan input of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} break
        if {![is_buffer $source]} {
            fail "scan path into [$inst getName] passes [$source getName]"
        }
        set iterm [$source findITerm A]
        set net [$iterm getNet]
    }
    if {[dict exists $next_of $net]} {
        fail "net [$net getName] feeds two scan inputs"
    }
    dict set next_of $net [list $inst $iterm]
}

# Follow the chains from their scan inputs
set chains [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {[dict exists $next_of $net]} {
        set inst [lindex [dict get $next_of $net] 0]
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $order]} {
        fail "scan chain $chain is empty"
    }
    dict set chains $chain $order
}
puts "eco_patch: traced [dict size $chains] scan chains"

# Order registers in bands of 16 rows, alternating in x
proc serpentine {insts} {
    set band [expr {4.32 * $::dbu}]
    set items [lmap inst $insts {list $inst {*}[centre $inst]}]
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int(floor([lindex $item 2] / $band))}] $item
    }
    set order {}
    set increasing 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$increasing} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap item $row {lindex $item 0}]
        set increasing [expr {!$increasing}]
    }
    return $order
}

# Measure between two cells
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Splice a run of new registers into a chain after the register at index
# The pin that fed the next register of the chain is moved to the run's last output. The trace is kept up to date,
# so that a later run can go into the same chain.
proc splice {chain index run} {
    global chains next_of
    set order [dict get $chains $chain]
    set before [lindex $order $index]
    set previous [[$before findITerm QN] getNet]
    lassign [dict get $next_of $previous] after moved
    foreach inst $run {
        [$inst findITerm SI] connect $previous
        dict set next_of $previous [list $inst [$inst findITerm SI]]
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [new_net]
            [$inst findITerm QN] connect $previous
        }
    }
    $moved disconnect
    $moved connect $previous
    dict set next_of $previous [list $after $moved]
    dict set chains $chain [concat [lrange $order 0 $index] $run [lrange $order [expr {$index + 1}] end]]
    return [list $before $after]
}

# Splice each clock's new registers into its nearest chains
# A run goes between two neighbours of a chain where it adds the least wire. The core chains are balanced to 1% of
# their mean length (the floorplan check's scan balance), so a chain takes new registers only up to one less than
# that above the shortest chain of its clock, and a clock's registers are split over several chains when one has no
# room for them all. Pieces are cut from either end of the run in its placement order. A chain's last register is
# never moved, so no chain ends on a new register or a synchronizer's first stage.
set chain_report {}
set scan_next {}
foreach clock [lsort -unique [dict values $domain_of]] {
    set members [lmap inst [dict keys $domain_of] {expr {[dict get $domain_of $inst] eq $clock ? $inst : [continue]}}]
    set remaining [serpentine $members]
    set own {}
    dict for {chain order} $chains {
        if {[clock_root [[[lindex $order 0] findITerm CLK] getNet]] eq $clock} {
            lappend own $chain
        }
    }
    if {![llength $own]} {
        fail "no scan chain is clocked by $clock"
    }
    set lengths [lmap chain $own {llength [dict get $chains $chain]}]
    set mean [expr {double([::tcl::mathop::+ {*}$lengths] + [llength $remaining]) / [llength $own]}]
    set allowance [expr {max(1, int(ceil(0.01 * $mean)))}]
    set cap [expr {[llength $own] > 1 ? [tcl::mathfunc::min {*}$lengths] + $allowance - 1 : 1e9}]
    while {[llength $remaining]} {
        set best ""
        set best_cost 1e18
        foreach chain $own {
            set order [dict get $chains $chain]
            set room [expr {min($cap - [llength $order], [llength $remaining])}]
            if {$room < 1} continue
            set pieces [list [lrange $remaining 0 [expr {$room - 1}]] [lrange $remaining end-[expr {$room - 1}] end]]
            for {set index 0} {$index < [llength $order] - 1} {incr index} {
                set before [lindex $order $index]
                set after [lindex $order [expr {$index + 1}]]
                set link [distance $before $after]
                foreach piece $pieces side {head tail} {
                    foreach candidate [list $piece [lreverse $piece]] {
                        set cost [expr {[distance $before [lindex $candidate 0]] \
                            + [distance [lindex $candidate end] $after] - $link}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $chain $index $candidate $side]
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            fail "no chain of $clock has room for [llength $remaining] more registers (cap $cap)"
        }
        lassign $best chain index run side
        set length [llength [dict get $chains $chain]]
        lassign [splice $chain $index $run] before after
        set count [llength $run]
        set remaining [expr {$side eq "head" ? [lrange $remaining $count end] \
            : [lrange $remaining 0 end-$count]}]
        lappend chain_report [format "chain %2d (%s): %d new registers between %s and %s, %d -> %d" $chain $clock \
            $count [string map {\\ {}} [$before getName]] [string map {\\ {}} [$after getName]] $length \
            [llength [dict get $chains $chain]]]
        lappend scan_next "$clock [$after getName]"
    }
}

# Check every pin of the new cells
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![is_signal $iterm]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        if {[$iterm isOutputSignal] && ![has_load $net]} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] drives nothing"
        }
        if {[$iterm isInputSignal] && [driver_of $net] eq "" && ![has_input_port $net]} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on undriven net [$net getName]"
        }
    }
}

# Connect the supplies of the new cells
global_connect

# List the nets whose pins changed
# Their old wires no longer match their pins, so the routing stage destroys and routes them again.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[is_signal $iterm] && [$iterm getNet] ne "NULL"} {
            dict set rewired [[$iterm getNet] getName] 1
        }
    }
}
set net_file [open $reports/eco_patch_nets.txt w]
set rewired_count 0
foreach name [lsort [dict keys $rewired]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $net_file $name
        incr rewired_count
    }
}
close $net_file

# List the registers whose scan input now comes from a new register
# The ECO's frozen table names them (scripts/eco_frozen_list.tcl).
set list_file [open $reports/eco_scan_next.txt w]
puts $list_file "# Generated by flow/eco_patch.tcl: clock and name of each release 1.0 register after a run of new registers"
foreach line $scan_next {
    puts $list_file $line
}
close $list_file

# Write the chains in the stitching report's form
set list_file [open $reports/scan_chains.txt w]
puts $list_file "# Generated by flow/eco_patch.tcl: chain, position from scan_in, instance, and 1 where QN is the complement of the bit that entered at scan_in"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach inst [dict get $chains $chain] {
        puts $list_file "$chain $position [string map {\\ {}} [$inst getName]] [expr {($position + 1) % 2}]"
        incr position
    }
}
close $list_file

# Write the database and the report
write_db $out_db
set registers_added [llength $new_registers]
set cells_added [llength $added]
utl::teeFileBegin $reports/eco_patch.rpt
puts "old netlist: $old_netlist"
puts "new netlist: $new_netlist"
puts "start database: $start_db"
puts "patched database: $out_db"
puts ""
puts [format "%-28s %6d" "changed registers" [llength $eco_registers]]
puts [format "%-28s %6d" "registers added" $registers_added]
puts [format "%-28s %6d" "changed ports" [llength $eco_ports]]
puts [format "%-28s %6d" "cells added" $cells_added]
puts [format "%-28s %6d" "  of which cone gates" [expr {$cells_added - $registers_added}]]
puts [format "%-28s %6d" "cells removed" $removed]
puts [format "%-28s %6d" "nets added" $net_count]
puts [format "%-28s %6d" "nets removed" $nets_removed]
puts [format "%-28s %6d" "boundary connections" [dict size $boundary_nets]]
puts [format "%-28s %6d" "nets with changed pins" $rewired_count]
puts [format "%-28s %6d" "gates in the netlist's 1.0 cones" $eco_old_cone_cells]
puts ""
puts "scan chains changed:"
foreach line $chain_report {
    puts "  $line"
}
puts ""
puts "clock leaves of new registers:"
foreach line $clock_report {
    puts "  $line"
}
utl::teeFileEnd
puts "eco_patch: wrote $out_db and $reports/eco_patch.rpt after [expr {[clock seconds] - $start}] s"
