# Power grid of ivf_slice

source flow/setup.tcl

load_design $build_dir/2_2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE

# Add followpins on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Add M5 to M7 straps
# M5 keeps the kit's 5.4 um pitch over the logic. Every M5 strap takes a V2 to V4 stack at each rail crossing, which
# blocks M3 and M4 tracks, and at 2.7 um those stacks drove the detailed router's memory and its first-pass
# violations. The banks keep a dense grid of their own below.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the M8 and M9 meshes on the bump lattice
# Bumps sit at multiples of 25 um from the die's lower-left corner, VSS on even and VDD on odd multiples. Straps
# 3.571 um apart, alternating VSS and VDD, put a strap of the right rail under every bump, so each rail repeats every
# 7.14 um. Each 50 um period is one group of 14 straps, which keeps the lattice registered to the die's corner.
# pdngen counts offsets from the core, so every position is shifted by the margin.
proc add_mesh {layer origin} {
    set width 2.0
    set spacing 1.571
    set period 50.0

    # Add a VSS edge strap in the margin
    add_pdn_stripe -grid core -layer $layer -width $width -number_of_straps 1 -pitch $period \
        -offset [expr {$width / 2 - $origin}] -nets VSS -allow_out_of_core -extend_to_boundary

    # Add the first period with extra VSS straps
    # VSS has no bump in the south and west 50 um strips, so two of the VDD straps there (10.7 and 17.9 um) carry VSS.
    # The VDD strap at 25 um stays under its bumps. The straps at 3.6 and 46.4 um are left out, because pdngen trims a
    # strap that stands closer than about 3 um to a strap of another group.
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -number_of_straps 1 -pitch $period \
        -offset [expr {2 * ($width + $spacing) - $origin}] -nets {VSS VSS VSS VSS VSS VDD VSS VDD VSS VDD VSS} \
        -allow_out_of_core -extend_to_boundary

    # Add the following periods
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $period \
        -offset [expr {$period - $origin}] -nets {VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD} \
        -allow_out_of_core -extend_to_boundary
}
add_mesh M8 $core_y0
add_mesh M9 $core_x0

# Connect the core grid
# The cut pitches keep the M6-M7 and M8-M9 via arrays within the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Define the bank grid, dense M5 down to the banks' M4 supply pins
# The core straps stop 2.0 um above and below a macro, short of the 2.16 um row keep-out. Stopping at the keep-out
# would end them on the rail of the last row, which then gets no via and hangs from its neighbours' straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {2.16 2.0 2.16 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Define the centroid and directory grid
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {2.16 2.0 2.16 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Add a supply pin at every bump
# Each pin is a 2 um square on M9 at the bump's centre, as wide as the strap under it, so the block is fed at the
# bumps and nowhere else.
set bump_file $build_dir/bumps.toml
set bumps [split [string trim [exec python3 scripts/bumps.py $die_width $die_height --toml $bump_file 2>@ stderr]] "\n"]
set half [expr {round(1.0 * $dbu)}]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
}
set pin_count 0
foreach bump $bumps {
    lassign $bump net_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    incr pin_count
}
puts "pdn: $pin_count bump pins on M9"

# Check the grid
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# Report strap use of the M5 to M7 tracks in the middle band
# A strap of width w takes (w + 2 spacing + wire width) / pitch tracks.
proc band_tracks {layer_name low high} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set taken [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set core [$::block getCoreArea]
    set blocked 0.0
    foreach net_name {VDD VSS} {
        foreach swire [[$::block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$vertical && [$box yMin] < $high && [$box yMax] > $low} {
                    set blocked [expr {$blocked + ([$box getDX] + $taken) / double($pitch)}]
                } elseif {!$vertical && [$box yMin] < $high && [$box yMax] > $low && [$box getDX] > [$core dx] / 2} {
                    set blocked [expr {$blocked + ([$box getDY] + $taken) / double($pitch)}]
                }
            }
        }
    }
    set tracks [expr {($vertical ? [$core dx] : $high - $low) / double($pitch)}]
    return [list $blocked $tracks]
}

# Take the band between the tops of the south macros and the bottoms of the north macros
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set blocked_sum 0.0
set tracks_sum 0.0
foreach layer_name {M5 M6 M7} {
    lassign [band_tracks $layer_name $band_low $band_high] blocked tracks
    puts [format "pdn: %s straps take %.0f of %.0f tracks in the band (%.1f%%)" $layer_name $blocked $tracks [expr {100 * $blocked / $tracks}]]
    set blocked_sum [expr {$blocked_sum + $blocked}]
    set tracks_sum [expr {$tracks_sum + $tracks}]
}
puts [format "pdn: M5 to M7 straps take %.1f%% of the band's tracks" [expr {100 * $blocked_sum / $tracks_sum}]]

write_db $build_dir/2_3_pdn.odb
puts "pdn: wrote $build_dir/2_3_pdn.odb"
