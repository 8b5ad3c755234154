# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find each SRAM by its wrapper
source $::env(HOOK_DIR)/lookup.tcl
source $::env(HOOK_DIR)/sram_layout.tcl
set srams [sram_instances $block]
if {[dict size $srams] != [expr {[llength $sram_layout] / 5}]} {
    utl::error FLW 901 "found [dict size $srams] SRAMs ([dict keys $srams]), expected [expr {[llength $sram_layout] / 5}]"
}

# Tell whether the grid's straps reach an upright SRAM's supply pins
# The column spans x0 to x0 + width, with its pins on the east edge in R90 and on the west edge in
# MXR90. A VDD strap must lie over the VDDARRAY! part and a VSS strap over the column.
proc straps_reach {x0 width orientation} {
    set margin 0.5
    if {$orientation eq "R90"} {
        set array_left $x0
        set array_right [expr {$x0 + $width - $::sram_array_supply_start}]
    } else {
        set array_left [expr {$x0 + $::sram_array_supply_start}]
        set array_right [expr {$x0 + $width}]
    }
    set vdd_found 0
    set vss_found 0
    set first [expr {$::core_left + $::grid_strap_offset - $::grid_strap_width / 2.0}]
    set step [expr {$::grid_strap_width + $::grid_strap_spacing}]
    for {set vss $first} {$vss < $::core_right} {set vss [expr {$vss + $::grid_strap_pitch}]} {
        set vdd [expr {$vss + $step}]
        if {$vdd >= $array_left + $margin && $vdd + $::grid_strap_width <= $array_right - $margin} {
            set vdd_found 1
        }
        if {$vss >= $x0 + $margin && $vss + $::grid_strap_width <= $x0 + $width - $margin} {
            set vss_found 1
        }
    }
    return [expr {$vdd_found && $vss_found}]
}

# Halo of every SRAM
# The halo is 40 um on the outer edges and 5 um on the pin edge, so an 80 um channel keeps about
# 70 um of rows. The tools read a halo in the master's frame, where the pins are on the bottom edge
# in every orientation.
set outer_halo [expr {round($sram_outer_halo * $dbu)}]
set pin_halo [expr {round($sram_pin_halo * $dbu)}]

# Place the buffer columns from each group's core edge inward
set step 0.01
set next(west) $core_left
set next(east) $core_right
foreach {wrapper master_name column side orientation} $sram_layout {
    if {![dict exists $srams $wrapper]} {
        utl::error FLW 902 "no SRAM under $wrapper"
    }
    set inst [dict get $srams $wrapper]
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
        utl::error FLW 903 "$wrapper holds [$master getName], expected $master_name"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    # North SRAMs lie flat in the corners
    if {$column eq "north"} {
        set y [expr {$core_top - $height}]
        if {$side eq "west"} {
            set x $core_left
        } else {
            set x [expr {$core_right - $width}]
        }
    } else {
        # Upright, the column is as wide as the master is high
        set y $core_bottom
        set column_width $height
        set shift 0.0
        while {1} {
            if {$side eq "west"} {
                set x [expr {$next(west) + $shift}]
            } else {
                set x [expr {$next(east) - $shift - $column_width}]
            }
            if {[straps_reach $x $column_width $orientation]} {
                break
            }
            set shift [expr {$shift + $step}]
            if {$shift > $grid_strap_pitch} {
                utl::error FLW 904 "no column position of $wrapper meets the grid's straps"
            }
        }
        set x [expr {round($x * $dbu) / double($dbu)}]
        if {$side eq "west"} {
            set next(west) [expr {$x + $column_width + $sram_channel}]
        } else {
            set next(east) [expr {$x - $sram_channel}]
        }
    }

    # Place through the database, since place_macro tests the core bounds with the unturned size
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $outer_halo $pin_halo $outer_halo $outer_halo
    puts [format "macro_place: %-16s %s at %.2f %.2f %s" $wrapper $master_name $x $y $orientation]
}
