# Cells at the upright SRAMs' pins

# The global placer takes a turned macro's pins at the wrong place (it put the cells on the input
# SRAMs' data pins 300 to 450 um east of them, and the tie cells on their mask pins with them), so
# every cell on a net that joins only the SRAMs of one channel is placed here, in the channel beside
# its pins, and held fixed through global placement. flow/sram_release.tcl frees them again.
source $::env(HOOK_DIR)/lookup.tcl
source $::env(HOOK_DIR)/sram_layout.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [sram_instances $block]
set row_fill 0.6

# Channel of each upright SRAM, as {name left right}
set channel_of [dict create]
foreach {west east} $sram_pairs {
    set left [expr {[[[dict get $srams $west] getBBox] xMax] + round($sram_pin_halo * $dbu)}]
    set right [expr {[[[dict get $srams $east] getBBox] xMin] - round($sram_pin_halo * $dbu)}]
    foreach wrapper [list $west $east] {
        dict set channel_of [[dict get $srams $wrapper] getName] [list $west $left $right]
    }
}

# Collect each cell's pin heights on nets of one channel
set targets [dict create]
set cell_channel [dict create]
foreach inst_name [dict keys $channel_of] {
    set sram [$block findInst $inst_name]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set channel ""
        set heights {}
        set cells {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} {
                if {![dict exists $channel_of [$inst getName]]} {
                    set channel mixed
                    continue
                }
                set name [lindex [dict get $channel_of [$inst getName]] 0]
                if {$channel ne "" && $channel ne $name} {
                    set channel mixed
                }
                if {$channel eq ""} {
                    set channel $name
                }
                lappend heights [[$other getBBox] yCenter]
            } else {
                lappend cells $inst
            }
        }
        if {$channel eq "mixed" || [llength $cells] == 0} {
            continue
        }
        set height [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
        foreach inst $cells {
            dict lappend targets [$inst getName] $height
            dict set cell_channel [$inst getName] $channel
        }
    }
}

# Rows of each channel, filled from the bottom of each row
set rows_of [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {inst_name entry} $channel_of {
        lassign $entry name left right
        if {[$box xMin] >= $left - 1 && [$box xMax] <= $right + 1} {
            dict set rows_of $name [$row getName] [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}

# Place each cell in the nearest row with room, in order of height
set placed 0
set moved 0.0
set ::sram_fixed_cells {}
dict for {name rows} $rows_of {
    set order {}
    dict for {cell_name heights} $targets {
        if {[dict get $cell_channel $cell_name] eq $name} {
            lappend order [list $cell_name [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
        }
    }
    set next [dict create]
    dict for {row_name entry} $rows {
        dict set next $row_name [lindex $entry 1]
    }
    foreach item [lsort -real -index 1 $order] {
        lassign $item cell_name height
        set inst [$block findInst $cell_name]
        set width [[$inst getMaster] getWidth]
        set best ""
        set best_distance 0
        dict for {row_name entry} $rows {
            lassign $entry row left right bottom top
            set limit [expr {$left + $row_fill * ($right - $left)}]
            if {[dict get $next $row_name] + $width > $limit} {
                continue
            }
            set distance [expr {abs(($bottom + $top) / 2 - $height)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $row_name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 910 "no room in channel $name for $cell_name"
        }
        lassign [dict get $rows $best] row left right bottom top
        $inst setOrient [$row getOrient]
        $inst setLocation [dict get $next $best] $bottom
        $inst setPlacementStatus FIRM
        dict set next $best [expr {[dict get $next $best] + $width}]
        lappend ::sram_fixed_cells $cell_name
        incr placed
        set moved [expr {$moved + $best_distance}]
    }
}
puts [format "sram_cells: %d cells fixed beside the upright SRAMs' pins, %.1f um from their pins on average" \
    $placed [expr {$placed ? $moved / $placed / $dbu : 0}]]
