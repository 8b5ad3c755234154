# Placement regions

# The global router finds only a few Metal5 tracks over an upright SRAM, so a net that joins both
# sides of a column below the column's top detours through the channel mouths. These regions keep
# every SRAM channel's own logic inside its channel and nothing else there, and put the logic that
# the channels feed in a band above each column group, so that such nets do not arise. The regions
# hold through global placement only; flow/sram_release.tcl removes them.
source $::env(HOOK_DIR)/lookup.tcl
source $::env(HOOK_DIR)/sram_layout.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [sram_instances $block]
set core [$block getCoreArea]

# Nets of more sinks than this are control trees and do not tie a cell to a channel
set ::tie_fanout 16

# Fill of the band above each column group, against the area of the cells it takes
set band_fill 0.35
set band_min_height 40.0

# Return the cells on a net, or nothing for a net that is wide or not a signal
proc net_cells {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return {}
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $::tie_fanout + 1} {
        return {}
    }
    set cells {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Channel of each upright SRAM, and the side of its column group
set side_of [dict create]
foreach {wrapper master_name column side orientation} $sram_layout {
    dict set side_of $wrapper $side
}
set channel_box [dict create]
set channel_of [dict create]
set column_top 0
foreach {west east} $sram_pairs {
    set west_box [[dict get $srams $west] getBBox]
    set east_box [[dict get $srams $east] getBBox]
    set left [expr {[$west_box xMax] + round($sram_pin_halo * $dbu)}]
    set right [expr {[$east_box xMin] - round($sram_pin_halo * $dbu)}]
    set top [expr {max([$west_box yMax], [$east_box yMax])}]
    set column_top [expr {max($column_top, $top)}]
    dict set channel_box $west [list $left [$core yMin] $right $top]
    dict set channel_of [[dict get $srams $west] getName] $west
    dict set channel_of [[dict get $srams $east] getName] $west
}

# Collect the cells on the SRAM nets
# A net that joins the SRAMs of one channel puts its cells in that channel. A net that joins
# SRAMs of two channels (address and control of a buffer) puts its cells in the band.
set group [dict create]
set band_cells [dict create]
foreach sram_name [dict keys $channel_of] {
    set sram [$block findInst $sram_name]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        set cells [net_cells $net]
        if {[llength $cells] == 0} {
            continue
        }
        set channels {}
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $channel_of $name]} {
                lappend channels [dict get $channel_of $name]
            }
        }
        set channels [lsort -unique $channels]
        foreach inst $cells {
            if {[llength $channels] == 1} {
                dict lappend group [$inst getName] [lindex $channels 0]
            } else {
                dict set band_cells [$inst getName] [dict get $side_of [lindex $channels 0]]
            }
        }
    }
}

# Add the flops next to those cells (read capture and write staging)
set first_level [dict keys $group]
foreach name $first_level {
    set channel [lindex [dict get $group $name] 0]
    foreach iterm [[$block findInst $name] getITerms] {
        foreach inst [net_cells [$iterm getNet]] {
            if {[$inst findITerm CLK] ne "NULL" && ![dict exists $band_cells [$inst getName]]} {
                dict lappend group [$inst getName] $channel
            }
        }
    }
}

# Keep a cell in a channel only when it serves that channel alone
set members [dict create]
dict for {name channels} $group {
    set channels [lsort -unique $channels]
    if {[llength $channels] == 1} {
        dict lappend members [lindex $channels 0] $name
    } else {
        dict set band_cells $name [dict get $side_of [lindex $channels 0]]
    }
}
set in_channel [dict create]
dict for {channel names} $members {
    foreach name $names {
        dict set in_channel $name $channel
    }
}

# Keep the tie cells of channel cells in their channel
# Each flop without a reset has a tie cell of its own on RESET_B. Left in the band, they took about
# 130 nets through each mouth, a third to a half of the mouth's tracks.
set channel_ties {}
dict for {name channel} $in_channel {
    foreach iterm [[$block findInst $name] getITerms] {
        foreach inst [net_cells [$iterm getNet]] {
            if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
                continue
            }
            set same 1
            foreach other [net_cells [$iterm getNet]] {
                set load [$other getName]
                if {$other ne $inst && (![dict exists $in_channel $load] || [dict get $in_channel $load] ne $channel)} {
                    set same 0
                }
            }
            if {$same} {
                lappend channel_ties [$inst getName] $channel
            }
        }
    }
}
set kept_ties 0
foreach {name channel} $channel_ties {
    if {![dict exists $in_channel $name]} {
        dict set in_channel $name $channel
        dict lappend members $channel $name
        incr kept_ties
    }
}
puts "place_regions: $kept_ties tie cells kept with their channel cells"

# Tell whether at least half of the cells that a cell joins lie in channels
# A cell that mainly serves other logic, such as the write-back select that feeds both an output
# channel's staging flops and the temporaries, stays free. Held in the band, it took the write-back
# path east over the output columns and back, 1.5 ns at placement.
proc serves_channels {inst in_channel} {
    set neighbours [dict create]
    foreach iterm [$inst getITerms] {
        foreach other [net_cells [$iterm getNet]] {
            if {$other ne $inst} {
                dict set neighbours [$other getName] 1
            }
        }
    }
    set in_channels 0
    foreach name [dict keys $neighbours] {
        if {[dict exists $in_channel $name]} {
            incr in_channels
        }
    }
    return [expr {2 * $in_channels >= [dict size $neighbours]}]
}

# Put the cells that mainly serve the channel cells in the band of their side
dict for {name channel} $in_channel {
    foreach iterm [[$block findInst $name] getITerms] {
        foreach inst [net_cells [$iterm getNet]] {
            set other [$inst getName]
            if {[dict exists $in_channel $other] || [dict exists $band_cells $other]} {
                continue
            }
            if {[serves_channels $inst $in_channel]} {
                dict set band_cells $other [dict get $side_of $channel]
            }
        }
    }
}

# Make one region a channel
proc make_region {name box insts} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    lassign $box left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
    set cluster [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $cluster addInst $inst
    }
    return $region
}
dict for {channel names} $members {
    set insts [lmap name $names {$block findInst $name}]
    make_region channel_$channel [dict get $channel_box $channel] $insts
    lassign [dict get $channel_box $channel] left bottom right top
    puts [format "place_regions: channel %s, %d cells in %.1f-%.1f x %.1f-%.1f um" $channel [llength $insts] \
        [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double($top) / $dbu}]]
}

# Size each band from its cells' area
set outer_halo [expr {round($sram_outer_halo * $dbu)}]
foreach side {west east} {
    set insts {}
    set area 0.0
    dict for {name cell_side} $band_cells {
        if {$cell_side eq $side} {
            set inst [$block findInst $name]
            lappend insts $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {[llength $insts] == 0} {
        utl::error FLW 930 "no cells for the $side band"
    }
    set left [$core xMax]
    set right [$core xMin]
    dict for {wrapper inst} $srams {
        if {[dict exists $channel_of [$inst getName]] && [dict get $side_of $wrapper] eq $side} {
            set left [expr {min($left, [[$inst getBBox] xMin])}]
            set right [expr {max($right, [[$inst getBBox] xMax])}]
        }
    }
    set width [expr {double($right - $left) / $dbu}]
    set height [expr {max($band_min_height, $area / $band_fill / $width)}]
    set bottom [expr {$column_top + $outer_halo}]
    set top [expr {$bottom + round($height * $dbu)}]
    make_region band_$side [list $left $bottom $right $top] $insts
    puts [format "place_regions: %s band, %d cells of %.0f um2 in %.1f-%.1f x %.1f-%.1f um" $side [llength $insts] \
        $area [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double($top) / $dbu}]]
}

